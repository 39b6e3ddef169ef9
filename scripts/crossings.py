#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from pads import synthesized_pads

ROOT = Path(__file__).resolve().parents[1]

# Input pins that are sampled in a clock of their own board source rather than asynchronously.
# The ADC is driven by an encode clock made from clk_sample, the PHY sends its receive pins
# with rgmii_rxc and the flash answers on MCLK, a clk_ctrl register. Every other input of
# doc/pins.csv is asynchronous.
SYNCHRONOUS_PINS = {
    "flash_miso": "clk_ctrl",
    "adc_a_data": "clk_sample",
    "adc_b_data": "clk_sample",
    "adc_or": "clk_sample",
    "rgmii_rxd": "clk_rx",
    "rgmii_rx_ctl": "clk_rx",
}

# Registers that cross without a synchronizer because they change only while the destination
# is held in reset: the unit's addresses, written by the flash load before it releases rst_rx
# and rst_tx. Each capture register loads while the named reset is asserted and holds after.
HELD_REGISTERS = (
    # source (clk_ctrl), capture, destination clock, release
    ("u_shell.u_host.u_flash.host_mac", "u_shell.u_host.u_rx.mac_rx", "clk_rx", "u_shell.u_resets.u_rx.g_copy[0].last"),
    ("u_shell.u_host.u_flash.host_ip", "u_shell.u_host.u_rx.ip_rx", "clk_rx", "u_shell.u_resets.u_rx.g_copy[0].last"),
    ("u_shell.u_host.u_flash.host_port", "u_shell.u_host.u_rx.port_rx", "clk_rx", "u_shell.u_resets.u_rx.g_copy[0].last"),
    ("u_shell.u_host.u_flash.host_mac", "u_shell.u_host.u_tx.mac_tx", "clk_tx", "u_shell.u_resets.u_tx.g_copy[0].last"),
    ("u_shell.u_host.u_flash.host_ip", "u_shell.u_host.u_tx.ip_tx", "clk_tx", "u_shell.u_resets.u_tx.g_copy[0].last"),
    ("u_shell.u_host.u_flash.host_port", "u_shell.u_host.u_tx.port_tx", "clk_tx", "u_shell.u_resets.u_tx.g_copy[0].last"),
)

# Distributed RAM has no write-clock-to-output arc in the nextpnr timing model, so the
# held-data bound takes this figure (ns) for the write clock edge to the F output. Assumed.
LUTRAM_WRITE_TO_OUTPUT = 1.0

ASYNC = "async"
RAM_TAG = "ram:"
FF_DATA = ("M", "DI")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# NETLIST

class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"missing netlist {path}")
        with path.open() as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{path}: expected one top module, found {len(tops)}")
        module = modules[tops[0]]
        self.cells = module["cells"]

        try:
            pads = synthesized_pads(module)
        except ValueError as problem:
            fail(f"{path}: {problem}")
        for name, port in pads.items():
            PAD_PORTS[name] = re.sub(r"\[\d+\]$", "", port)
        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, int):
                    continue
                if net.get("hide_name", 0) == 0:
                    self.net_name[bit] = name
                else:
                    self.net_name.setdefault(bit, name)

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or isinstance(bits[0], str):
            return None
        return bits[0]

    def name_of(self, bit):
        return self.net_name.get(bit, f"net{bit}")


def param(cell, name, default=""):
    return str(cell["parameters"].get(name, default)).strip()


def comb_mode(cell):
    return param(cell, "MODE", "LOGIC") or "LOGIC"


def is_constant(netlist, bit):
    if bit is None:
        return True
    source = netlist.driver.get(bit)
    if source is None:
        return True
    cell = netlist.cells[source[0]]
    if cell["type"] == "TRELLIS_COMB" and comb_mode(cell) == "LOGIC":
        inputs = [port for port, direction in cell["port_directions"].items()
                  if direction == "input" and netlist.net(source[0], port) is not None]
        return not inputs
    return cell["type"] in ("VCC", "GND")


def number(text):
    """Integer of a parameter, which nextpnr writes as a 32-bit binary string."""
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    if re.fullmatch(r"\d+", text):
        return int(text)
    fail(f"unreadable parameter value {text!r}")


def wide_block_ram(cell):
    return any(number(param(cell, name, "18")) == 36 for name in ("DATA_WIDTH_A", "DATA_WIDTH_B"))


# PORT ROLES
# Each input pin is "clock", "sync" (sampled by the clock pin named second), "async_reset",
# "comb" (feeds outputs of the same cell), "select" or "ignore". Each output pin is "reg"
# (launched by a clock pin), "comb", "storage" (distributed RAM, launched by WCK and also
# combinational from the read address), "source" (asynchronous) or "clock".

