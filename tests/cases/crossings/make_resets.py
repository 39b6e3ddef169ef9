#!/usr/bin/env python3
import json
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
FF = {"GSR": "DISABLED", "CEMUX": "1", "CLKMUX": "CLK", "LSRMUX": "LSR", "REGSET": "SET", "SRMODE": "LSR_OVER_CE"}
ASYNC_FF = dict(FF, SRMODE="ASYNC")


def q(name):
    return re.sub(r"_TRELLIS_FF_Q(?:_(\d+))?$", lambda match: f"[{match.group(1)}]" if match.group(1) else "", name)


def truth(function):
    """INITVAL of a LUT4, most significant address first."""
    return "".join(str(int(function(address & 1, address >> 1 & 1, address >> 2 & 1, address >> 3 & 1)))
                   for address in reversed(range(16)))


class Design:
    def __init__(self):
        self.nets = {"clk_a": 2, "clk_b": 3}
        self.ports = {"clk_a": {"direction": "input", "bits": [100]}, "clk_b": {"direction": "input", "bits": [101]}}
        self.cells = {}
        for name, pad in (("clk_a", 100), ("clk_b", 101)):
            self.cells[f"{name}$tr_io"] = {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"},
                                           "connections": {"O": [self.nets[name]], "B": [pad]},
                                           "port_directions": {"O": "output", "B": "inout"}}

    def bit(self, name):
        if name not in self.nets:
            self.nets[name] = 10 + len(self.nets)
        return self.nets[name]

    def ff(self, name, clock, parameters=FF, **pins):
        connections = {"CLK": [self.bit(clock)], "Q": [self.bit(q(name))]}
        connections.update({port: [self.bit(net)] for port, net in pins.items()})
        self.cells[name] = {"type": "TRELLIS_FF", "parameters": dict(parameters), "connections": connections,
                            "port_directions": {port: "output" if port == "Q" else "input" for port in connections}}
        return q(name)

    def lut(self, name, function, **inputs):
        connections = {port: [self.bit(net)] for port, net in inputs.items()}
        output = name.removesuffix("_LUT4_Z")
        connections["F"] = [self.bit(output)]
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC", "INITVAL": truth(function)},
                            "connections": connections,
                            "port_directions": {port: "output" if port == "F" else "input" for port in connections}}
        return output

    def output(self, port, net):
        pad = 200 + len(self.ports)
        self.ports[port] = {"direction": "output", "bits": [pad]}
        self.cells[f"{port}$tr_io"] = {"type": "TRELLIS_IO", "parameters": {"DIR": "OUTPUT"},
                                       "connections": {"I": [self.bit(net)], "B": [pad]},
                                       "port_directions": {"I": "input", "B": "inout"}}

    def json(self):
        module = {"settings": {}, "attributes": {"top": "00000000000000000000000000000001"}, "ports": self.ports,
                  "cells": self.cells,
                  "netnames": {name: {"hide_name": 0, "bits": [number], "attributes": {}}
                               for name, number in self.nets.items()}}
        return json.dumps({"modules": {"top": module}}, indent=1) + "\n"


# BUILDING BLOCKS

def request(design):
    """Request register in clk_b that toggles on every edge."""
    name = "u_ctl.request_TRELLIS_FF_Q"
    return design.ff(name, "clk_b", DI=design.lut(name + "_DI_LUT4_Z", lambda a, b, c, d: not a, A=q(name)))


def catch(design, request_net):
    zero = design.lut("u_rst_a.zero_LUT4_Z", lambda a, b, c, d: 0)
    return design.ff("u_rst_a.catch_q_TRELLIS_FF_Q", "clk_a", ASYNC_FF, M=zero, LSR=request_net)


def set_chain(design, request_net):
    """Three flip-flops set by the request that shift a zero in."""
    data = design.lut("u_rst_a.zero_LUT4_Z", lambda a, b, c, d: 0)
    for suffix in ("", "_1", "_2"):
        data = design.ff(f"u_rst_a.chain_TRELLIS_FF_Q{suffix}", "clk_a", ASYNC_FF, M=data, LSR=request_net)
    return data


def counter(design, reset, cleared=False):
    """Two-bit counter in clk_a, held by the reset through its next-state LUTs or cleared by it at once."""
    bits = [f"u_core.count_TRELLIS_FF_Q{suffix}" for suffix in ("", "_1")]
    if cleared:
        low = design.lut(bits[0] + "_DI_LUT4_Z", lambda a, b, c, d: not a, A=q(bits[0]))
        high = design.lut(bits[1] + "_DI_LUT4_Z", lambda a, b, c, d: a ^ b, A=q(bits[0]), B=q(bits[1]))
        design.ff(bits[0], "clk_a", dict(ASYNC_FF, REGSET="RESET"), DI=low, LSR=reset)
        return design.ff(bits[1], "clk_a", dict(ASYNC_FF, REGSET="RESET"), DI=high, LSR=reset)
    low = design.lut(bits[0] + "_DI_LUT4_Z", lambda a, b, c, d: not a and not b, A=reset, B=q(bits[0]))
    high = design.lut(bits[1] + "_DI_LUT4_Z", lambda a, b, c, d: not a and b ^ c, A=reset, B=q(bits[0]),
                      C=q(bits[1]))
    design.ff(bits[0], "clk_a", DI=low)
    return design.ff(bits[1], "clk_a", DI=high)


