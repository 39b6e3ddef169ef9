import argparse
import json
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "host"))

import cases  # noqa: E402
import check  # noqa: E402
import frames as fr  # noqa: E402
import runner  # noqa: E402

READ_BACK = [0, 3]

CHECKS = ["session.power_on", "bringup.reference", "smoke.connect", "smoke.mdio", "smoke.upload", "smoke.readback",
          "smoke.arm", "smoke.shot.samples", "smoke.shot.half_reported", "smoke.shot.markers", "smoke.shot.lanes_equal",
          "smoke.shot.latency_figure", "drift.clocks", "host.executed"]

REG_MDIO_CMD, REG_MDIO_STATUS = 0xF0005, 0xF0006
MDIO_READ = (1 << 26) | (2 << 21) | (2 << 16)     # PHY 2, where the testbench has none, register 2


def smoke_path():
    return "tests/cases/smoke_%s.json" % cases.VARIANT.lower()


def planted_copy(folder):
    """The smoke scenario with one envelope sample of slot 3 changed, for the unit only."""
    scenario = json.loads((cases.model_bridge.ROOT / smoke_path()).read_text())
    channel = cases.model_bridge.channels(scenario)[3]
    block = sorted(channel["envelope"], key=int)[0]
    if isinstance(channel["envelope"][block][5], list):
        channel["envelope"][block][5][0] ^= 0x0100
    else:
        channel["envelope"][block][5] ^= 0x0100
    path = pathlib.Path(folder).resolve() / "smoke_planted.json"
    path.write_text(json.dumps(scenario))
    return str(path)


def mdio_read(h):
    """One read frame to an address with no PHY on the line. The pull-up must give 0xFFFF with the
    turnaround bit unanswered. A pad whose enable is stuck on drives the write data
    field (zero) and the low turnaround bit instead, which reads as 0x20000."""
    h.write(REG_MDIO_CMD, MDIO_READ, check="smoke.mdio")
    h.wait(2000)
    got = h.poll("smoke.mdio", "MDIO_STATUS frame ended", REG_MDIO_STATUS, 0x10000, 0, tries=40, interval=5000.0,
                 nominal=0xFFFF)
    h.value("smoke.mdio", "MDIO_STATUS after a read with no PHY", got, 0xFFFF, 0x3FFFF)


def smoke_case(plant, folder):
    def case(h):
        sent = planted_copy(folder) if plant else smoke_path()
        h.connect("smoke.connect")
        mdio_read(h)
        cases.upload(h, sent, "smoke.upload")
        cases.readback(h, sent, "smoke.readback", slots=READ_BACK)
        h.write(fr.REG_SHOTS, 1, check="smoke.upload")
        cases.arm(h, "smoke.arm")
        cases.play(h, smoke_path(), "smoke.shot", "coherent", cases.COHERENT_NS, state_check="smoke.arm", parity=0)
    return case


def main():
    parser = argparse.ArgumentParser(description="Smoke test of the synthesized netlist at the pins.")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--wall-limit", type=float, default=3600.0)
    parser.add_argument("--plant", action="store_true", help="upload a scenario with one changed sample")
    parser.add_argument("--plant-mdio", action="store_true",
                        help="hold the MDIO enable on (the RTL build only, which has the hook)")
    args = parser.parse_args()

    cases.configure(args.variant)
    name = "smoke_planted" if args.plant else "smoke"
    root = pathlib.Path(args.root)
    root.mkdir(parents=True, exist_ok=True)
    cases.ALL_RUNS[name] = {"case": smoke_case(args.plant, root), "lock_phase": 0}
    if args.plant_mdio:
        plain = runner.plusargs_for
        runner.plusargs_for = lambda run: plain(run) + ["+plant_mdio_enable"]

    started = time.monotonic()
    _, seconds = runner.run_one(str(root), name, "sim", args.binary, wall_limit=args.wall_limit)
    print("ran %s in %.1f s" % (name, seconds))

    res, _ = check.evaluate(str(root), [name], {name: CHECKS}, [])
    res.note("%s: %s not evaluated, because the clock stop monitor reads design registers and is left out of the "
             "netlist copy of tb_top" % (name, check.STOP_RULE))
    with open(root / ("report_%s.txt" % name), "w") as handle:
        check.report(res, handle)
    passed, failed = check.report(res)
    print("netlist smoke, variant %s: %d passed, %d failed in %.0f s" % (args.variant, passed, failed, time.monotonic() - started))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