def input_role(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        if port == "CLK":
            return ("clock",)
        if port == "LSR" and param(cell, "SRMODE") == "ASYNC":
            return ("async_reset", "CLK")
        return ("sync", "CLK")
    if kind == "TRELLIS_COMB":
        mode = comb_mode(cell)
        if mode == "DPRAM":
            if port == "WCK":
                return ("clock",)
            if port in ("WD", "WRE") or port.startswith("WAD"):
                return ("sync", "WCK")
        return ("comb",)
    if kind in ("TRELLIS_RAMW", "DCCA"):
        return ("comb",)
    if kind == "DCSC":
        return ("comb",) if port in ("CLK0", "CLK1") else ("select",)
    if kind == "EHXPLLL":
        return ("ignore",)
    if kind in ("TRELLIS_IO", "USRMCLK"):
        return ("ignore",)
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("CLK", "ECLK"):
            return ("clock",)
        if port == "PADDI":
            return ("comb",)
        if port in ("LOADN", "MOVE", "DIRECTION"):
            return ("ignore",)
        if port == "DI" or port.startswith(("TXDATA", "TSDATA")) or port in ("CE", "LSR"):
            return ("sync", "CLK")
        return ("ignore",)
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return ("clock",)
        # In the 36-bit mode port A writes through DIA and DIB, and port B reads.
        if port.startswith("DI") and wide_block_ram(cell):
            return ("sync", "CLKA")
        side = "A" if re.match(r"^(AD|DI|CS)A|^(CEA|OCEA|WEA|RSTA)$", port) else "B"
        return ("sync", "CLK" + side)
    if kind == "MULT18X18D":
        if re.match(r"^CLK\d$", port):
            return ("clock",)
        return ("sync", "MULT")
    fail(f"unsupported cell type {kind} ({port})")


def output_role(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return ("reg", "CLK")
    if kind == "TRELLIS_COMB":
        if comb_mode(cell) == "DPRAM" and port in ("F", "OFX"):
            return ("storage", "WCK")
        return ("comb",)
    if kind in ("TRELLIS_RAMW", "DCCA", "DCSC"):
        return ("comb",)
    if kind == "EHXPLLL":
        return ("source",) if port in ("LOCK", "INTLOCK") else ("clock",)
    if kind == "TRELLIS_IO":
        return ("source",)
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port.startswith("RXDATA"):
            return ("reg", "CLK")
        if port == "INDD":
            return ("comb",)
        return ("source",)
    if kind == "DP16KD":
        if wide_block_ram(cell):
            return ("reg", "CLKB")
        return ("reg", "CLKA" if port.startswith("DOA") else "CLKB")
    if kind == "MULT18X18D":
        return ("reg", "MULT")
    fail(f"unsupported cell type {kind} ({port})")


# CLOCKS

def read_clocks(path):
    if not path.is_file():
        fail(f"missing clock table {path}")
    clocks = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            if row["lpf"] not in ("PORT", "NET"):
                continue
            clocks[row["clock"]] = row
    if not clocks:
        fail(f"{path}: no clock rows")
    return clocks


def clock_sources(netlist, clocks):
    """Map each clock of the table to the cell pin that drives it."""
    pins = {}
    for name, row in clocks.items():
        if row["lpf"] == "PORT":
            cell, port = f"{row['net']}$tr_io", "O"
        else:
            cell, port = row["instance"], row["output"]
        if cell not in netlist.cells or netlist.net(cell, port) is None:
            fail(f"clock {name}: source {cell}.{port} is not in the netlist")
        pins[(cell, port)] = name
    return pins


def trace_clock(netlist, bit, sources):
    seen = set()
    while bit is not None and bit not in seen:
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        if driver in sources:
            return sources[driver]
        cell = netlist.cells[driver[0]]
        if cell["type"] == "DCCA":
            bit = netlist.net(driver[0], "CLKI")
            continue
        return None
    return None


class Clocking:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.sources = clock_sources(netlist, clocks)
        self.by_bit = {}
        self.timing_nets = defaultdict(set)

    def of_bit(self, bit, owner):
        if bit is None:
            return None
        if bit not in self.by_bit:
            name = trace_clock(self.netlist, bit, self.sources)
            if name is None:
                fail(f"{owner}: clock net {self.netlist.name_of(bit)} traces to no clock of the table")
            self.by_bit[bit] = name
            self.timing_nets[name].add(self.netlist.name_of(bit))
        return self.by_bit[bit]

    def of_pin(self, cell_name, clock_port):
        netlist = self.netlist
        cell = netlist.cells[cell_name]
        if clock_port == "MULT":
            bits = {netlist.net(cell_name, port) for port in ("CLK0", "CLK1", "CLK2", "CLK3")} - {None}
            if len(bits) != 1:
                fail(f"{cell_name}: multiplier with {len(bits)} clock nets")
            return self.of_bit(bits.pop(), cell_name)
        bit = netlist.net(cell_name, clock_port)
        if bit is None:
            if cell["type"] == "DP16KD":
                return None
            fail(f"{cell_name}: {clock_port} is not connected")
        return self.of_bit(bit, cell_name)

    def period(self, name):
        return 1000.0 / float(self.clocks[name]["mhz"])


# DOMAIN PROPAGATION

def read_pins(path):
    if not path.is_file():
        fail(f"missing pin table {path}")
    inputs = set()
    with path.open() as handle:
        for row in csv.DictReader(handle):
            if row["direction"] in ("in", "inout"):
                inputs.add(row["port"])
    return inputs


def read_held(path):
    if not path.is_file():
        fail(f"missing held-register list {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["source", "capture", "clock", "release"]:
            fail(f"{path}: header {reader.fieldnames}, expected source,capture,clock,release")
        return tuple((row["source"], row["capture"], row["clock"], row["release"]) for row in reader)


PAD_PORTS = {}


def pin_domain(cell_name):
    port = PAD_PORTS.get(cell_name) or re.sub(r"\[\d+\]$", "", cell_name.split("$tr_io")[0])
    return SYNCHRONOUS_PINS.get(port, ASYNC), port


def propagate(netlist, clocking):
    """Give every net the set of domains that launch data onto it."""
    domains = {}
    comb_inputs = {}
    for bit, (cell_name, port) in netlist.driver.items():
        cell = netlist.cells[cell_name]
        role = output_role(cell, port)
        if role[0] == "reg":
            clock = clocking.of_pin(cell_name, role[1])
            domains[bit] = frozenset({clock})
        elif role[0] == "source":
            if cell["type"] == "TRELLIS_IO":
                domains[bit] = frozenset({pin_domain(cell_name)[0]})
            else:
                domains[bit] = frozenset({ASYNC})
        elif role[0] == "clock":
            domains[bit] = frozenset()
        else:
            inputs = []
            for in_port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                in_bit = netlist.net(cell_name, in_port)
                if in_bit is not None and input_role(cell, in_port)[0] == "comb":
                    inputs.append(in_bit)
            comb_inputs[bit] = inputs
            if role[0] == "storage":
                clock = clocking.of_pin(cell_name, role[1])
                domains[bit] = frozenset({RAM_TAG + clock})

    # Iterative depth-first walk, so long carry chains do not hit the recursion limit.
    resolved = {bit: value for bit, value in domains.items() if bit not in comb_inputs}
    for start in comb_inputs:
        if start in resolved:
            continue
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in resolved:
                continue
            inputs = comb_inputs.get(bit)
            if inputs is None:
                resolved[bit] = frozenset()
                continue
            if not expanded:
                stack.append((bit, True))
                for in_bit in inputs:
                    if in_bit not in resolved:
                        stack.append((in_bit, False))
                continue
            value = set(domains.get(bit, ()))
            for in_bit in inputs:
                value |= resolved.get(in_bit, frozenset())
            resolved[bit] = frozenset(value)
    return resolved


# SDF

TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
RE_INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
RE_IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
RE_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                          + TRIPLE + " " + TRIPLE + r"\)$")
RE_HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION) .*\)$')
RE_INSTANCE = re.compile(r"^\(INSTANCE ?(.*)\)$")
RE_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    parts = re.split(r"(?<!\\)/", text)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def worst(groups):
    values = [float(value) for value in groups if value != ""]
    return max(values) if values else 0.0