def users(design, first, second):
    """clk_a logic that takes the reset on a data input, a clock enable and a synchronous reset."""
    count = counter(design, first)
    valid = "u_core.valid_TRELLIS_FF_Q"
    enable = design.lut(valid + "_CE_LUT4_Z", lambda a, b, c, d: a or b, A=second, B=count)
    design.ff(valid, "clk_a", dict(FF, CEMUX="CE"), DI=design.lut(valid + "_DI_LUT4_Z", lambda a, b, c, d: not a,
                                                                  A=q(valid)), CE=enable)
    state = "u_core.state_TRELLIS_FF_Q"
    clear = design.lut(state + "_LSR_LUT4_Z", lambda a, b, c, d: a or not b, A=second, B=q(valid))
    design.ff(state, "clk_a", dict(FF, REGSET="RESET"),
              DI=design.lut(state + "_DI_LUT4_Z", lambda a, b, c, d: a and not b, A=count, B=q(state)),
              LSR=clear)


def synchronizer(design, copies=2, line_enable=None):
    """The design's shape: catch, one flip-flop without a set, then a last stage of copies."""
    caught = catch(design, request(design))
    if line_enable is None:
        line = design.ff("u_rst_a.line_TRELLIS_FF_Q", "clk_a", M=caught)
    else:
        line = design.ff("u_rst_a.line_TRELLIS_FF_Q", "clk_a", dict(FF, CEMUX="CE"), M=caught, CE=line_enable)
    return [design.ff(f"u_rst_a.last_TRELLIS_FF_Q{'_' + str(index) if index else ''}", "clk_a", M=line)
            for index in range(copies)]


# CASES

def reset_good(design):
    first, second = synchronizer(design)
    users(design, first, second)


def reset_chain(design):
    counter(design, set_chain(design, request(design)))


def reset_short(design):
    caught = catch(design, request(design))
    line = design.ff("u_rst_a.line_TRELLIS_FF_Q", "clk_a", M=caught)
    users(design, line, line)


def reset_enable(design):
    ready = "u_core.ready_TRELLIS_FF_Q"
    design.ff(ready, "clk_a", DI=design.lut(ready + "_DI_LUT4_Z", lambda a, b, c, d: not a, A=q(ready)))
    first, second = synchronizer(design, line_enable=q(ready))
    users(design, first, second)


def reset_cascade(design):
    hold = "u_core.hold_TRELLIS_FF_Q"
    one = design.lut("u_core.one_LUT4_Z", lambda a, b, c, d: 1)
    design.ff(hold, "clk_a", dict(ASYNC_FF, REGSET="RESET"), DI=one, LSR=set_chain(design, request(design)))
    counter(design, q(hold))


def reset_catch(design):
    design.output("led", counter(design, catch(design, request(design)), cleared=True))


# EXPECTED REPORT LINES
# The good case must pass with exactly these reset rows in crossings.json, and every other case must
# exit non-zero with exactly these FAIL lines. Run this script again after a change of the cases.
ASSERTION = "FAIL reset assertion {}: set or cleared between edges, reaches {} synchronous inputs in clk_a " \
            "without a synchronizer, among them {}"
SHORT_RELEASE = "FAIL reset u_rst_a: release passes fewer than two stages"
EXPECTED = {
    "reset_good": ['"kind": "reset",', '"last": "u_rst_a.last_TRELLIS_FF_Q",', '"stages": 3',
                   '"kind": "reset",', '"last": "u_rst_a.last_TRELLIS_FF_Q_1",', '"stages": 3'],
    "reset_chain": [ASSERTION.format("u_rst_a.chain", 2, "u_core.count_TRELLIS_FF_Q.DI, "
                                     "u_core.count_TRELLIS_FF_Q_1.DI")],
    "reset_short": [ASSERTION.format("u_rst_a.catch_q", 1, "u_rst_a.line_TRELLIS_FF_Q.M")],
    "reset_enable": [SHORT_RELEASE, ASSERTION.format("u_rst_a.catch_q", 1, "u_rst_a.line_TRELLIS_FF_Q.M")],
    "reset_cascade": [ASSERTION.format("u_core.hold", 2, "u_core.count_TRELLIS_FF_Q.DI, "
                                       "u_core.count_TRELLIS_FF_Q_1.DI")],
    "reset_catch": [SHORT_RELEASE],
}

for case, build in (("reset_good", reset_good), ("reset_chain", reset_chain), ("reset_short", reset_short),
                    ("reset_enable", reset_enable), ("reset_cascade", reset_cascade), ("reset_catch", reset_catch)):
    design = Design()
    build(design)
    (HERE / f"{case}.json").write_text(design.json())
    (HERE / f"{case}.expected").write_text("\n".join(EXPECTED[case]) + "\n")
