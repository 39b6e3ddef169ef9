import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "host"))

import check_cal  # noqa: E402
import frames as fr  # noqa: E402

NS = 1_000_000
US = 1_000 * NS
BYTE_NS = 8.0                           # one byte per clock at 1 Gb/s
GAP_BYTES = 12

# SPECIFIED FIGURES
# The bounds follow from the specification's own numbers. The bridge takes
# 11 to 12 clk_ctrl cycles a word, so 12 cycles (240 ns) is the slowest word it
# allows, and a region read adds the 7 clk_sample cycles of the region bus.
# A 256-word burst is the wire time, 256 bridge words and the response.
WIRE_BYTES = 1106
WIRE_US = 8.85
WORD_NS = 230.0
WORD_MAX_NS = 12 * 20.0
REGION_READ_NS = 7 * 8.0
RESPONSE_US = 0.67
BURST_US = 68.0
BURST_MAX_US = WIRE_US + 256 * WORD_MAX_NS / 1000 + RESPONSE_US
READ_MAX_US = RESPONSE_US + 256 * (WORD_MAX_NS + REGION_READ_NS) / 1000 + WIRE_US
FULL_UPLOAD_MS = {"A": 13.7, "B": 11.5}
BURSTS = {"A": 200, "B": 168}
CAL_MEASURE_MS = 3.29


class Pins:
    """Frames at the RGMII pins: start time and bytes of every frame each way."""

    def __init__(self, path):
        self.sent = {}
        self.received = {}
        self.loop = []
        with open(path) as handle:
            for line in handle:
                if line[:2] == "S ":
                    _, at, raw = line.split()
                    self.sent[int(at)] = raw
                elif line[:2] == "X ":
                    _, at, error, raw = line.split()
                    self.received[int(at)] = (int(error), raw)
                elif line[:2] == "P ":
                    _, at, enable, select = line.split()
                    self.loop.append((int(at), int(enable), int(select)))


class Exchange:
    """One request and its one response, both as seen at the pins."""

    def __init__(self, event, pins):
        self.check = event["check"]
        self.request_start = event["t_start"]
        raw = pins.sent.get(event["t_start"])
        if raw is None or raw != event["frame"]:
            raise ValueError("%s: request at %d fs not in the pin log" % (self.check, event["t_start"]))
        self.request_bytes = len(raw) // 2
        self.request_end = event["t_end"]
        payload = fr.parse(bytes.fromhex(raw))["payload"]
        self.opcode = payload[6]
        self.count = int.from_bytes(payload[12:14], "big")
        if len(event["responses"]) != 1:
            raise ValueError("%s: %d responses at %d fs" % (self.check, len(event["responses"]), event["t_start"]))
        at, error, answer = event["responses"][0]
        seen = pins.received.get(at)
        if seen is None or seen[1] != answer or error or seen[0]:
            raise ValueError("%s: response at %d fs not in the pin log or with an error" % (self.check, at))
        self.response_start = at
        self.response_bytes = len(answer) // 2
        self.response_end = at + int(self.response_bytes * BYTE_NS * NS)

    @property
    def inside(self):
        """Last request byte to first response byte at the pins."""
        return self.response_start - self.request_end


def exchanges(events, pins, check):
    return [Exchange(e, pins) for e in events if e["kind"] == "request" and e["check"] == check]


def load(folder):
    folder = pathlib.Path(folder)
    events = json.loads((folder / "transcript.json").read_text())
    return events, Pins(folder / "pins.log")


class Figures:
    def __init__(self, variant):
        self.variant = variant
        self.rows = []
        self.checks = []

    def row(self, name, value, unit, spec, ok, note=""):
        self.rows.append({"figure": name, "value": value, "unit": unit, "spec": spec, "ok": bool(ok), "note": note})
        self.check("rates.figure " + name, ok, "%s %s against %s%s" % (fmt(value), unit, spec,
                                                                       ", " + note if note else ""))

    def check(self, name, ok, message):
        self.checks.append((name, bool(ok), message))


def fmt(value):
    if value is None:
        return "none"
    if abs(value) >= 100:
        return "%.1f" % value
    return "%.4g" % value