class Delays:
    def __init__(self, path):
        if not path.is_file():
            fail(f"missing SDF {path}")
        self.interconnect = {}
        self.iopath = {}
        self.setup = {}
        scale = None
        instance = None
        with path.open() as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if scale is None and line.startswith(("(INTERCONNECT", "(IOPATH", "(SETUPHOLD")):
                    fail(f"{path}:{number}: delay before TIMESCALE")
                if line.startswith("(INTERCONNECT"):
                    match = RE_INTERCONNECT.match(line)
                    if not match:
                        fail(f"{path}:{number}: unparsed line: {line}")
                    self.interconnect[split_pin(match.group(2))] = worst(match.groups()[2:]) * scale
                elif line.startswith("(IOPATH"):
                    match = RE_IOPATH.match(line)
                    if not match or instance is None:
                        fail(f"{path}:{number}: unparsed line: {line}")
                    self.iopath[(instance, match.group(1), match.group(2))] = worst(match.groups()[2:]) * scale
                elif line.startswith("(SETUPHOLD"):
                    match = RE_SETUPHOLD.match(line)
                    if not match or instance is None:
                        fail(f"{path}:{number}: unparsed line: {line}")
                    key = (instance, match.group(1))
                    value = worst(match.groups()[3:6]) * scale
                    self.setup[key] = max(self.setup.get(key, 0.0), value)
                elif line.startswith("(INSTANCE"):
                    match = RE_INSTANCE.match(line)
                    if not match:
                        fail(f"{path}:{number}: unparsed line: {line}")
                    instance = unescape(match.group(1).strip())
                elif line.startswith("(TIMESCALE"):
                    match = re.match(r"^\(TIMESCALE (1|10|100)(ps|ns)\)$", line)
                    if not match:
                        fail(f"{path}:{number}: unparsed line: {line}")
                    scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                elif line in ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")", "", "(DIVIDER /)"):
                    if line == "(CELL":
                        instance = None
                elif RE_CELLTYPE.match(line) or RE_HEADER.match(line):
                    pass
                else:
                    fail(f"{path}:{number}: unparsed line: {line}")
        if not self.interconnect:
            fail(f"{path}: no INTERCONNECT entries")

    def route(self, cell, port):
        key = (cell, port)
        if key not in self.interconnect:
            fail(f"SDF has no route delay into {cell}/{port}")
        return self.interconnect[key]

    def clock_to_out(self, cell, clock_port, port):
        key = (cell, clock_port, port)
        if key not in self.iopath:
            fail(f"SDF has no clock-to-output arc {cell} {clock_port} -> {port}")
        return self.iopath[key]

    def setup_time(self, cell, port):
        return self.setup.get((cell, port), 0.0)


# STRUCTURE HELPERS

def register_base(cell_name):
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)


def instance_of(cell_name):
    base = register_base(cell_name)
    return base.rsplit(".", 1)[0] if "." in base else ""


def lut_buffer_input(netlist, cell_name):
    """The single input of a LUT that only passes it on, or None."""
    cell = netlist.cells[cell_name]
    if cell["type"] != "TRELLIS_COMB" or comb_mode(cell) != "LOGIC":
        return None
    used = [port for port in "ABCD" if netlist.net(cell_name, port) is not None]
    if len(used) != 1:
        return None
    init = param(cell, "INITVAL", param(cell, "INIT"))
    if not re.fullmatch(r"[01]{16}", init):
        return None
    index = "ABCD".index(used[0])
    for address in range(16):
        if int(init[15 - address]) != (address >> index) & 1:
            return None
    return used[0]


def direct_driver(netlist, bit):
    """Driver of a net, looking through buffer LUTs. Returns (cell, port, buffers)."""
    buffers = []
    while True:
        driver = netlist.driver.get(bit)
        if driver is None:
            return None, None, buffers
        if driver[1] == "INDD":
            bit = netlist.net(driver[0], "PADDI")
            continue
        port = lut_buffer_input(netlist, driver[0])
        if port is None:
            return driver[0], driver[1], buffers
        buffers.append(driver[0])
        bit = netlist.net(driver[0], port)


def loads_through_buffers(netlist, bit):
    loads = []
    for cell_name, port in netlist.users.get(bit, []):
        if lut_buffer_input(netlist, cell_name) == port:
            loads.extend(loads_through_buffers(netlist, netlist.net(cell_name, "F")))
        else:
            loads.append((cell_name, port))
    return loads


def sync_inputs(netlist, cell_name):
    cell = netlist.cells[cell_name]
    for port, direction in cell["port_directions"].items():
        if direction != "input":
            continue
        bit = netlist.net(cell_name, port)
        if bit is None:
            continue
        role = input_role(cell, port)
        if role[0] in ("sync", "async_reset"):
            yield port, bit, role


def foreign(domains, clock):
    return {domain for domain in domains if domain not in (clock, RAM_TAG + clock)}


# CLASSIFICATION

