import functools
import json
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from awg_model import lane_a, pair_b  # noqa: E402

LANES = 8
NOMINAL_D64 = lane_a.NOMINAL_D64
TRIGGER_CYCLES = 16       # capture to shot_start (8) plus the nominal lane delay (8)


def latency_figure_ns():
    """Specified trigger-to-first-sample latency: 16 cycles plus LAT_REGION, at 8 ns."""
    text = (ROOT / "rtl/common/awg_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+LAT_REGION\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("model_bridge: LAT_REGION not found in rtl/common/awg_pkg.sv")
    return (TRIGGER_CYCLES + int(match.group(1))) * 8.0


def load(scenario):
    if isinstance(scenario, dict):
        return scenario
    path = pathlib.Path(scenario)
    if not path.is_absolute():
        path = ROOT / path
    return json.loads(path.read_text())


def write_cases(outputs, check):
    """Write generated scenarios into tests/cases, or with check list those that differ. Returns the exit status."""
    stale = []
    for name, scenario in outputs.items():
        text = json.dumps(scenario, indent=1) + "\n"
        path = ROOT / "tests" / "cases" / name
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    for name in stale:
        print("FAIL %s differs from the generator" % name)
    return 1 if stale else 0


def variant(scenario):
    return load(scenario).get("variant", "A")


def channels(scenario):
    """Lanes of variant A or pairs of variant B, each with its own table and envelope."""
    source = load(scenario)
    return source["lanes"] if variant(source) == "A" else source["pairs"]


def lane_delay(scenario, lane):
    source = load(scenario)
    if variant(source) == "A":
        return source["lanes"][lane]["delay"]
    return source["pairs"][lane // 2]["delay"][lane % 2]


def lane_table(scenario, lane):
    return channels(scenario)[lane if variant(scenario) == "A" else lane // 2]["table"]


def render(scenario, late_half):
    """DAC codes [lane, t] and marker bytes [t] of one shot with the given half."""
    source = load(scenario)
    codes, markers = _render(json.dumps(source, sort_keys=True), int(late_half))
    return codes.copy(), markers.copy()


@functools.lru_cache(maxsize=32)
def _render(text, late_half):
    source = json.loads(text)
    source["shots"] = [{"late_half": int(late_half)}]
    if source.get("variant", "A") == "A":
        codes = np.array([lane_a.render_shot(source, lane, 0) for lane in range(LANES)], dtype=np.int64)
    else:
        codes = np.array([lane for pair in range(LANES // 2) for lane in pair_b.render_shot_b(source, pair, 0)],
                         dtype=np.int64)
    markers = np.asarray(lane_a.markers_shot(source, 0), dtype=np.int64)
    return codes, markers
