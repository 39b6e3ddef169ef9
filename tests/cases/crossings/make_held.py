#!/usr/bin/env python3
# Writes the held-register cases of the crossing self-test: held_good, held_unlisted, held_enable,
# and the lists held.csv, held_extra.csv and held_none.csv. Run it again after a change of the cases.
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
FF = {"GSR": "DISABLED", "CEMUX": "1 ", "CLKMUX": "CLK", "LSRMUX": "LSR", "REGSET": "RESET",
      "SRMODE": "LSR_OVER_CE"}
RESET_FF = dict(FF, REGSET="SET", SRMODE="ASYNC", CEMUX="1")


def netlist(extra_capture=False, stray_enable=False):
    nets = {"clk_a": 2, "clk_b": 3}
    next_bit = [10]

    def bit(name):
        if name not in nets:
            nets[name] = next_bit[0]
            next_bit[0] += 1
        return nets[name]

    cells = {
        "clk_a$tr_io": {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"},
                        "connections": {"O": [2], "B": [100]}, "port_directions": {"O": "output", "B": "inout"}},
        "clk_b$tr_io": {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"},
                        "connections": {"O": [3], "B": [101]}, "port_directions": {"O": "output", "B": "inout"}},
    }

    def ff(name, clock, parameters=FF, **pins):
        connections = {"CLK": [bit(clock)], "Q": [bit(name + ".q")]}
        connections.update({port: [bit(net)] for port, net in pins.items()})
        cells[name] = {"type": "TRELLIS_FF", "parameters": dict(parameters), "connections": connections,
                       "port_directions": {port: "output" if port == "Q" else "input" for port in connections}}

    def lut(name, init, output, **inputs):
        connections = {port: [bit(net)] for port, net in inputs.items()}
        connections["F"] = [bit(output)]
        cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC", "INITVAL": init},
                       "connections": connections,
                       "port_directions": {port: "output" if port == "F" else "input" for port in connections}}

    # SOURCE IN clk_a
    for index in range(2):
        name = f"u_src.addr_TRELLIS_FF_Q{'_1' if index else ''}"
        lut(f"{name}_DI_LUT4_Z", "0101010101010101", f"next{index}", A=name + ".q")
        ff(name, "clk_a", DI=f"next{index}")
    lut("u_src.loaded_TRELLIS_FF_Q_DI_LUT4_Z", "0101010101010101", "loaded_next", A="u_src.loaded_TRELLIS_FF_Q.q")
    ff("u_src.loaded_TRELLIS_FF_Q", "clk_a", DI="loaded_next")

    # RESET SYNCHRONIZER IN clk_b
    lut("u_resets.zero_LUT4_Z", "0000000000000000", "zero")
    ff("u_resets.u_b.catch_q_TRELLIS_FF_Q", "clk_b", RESET_FF, M="zero", LSR="u_src.loaded_TRELLIS_FF_Q.q")
    ff("u_resets.u_b.line_TRELLIS_FF_Q", "clk_b", dict(FF, REGSET="SET"), M="u_resets.u_b.catch_q_TRELLIS_FF_Q.q")
    ff("rst_b_TRELLIS_FF_Q", "clk_b", dict(FF, REGSET="SET"), M="u_resets.u_b.line_TRELLIS_FF_Q.q")

    # CAPTURES IN clk_b
    enable = "rst_b_TRELLIS_FF_Q.q"
    if stray_enable:
        lut("u_dst.enable_TRELLIS_FF_Q_DI_LUT4_Z", "0101010101010101", "enable_next",
            A="u_dst.enable_TRELLIS_FF_Q.q")
        ff("u_dst.enable_TRELLIS_FF_Q", "clk_b", DI="enable_next")
        enable = "u_dst.enable_TRELLIS_FF_Q.q"
    captures = ["u_dst.addr_b"] + (["u_dst.copy_b"] if extra_capture else [])
    for capture in captures:
        for index in range(2):
            source = f"u_src.addr_TRELLIS_FF_Q{'_1' if index else ''}.q"
            ff(f"{capture}_TRELLIS_FF_Q{'_1' if index else ''}", "clk_b", dict(FF, CEMUX="CE"), M=source, CE=enable)

    module = {"settings": {}, "attributes": {"top": "00000000000000000000000000000001"},
              "ports": {"clk_a": {"direction": "input", "bits": [100]}, "clk_b": {"direction": "input", "bits": [101]}},
              "cells": cells,
              "netnames": {name: {"hide_name": 0, "bits": [number], "attributes": {}} for name, number in nets.items()}}
    return {"modules": {"top": module}}


def sdf(design):
    cells = design["modules"]["top"]["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                drivers[bits[0]] = (name, port)
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)', '  (CELL', '    (CELLTYPE "top")',
             '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    escape = lambda text: text.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port == "CLK" or bits[0] not in drivers:
                continue
            source, source_port = drivers[bits[0]]
            if cells[source]["type"] == "TRELLIS_IO":
                continue
            lines.append(f"        (INTERCONNECT {escape(source)}/{source_port} {escape(name)}/{port} "
                         "(700:700:700) (700:700:700))")
    lines += ["      )", "    )", "    )"]
    for name, cell in cells.items():
        lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {escape(name)})"]
        if cell["type"] == "TRELLIS_FF":
            lines += ["    (DELAY", "      (ABSOLUTE", "        (IOPATH CLK Q (379:419:460) (379:419:460))",
                      "      )", "    )", "    (TIMINGCHECK"]
            for port in cell["connections"]:
                if port in ("DI", "M", "CE"):
                    lines.append(f"      (SETUPHOLD (posedge {port}) (posedge CLK) (0:0:0) (215:241:268))")
            lines.append("    )")
        elif cell["type"] == "TRELLIS_COMB":
            inputs = [port for port in cell["connections"] if port != "F"]
            if inputs:
                lines += ["    (DELAY", "      (ABSOLUTE"]
                lines += [f"        (IOPATH {port} F (150:170:190) (150:170:190))" for port in inputs]
                lines += ["      )", "    )"]
        lines.append("    )")
    lines.append(")")
    return "\n".join(lines) + "\n"


LOG = """Info: Max frequency for clock 'clk_a': 400.00 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_b': 400.00 MHz (PASS at 125.00 MHz)

Info: Max delay posedge clk_a -> posedge clk_b: 1.12 ns
"""
REPORT = {"fmax": {"clk_a": {"achieved": 400.0, "constraint": 125}, "clk_b": {"achieved": 400.0, "constraint": 125}}}

for case, options in (("held_good", {}), ("held_unlisted", {"extra_capture": True}),
                      ("held_enable", {"stray_enable": True})):
    folder = HERE / case
    folder.mkdir(exist_ok=True)
    design = netlist(**options)
    (folder / "routed.json").write_text(json.dumps(design, indent=1) + "\n")
    (folder / "awg.sdf").write_text(sdf(design))
    (folder / "nextpnr.log").write_text(LOG)
    (folder / "report.json").write_text(json.dumps(REPORT, indent=1) + "\n")
(HERE / "held.csv").write_text("source,capture,clock,release\nu_src.addr,u_dst.addr_b,clk_b,rst_b\n")
(HERE / "held_extra.csv").write_text("source,capture,clock,release\nu_src.addr,u_dst.addr_b,clk_b,rst_b\n"
                                     "u_src.port,u_dst.port_b,clk_b,rst_b\n")
(HERE / "held_none.csv").write_text("source,capture,clock,release\n")