class Analysis:
    def __init__(self, netlist, clocking, domains, delays, held_registers=HELD_REGISTERS):
        self.held_registers = tuple(held_registers)
        self.netlist = netlist
        self.clocking = clocking
        self.domains = domains
        self.delays = delays
        self.crossings = []
        self.failures = []

    def source_label(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_IO":
            domain, pin = pin_domain(cell_name)
            return domain, f"pin {pin}"
        role = output_role(cell, port)
        if role[0] == "source":
            return ASYNC, f"{cell_name}.{port}"
        if role[0] == "reg":
            return self.clocking.of_pin(cell_name, role[1]), cell_name
        if role[0] == "storage":
            return RAM_TAG + self.clocking.of_pin(cell_name, role[1]), cell_name
        return None, cell_name

    def endpoints(self):
        """Every sampled input pin that sees a domain other than its own clock."""
        found = []
        netlist = self.netlist
        for cell_name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind == "TRELLIS_COMB" and comb_mode(cell) != "DPRAM":
                continue
            if kind in ("TRELLIS_RAMW", "DCCA", "EHXPLLL", "TRELLIS_IO"):
                continue
            if kind == "DCSC":
                found.append((cell_name, "SEL0", None, ("select",)))
                continue
            for port, bit, role in sync_inputs(netlist, cell_name):
                clock = self.clocking.of_pin(cell_name, role[1])
                if clock is None:
                    continue
                others = foreign(self.domains.get(bit, frozenset()), clock)
                if others:
                    found.append((cell_name, port, clock, role))
        return found

    def run(self):
        endpoints = self.endpoints()
        resets = set()
        two_flop = []
        held = []
        held_registers = defaultdict(list)
        for cell_name, port, clock, role in endpoints:
            if role[0] == "select":
                self.clock_select(cell_name)
                continue
            if role[0] == "async_reset":
                resets.add((self.netlist.net(cell_name, port), clock))
                continue
            bit = self.netlist.net(cell_name, port)
            others = foreign(self.domains[bit], clock)
            listed = self.held_register(cell_name, port, clock)
            if listed is not None:
                held_registers[listed].append((cell_name, port))
            elif all(domain.startswith(RAM_TAG) for domain in others):
                held.append((cell_name, port, clock, others))
            else:
                two_flop.append((cell_name, port, clock, others))
        for bit, clock in sorted(resets):
            self.reset_synchronizers(bit, clock)
        self.asserted_at_once()
        self.group_two_flop([self.first_stage(*entry) for entry in two_flop])
        self.block_ram()
        self.held_data(held)
        self.held_register_bounds(held_registers)

    def record(self, crossing):
        self.crossings.append(crossing)
        if crossing.get("failure"):
            self.failures.append(f"{crossing['kind']} {crossing['name']}: {crossing['failure']}")

    # Clock select
    def clock_select(self, cell_name):
        netlist = self.netlist
        bits = {netlist.net(cell_name, port) for port in ("SEL0", "SEL1")}
        crossing = {"kind": "clock select", "name": cell_name, "to": "clock switch"}
        if len(bits) != 1 or None in bits:
            crossing["failure"] = "SEL0 and SEL1 are not one net"
            self.record(crossing)
            return
        source, port, buffers = direct_driver(netlist, bits.pop())
        domain, label = self.source_label(source, port) if source else (None, "none")
        crossing.update({"from": domain, "source": label, "first": label})
        if netlist.cells.get(source, {}).get("type") != "TRELLIS_FF":
            crossing["failure"] = "select is not driven straight from a register"
        self.record(crossing)

    # Reset synchronizer
    def reset_synchronizers(self, bit, clock):
        netlist = self.netlist
        chain_cells = [name for name, port in netlist.users.get(bit, []) if port == "LSR"
                       and input_role(netlist.cells[name], "LSR")[0] == "async_reset"
                       and self.clocking.of_pin(name, "CLK") == clock]
        sources = ",".join(sorted(foreign(self.domains[bit], clock)))
        heads = []
        follower = {}
        problems = []
        for cell_name in chain_cells:
            data = [netlist.net(cell_name, port) for port in FF_DATA if netlist.net(cell_name, port) is not None]
            if len(data) != 1 or netlist.net(cell_name, "CE") is not None:
                problems.append(f"{cell_name} is not a plain chain stage")
                continue
            if is_constant(netlist, data[0]):
                heads.append(cell_name)
                continue
            source, _, _ = direct_driver(netlist, data[0])
            if source not in chain_cells:
                problems.append(f"{cell_name} takes data from outside a reset chain")
                continue
            if source in follower:
                problems.append(f"{source} feeds two chain stages")
                continue
            follower[source] = cell_name
        placed = set()
        for head in sorted(heads):
            order = [head]
            while order[-1] in follower:
                order.append(follower[order[-1]])
            placed.update(order)
            plain = self.plain_stages(order[-1], clock)
            stages = len(order) + len(plain)
            for last in plain[-1] if plain else [order[-1]]:
                crossing = {"kind": "reset", "name": instance_of(head) or head, "from": sources, "to": clock,
                            "source": netlist.name_of(bit), "first": head, "last": last, "stages": stages}
                if stages < 2:
                    crossing["failure"] = "release passes fewer than two stages"
                self.record(crossing)
        for cell_name in chain_cells:
            if cell_name not in placed and not any(cell_name in problem for problem in problems):
                problems.append(f"{cell_name} is reset asynchronously from another domain outside a chain")
        for problem in problems:
            self.record({"kind": "reset", "name": netlist.name_of(bit), "from": sources, "to": clock,
                         "source": netlist.name_of(bit), "first": "", "failure": problem})

    def plain_follower(self, cell_name, port, clock):
        """A flip-flop of clock that samples this input alone: no set, reset or enable is driven."""
        netlist = self.netlist
        cell = netlist.cells[cell_name]
        if cell["type"] != "TRELLIS_FF" or port not in FF_DATA:
            return False
        if self.clocking.of_pin(cell_name, "CLK") != clock:
            return False
        driven = [other for other, other_bit, _ in sync_inputs(netlist, cell_name)
                  if other == port or not is_constant(netlist, other_bit)]
        return driven == [port]

    def plain_stages(self, cell_name, clock):
        """The flip-flops without a set that follow a stage of a reset synchronizer, stage by stage.
        A stage of one flip-flop whose every load is such a flip-flop is followed by those loads, so
        the last stage may hold several copies."""
        netlist = self.netlist
        stages = []
        current = [cell_name]
        while len(current) == 1:
            loads = loads_through_buffers(netlist, netlist.net(current[0], "Q"))
            if not loads or not all(self.plain_follower(name, port, clock) for name, port in loads):
                break
            current = sorted({name for name, _ in loads})
            stages.append(current)
        return stages

    def sampled_loads(self, bit):
        """Every sampled input that a net reaches, directly or through logic."""
        netlist = self.netlist
        found = []
        seen = {bit}
        stack = [bit]
        while stack:
            for cell_name, port in netlist.users.get(stack.pop(), []):
                cell = netlist.cells[cell_name]
                role = input_role(cell, port)
                if role[0] in ("sync", "async_reset"):
                    found.append((cell_name, port, role))
                    continue
                if role[0] != "comb":
                    continue
                for out_port, direction in cell["port_directions"].items():
                    if direction != "output" or output_role(cell, out_port)[0] not in ("comb", "storage"):
                        continue
                    out_bit = netlist.net(cell_name, out_port)
                    if out_bit is not None and out_bit not in seen:
                        seen.add(out_bit)
                        stack.append(out_bit)
        return found

    # Reset assertion
    def asserted_at_once(self):
        """A flip-flop set or cleared asynchronously changes between the edges of its clock. In that
        clock its output may reach only the first stage of a two-flop synchronizer, flip-flops set
        or cleared by the same net and the asynchronous set or clear of further flip-flops, which
        are then held to the same rule. Anything else takes the change on different edges at
        different endpoints."""
        netlist = self.netlist
        queue = deque(sorted(name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"
                             and input_role(cell, "LSR")[0] == "async_reset"
                             and not is_constant(netlist, netlist.net(name, "LSR"))))
        seen = set(queue)
        while queue:
            source = queue.popleft()
            clock = self.clocking.of_pin(source, "CLK")
            group = netlist.net(source, "LSR")
            unsynchronized = []
            for cell_name, port, role in self.sampled_loads(netlist.net(source, "Q")):
                if self.clocking.of_pin(cell_name, role[1]) != clock:
                    continue
                cell = netlist.cells[cell_name]
                if role[0] == "async_reset":
                    if cell_name not in seen:
                        seen.add(cell_name)
                        queue.append(cell_name)
                    continue
                if (cell["type"] == "TRELLIS_FF" and input_role(cell, "LSR")[0] == "async_reset"
                        and netlist.net(cell_name, "LSR") == group):
                    continue
                if self.assertion_synchronizer(cell_name, port, source, clock):
                    continue
                unsynchronized.append(f"{cell_name}.{port}")
            if unsynchronized:
                self.record({"kind": "reset assertion", "name": register_base(source), "from": ASYNC, "to": clock,
                             "source": netlist.name_of(group), "first": source,
                             "failure": f"set or cleared between edges, reaches {len(unsynchronized)} synchronous "
                                        f"inputs in {clock} without a synchronizer, among them "
                                        f"{', '.join(sorted(unsynchronized)[:3])}"})

    def assertion_synchronizer(self, cell_name, port, source, clock):
        """cell_name is the first stage of a two-flop synchronizer of source's output."""
        netlist = self.netlist
        if not self.plain_follower(cell_name, port, clock):
            return False
        driver, _, _ = direct_driver(netlist, netlist.net(cell_name, port))
        if driver != source:
            return False
        loads = loads_through_buffers(netlist, netlist.net(cell_name, "Q"))
        return bool(loads) and all(self.plain_follower(name, load_port, clock) for name, load_port in loads)

    # Two-flop synchronizer, first stage
    def first_stage(self, cell_name, port, clock, others):
        netlist = self.netlist
        cell = netlist.cells[cell_name]
        bit = netlist.net(cell_name, port)
        source, source_port, buffers = direct_driver(netlist, bit)
        entry = {"first": cell_name, "first_port": port, "to": clock, "buffers": buffers,
                 "from": ",".join(sorted(others))}
        if source is None:
            entry["failure"] = "undriven input"
            return entry
        domain, label = self.source_label(source, source_port)
        entry.update({"source": label, "source_cell": source, "source_port": source_port})
        if domain is None or domain == clock or domain.startswith(RAM_TAG):
            entry["failure"] = f"logic between {label} and the first flop"
            return entry
        entry["from"] = domain
        for other_port, other_bit, role in sync_inputs(netlist, cell_name):
            if other_port == port:
                continue
            if foreign(self.domains.get(other_bit, frozenset()), clock):
                entry["failure"] = f"{other_port} also crosses"
                return entry
        outputs = ["Q"] if cell["type"] == "TRELLIS_FF" else None
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            outputs = [out for out in cell["port_directions"] if out.startswith("RXDATA")
                       and netlist.net(cell_name, out) is not None]
        if outputs is None:
            entry["failure"] = f"first stage is a {cell['type']}"
            return entry
        seconds = []
        for out in outputs:
            loads = loads_through_buffers(netlist, netlist.net(cell_name, out))
            if len(loads) != 1:
                entry["failure"] = f"first flop output {out} has {len(loads)} loads"
                return entry
            second, second_port = loads[0]
            second_cell = netlist.cells[second]
            if second_cell["type"] != "TRELLIS_FF" or second_port not in FF_DATA:
                entry["failure"] = f"first flop feeds {second}.{second_port}, not a second flop"
                return entry
            if self.clocking.of_pin(second, "CLK") != clock:
                entry["failure"] = f"second flop {second} is on another clock"
                return entry
            for other_port, other_bit, role in sync_inputs(netlist, second):
                if other_port != second_port and not is_constant(netlist, other_bit):
                    entry["failure"] = f"second flop {second} has a further input {other_port}"
                    return entry
            seconds.append((out, second, second_port))
        entry["seconds"] = seconds
        if buffers:
            entry["failure"] = f"buffer LUT {buffers[0]} in front of the first flop"
        return entry

    def two_flop_bounds(self, entry):
        delays = self.delays
        if delays is None:
            return
        period = self.clocking.period(entry["to"])
        route = delays.route(entry["first"], entry["first_port"])
        if entry["source_cell"] and output_role(self.netlist.cells[entry["source_cell"]],
                                                entry["source_port"])[0] == "reg":
            clock_port = output_role(self.netlist.cells[entry["source_cell"]], entry["source_port"])[1]
            launch = delays.clock_to_out(entry["source_cell"], clock_port, entry["source_port"])
        else:
            launch = 0.0
        worst_stage = 0.0
        for out, second, second_port in entry["seconds"]:
            stage = (delays.clock_to_out(entry["first"], "CLK", out) + delays.route(second, second_port)
                     + delays.setup_time(second, second_port))
            worst_stage = max(worst_stage, stage)
        entry["route_in"] = round(route, 3)
        entry["launch_to_first"] = round(launch + route, 3)
        entry["second_stage"] = round(worst_stage, 3)
        entry["resolution"] = round(period - worst_stage, 3)
        if period - worst_stage <= 0:
            entry["failure"] = f"second stage {worst_stage:.3f} ns exceeds the {period:.3f} ns period"

    def group_two_flop(self, entries):
        groups = defaultdict(list)
        for entry in entries:
            if entry.get("failure") and "seconds" not in entry:
                self.record({"kind": "unsynchronized", "name": entry["first"], "from": entry.get("from") or "?",
                             "to": entry["to"], "source": entry.get("source", "?"), "first": entry["first"],
                             "failure": entry["failure"]})
                continue
            self.two_flop_bounds(entry)
            source_bus = register_base(entry["source_cell"]) if entry["from"] != ASYNC else entry["source"]
            groups[(instance_of(entry["first"]), source_bus, entry["from"], entry["to"])].append(entry)
        register_width = defaultdict(int)
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] == "TRELLIS_FF":
                register_width[register_base(cell_name)] += 1
        self.gray_groups = {}
        for (instance, source_bus, source_domain, clock), bits in sorted(groups.items()):
            width = len(bits)
            failures = [bit["failure"] for bit in bits if bit.get("failure")]
            gray = source_domain != ASYNC and source_bus.rsplit(".", 1)[-1].endswith("gray")
            crossing = {"name": instance or bits[0]["first"], "from": source_domain, "to": clock,
                        "source": source_bus, "first": bits[0]["first"], "width": width,
                        "second": bits[0]["seconds"][0][1]}
            for key in ("route_in", "launch_to_first", "second_stage"):
                if key in bits[0]:
                    crossing[key] = max(bit[key] for bit in bits)
            if "resolution" in bits[0]:
                crossing["resolution"] = min(bit["resolution"] for bit in bits)
            if gray:
                crossing["kind"] = "gray"
                if "launch_to_first" in bits[0]:
                    arrivals = [bit["launch_to_first"] for bit in bits]
                    bound = min(self.clocking.period(source_domain), self.clocking.period(clock))
                    crossing["skew"] = round(max(arrivals) - min(arrivals), 3)
                    crossing["skew_bound"] = round(bound, 3)
                    crossing["qualifier_min"] = min(arrivals)
                    if max(arrivals) - min(arrivals) >= bound:
                        failures.append(f"bit skew {crossing['skew']:.3f} ns is not under {bound:.3f} ns")
                if width != register_width[source_bus]:
                    failures.append(f"{width} of the {register_width[source_bus]} bits of {source_bus} cross")
                self.gray_groups[(instance_of(instance), source_domain, clock)] = (crossing, bits)
            else:
                crossing["kind"] = "two-flop"
                if width > 1 and source_domain != ASYNC and not source_bus.startswith("pin "):
                    bases = {register_base(bit["source_cell"]) for bit in bits}
                    if len(bases) == 1:
                        failures.append(f"{width}-bit register {source_bus} crosses bit by bit without Gray code")
            if failures:
                crossing["failure"] = "; ".join(sorted(set(failures)))
            self.record(crossing)

    # Held data
    def qualifier(self, memory_cell, source, clock):
        """The Gray pointer crossing of the FIFO that holds this memory cell."""
        matches = [(len(fifo), found) for (fifo, pointer_source, pointer_clock), found in self.gray_groups.items()
                   if pointer_source == source and pointer_clock == clock
                   and (memory_cell + ".").startswith(fifo + ".")]
        return max(matches, key=lambda match: match[0])[1] if matches else None

    def register_hops(self, starts, target, limit=8):
        """Fewest destination-clock register stages from the qualifier's first flops to target."""
        netlist = self.netlist
        frontier = list(starts)
        seen = set(frontier)
        for hops in range(1, limit + 1):
            reached = []
            for cell_name in frontier:
                for out, direction in netlist.cells[cell_name]["port_directions"].items():
                    if direction != "output":
                        continue
                    queue = deque([netlist.net(cell_name, out)])
                    visited = set()
                    while queue:
                        bit = queue.popleft()
                        if bit is None or bit in visited:
                            continue
                        visited.add(bit)
                        for user, port in netlist.users.get(bit, []):
                            kind = netlist.cells[user]["type"]
                            if kind == "TRELLIS_FF" or kind in ("DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D"):
                                if user == target:
                                    return hops
                                if user not in seen and kind == "TRELLIS_FF":
                                    seen.add(user)
                                    reached.append(user)
                            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                                role = input_role(netlist.cells[user], port)
                                if role[0] == "comb":
                                    for next_port, next_dir in netlist.cells[user]["port_directions"].items():
                                        if next_dir == "output":
                                            queue.append(netlist.net(user, next_port))
            frontier = reached
        return None

    def data_arrival(self, bit, tag, memo):
        """Latest arrival (ns after the write clock edge) of stored data on a net."""
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        netlist = self.netlist
        cell_name, port = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        best = None
        if output_role(cell, port)[0] == "storage" and RAM_TAG + self.clocking.of_pin(cell_name, "WCK") == tag:
            best = LUTRAM_WRITE_TO_OUTPUT
        for in_port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            in_bit = netlist.net(cell_name, in_port)
            if in_bit is None or input_role(cell, in_port)[0] != "comb" or tag not in self.domains.get(in_bit, ()):
                continue
            before = self.data_arrival(in_bit, tag, memo)
            if before is None:
                continue
            arc = (cell_name, in_port, port)
            if arc not in self.delays.iopath:
                fail(f"SDF has no arc {cell_name} {in_port} -> {port} on a held-data path")
            value = before + self.delays.route(cell_name, in_port) + self.delays.iopath[arc]
            best = value if best is None else max(best, value)
        memo[bit] = best
        return best

    def held_data(self, held):
        groups = defaultdict(list)
        for cell_name, port, clock, others in held:
            for tag in others:
                rams = self.ram_cells(self.netlist.net(cell_name, port), tag)
                memories = {ram.split(".g_lutram.")[0] if ".g_lutram." in ram else instance_of(ram) for ram in rams}
                for memory in memories:
                    groups[(memory, tag, clock)].append((cell_name, port))
        for (memory, tag, clock), captures in sorted(groups.items()):
            source = tag[len(RAM_TAG):]
            crossing = {"kind": "held data", "name": memory, "from": source, "to": clock,
                        "source": "distributed RAM", "width": len(captures),
                        "first": captures[0][0]}
            found = self.qualifier(memory, source, clock)
            if found is None:
                crossing["failure"] = "no Gray pointer of the same memory qualifies the read"
                self.record(crossing)
                continue
            gray, bits = found
            starts = [bit["first"] for bit in bits]
            hops = [self.register_hops(starts, cell) for cell, _ in captures]
            if None in hops:
                crossing["failure"] = "a capture register is not reached from the qualifier"
                self.record(crossing)
                continue
            cycles = min(hops)
            crossing["qualifier"] = gray["name"]
            crossing["cycles"] = cycles
            if self.delays is not None:
                memo = {}
                worst = None
                for cell_name, port in captures:
                    bit = self.netlist.net(cell_name, port)
                    arrival = self.data_arrival(bit, tag, memo)
                    if arrival is None:
                        fail(f"no timed path from the memory {memory} to {cell_name}.{port}")
                    total = arrival + self.delays.route(cell_name, port) + self.delays.setup_time(cell_name, port)
                    worst = total if worst is None else max(worst, total)
                period = self.clocking.period(clock)
                qualifier = gray["qualifier_min"]
                crossing["data_path"] = round(worst, 3)
                crossing["qualifier_path"] = round(qualifier, 3)
                crossing["difference"] = round(worst - qualifier, 3)
                crossing["bound"] = round(period, 3)
                crossing["exact_slack"] = round(cycles * period - (worst - qualifier), 3)
                if worst - qualifier >= period:
                    crossing["failure"] = (f"data path minus qualifier path {worst - qualifier:.3f} ns "
                                           f"is not under {period:.3f} ns")
            self.record(crossing)

    # Held registers
    def held_register(self, cell_name, port, clock):
        """The HELD_REGISTERS row whose source drives this input, or None for any other crossing."""
        source, _, _ = direct_driver(self.netlist, self.netlist.net(cell_name, port))
        if source is None or self.netlist.cells[source]["type"] != "TRELLIS_FF":
            return None
        base = register_base(source)
        rows = [row for row in self.held_registers if row[0] == base]
        if not rows:
            return None
        for row in rows:
            if row[1] == register_base(cell_name) and row[2] == clock:
                return row
        return ("unlisted", base, register_base(cell_name), clock)

    def held_register_bounds(self, found):
        netlist = self.netlist
        width = defaultdict(int)
        for cell_name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_FF":
                width[register_base(cell_name)] += 1
        chains = {crossing["last"]: crossing for crossing in self.crossings
                  if crossing["kind"] == "reset" and "last" in crossing}
        for row in [row for row in found if row[0] == "unlisted"]:
            _, source, capture, clock = row
            data, _, _ = direct_driver(netlist, netlist.net(*found[row][0]))
            self.record({"kind": "held register", "name": capture, "from": self.clocking.of_pin(data, "CLK"),
                         "to": clock, "source": source, "width": len(found[row]), "first": found[row][0][0],
                         "failure": f"{source} reaches {capture} in {clock}, which is not a listed held register"})
        for row in self.held_registers:
            source, capture, clock, release = row
            captures = found.get(row, [])
            launch = None
            if captures:
                data, _, _ = direct_driver(netlist, netlist.net(*captures[0]))
                launch = self.clocking.of_pin(data, "CLK")
            crossing = {"kind": "held register", "name": capture, "from": launch or "-", "to": clock,
                        "source": source, "width": len(captures), "first": captures[0][0] if captures else ""}
            problems = []
            if not captures:
                problems.append("listed but not found in the netlist")
            elif len(captures) != width[capture] or len(captures) != width[source]:
                problems.append(f"{len(captures)} bits cross, {source} has {width[source]} and {capture} "
                                f"{width[capture]}")
            stages = None
            for cell_name, port in captures:
                data, _, buffers = direct_driver(netlist, netlist.net(cell_name, port))
                if buffers:
                    problems.append(f"buffer LUT {buffers[0]} in front of {cell_name}")
                if port not in FF_DATA or netlist.cells[cell_name]["type"] != "TRELLIS_FF":
                    problems.append(f"{cell_name}.{port} is not the data input of a flip-flop")
                for other_port, other_bit, _ in sync_inputs(netlist, cell_name):
                    if other_port in FF_DATA or other_port == port:
                        continue
                    if other_port != "CE":
                        problems.append(f"{cell_name}.{other_port} is driven")
                        continue
                    enable, _, _ = direct_driver(netlist, other_bit)
                    chain = chains.get(enable)
                    if enable is None or register_base(enable) != release or chain is None or chain["to"] != clock:
                        problems.append(f"{cell_name} loads on {enable}, not on the last stage of the {release} chain")
                    else:
                        stages = chain["stages"]
                if "CE" not in {other_port for other_port, _, _ in sync_inputs(netlist, cell_name)}:
                    problems.append(f"{cell_name} has no load enable from {release}")
            if stages is not None:
                crossing["cycles"] = stages
            if self.delays is not None and captures and not problems:
                worst = 0.0
                for cell_name, port in captures:
                    data, data_port, _ = direct_driver(netlist, netlist.net(cell_name, port))
                    path = (self.delays.clock_to_out(data, "CLK", data_port) + self.delays.route(cell_name, port)
                            + self.delays.setup_time(cell_name, port))
                    worst = max(worst, path)
                period = self.clocking.period(clock)
                crossing["data_path"] = round(worst, 3)
                crossing["difference"] = round(worst, 3)
                crossing["bound"] = round(period, 3)
                crossing["exact_slack"] = round(stages * period - worst, 3)
                if worst >= period:
                    problems.append(f"data path {worst:.3f} ns is not under {period:.3f} ns")
            if problems:
                crossing["failure"] = "; ".join(sorted(set(problems))[:3])
            self.record(crossing)

    def ram_cells(self, bit, tag):
        netlist = self.netlist
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in netlist.driver:
                continue
            seen.add(bit)
            cell_name, port = netlist.driver[bit]
            cell = netlist.cells[cell_name]
            if output_role(cell, port)[0] == "storage":
                found.add(cell_name)
            for in_port, direction in cell["port_directions"].items():
                in_bit = netlist.net(cell_name, in_port)
                if (direction == "input" and in_bit is not None and input_role(cell, in_port)[0] == "comb"
                        and tag in self.domains.get(in_bit, ())):
                    stack.append(in_bit)
        return found

    def block_ram(self):
        netlist = self.netlist
        for cell_name, cell in sorted(netlist.cells.items()):
            if cell["type"] != "DP16KD":
                continue
            clocks = {}
            for side in "AB":
                bit = netlist.net(cell_name, "CLK" + side)
                clocks[side] = self.clocking.of_bit(bit, cell_name) if bit is not None else None
            if None in clocks.values() or clocks["A"] == clocks["B"]:
                continue
            writes = ["A"] if wide_block_ram(cell) else [side for side in "AB" if any(
                netlist.net(cell_name, port) is not None and not is_constant(netlist, netlist.net(cell_name, port))
                for port in cell["port_directions"] if port.startswith("DI" + side))]
            reads = ["B"] if wide_block_ram(cell) else [side for side in "AB" if any(
                netlist.net(cell_name, port) is not None for port in cell["port_directions"]
                if port.startswith("DO" + side))]
            memory = cell_name.split(".mem")[0] if ".mem" in cell_name else instance_of(cell_name)
            crossing = {"kind": "held data", "name": memory, "source": "block RAM", "first": cell_name}
            if len(writes) != 1 or len(reads) != 1 or writes == reads:
                crossing.update({"from": clocks["A"], "to": clocks["B"],
                                 "failure": "dual-clock block RAM with no single write and read port"})
                self.record(crossing)
                continue
            source, clock = clocks[writes[0]], clocks[reads[0]]
            crossing.update({"from": source, "to": clock, "width": 1})
            found = self.qualifier(memory, source, clock)
            if found is None:
                crossing["failure"] = "no Gray pointer of the same memory qualifies the read"
            else:
                gray, bits = found
                hops = self.register_hops([bit["first"] for bit in bits], cell_name)
                crossing["qualifier"] = gray["name"]
                crossing["cycles"] = hops
                if hops is None or hops < 2:
                    crossing["failure"] = "the read port is not behind the qualifier's synchronizer"
                crossing["data_path"] = "inside the RAM"
            self.record(crossing)