# UPLOAD, READ-BACK AND BURSTS
def upload_figures(figures, folder):
    events, pins = load(folder)
    variant = figures.variant
    for check, label, bound in (("rates.upload", "upload", BURST_MAX_US), ("rates.readback", "read-back", READ_MAX_US)):
        moves = exchanges(events, pins, check)
        if len(moves) != BURSTS[variant]:
            figures.check("rates.%s_bursts" % label, False, "%d bursts timed, %d expected" %
                          (len(moves), BURSTS[variant]))
            continue
        words = sum(m.count for m in moves)
        span = moves[-1].response_end - moves[0].request_start
        full = [m for m in moves if m.count == 256]
        each = np.array([m.response_end - m.request_start for m in full]) / US
        cycle = (moves[-1].request_start - moves[0].request_start) / (len(moves) - 1) / US
        # The specification states no read figure, so a read is held to the bridge bound
        # with the region round trip and the wire times swapped.
        upload = label == "upload"
        figures.row("full %s, %d words in %d requests" % (label, words, len(moves)), span / 1e12, "ms",
                    "%.1f ms" % FULL_UPLOAD_MS[variant] if upload else "none, %.1f us a read at most" % bound,
                    span / US <= len(moves) * bound,
                    "%.2f MB/s, one request every %.2f us" % (4 * words / (span / 1e9), cycle))
        figures.row("256-word %s, request start to response end" % ("burst" if upload else "read"),
                    float(each.mean()), "us", "about %.0f us" % BURST_US if upload else "none", each.max() <= bound,
                    "%.2f to %.2f us, %.2f MB/s, %.1f us allowed" % (each.min(), each.max(), 1024 / each.mean(),
                                                                     bound))
        if label == "upload":
            wire = np.array([(m.request_end - m.request_start) / US + GAP_BYTES * BYTE_NS / 1000 for m in full])
            sizes = {m.request_bytes + GAP_BYTES for m in full}
            figures.row("1,040-byte payload on the wire with the gap", float(wire.mean()), "us",
                        "%.2f us (%d byte times)" % (WIRE_US, WIRE_BYTES),
                        sizes == {WIRE_BYTES} and abs(wire.mean() - WIRE_US) < 0.006,
                        "byte times %s" % sorted(sizes))


# BRIDGE
def fit(moves):
    counts = np.array([m.count for m in moves], dtype=float)
    inside = np.array([m.inside for m in moves], dtype=float) / NS
    slope, offset = np.polyfit(counts, inside, 1)
    worst = float(np.abs(inside - (slope * counts + offset)).max())
    return slope, offset, worst


def bridge_figures(figures, folder):
    events, pins = load(folder)
    for tag in ("shell", "region"):
        for kind in ("write", "read"):
            moves = exchanges(events, pins, "rates.ladder_%s_%s" % (tag, kind))
            if len(moves) < 5:
                figures.check("rates.ladder_%s_%s" % (tag, kind), False, "%d requests timed" % len(moves))
                continue
            slope, offset, worst = fit(moves)
            extra = REGION_READ_NS if (tag, kind) == ("region", "read") else 0.0
            spec = "about %.0f ns" % WORD_NS + (" plus 7 cycles of the region bus" if extra else "")
            figures.row("bridge, %s %s, time per word" % (tag, kind), slope, "ns", spec,
                        slope <= WORD_MAX_NS + extra,
                        "%.2f MB/s, %.0f ns fixed, fit within %.0f ns over bursts of 1 to 256" %
                        (4e3 / slope, offset, worst))
        for kind in ("write", "read"):
            moves = exchanges(events, pins, "rates.single_%s_%s" % (tag, kind))
            if not moves:
                figures.check("rates.single_%s_%s" % (tag, kind), False, "no request timed")
                continue
            span = (moves[-1].response_end - moves[0].request_start) / US
            figures.row("single-word %s %ss, one request each" % (tag, kind), len(moves) / span * 1e6 / 1e6,
                        "M words/s", "no figure", True,
                        "%.3f us a request, %.0f ns inside the unit" %
                        (span / len(moves), np.mean([m.inside for m in moves]) / NS))
    moves = exchanges(events, pins, "rates.single_control_read")
    if moves:
        figures.row("single-word control reads, no bridge", float(np.mean([m.inside for m in moves])) / NS, "ns",
                    "no figure", True, "inside the unit, the engine alone")


# CALIBRATION
def calibration_figures(figures, folder):
    events, pins = load(folder)
    request = next((e for e in events if e["kind"] == "request" and e["check"] == "cal.calibrate"), None)
    timing = next((e for e in events if e["kind"] == "caltime"), None)
    if request is None or timing is None or timing["idle_fs"] is None:
        figures.check("rates.calibration", False, "no calibration request or it never ended")
        return
    rise = next((at for at, enable, _ in pins.loop if at > request["t_start"] and enable == 1), None)
    fall = next((at for at, enable, _ in pins.loop if rise is not None and at > rise and enable == 0), None)
    if rise is None or fall is None:
        figures.check("rates.calibration", False, "loop_en did not rise and fall after the request")
        return
    low, high = check_cal.time_limits_us()
    took = (fall - request["t_start"]) / US
    figures.row("calibration, request frame to loop_en low", took, "us",
                "%.2f ms of measurements plus engine work" % CAL_MEASURE_MS, low <= took <= high,
                "loop_en high for %.1f us, STATE idle seen %.1f us after the request, %.1f us to %.1f us allowed" %
                ((fall - rise) / US, (timing["idle_fs"] - timing["request_fs"]) / US, low, high))
