#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PYTHON = sys.executable
results = []


def run(arguments, cwd=ROOT, env=None):
    completed = subprocess.run([PYTHON, *map(str, arguments)], cwd=cwd, env=env, capture_output=True, text=True)
    return completed.returncode, completed.stdout + completed.stderr


def expect(label, arguments, should_pass, message=None, cwd=ROOT, env=None):
    code, output = run(arguments, cwd, env)
    passed = (code == 0) == should_pass and (message is None or message in output)
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'} {label}")
    if not passed:
        print("     " + output.strip().replace("\n", "\n     "))


def planted(directory, name, text, pattern, replacement, count=1):
    changed, done = re.subn(pattern, replacement, text, count=count)
    if done != count:
        raise SystemExit(f"selftest: pattern {pattern!r} not found for {name}")
    path = Path(directory) / name
    path.write_text(changed)
    return path


with tempfile.TemporaryDirectory() as scratch:
    lpf = (ROOT / "constraints/awg.lpf").read_text()
    pins = (ROOT / "doc/pins.csv").read_text()
    top = (ROOT / "rtl/top/awg_top.sv").read_text()
    check = ROOT / "scripts/check_constraints.py"

    # CONSTRAINT CHECK
    expect("constraints as committed pass", [check], True, "PASS")
    first = re.search(r'"dac_data\[0\]" SITE "(\w+)"', lpf).group(1)
    second = re.search(r'"dac_data\[1\]" SITE "(\w+)"', lpf).group(1)
    swapped = Path(scratch) / "swap.lpf"
    swapped.write_text(lpf.replace(f'"dac_data[0]" SITE "{first}"', '"dac_data[0]" SITE "TEMP"')
                       .replace(f'"dac_data[1]" SITE "{second}"', f'"dac_data[1]" SITE "{first}"')
                       .replace('SITE "TEMP"', f'SITE "{second}"'))
    expect("swapped DAC pins are caught", [check, "--lpf", swapped], False, "differs from pins.csv")
    slow = planted(scratch, "slow.lpf", lpf, r'FREQUENCY NET "clk_sample" 125 MHZ', 'FREQUENCY NET "clk_sample" 100 MHZ')
    expect("clk_sample at 100 MHz is caught", [check, "--lpf", slow], False, "clocks.csv states 125")
    divider = planted(scratch, "divider.sv", top, r"\.CLKFB_DIV(\s+)\(25\)", r".CLKFB_DIV\1(24)")
    expect("reference PLL feedback divider 24 is caught", [check, "--top", divider], False, "CLKFB_DIV is 24")
    phase = planted(scratch, "phase.sv", top, r"\.CLKOS_CPHASE(\s+)\(2\)", r".CLKOS_CPHASE\1(3)")
    expect("TXC phase of 180 degrees is caught", [check, "--top", phase], False, "phase is 180")
    lvds_lpf = planted(scratch, "lvds.lpf", lpf, r'"trig_out" SITE "R4"', '"trig_out" SITE "T5"')
    lvds_pins = planted(scratch, "lvds.csv", pins, r"trig_out,,R4,", "trig_out,,T5,")
    expect("LVDS on the N pin is caught", [check, "--lpf", lvds_lpf, "--pins", lvds_pins], False, "PIO A")
    rxc_lpf = planted(scratch, "rxc.lpf", lpf, r'"rgmii_rxc" SITE "H3"', '"rgmii_rxc" SITE "M3"')
    rxc_pins = planted(scratch, "rxc.csv", pins, r"rgmii_rxc,,H3,", "rgmii_rxc,,M3,")
    expect("RXC off a PCLK pin is caught", [check, "--lpf", rxc_lpf, "--pins", rxc_pins], False, "PCLKT")
    ref_lpf = planted(scratch, "ref.lpf", lpf, r'"ref_10m" SITE "W2"', '"ref_10m" SITE "W3"')
    ref_pins = planted(scratch, "ref.csv", pins, r"ref_10m,,W2,", "ref_10m,,W3,")
    expect("reference off the LLC PLL input is caught", [check, "--lpf", ref_lpf, "--pins", ref_pins], False,
           "PLL input pin")
    volt_lpf = planted(scratch, "volt.lpf", lpf, r'"marker\[0\]" IO_TYPE=LVCMOS25', '"marker[0]" IO_TYPE=LVCMOS33')
    volt_pins = planted(scratch, "volt.csv", pins, r"marker,0,(\w+),6,LVCMOS25", r"marker,0,\1,6,LVCMOS33")
    expect("3.3 V standard in bank 6 is caught", [check, "--lpf", volt_lpf, "--pins", volt_pins], False, "VCCIO")
    bank_lpf = planted(scratch, "bank.lpf", lpf, r'"reload_n" SITE "AA1";\nIOBUF PORT "reload_n" IO_TYPE=LVCMOS33',
                       '"reload_n" SITE "V3";\nIOBUF PORT "reload_n" IO_TYPE=LVCMOS25')
    bank_pins = planted(scratch, "bank.csv", pins, r"reload_n,,AA1,8,LVCMOS33", "reload_n,,V3,6,LVCMOS25")
    expect("reload line outside bank 8 is caught", [check, "--lpf", bank_lpf, "--pins", bank_pins], False,
           "configuration flash is on bank 8")
    mosi_lpf = planted(scratch, "mosi.lpf", lpf, r'"flash_mosi" SITE "AE2"', '"flash_mosi" SITE "AB1"')
    mosi_pins = planted(scratch, "mosi.csv", pins, r"flash_mosi,,AE2,", "flash_mosi,,AB1,")
    expect("flash data out off the MOSI pin is caught", [check, "--lpf", mosi_lpf, "--pins", mosi_pins], False,
           "not the MOSI pin")
    miso_lpf = planted(scratch, "miso.lpf", lpf, r'"flash_miso" IO_TYPE=LVCMOS33', '"flash_miso" IO_TYPE=LVCMOS25')
    miso_pins = planted(scratch, "miso.csv", pins, r"flash_miso,,AD2,8,LVCMOS33", "flash_miso,,AD2,8,LVCMOS25")
    expect("2.5 V standard on a flash pin is caught", [check, "--lpf", miso_lpf, "--pins", miso_pins], False,
           "bank 8 is at 3.3 V")
    stated = planted(scratch, "stated.csv", pins, r"flash_cs_n,,AA2,8,", "flash_cs_n,,AA2,6,")
    expect("flash pin with the wrong bank in pins.csv is caught", [check, "--pins", stated], False,
           "in bank 8, pins.csv states 6")
    no_usrmclk = planted(scratch, "no_usrmclk.sv", top, r"USRMCLK(\s+)u_usrmclk", r"USRMCLX\1u_usrmclk")
    expect("missing USRMCLK is caught", [check, "--top", no_usrmclk], False, "0 USRMCLK instances")
    tristate = planted(scratch, "tristate.sv", top, r"\.USRMCLKTS(\s*)\(1'b0\)", r".USRMCLKTS\1(1'b1)")
    expect("MCLK left in high impedance is caught", [check, "--top", tristate], False, "USRMCLKTS")
    junk = Path(scratch) / "junk.lpf"
    junk.write_text(lpf + "BLOCK ASYNCPATHS;\n")
    expect("unknown LPF line is caught", [check, "--lpf", junk], False, "unparsed")
    dropped = planted(scratch, "dropped.lpf", lpf, r'FREQUENCY PORT "rgmii_rxc" 125 MHZ;\n', "")
    expect("missing clock constraint is caught", [check, "--lpf", dropped], False, "no FREQUENCY")

    # BEL COMPARISON
    def routed(cells):
        return {"modules": {"top": {"attributes": {"top": "1"}, "cells": {
            name: {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel}, "connections": {}, "port_directions": {}}
            for name, bel in cells.items()}}}}

    reference = {"u_shell.a": "X1/Y40/SLICEA", "u_shell.b": "X2/Y41/SLICEB", "g_region_a.u_region.c": "X90/Y5/SLICEA"}
    for name, cells in (("same", reference), ("moved", {**reference, "u_shell.b": "X3/Y41/SLICEB"}),
                        ("missing", {k: v for k, v in reference.items() if k != "u_shell.a"})):
        (Path(scratch) / f"{name}.json").write_text(json.dumps(routed(cells)))
    expect("lock written from a routed netlist", [ROOT / "scripts/lock_shell.py", Path(scratch) / "same.json",
                                                 "-o", Path(scratch) / "lock.json"], True, "2 shell cells")
    expect("unmoved shell passes", [ROOT / "scripts/compare_bels.py", Path(scratch) / "lock.json",
                                    Path(scratch) / "same.json"], True, "PASS")
    expect("moved shell cell is caught", [ROOT / "scripts/compare_bels.py", Path(scratch) / "lock.json",
                                          Path(scratch) / "moved.json"], False, "moved")
    expect("missing shell cell is caught", [ROOT / "scripts/compare_bels.py", Path(scratch) / "lock.json",
                                            Path(scratch) / "missing.json"], False, "missing")
    unplaced = routed(reference)
    unplaced["modules"]["top"]["cells"]["u_shell.a"]["attributes"] = {}
    (Path(scratch) / "unplaced.json").write_text(json.dumps(unplaced))
    expect("unplaced shell cell stops the lock", [ROOT / "scripts/lock_shell.py", Path(scratch) / "unplaced.json",
                                                  "-o", Path(scratch) / "bad.json"], False, "no BEL")
    expect("unplaced cell stops the picture", [ROOT / "scripts/placement_png.py", Path(scratch) / "unplaced.json",
                                               "-o", Path(scratch) / "bad.png"], False, "not placed")
    expect("placement picture is drawn", [ROOT / "scripts/placement_png.py", Path(scratch) / "same.json",
                                          "-o", Path(scratch) / "same.png"], True, "2 shell")

    # PLACE AND ROUTE REPORT
    good_log = "\n".join([
        "Info: Device utilisation:",
        "Info: \t          TRELLIS_COMB:    10/ 83640     0%",
        "Info: \t            TRELLIS_FF:     5/ 83640     0%",
        "Info: \t                DP16KD:     0/   208     0%",
        "Info: \t            MULT18X18D:     0/   156     0%",
        "",
        "Info: Routing complete.",
        "Info: Critical path report for clock 'clk' (posedge -> posedge):",
        "Info:       type curr  total name",
        "Info:   clk-to-q  0.46  0.46 Source a_TRELLIS_FF_Q.Q",
        "Info:    routing  1.34  1.80 Net a (30,80) -> (30,83)",
        "Info:      logic  0.21  2.01 Source b_LUT4_Z.F",
        "Info:    routing  0.12  2.13 Net b (30,83) -> (30,83)",
        "Info:      setup  0.00  2.13 Source c_TRELLIS_FF_Q.DI",
        "Info: 0.67 ns logic, 1.46 ns routing",
        "",
        "Info: Max frequency for clock 'clk': 150.00 MHz (PASS at 125.00 MHz)",
        ""])
    without_path = "\n".join(line for line in good_log.splitlines() if "ns logic" not in line)
    for name, text in (("good", good_log), ("unrouted", good_log.replace("Routing complete", "Routing stopped")),
                       ("nopath", without_path),
                       ("garbled", good_log.replace("(PASS at 125.00 MHz)", "(PASS at 125 MHz, 3 paths)")),
                       ("slow", good_log.replace("150.00 MHz (PASS", "110.00 MHz (FAIL"))):
        run_dir = Path(scratch) / name
        run_dir.mkdir()
        (run_dir / "nextpnr.log").write_text(text)
        achieved = 110.0 if name == "slow" else 150.0
        (run_dir / "report.json").write_text(json.dumps({"fmax": {"clk": {"achieved": achieved, "constraint": 125}},
                                                         "utilization": {}}))
    report = ROOT / "scripts/pnr_report.py"
    expect("out-of-context report reads a clean log", [report, "--ooc", "--expect", "clk", Path(scratch) / "good"], True, "met")
    expect("clock left to the nextpnr default is caught", [report, "--ooc", Path(scratch) / "good"], False,
           "no constraint of its own")
    expect("unrouted run is caught", [report, "--ooc", Path(scratch) / "unrouted"], False, "Routing complete")
    expect("unparsed timing line is caught", [report, "--ooc", Path(scratch) / "garbled"], False, "unparsed")
    expect("good report names the worst path", [report, "--ooc", "--expect", "clk", Path(scratch) / "good"], True,
           "a_TRELLIS_FF_Q.Q -> c_TRELLIS_FF_Q.DI, 1 logic cells")
    expect("incomplete critical path is caught", [report, "--ooc", "--expect", "clk", Path(scratch) / "nopath"], False,
           "no complete critical path")
    expect("missed clock target is caught", [report, "--ooc", Path(scratch) / "slow"], False, "110.00 MHz")
    expect("full report without a routed netlist is caught", [report, Path(scratch) / "good"], False, "routed.json")

    # HOLD FROM THE SDF
    sdf = """(DELAYFILE (SDFVERSION "3.0") (DESIGN "top") (DIVIDER /) (TIMESCALE 1ps)
      (CELL (CELLTYPE "top") (INSTANCE ) (DELAY (ABSOLUTE
        (INTERCONNECT clk\\$buf/O first/CLK (100:110:120) (100:110:120))
        (INTERCONNECT clk\\$buf/O second/CLK (300:320:HOLDCLK) (300:320:HOLDCLK))
        (INTERCONNECT first/Q second/M (50:60:70) (50:60:70)))))
      (CELL (CELLTYPE "TRELLIS_FF") (INSTANCE first) (DELAY (ABSOLUTE (IOPATH CLK Q (400:420:440) (400:420:440))))
        (TIMINGCHECK (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:220:240))))
      (CELL (CELLTYPE "TRELLIS_FF") (INSTANCE second) (DELAY (ABSOLUTE (IOPATH CLK Q (400:420:440) (400:420:440))))
        (TIMINGCHECK (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:220:240)))))"""
    sys.path.insert(0, str(ROOT / "scripts"))
    from pnr_report import worst_hold
    for name, late_clock, expected in (("hold_met", "200", 550 - 200 - 240), ("hold_failed", "900", 550 - 900 - 240)):
        path = Path(scratch) / f"{name}.sdf"
        path.write_text(sdf.replace("HOLDCLK", late_clock))
        slack = worst_hold(path)[0]
        passed = abs(slack - expected) < 1e-6
        results.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'} hold slack of {expected} ps computed from an SDF ({slack:g})")

    # NETLIST ASSEMBLY
    def netlist(modules):
        return {"modules": {name: {"attributes": attributes, "ports": {port: {"direction": "input", "bits": bits}
                                   for port, bits in ports.items()}, "cells": {}, "netnames": {}}
                            for name, (attributes, ports) in modules.items()}}

    (Path(scratch) / "top_bb.json").write_text(json.dumps(netlist({
        "awg_top": ({"top": "1"}, {}), "awg_shell": ({"blackbox": "1"}, {"clk_sample": [2], "bus_addr": [3, 4]})})))
    (Path(scratch) / "shell_ok.json").write_text(json.dumps(netlist({
        "awg_shell": ({"top": "1"}, {"clk_sample": [2], "bus_addr": [3, 4]})})))
    (Path(scratch) / "shell_narrow.json").write_text(json.dumps(netlist({
        "awg_shell": ({"top": "1"}, {"clk_sample": [2], "bus_addr": [3]})})))
    assemble = ROOT / "flow/assemble.py"
    expect("matching shell netlist is assembled", [assemble, Path(scratch) / "top_bb.json",
                                                  f"awg_shell={Path(scratch) / 'shell_ok.json'}",
                                                  "-o", Path(scratch) / "top.json"], True)
    expect("shell netlist of another width is refused", [assemble, Path(scratch) / "top_bb.json",
                                                         f"awg_shell={Path(scratch) / 'shell_narrow.json'}",
                                                         "-o", Path(scratch) / "top.json"], False, "width")

    elaborated = {"modules": {"awg_top": {"attributes": {"top": "1"}, "cells": {
        "u_shell": {"type": "awg_shell", "parameters": {"VARIANT": "1010"}},
        "g_region_a.u_region": {"type": "awg_region_a", "parameters": {"LANE_COUNT": "1000", "lane": "111"}}}}}}
    (Path(scratch) / "elaborated.json").write_text(json.dumps(elaborated))
    unset = ROOT / "flow/unset_parameters.py"
    expect("black-box parameters are listed for removal",
           [unset, Path(scratch) / "elaborated.json", Path(scratch) / "unset.ys", "--types", "awg_shell",
            "awg_region_a"], True, "3 parameters")
    expect("missing black box is caught",
           [unset, Path(scratch) / "elaborated.json", Path(scratch) / "unset.ys", "--types", "awg_shell",
            "awg_region_b"], False, "no cell of type awg_region_b")

    # STAGE RERUNS ON CONTENT, NOT DATES
    work = Path(scratch) / "stage"
    work.mkdir()
    (work / "input.txt").write_text("one\n")
    stage = [ROOT / "scripts/stage.py", "--stamps", work / "stamps", "copy", "--in", work / "input.txt",
             "--out", work / "output.txt", "--", "cp", work / "input.txt", work / "output.txt"]
    expect("stage runs the first time", stage, True, "done", cwd=work)
    os.utime(work / "input.txt", (time.time() + 60, time.time() + 60))
    expect("stage skips a touched but unchanged input", stage, True, "up to date", cwd=work)
    (work / "input.txt").write_text("two\n")
    expect("stage reruns on changed content", stage, True, "done", cwd=work)
    expect("stage fails on a missing input", [*stage[:5], work / "absent.txt", *stage[6:]], False, "matches no file",
           cwd=work)
    failing = [*stage[:-3], "false"]
    expect("stage reports a failing command", failing, False, "FAILED", cwd=work)

    # A changed tool binary reruns the stage, with the same inputs and command.
    tools = work / "tools"
    tools.mkdir()
    fake = tools / "ecppack"
    fake.write_text("#!/bin/sh\ncp \"$1\" \"$2\"\n")
    fake.chmod(0o755)
    with_tool = [ROOT / "scripts/stage.py", "--stamps", work / "stamps", "pack", "--in", work / "input.txt",
                 "--out", work / "packed.txt", "--", "ecppack", work / "input.txt", work / "packed.txt"]
    tool_env = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}")
    expect("stage runs a tool the first time", with_tool, True, "done", cwd=work, env=tool_env)
    expect("stage skips an unchanged tool", with_tool, True, "up to date", cwd=work, env=tool_env)
    fake.write_text("#!/bin/sh\n# rebuilt\ncp \"$1\" \"$2\"\n")
    expect("stage reruns on a changed tool", with_tool, True, "done", cwd=work, env=tool_env)

    # FLASH FILE
    # Real images of an empty LFE5U-85F configuration, so no routed run is needed.
    flash_dir = Path(scratch) / "flash"
    flash_dir.mkdir()
    (flash_dir / "empty.config").write_text(".device LFE5U-85F\n")
    for name, command in (("boot0.bit", ["ecppack", "--bootaddr", "0", "empty.config", "boot0.bit"]),
                          ("boot2m.bit", ["ecppack", "--bootaddr", "0x200000", "empty.config", "boot2m.bit"]),
                          ("packed.bit", ["ecppack", "--compress", "empty.config", "packed.bit"]),
                          ("multi.bin", ["ecpmulti", "--flashsize", "128", "--input", "boot0.bit", "--golden", "boot0.bit",
                                         "--goldenaddr", "0x200000", "--address", "0x400000", "--input", "boot0.bit",
                                         "multi.bin"])):
        made = subprocess.run(command, cwd=flash_dir, capture_output=True, text=True)
        if made.returncode != 0 or not (flash_dir / name).is_file():
            raise SystemExit(f"selftest: {' '.join(command)} failed\n{made.stderr}")
    record_tool = ROOT / "scripts/flash_record.py"
    expect("settings record is written", [record_tool, "encode", "--mac", "02:41:57:00:01:07", "--ip", "192.0.2.61",
                                          "--port", "16727", "--trig-ctrl", "0x5E04", "--start-delay", "12",
                                          "-o", flash_dir / "record.bin"], True, "CRC 0x")
    expect("settings record reads back", [record_tool, "decode", flash_dir / "record.bin"], True,
           "MAC 02:41:57:00:01:07, IPv4 192.0.2.61, UDP port 16727, TRIG_CTRL 0x5E04, START_DELAY 12")
    expect("group MAC address is refused", [record_tool, "encode", "--mac", "03:41:57:00:01:07", "--ip", "192.0.2.61",
                                            "--port", "16727", "-o", flash_dir / "bad.bin"], False, "group address")
    expect("TRIG_CTRL bit outside its fields is refused",
           [record_tool, "encode", "--mac", "02:41:57:00:01:07", "--ip", "192.0.2.61", "--port", "16727",
            "--trig-ctrl", "0x8000", "-o", flash_dir / "bad.bin"], False, "outside its field")
    expect("UDP port 0 is refused", [record_tool, "encode", "--mac", "02:41:57:00:01:07", "--ip", "192.0.2.61",
                                     "--port", "0", "-o", flash_dir / "bad.bin"], False, "out of range")
    expect("flash file is assembled", [ROOT / "flow/flash_image.py", "--primary", flash_dir / "boot0.bit",
                                       "--golden", flash_dir / "boot0.bit", "--multi", flash_dir / "multi.bin",
                                       "--record", flash_dir / "record.bin", "-o", flash_dir / "good.bin"], True)
    check_flash = ROOT / "scripts/check_flash.py"
    expect("flash layout as assembled passes", [check_flash, flash_dir / "good.bin"], True, "PASS")

    good = (flash_dir / "good.bin").read_bytes()
    image0 = (flash_dir / "boot0.bit").read_bytes()
    record_bytes = (flash_dir / "record.bin").read_bytes()

    def layout(name, edits):
        flash = bytearray(good)
        for address, data in edits:
            flash[address:address + len(data)] = data
        path = flash_dir / f"{name}.bin"
        path.write_bytes(flash)
        return path

    erased_slot = b"\xff" * 0x200000
    padded = b"\xff" * 256 + image0
    first_frame = image0.index(b"\x82\x91") + 4
    preamble = image0.index(b"\xff\xff\xbd\xb3")
    broken_record = bytearray(record_bytes)
    broken_record[20] ^= 1
    bad_layouts = (
        ("golden moved to 0x400000", [(0x200000, erased_slot), (0x400000, padded)], "golden slot at 0x200000"),
        ("golden missing", [(0x200000, erased_slot)], "no bitstream header"),
        ("primary with boot address 0x200000", [(0x100, (flash_dir / "boot2m.bit").read_bytes())],
         "boot address 0x200000"),
        ("compressed primary", [(0, b"\xff" * 0x200000), (0x100, (flash_dir / "packed.bit").read_bytes())],
         "compressed"),
        ("frame bit flipped in the golden image", [(0x200100 + first_frame + 145 * 500 + 7, b"\x5a")], "CRC of frame"),
        ("primary running into the golden slot",
         [(0x100, image0[:preamble + 8] + b"\xff" * 0x30000 + image0[preamble + 8:0x200000 - 0x100 - 0x30000 - 8])],
         "runs past 0x200000"),
        ("record CRC broken", [(0xFD0000, bytes(broken_record))], "CRC 0x"),
        ("record magic wrong", [(0xFD0000, b"AWSX")], "magic"),
        ("record version 2", [(0xFD0004, b"\x00\x02")], "format version 2"),
        ("record length 40", [(0xFD0006, b"\x00\x28")], "record length 40"),
        ("settings copy 0 erased", [(0xFD0000, b"\xff" * 44)], "copy 0 is erased"),
        ("settings copy 1 written", [(0xFE0000, record_bytes)], "copy 1 is written"),
        ("settings record in the top sector", [(0xFF0000, record_bytes)], "top sector"),
        ("jump page missing", [(0xFFFF00, b"\xff" * 256)], "no preamble in the jump page"),
        ("jump page to 0x400000", [(0xFFFF00 + good[0xFFFF00:].index(b"\x7e") + 5, b"\x40")], "points to 0x400000"),
        ("data in the unused range", [(0x800000, b"\x00")], "unused range"),
    )
    for label, edits, message in bad_layouts:
        expect(f"flash layout with {label} is caught", [check_flash, layout(label.replace(" ", "_"), edits)], False,
               message)
    (flash_dir / "short.bin").write_bytes(good[:8 << 20])
    expect("8 MiB flash file is caught", [check_flash, flash_dir / "short.bin"], False, "16,777,216")

failed = results.count(False)
print(f"selftest: {len(results) - failed} of {len(results)} passed")
sys.exit(1 if failed else 0)