# NEXTPNR CLOCK REPORT

def read_timing_report(log_path, report_path):
    if not log_path.is_file():
        fail(f"missing {log_path}")
    if not report_path.is_file():
        fail(f"missing {report_path}")
    text = log_path.read_text()
    blocks = text.split("Info: Max frequency for clock")
    if len(blocks) < 2:
        fail(f"{log_path}: no clock summary")
    last = "Info: Max frequency for clock" + blocks[-1]
    same = set(re.findall(r"Max frequency for clock\s+'([^']+)'", last))
    same |= set(re.findall(r"Clock '([^']+)' has no interior paths", last))
    pairs = set()
    for launch, capture in re.findall(
            r"Max delay (<async>|posedge \S+|negedge \S+)\s+-> (<async>|posedge \S+|negedge \S+)\s*:", last):
        pairs.add((launch.split()[-1], capture.split()[-1]))
    if not pairs:
        fail(f"{log_path}: no cross-domain section in the final timing report")
    report = json.loads(report_path.read_text())
    if "fmax" not in report:
        fail(f"{report_path}: no fmax section")
    return same, pairs, set(report["fmax"])


def check_clock_report(analysis, clocking, same, pairs, fmax):
    problems = []
    notes = []
    for clock, nets in sorted(clocking.timing_nets.items()):
        if len(nets) != 1:
            problems.append(f"clock {clock} reaches registers on {len(nets)} nets ({', '.join(sorted(nets))}), "
                            "so paths between them are not timed as one clock")
    table_nets = {net for nets in clocking.timing_nets.values() for net in nets}
    for name in sorted(fmax | same):
        if name not in table_nets:
            problems.append(f"nextpnr times clock net {name}, which clocks no register of a table clock")
    net_of = {clock: next(iter(nets)) for clock, nets in clocking.timing_nets.items() if len(nets) == 1}
    for crossing in analysis.crossings:
        if crossing["kind"] == "clock select":
            continue
        source = crossing.get("from", "")
        destination = crossing.get("to", "")
        launches = [part for part in source.split(",") if part and part != "-"]
        for launch in launches:
            if launch.startswith(RAM_TAG):
                continue
            if launch == ASYNC:
                key = ("<async>", net_of.get(destination))
            else:
                key = (net_of.get(launch), net_of.get(destination))
            if key[0] is not None and key[0] == key[1]:
                problems.append(f"{crossing['name']}: {launch} and {destination} are one nextpnr clock net")
            elif crossing["kind"] == "held data" and crossing.get("source") == "block RAM":
                continue
            elif key not in pairs:
                notes.append(f"{crossing['name']}: nextpnr times no path {key[0]} -> {key[1]} at all")
    return problems, notes


# OUTPUT

COLUMNS = [("kind", 16), ("name", 44), ("bus", 16), ("from", 14), ("to", 11), ("width", 5), ("route_in", 8),
           ("resolution", 10), ("skew", 6), ("difference", 10), ("bound", 6), ("cycles", 6), ("result", 6)]


def table(crossings):
    lines = ["  ".join(title.ljust(width) for title, width in COLUMNS)]
    for crossing in crossings:
        row = dict(crossing)
        row["result"] = "FAIL" if crossing.get("failure") else "ok"
        source = str(crossing.get("source", ""))
        row["bus"] = source if source.endswith(".LOCK") else source.rsplit(".", 1)[-1]
        row["bound"] = crossing.get("skew_bound", crossing.get("bound", ""))
        row["cycles"] = crossing.get("cycles", crossing.get("stages", ""))
        cells = []
        for title, width in COLUMNS:
            value = row.get(title, "")
            if isinstance(value, float):
                value = f"{value:.3f}"
            cells.append(str(value).ljust(width))
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="List, classify and bound the clock crossings of one run.")
    parser.add_argument("run", nargs="?", help="run folder with routed.json, awg.sdf, nextpnr.log, report.json")
    parser.add_argument("--netlist", help="packed netlist, structure only (no delays)")
    parser.add_argument("--clocks", default=str(ROOT / "doc" / "clocks.csv"))
    parser.add_argument("--pins", default=str(ROOT / "doc" / "pins.csv"))
    parser.add_argument("--out", required=True, help="folder for crossings.txt and crossings.json")
    parser.add_argument("--held", help="CSV of held registers (source,capture,clock,release) in place of the design's")
    args = parser.parse_args()
    if bool(args.run) == bool(args.netlist):
        parser.error("give a run folder or --netlist, not both")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        clocks = read_clocks(Path(args.clocks))
        pins = read_pins(Path(args.pins))
        if args.run:
            run = Path(args.run)
            netlist = Netlist(run / "routed.json")
            delays = Delays(run / "awg.sdf")
            same, pairs, fmax = read_timing_report(run / "nextpnr.log", run / "report.json")
        else:
            netlist = Netlist(Path(args.netlist))
            delays = None

        pads = {pin_domain(name)[1] for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_IO"}
        for pin in sorted(pins - pads):
            fail(f"input pin {pin} of the pin table is not in the netlist")
        clocking = Clocking(netlist, clocks)
        domains = propagate(netlist, clocking)
        held = HELD_REGISTERS
        if args.held:
            held = read_held(Path(args.held))
        analysis = Analysis(netlist, clocking, domains, delays, held)
        analysis.run()

        problems = list(analysis.failures)
        notes = []
        if args.run:
            report_problems, notes = check_clock_report(analysis, clocking, same, pairs, fmax)
            problems += report_problems
    except CheckError as error:
        print(f"crossings: error: {error}")
        sys.exit(2)

    crossings = sorted(analysis.crossings, key=lambda item: (item["kind"], item["name"], item.get("source", "")))
    lines = table(crossings)
    lines.append("")
    lines.append("clock nets seen by nextpnr:")
    for clock, nets in sorted(clocking.timing_nets.items()):
        lines.append(f"  {clock:14s} {', '.join(sorted(nets))}")
    for note in notes:
        lines.append(f"note: {note}")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    synchronized = sum(1 for crossing in crossings if not crossing.get("failure"))
    summary = f"crossings: {len(crossings)} found, {synchronized} synchronized, {len(problems)} failing"
    if delays is None:
        summary += " (structure only, no routed delays)"
    lines.append(summary)
    (out / "crossings.txt").write_text("\n".join(lines) + "\n")
    (out / "crossings.json").write_text(json.dumps({
        "input": args.run or args.netlist,
        "clock_nets": {clock: sorted(nets) for clock, nets in clocking.timing_nets.items()},
        "crossings": crossings,
        "failures": problems,
        "notes": notes,
    }, indent=1) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
