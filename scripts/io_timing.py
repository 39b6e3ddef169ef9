#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

from pads import synthesized_pads

ROOT = Path(__file__).resolve().parent.parent
TRELLIS_TIMING = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json")


class IoTimingError(Exception):
    pass


class ConstantDriver(IoTimingError):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SDF

TRIPLE = r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)"
SDF_HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)|\(DIVIDER /\)|\(DELAYFILE')
SDF_OPEN = {"(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}
SDF_INTERCONNECT = re.compile(rf"\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)")
SDF_IOPATH = re.compile(rf"\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)")
SDF_SETUPHOLD = re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)")
SDF_CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
SDF_INSTANCE = re.compile(r"\(INSTANCE ?(\S*)\)")


def worst(first, second):
    # Rise and fall are folded into one (min, max) pair, earliest and latest.
    return (min(first[0], second[0]), max(first[2], second[2]))


def triples(groups):
    values = [float(value) for value in groups]
    return values[0:3], values[3:6]


class Sdf:
    def __init__(self, path):
        self.path = path
        self.celltype = {}
        self.drivers = {}
        self.loads = {}
        self.iopath = {}
        self.checks = {}
        self.parse()

    def fail(self, number, line, why):
        raise IoTimingError(f"{self.path}:{number}: {why}: '{line.strip()}'")

    def parse(self):
        if not Path(self.path).is_file():
            raise IoTimingError(f"{self.path}: no such file")
        depth = 0
        celltype = None
        instance = None
        timescale = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                depth += text.count("(") - text.count(")")
                if depth < 0:
                    self.fail(number, line, "unbalanced parenthesis")
                if text == ")" or text in SDF_OPEN:
                    continue
                match = SDF_INTERCONNECT.fullmatch(text)
                if match:
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    delay = worst(*triples(match.groups()[2:]))
                    sink_key = tuple(sink.rsplit("/", 1))
                    source_key = tuple(source.rsplit("/", 1))
                    if len(sink_key) != 2 or len(source_key) != 2:
                        self.fail(number, line, "pin name without a cell")
                    self.drivers.setdefault(sink_key, []).append((source_key, delay))
                    self.loads.setdefault(source_key, []).append((sink_key, delay))
                    continue
                match = SDF_IOPATH.fullmatch(text)
                if match:
                    if instance is None:
                        self.fail(number, line, "IOPATH outside a cell")
                    self.iopath[(instance, match.group(1), match.group(2))] = worst(*triples(match.groups()[2:]))
                    continue
                match = SDF_SETUPHOLD.fullmatch(text)
                if match:
                    if instance is None:
                        self.fail(number, line, "SETUPHOLD outside a cell")
                    setup, hold = triples(match.groups()[3:])
                    key = (instance, match.group(1), match.group(3))
                    old_setup, old_hold = self.checks.get(key, (-math.inf, -math.inf))
                    self.checks[key] = (max(old_setup, setup[2]), max(old_hold, hold[2]))
                    continue
                match = SDF_CELLTYPE.fullmatch(text)
                if match:
                    celltype = match.group(1)
                    continue
                match = SDF_INSTANCE.fullmatch(text)
                if match:
                    if celltype is None:
                        self.fail(number, line, "INSTANCE before CELLTYPE")
                    instance = unescape(match.group(1))
                    self.celltype[instance] = celltype
                    continue
                if text == "(TIMESCALE 1ps)":
                    timescale = True
                    continue
                if text.startswith("(TIMESCALE"):
                    self.fail(number, line, "only a 1ps timescale is read")
                if SDF_HEADER.fullmatch(text):
                    continue
                self.fail(number, line, "unparsed SDF line")
        if depth != 0:
            raise IoTimingError(f"{self.path}: file ends inside an open group (truncated?)")
        if not timescale:
            raise IoTimingError(f"{self.path}: no TIMESCALE line")

    def driver(self, cell, pin):
        found = self.drivers.get((cell, pin))
        if not found:
            raise IoTimingError(f"{self.path}: missing delay: no INTERCONNECT into {cell}/{pin}")
        if len(found) > 1:
            raise IoTimingError(f"{self.path}: {cell}/{pin} has {len(found)} drivers")
        return found[0]

    def arc(self, cell, source, sink):
        if (cell, source, sink) not in self.iopath:
            raise IoTimingError(f"{self.path}: missing delay: no IOPATH {source} -> {sink} in {cell}")
        return self.iopath[(cell, source, sink)]

    def check(self, cell, pin, clock="CLK"):
        if (cell, pin, clock) not in self.checks:
            raise IoTimingError(f"{self.path}: missing delay: no SETUPHOLD {pin} to {clock} in {cell}")
        return self.checks[(cell, pin, clock)]


# TRELLIS CELL TIMING
# nextpnr writes no delay for the I/O buffers, the clock-to-pad arc of an output DDR cell or the
# setup and hold of an input DDR cell, so those come from the speed grade 7 database of Trellis.

class CellTiming:
    def __init__(self, path):
        if not Path(path).is_file():
            raise IoTimingError(f"{path}: no such file (Trellis timing database)")
        self.path = path
        self.cells = json.loads(Path(path).read_text())

    def entries(self, celltype):
        if celltype not in self.cells:
            raise IoTimingError(f"{self.path}: no entry for {celltype}")
        return self.cells[celltype]

    def arc(self, celltype, source, sink):
        for entry in self.entries(celltype):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return worst(entry["rising"], entry["falling"])
        raise IoTimingError(f"{self.path}: missing delay: no {source} -> {sink} in {celltype}")

    def check(self, celltype, pin):
        for entry in self.entries(celltype):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", "CLK"]:
                return entry["setup"][2], entry["hold"][2]
        raise IoTimingError(f"{self.path}: missing delay: no setup and hold of {pin} in {celltype}")


# PATHS
# A path is a list of steps (what, source, min ps, max ps). Sources: sdf for the routed SDF,
# trellis for the cell database.

def total(steps):
    return (sum(step[2] for step in steps), sum(step[3] for step in steps))


def pll_parameter(cell, name):
    value = str(cell["parameters"].get(name, "0")).strip()
    return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)


def pll_output_phase(cell, output, input_mhz):
    vco_mhz = input_mhz / pll_parameter(cell, "CLKI_DIV") * pll_parameter(cell, "CLKFB_DIV") \
        * pll_parameter(cell, "CLKOP_DIV")
    cycles = (pll_parameter(cell, f"{output}_CPHASE") - pll_parameter(cell, "CLKOP_CPHASE")
              + (pll_parameter(cell, f"{output}_FPHASE") - pll_parameter(cell, "CLKOP_FPHASE")) / 8)
    return cycles * 1e6 / vco_mhz, vco_mhz


class Design:
    def __init__(self, run, pins, lpf, timing):
        self.run = Path(run)
        routed = self.run / "routed.json"
        if not routed.is_file():
            raise IoTimingError(f"{routed}: no such file")
        top = json.loads(routed.read_text())["modules"]["top"]
        self.cells = top["cells"]
        self.port_cells = self.map_port_cells(top)
        self.sdf = Sdf(self.run / "awg.sdf")
        self.timing = timing
        self.pins = pins
        self.port_mhz = lpf_frequencies(lpf)
        self.io = {}
        for row in pins:
            self.io[row["key"]] = self.io_cell(row)
        extra = sorted(name for name, cell in self.cells.items()
                       if cell["type"] == "TRELLIS_IO" and self.key_of(name) not in self.io)
        if extra:
            raise IoTimingError(f"{self.run}: I/O cells without a row in the pin table: {', '.join(extra)}")

    def map_port_cells(self, top):
        try:
            synthesized = synthesized_pads(top)
        except ValueError as problem:
            raise IoTimingError(f"{self.run}: {problem}")
        cells = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                cells[synthesized.get(name, name[:-len("$tr_io")])] = name
        return cells

    def key_of(self, name):
        for key, cell in self.port_cells.items():
            if cell == name:
                return key
        return name

    def io_cell(self, row):
        name = self.port_cells.get(row["key"], f"{row['key']}$tr_io")
        cell = self.cells.get(name)
        if cell is None or cell["type"] != "TRELLIS_IO":
            raise IoTimingError(f"{self.run}: port {row['key']} has no I/O cell ({name})")
        attributes = cell["attributes"]
        if attributes.get("LOC") != row["pin"]:
            raise IoTimingError(f"{self.run}: {row['key']} is on {attributes.get('LOC')}, the pin table says {row['pin']}")
        if attributes.get("IO_TYPE") != row["io_type"]:
            raise IoTimingError(f"{self.run}: {row['key']} is {attributes.get('IO_TYPE')}, "
                                f"the pin table says {row['io_type']}")
        logic = f"{name}$IOL"
        return {
            "cell": name,
            "iol": logic if logic in self.cells else None,
            "io_type": row["io_type"],
            "bel": attributes.get("NEXTPNR_BEL"),
            "output_ddr": cell["parameters"].get("DATAMUX_ODDR") == "IOLDO",
        }

    def pio(self, key, source, sink):
        return self.timing.arc(f"PIO:IOTYPE={self.io[key]['io_type']}", source, sink)

    # CLOCK TREE

    def clock(self, cell, pin="CLK", select="CLK0"):
        steps = []
        while True:
            (source, source_pin), delay = self.sdf.driver(cell, pin)
            steps.append((f"{source}/{source_pin} -> {cell}/{pin}", "sdf", *delay))
            kind = self.sdf.celltype.get(source) or self.cells.get(source, {}).get("type")
            if kind == "DCCA":
                steps.append((f"{source} CLKI -> CLKO", "sdf", *self.sdf.arc(source, "CLKI", "CLKO")))
                cell, pin = source, "CLKI"
            elif kind == "DCSC":
                steps.append((f"{source} {select} -> DCSOUT", "sdf", *self.sdf.arc(source, select, "DCSOUT")))
                cell, pin = source, select
            elif kind == "EHXPLLL":
                return self.pll(source, source_pin, steps)
            elif kind == "TRELLIS_IO":
                key = self.key_of(source)
                steps.append((f"{key} pad -> PADDI", "trellis", *self.pio(key, "PAD", "PADDI")))
                return {"root": key, "steps": steps[::-1], "delay": total(steps)}
            else:
                raise IoTimingError(f"{self.run}: clock of {cell}/{pin} comes from {source} ({kind}), "
                                    "not a pad, buffer or PLL")

    def pll(self, name, output, steps):
        # The PLL lines CLKFB up with CLKI, so its outputs lead CLKI by the feedback route.
        cell = self.cells[name]
        (clock_in, _), _ = self.sdf.driver(name, "CLKI")
        key = self.key_of(clock_in)
        if key not in self.port_mhz:
            raise IoTimingError(f"{self.run}: no FREQUENCY line for {key}, the PLL phase cannot be found")
        if cell["parameters"].get("FEEDBK_PATH") != "CLKOP":
            raise IoTimingError(f"{self.run}: {name} feedback is not CLKOP")
        phase, vco = pll_output_phase(cell, output, self.port_mhz[key])
        _, into = self.sdf.driver(name, "CLKI")
        _, feedback = self.sdf.driver(name, "CLKFB")
        steps.append((f"{name} {output} phase against CLKOP (VCO {vco:.0f} MHz)", "rtl", phase, phase))
        steps.append((f"{name} CLKOP -> CLKFB feedback, subtracted", "sdf", -feedback[1], -feedback[0]))
        steps.append((f"{key}$tr_io/O -> {name}/CLKI", "sdf", *into))
        steps.append((f"{key} pad -> PADDI", "trellis", *self.pio(key, "PAD", "PADDI")))
        return {"root": key, "steps": steps[::-1], "delay": total(steps), "phase": phase}

    # PAD PATHS

    def input_ddr(self, key):
        io = self.io[key]
        if io["iol"] is None:
            raise IoTimingError(f"{self.run}: {key} has no input DDR cell")
        steps = [(f"{key} pad -> PADDI", "trellis", *self.pio(key, "PAD", "PADDI")),
                 ("PADDI route", "sdf", *self.sdf.driver(io["iol"], "PADDI")[1])]
        delayf = (io["iol"], "DI") in self.sdf.drivers
        if delayf:
            steps.append(("DELAYF at 0 taps (INDD -> DI)", "sdf", *self.sdf.driver(io["iol"], "DI")[1]))
        setup, hold = self.timing.check("IOLOGIC:MODE=IDDRX1F", "DI")
        return {"steps": steps, "delay": total(steps), "setup": setup, "hold": hold,
                "clock": self.clock(io["iol"]), "delayf": delayf}

    def output_ddr(self, key, select="CLK0"):
        io = self.io[key]
        if io["iol"] is None or not io["output_ddr"]:
            raise IoTimingError(f"{self.run}: {key} is not driven by an output DDR cell")
        clock = self.clock(io["iol"], select=select)
        steps = [("ODDRX1F CLK -> IOLDO", "trellis", *self.timing.arc("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")),
                 ("IOLDO route", "sdf", *self.sdf.driver(io["cell"], "IOLDO")[1]),
                 (f"{key} PADDO -> pad", "trellis", *self.pio(key, "PADDO", "PAD"))]
        return {"steps": steps, "delay": total(steps), "clock": clock}

    def from_register(self, cell, pin, depth=0):
        # Walks back from a pad input through LUTs to the launching flip-flop, taking the
        # slowest input of each LUT and the fastest for the minimum.
        (source, source_pin), delay = self.sdf.driver(cell, pin)
        kind = self.sdf.celltype.get(source)
        route = (f"{source}/{source_pin} -> {cell}/{pin}", "sdf", *delay)
        if kind == "TRELLIS_FF":
            return [("flip-flop CLK -> Q", "sdf", *self.sdf.arc(source, "CLK", "Q")), route], source
        if kind == "TRELLIS_COMB" and depth < 4:
            inputs = [(pins[1], arc) for pins, arc in self.sdf.iopath.items() if pins[0] == source and pins[2] == source_pin]
            if not inputs:
                connected = [pin for pin, bits in self.cells.get(source, {}).get("connections", {}).items() if bits]
                if connected == [source_pin]:
                    value = self.cells[source]["parameters"].get("INITVAL", "?")
                    raise ConstantDriver(f"{cell}/{pin} is driven by a constant (LUT {source}, INITVAL {value})")
                raise IoTimingError(f"{self.sdf.path}: missing delay: no IOPATH to {source}/{source_pin}")
            paths = [self.from_register(source, lut_pin, depth + 1) + (arc,) for lut_pin, arc in inputs]
            slow = max(paths, key=lambda path: total(path[0])[1] + path[2][1])
            fast = min(paths, key=lambda path: total(path[0])[0] + path[2][0])
            steps = [(f"slowest into {source}", "sdf", total(fast[0])[0], total(slow[0])[1]),
                     (f"LUT {source}", "sdf", fast[2][0], slow[2][1]), route]
            return steps, slow[1]
        raise IoTimingError(f"{self.run}: {cell}/{pin} is not driven from a flip-flop ({source}, {kind})")

    def output_fabric(self, key, pin="I"):
        io = self.io[key]
        steps, register = self.from_register(io["cell"], pin)
        pad_arc = "PADDT" if pin == "T" else "PADDO"
        steps = steps + [(f"{key} {pad_arc} -> pad", "trellis", *self.pio(key, pad_arc, "PAD"))]
        return {"steps": steps, "delay": total(steps), "register": register, "clock": self.clock(register)}

    def flash_clock(self):
        # MCLK has no pad cell. The register reaches the pin through USRMCLK, whose own delay
        # neither nextpnr nor Trellis gives, so the path here ends at its input. nextpnr renames
        # the inputs USRMCLKI and USRMCLKTS to PADDO and PADDT.
        cells = sorted(name for name, cell in self.cells.items() if cell["type"] == "USRMCLK")
        if len(cells) != 1:
            raise IoTimingError(f"{self.run}: {len(cells)} USRMCLK cells, the flash clock needs one")
        steps, register = self.from_register(cells[0], "PADDO")
        return {"steps": steps, "delay": total(steps), "register": register, "clock": self.clock(register)}

    def input_fabric(self, key):
        io = self.io[key]
        loads = [(sink, delay) for sink, delay in self.sdf.loads.get((io["cell"], "O"), [])
                 if self.sdf.celltype.get(sink[0]) == "TRELLIS_FF"]
        if not loads:
            raise IoTimingError(f"{self.run}: {key} drives no flip-flop")
        (register, register_pin), route = max(loads, key=lambda load: load[1][1])
        setup, hold = self.sdf.check(register, register_pin)
        steps = [(f"{key} pad -> PADDI", "trellis", *self.pio(key, "PAD", "PADDI")),
                 (f"route to {register}/{register_pin}", "sdf", *route)]
        return {"steps": steps, "delay": total(steps), "setup": setup, "hold": hold, "register": register,
                "clock": self.clock(register)}


def lpf_frequencies(path):
    frequencies = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
    return frequencies


def read_pins(path):
    if not Path(path).is_file():
        raise IoTimingError(f"{path}: no such file")
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            row["key"] = f"{row['port']}[{row['bit']}]" if row["bit"] != "" else row["port"]
            rows.append(row)
    if not rows:
        raise IoTimingError(f"{path}: no pins")
    return rows


# ASSUMED PART AND BOARD FIGURES
# Every figure here is an assumption, in ns, with its basis. None is a measurement.

ASSUMED = {
    "rgmii_id_setup": (1.2, "PHY with its RX clock delay on, data valid before RXC at its pins (RGMII v2.0 TsetupT)"),
    "rgmii_id_hold": (1.2, "the same, data valid after RXC (RGMII v2.0 TholdT)"),
    "rgmii_skew": (0.5, "PHY without clock delay, data within this of the clock edge (RGMII v2.0 TskewT)"),
    "rgmii_receiver_setup": (1.0, "PHY transmit input without internal delay (RGMII v2.0 TsetupR)"),
    "rgmii_receiver_hold": (1.0, "the same (RGMII v2.0 TholdR)"),
    "rgmii_half_period": (3.6, "RXC high or low time at 45 % duty (RGMII v2.0 duty cycle limit)"),
    "rgmii_board_skew": (0.05, "RXC to RXD and TXC to TXD trace mismatch, length-matched routing"),
    "clock_uncertainty": (0.1, "PLL output jitter and I/O clock skew, which the SDF gives as zero"),
    "sample_half_period": (3.2, "shortest half period of clk_sample, 40/60 duty allowed for the odd CLKOP divider of 5"),
    "dac_setup": (2.0, "dual 14-bit 125 MSPS CMOS-input DAC, data setup to its clock rising edge"),
    "dac_hold": (1.5, "the same DAC, data hold after its clock rising edge"),
    "dac_board_skew": (0.1, "DAC clock to data trace mismatch within a lane"),
    "adc_tpd_min": (2.0, "62.5 MSPS 14-bit CMOS-output ADC, encode rising edge to data change, minimum"),
    "adc_tpd_max": (6.0, "the same, maximum (the 3 ns nominal of the pin plan lies inside)"),
    "board_trace_min": (0.2, "FPGA to converter trace, one way, 30 mm of FR-4"),
    "board_trace_max": (0.5, "FPGA to converter trace, one way, 75 mm of FR-4"),
    "mdc_min_period": (400.0, "IEEE 802.3 clause 22 management interface, MDC period"),
    "mdc_min_high": (160.0, "the same, MDC high and low time"),
    "mdio_setup": (10.0, "the same, MDIO setup to MDC rising at the PHY"),
    "mdio_hold": (10.0, "the same, MDIO hold after MDC rising at the PHY"),
    "mdio_phy_delay": (300.0, "the same, PHY drive of MDIO after MDC rising, maximum"),
    "mdio_board": (1.0, "MDC and MDIO traces, each way"),
    "cable_per_metre": (5.0, "trigger cable, twisted pair at a velocity factor of about 0.67"),
    "cable_length": (1.0, "trigger cable length between the two units, metres"),
    "reference_skew": (0.2, "difference between the reference arrival at the two units, equal cables"),
    "delayf_step": (0.025, "DELAYF step, ECP5 input delay cell, 128 steps"),
    "switch_settle": (1000.0, "loopback analog switch turn-on and settling time"),
    "switch_window": (6000.0, "time left for the switches to settle after shot_start, doc/loopback.rst"),
    "pll_fin_min": (8.0, "ECP5 PLL input frequency, minimum, MHz (family data sheet, sysCLOCK PLL timing)"),
    "pll_fin_max": (400.0, "ECP5 PLL input frequency, maximum, MHz (family data sheet, sysCLOCK PLL timing)"),
    "pll_pfd_min": (3.125, "ECP5 PLL phase detector frequency, minimum, MHz (the limit that doc/pins.rst applies)"),
    "pll_jitter_tolerance": (1.0, "ECP5 PLL input period jitter tolerated below a 20 MHz PFD, ns p-p (recalled from the family data sheet)"),
    "pll_duty_min": (40.0, "ECP5 PLL input duty cycle, minimum, % (recalled from the family data sheet)"),
    "reference_jitter": (0.05, "squared 10 MHz lab reference, period jitter p-p"),
    "reference_duty": (45.0, "squared 10 MHz lab reference, worst duty cycle, %"),
    "crystal_jitter": (0.05, "25 MHz CMOS crystal oscillator, period jitter p-p"),
    "crystal_duty": (45.0, "25 MHz CMOS crystal oscillator, worst duty cycle, %"),
    "usrmclk_min": (1.0, "USRMCLK input to the MCLK pad, minimum, estimate without a data sheet figure"),
    "usrmclk_max": (8.0, "USRMCLK input to the MCLK pad, maximum, estimate without a data sheet figure"),
    "flash_tv": (7.0, "flash clock low to output valid at 30 pF, maximum (part figure of doc/interface.rst)"),
    "flash_tho": (0.0, "flash output hold after clock low, minimum (part figure of doc/interface.rst)"),
    "flash_tsu": (2.0, "flash data in setup to clock rising, 128 Mbit serial NOR"),
    "flash_th": (3.0, "flash data in hold after clock rising, the same part"),
    "flash_tcss": (5.0, "flash chip select active setup to the first clock rising, the same part"),
    "flash_tcsh": (5.0, "flash chip select active hold after the last clock rising, the same part"),
    "flash_tshsl": (50.0, "flash chip select high between commands, after a program or erase, the same part"),
    "flash_read_mhz": (50.0, "flash clock for the read data command (0x03), maximum, MHz (doc/interface.rst)"),
    "flash_trace_min": (0.1, "FPGA to flash trace, one way, 15 mm of FR-4"),
    "flash_trace_max": (0.4, "FPGA to flash trace, one way, 60 mm of FR-4"),
    "lvds_pulse_distortion": (1.0, "pulse-width distortion of the LVDS receiver and driver of one repeating slave, estimate without a data sheet figure"),
}


def assumed(name):
    return ASSUMED[name][0]


# BUDGETS
# A budget holds rows of figures and margins. A margin is a sum of (sign, value) terms, kept
# with its arithmetic for the table. Every figure is in ns unless its label says otherwise.

class Budget:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.rows = []
        self.margins = []

    def figure(self, label, value, source):
        self.rows.append({"label": label, "value": round(value, 3), "source": source})
        return value

    def flag(self, label, why):
        self.margins.append({"label": label, "value": None, "arithmetic": why, "selected": True,
                             "negative": True, "fix": ""})

    def margin(self, label, terms, selected=True, fix=""):
        value = sum(sign * term for sign, term in terms)
        text = ""
        for index, (sign, term) in enumerate(terms):
            signed = sign * term
            if index == 0:
                text = f"{signed:.3f}"
            else:
                text += f" {'+' if signed > 0 or (signed == 0 and sign > 0) else '-'} {abs(signed):.3f}"
        entry = {"label": label, "value": round(value, 3), "arithmetic": f"{text} = {value:.3f}",
                 "selected": selected, "negative": value < 0, "fix": fix if value < 0 else ""}
        self.margins.append(entry)
        return value


def ns(pair):
    return pair[0] / 1000.0, pair[1] / 1000.0


def spread(design, keys, method):
    paths = {key: method(key) for key in keys}
    low = min(ns(path["delay"])[0] for path in paths.values())
    high = max(ns(path["delay"])[1] for path in paths.values())
    return paths, low, high


def after_common(clock, other):
    # Drops the clock steps shared with another path, so the shared part of the tree does not
    # count against itself (common path pessimism).
    shared = 0
    for mine, theirs in zip(clock["steps"], other["steps"]):
        if mine != theirs:
            break
        shared += 1
    return ns(total(clock["steps"][shared:]))


def pad_time(path, reference):
    clock = after_common(path["clock"], reference["clock"])
    delay = ns(path["delay"])
    return clock[0] + delay[0], clock[1] + delay[1]


def clock_span(paths):
    low = min(ns(path["clock"]["delay"])[0] for path in paths.values())
    high = max(ns(path["clock"]["delay"])[1] for path in paths.values())
    return low, high


def keys_of(design, port):
    return [row["key"] for row in design.pins if row["port"] == port]


def rgmii_receive(design):
    budget = Budget("rgmii_rx", "RGMII receive")
    keys = keys_of(design, "rgmii_rxd") + keys_of(design, "rgmii_rx_ctl")
    paths, data_min, data_max = spread(design, keys, design.input_ddr)
    clock_min, clock_max = clock_span(paths)
    roots = {path["clock"]["root"] for path in paths.values()}
    if roots != {"rgmii_rxc"}:
        raise IoTimingError(f"{design.run}: RGMII receive cells are clocked from {sorted(roots)}")
    setup = max(path["setup"] for path in paths.values()) / 1000
    hold = max(path["hold"] for path in paths.values()) / 1000
    budget.figure("data pad to IDDRX1F D, min", data_min, "fpga")
    budget.figure("data pad to IDDRX1F D, max", data_max, "fpga")
    budget.figure("RXC pad to IDDRX1F clock, min", clock_min, "fpga")
    budget.figure("RXC pad to IDDRX1F clock, max", clock_max, "fpga")
    budget.figure("IDDRX1F setup", setup, "trellis")
    budget.figure("IDDRX1F hold", hold, "trellis")
    early = data_max - clock_min
    late = clock_max - data_min
    budget.figure("data later than clock at the cell, max", early, "fpga")
    budget.figure("clock later than data at the cell, max", late, "fpga")
    skew = assumed("rgmii_board_skew")
    budget.margin("setup, PHY clock delay on", [
        (1, assumed("rgmii_id_setup")), (-1, skew), (-1, early), (-1, setup)])
    hold_margin = budget.margin("hold, PHY clock delay on", [
        (1, assumed("rgmii_id_hold")), (-1, skew), (-1, late), (-1, hold)],
        fix="set DELAYF on RXD and RX_CTL to the shortfall in 25 ps steps")
    budget.margin("setup, PHY clock delay off", [
        (-1, assumed("rgmii_skew")), (-1, skew), (-1, early), (-1, setup)], selected=False,
        fix="turn the PHY's RX clock delay on (RGMII-ID); a DELAYF on the data cannot help because "
            "the data change after the clock edge")
    budget.margin("hold, PHY clock delay off", [
        (1, assumed("rgmii_half_period")), (-1, assumed("rgmii_skew")), (-1, skew), (-1, late), (-1, hold)],
        selected=False)
    budget.figure("clock-tree insertion that the hold margin absorbs", hold_margin, "fpga")
    return budget


def rgmii_transmit(design):
    budget = Budget("rgmii_tx", "RGMII transmit")
    keys = keys_of(design, "rgmii_txd") + keys_of(design, "rgmii_tx_ctl")
    data = {key: design.output_ddr(key) for key in keys}
    clock = design.output_ddr("rgmii_txc")
    data_min = min(pad_time(path, clock)[0] for path in data.values())
    data_max = max(pad_time(path, clock)[1] for path in data.values())
    txc_min = min(pad_time(clock, path)[0] for path in data.values())
    txc_max = max(pad_time(clock, path)[1] for path in data.values())
    roots = {path["clock"]["root"] for path in data.values()} | {clock["clock"]["root"]}
    if roots != {"clk_25m"}:
        raise IoTimingError(f"{design.run}: RGMII transmit cells are clocked from {sorted(roots)}")
    budget.figure("PLL output to TXD and TX_CTL pads, min", data_min, "fpga")
    budget.figure("PLL output to TXD and TX_CTL pads, max", data_max, "fpga")
    budget.figure("PLL output to TXC pad, min (90 degree clock)", txc_min, "fpga")
    budget.figure("PLL output to TXC pad, max (90 degree clock)", txc_max, "fpga")
    budget.figure("TXC phase from the PLL (CLKOS against CLKOP)", clock["clock"]["phase"] / 1000, "rtl")
    after = budget.figure("TXC after data at the pins, min", txc_min - data_max, "fpga")
    half = 500.0 / clock_mhz("clk_tx")
    before = budget.figure("TXC before the next data change, min", half - (txc_max - data_min), "fpga")
    skew = assumed("rgmii_board_skew")
    unc = assumed("clock_uncertainty")
    budget.margin("setup at the PHY, its TX delay off", [
        (1, after), (-1, skew), (-1, unc), (-1, assumed("rgmii_receiver_setup"))])
    budget.margin("hold at the PHY, its TX delay off", [
        (1, before), (-1, skew), (-1, unc), (-1, assumed("rgmii_receiver_hold"))])
    fix = "leave the PHY's TX delay off, or move clk_txc to CLKOS_CPHASE 1 (0 degrees) if it must be on"
    budget.margin("skew at the PHY, its TX delay on (within 0.5 ns)", [
        (1, assumed("rgmii_skew")), (-1, txc_max - data_min), (-1, skew)], selected=False, fix=fix)
    return budget


def mdio(design):
    budget = Budget("mdio", "MDIO")
    mdc = design.output_fabric("mdc")
    data = design.output_fabric("mdio")
    read = design.input_fabric("mdio")
    try:
        enable = design.output_fabric("mdio", pin="T")
    except ConstantDriver as error:
        enable = data
        budget.flag("MDIO released for the PHY to drive", f"not in this netlist, {error}")
    cycle = 1000.0 / clock_mhz("clk_ctrl")
    mdc_min, mdc_max = ns(mdc["delay"])
    out_min = min(ns(data["delay"])[0], ns(enable["delay"])[0])
    out_max = max(ns(data["delay"])[1], ns(enable["delay"])[1])
    in_min, in_max = ns(read["delay"])
    budget.figure("clk_ctrl flip-flop to MDC pad, min", mdc_min, "fpga")
    budget.figure("clk_ctrl flip-flop to MDC pad, max", mdc_max, "fpga")
    budget.figure("clk_ctrl flip-flop to MDIO pad (data and enable), min", out_min, "fpga")
    budget.figure("clk_ctrl flip-flop to MDIO pad (data and enable), max", out_max, "fpga")
    budget.figure("MDIO pad to synchronizer, min", in_min, "fpga")
    budget.figure("MDIO pad to synchronizer, max", in_max, "fpga")
    setup = budget.figure("synchronizer flip-flop setup", read["setup"] / 1000, "sdf")
    hold = budget.figure("synchronizer flip-flop hold", read["hold"] / 1000, "sdf")
    budget.figure("clk_ctrl period", cycle, "rtl")
    budget.margin("MDC period, 24 cycles", [(1, 24 * cycle), (-1, assumed("mdc_min_period"))])
    budget.margin("MDC high, 11 cycles", [(1, 11 * cycle), (-1, mdc_max - mdc_min), (-1, assumed("mdc_min_high"))])
    board = assumed("mdio_board")
    budget.margin("write setup at the PHY, 12 cycles", [
        (1, 12 * cycle), (1, mdc_min), (-1, out_max), (-1, board), (-1, assumed("mdio_setup"))])
    budget.margin("write hold at the PHY, 12 cycles", [
        (1, 12 * cycle), (1, out_min), (-1, mdc_max), (-1, board), (-1, assumed("mdio_hold"))])
    # The pin is taken two cycles before the edge that raises MDC, 22 cycles after the edge that
    # raised it for the bit being read.
    budget.margin("read setup, sampled 22 cycles after MDC rose", [
        (1, 22 * cycle), (-1, mdc_max), (-1, 2 * board), (-1, assumed("mdio_phy_delay")), (-1, in_max), (-1, setup)])
    budget.margin("read hold, next MDC rise 2 cycles later", [
        (1, 2 * cycle), (1, mdc_min), (1, in_min), (-1, hold)])
    return budget


def dac(design):
    budget = Budget("dac", "DAC")
    offsets = []
    for lane in range(8):
        clock = design.output_ddr(f"dac_clk[{lane}]")
        for bit in range(14):
            path = design.output_ddr(f"dac_data[{14 * lane + bit}]")
            clock_pad, data_pad = pad_time(clock, path), pad_time(path, clock)
            offsets.append((clock_pad[0] - data_pad[1], clock_pad[1] - data_pad[0]))
    early = min(offset[0] for offset in offsets)
    late = max(offset[1] for offset in offsets)
    sample = design.output_ddr("dac_clk[0]")
    budget.figure("clk_sample clock pin to pad (ODDRX1F, LVCMOS33), min", ns(sample["delay"])[0], "fpga")
    budget.figure("clk_sample clock pin to pad (ODDRX1F, LVCMOS33), max", ns(sample["delay"])[1], "fpga")
    budget.figure("dac_clk pad minus data pad, same edge, min over 112 bits", early, "fpga")
    budget.figure("dac_clk pad minus data pad, same edge, max over 112 bits", late, "fpga")
    half = assumed("sample_half_period")
    skew = assumed("dac_board_skew")
    unc = assumed("clock_uncertainty")
    # The DAC clock rises at the falling edge of clk_sample, half a period after the data change.
    budget.margin("setup at the DAC", [(1, half), (1, early), (-1, skew), (-1, unc), (-1, assumed("dac_setup"))])
    budget.margin("hold at the DAC", [(1, half), (-1, late), (-1, skew), (-1, unc), (-1, assumed("dac_hold"))])
    return budget


def adc(design):
    budget = Budget("adc", "ADC")
    encode = {key: design.output_ddr(key) for key in keys_of(design, "adc_enc")}
    keys = keys_of(design, "adc_a_data") + keys_of(design, "adc_b_data") + keys_of(design, "adc_or")
    paths, data_min, data_max = spread(design, keys, design.input_ddr)
    pairs = [(out, into) for out in encode.values() for into in paths.values()]
    encode_min = min(pad_time(out, into)[0] for out, into in pairs)
    encode_max = max(pad_time(out, into)[1] for out, into in pairs)
    capture_min = min(after_common(into["clock"], out["clock"])[0] for out, into in pairs)
    capture_max = max(after_common(into["clock"], out["clock"])[1] for out, into in pairs)
    setup = max(path["setup"] for path in paths.values()) / 1000
    hold = max(path["hold"] for path in paths.values()) / 1000
    budget.figure("clk_sample tree to adc_enc pad, min", encode_min, "fpga")
    budget.figure("clk_sample tree to adc_enc pad, max", encode_max, "fpga")
    budget.figure("data pad to IDDRX1F D, min", data_min, "fpga")
    budget.figure("data pad to IDDRX1F D, max", data_max, "fpga")
    budget.figure("clk_sample tree to IDDRX1F clock, min", capture_min, "fpga")
    budget.figure("clk_sample tree to IDDRX1F clock, max", capture_max, "fpga")
    budget.figure("IDDRX1F setup", setup, "trellis")
    budget.figure("IDDRX1F hold", hold, "trellis")
    change_min = budget.figure("data change at the cell after the capture edge, min", encode_min
                               + 2 * assumed("board_trace_min") + assumed("adc_tpd_min") + data_min - capture_max,
                               "fpga")
    change_max = budget.figure("data change at the cell after the capture edge, max", encode_max
                               + 2 * assumed("board_trace_max") + assumed("adc_tpd_max") + data_max - capture_min,
                               "fpga")
    unc = assumed("clock_uncertainty")
    # The valid cycle takes the pin at the clk_sample edge that raises the encode clock, so the
    # word captured there was launched by the encode edge 16 ns earlier.
    budget.margin("setup, capture 16 ns after the launching encode edge", [
        (1, 1000.0 / clock_mhz("adc_enc")), (-1, change_max), (-1, unc), (-1, setup)])
    budget.margin("hold, at the edge that raises the encode clock", [(1, change_min), (-1, unc), (-1, hold)])
    return budget


def trigger(design):
    budget = Budget("trigger", "Trigger")
    out = design.output_ddr("trig_out")
    into = design.input_ddr("trig_in")
    if not into["delayf"]:
        raise IoTimingError(f"{design.run}: trig_in has no DELAYF")
    launch_min = ns(out["clock"]["delay"])[0] + ns(out["delay"])[0]
    launch_max = ns(out["clock"]["delay"])[1] + ns(out["delay"])[1]
    arrive_min, arrive_max = ns(into["delay"])
    capture_min, capture_max = ns(into["clock"]["delay"])
    setup, hold = into["setup"] / 1000, into["hold"] / 1000
    budget.figure("reference pad to trig_out pad (ODDRX1F, LVDS), min", launch_min, "fpga")
    budget.figure("reference pad to trig_out pad (ODDRX1F, LVDS), max", launch_max, "fpga")
    budget.figure("trig_in pad to IDDRX1F D through DELAYF at 0 taps, min", arrive_min, "fpga")
    budget.figure("trig_in pad to IDDRX1F D through DELAYF at 0 taps, max", arrive_max, "fpga")
    budget.figure("reference pad to IDDRX1F clock, min", capture_min, "fpga")
    budget.figure("reference pad to IDDRX1F clock, max", capture_max, "fpga")
    budget.figure("IDDRX1F setup", setup, "trellis")
    budget.figure("IDDRX1F hold", hold, "trellis")
    cable = assumed("cable_per_metre") * assumed("cable_length")
    hop_min = launch_min + cable + arrive_min - capture_max - assumed("reference_skew")
    hop_max = launch_max + cable + arrive_max - capture_min + assumed("reference_skew")
    budget.figure("unit to unit, edge to arrival at the cell, min", hop_min, "fpga")
    budget.figure("unit to unit, edge to arrival at the cell, max", hop_max, "fpga")
    # Both edges capture, so only the arrival modulo the 4 ns half period matters, and it must
    # keep out of the setup and hold window of every edge.
    half = 500.0 / clock_mhz("clk_sample")
    phase_min = hop_min % half
    phase_max = phase_min + (hop_max - hop_min)
    unc = assumed("clock_uncertainty")
    budget.figure("arrival after the last capture edge, min", phase_min, "fpga")
    budget.figure("arrival after the last capture edge, max", phase_max, "fpga")
    step = assumed("delayf_step")
    taps = 0
    if half - phase_max - setup - unc < 0 or phase_min - hold - unc < 0:
        centre = (hold + half - setup) / 2
        taps = min(127, math.ceil(((centre - (phase_min + phase_max) / 2) % half) / step))
    fix = f"TRIG_CTRL 14:8 = {taps} (DELAYF {taps * step:.3f} ns) for this cable"
    budget.margin("setup to the next capture edge, DELAYF 0", [(1, half), (-1, phase_max), (-1, setup), (-1, unc)],
                  selected=taps == 0, fix=fix)
    budget.margin("hold after the last capture edge, DELAYF 0", [(1, phase_min), (-1, hold), (-1, unc)],
                  selected=taps == 0, fix=fix)
    shifted_min = (phase_min + taps * step) % half
    shifted_max = shifted_min + (phase_max - phase_min)
    budget.figure("DELAYF setting for this cable (taps)", taps, "fpga")
    budget.margin("setup with that setting", [(1, half), (-1, shifted_max), (-1, setup), (-1, unc)])
    budget.margin("hold with that setting", [(1, shifted_min), (-1, hold), (-1, unc)])
    budget.figure("window left for the arrival per half period", half - setup - hold - 2 * unc, "fpga")
    feedback(budget, launch_max - launch_min, arrive_max - arrive_min, setup, hold, half, unc,
             assumed("lvds_pulse_distortion"))
    return budget


# Pulse lengths in cycles
SYMBOL_0 = 4
SYMBOL_1 = 12
START_PULSE = 16
SENDER_MARGIN = 2
RING_REPEATS = 2


def feedback(budget, launch_spread, arrival_spread, setup, hold, half, unc, distortion):
    cycle = 2 * half
    window = setup + hold + 2 * unc
    budget.figure("trig_out launch spread, rising against falling edge", launch_spread, "fpga")
    budget.figure("trig_in arrival spread, rising against falling edge", arrival_spread, "fpga")
    per_repeat = budget.figure("width change per repeat on the reference", distortion + launch_spread
                               + arrival_spread, "fpga")
    span = budget.figure("capture span of an edge off the reference", half + window, "fpga")

    # Capture of an edge on the reference, after its arrival. The DELAYF setting keeps the
    # arrival clear of the cell's window, so the setup and hold terms cancel in every margin.
    on_grid = (setup + unc, half - hold - unc)
    off_grid = (-hold - unc, half + setup + unc)

    def high(prefix, label, cycles, sample, change, capture, selected):
        budget.margin(f"{prefix}, {label}", [(1, cycles * cycle), (-1, change), (-1, sample * cycle),
                                             (-1, capture[1]), (-1, hold), (-1, unc)], selected=selected)

    def low(prefix, label, cycles, sample, change, capture, selected):
        budget.margin(f"{prefix}, {label}", [(1, sample * cycle), (1, capture[0]), (-1, setup), (-1, unc),
                                             (-1, cycles * cycle), (-1, change)], selected=selected)

    def symbols(prefix, change, capture, selected):
        high(prefix, "symbol 0 high at 2 (opening sample)", SYMBOL_0, 2, change, capture, selected)
        high(prefix, "symbol 1 high at 10", SYMBOL_1, 10, change, capture, selected)
        high(prefix, "symbol 1 high at 8 (bit)", SYMBOL_1, 8, change, capture, selected)
        low(prefix, "symbol 0 low at 8 (bit)", SYMBOL_0, 8, change, capture, selected)
        low(prefix, "symbol 0 low at 6", SYMBOL_0, 6, change, capture, selected)
        low(prefix, "symbol 1 low at 14 (no start from a symbol)", SYMBOL_1, 14, change, capture, selected)

    # RING ON THE REFERENCE
    for repeats in (1, 2, 3):
        ring = f"{repeats} repeat{'s' if repeats > 1 else ''}"
        change = repeats * per_repeat + arrival_spread
        symbols(f"{ring}, source on the reference", change, on_grid, True)
        high(ring, "start pulse high at 14 (start confirmation)", START_PULSE, 14, launch_spread + change,
             on_grid, True)

        # A shifted edge can still cross one capture edge, so the deciding unit costs a half period.
        budget.margin(f"{ring}, source on the reference, symbol edge within the {SENDER_MARGIN}-cycle sender's margin",
                      [(1, SENDER_MARGIN * cycle), (-1, change), (-1, half)])

    # SOURCE OFF THE REFERENCE
    for repeats in (1, 2, 3):
        ring = f"{repeats} repeat{'s' if repeats > 1 else ''}, source off the reference"
        change = span + repeats * per_repeat + arrival_spread
        symbols(ring, change, on_grid, True)
        budget.margin(f"{ring}, symbol edge within the {SENDER_MARGIN}-cycle sender's margin",
                      [(1, SENDER_MARGIN * cycle), (-1, change), (-1, half)])

    # NO COMMON PHASE AT ANY CAPTURE
    # Not an operating condition of a ring. It is listed to show what the DELAYF setting and the
    # common reference buy, and none of these margins fails the run.
    shift = budget.figure("edge shift per repeat with no common phase", span + launch_spread + arrival_spread, "fpga")
    for repeats in (1, 2, 3):
        prefix = f"{repeats} repeat{'s' if repeats > 1 else ''}, no common phase (information)"
        change = repeats * (shift + distortion) + arrival_spread
        high(prefix, "symbol 0 high at 2 (opening sample)", SYMBOL_0, 2, change, off_grid, False)
        high(prefix, "start pulse high at 14 (start confirmation)", START_PULSE, 14, launch_spread + change,
             off_grid, False)
        budget.margin(f"{prefix}, symbol edge within the {SENDER_MARGIN}-cycle sender's margin",
                      [(1, SENDER_MARGIN * cycle), (-1, repeats * shift), (-1, window), (-1, arrival_spread)],
                      selected=False)


def markers(design):
    budget = Budget("markers", "Markers and switch control")
    marker = {key: design.output_ddr(key) for key in keys_of(design, "marker")}
    data = design.output_ddr("dac_data[0]")
    data_min = min(pad_time(data, path)[0] for path in marker.values())
    data_max = max(pad_time(data, path)[1] for path in marker.values())
    marker_min = min(pad_time(path, data)[0] for path in marker.values())
    marker_max = max(pad_time(path, data)[1] for path in marker.values())
    budget.figure("clk_sample tree to marker pads (ODDRX1F, LVCMOS25), min", marker_min, "fpga")
    budget.figure("clk_sample tree to marker pads (ODDRX1F, LVCMOS25), max", marker_max, "fpga")
    budget.figure("marker pad minus DAC data pad, min", marker_min - data_max, "fpga")
    budget.figure("marker pad minus DAC data pad, max", marker_max - data_min, "fpga")
    switches = {key: design.output_fabric(key) for key in keys_of(design, "loop_en") + keys_of(design, "loop_sel")}
    switch_max = max(ns(path["delay"])[1] for path in switches.values())
    budget.figure("clk_sample flip-flop to loop_en and loop_sel pads, max", switch_max, "fpga")
    budget.margin("marker skew to the DAC data, within half a sample", [
        (1, assumed("sample_half_period")), (-1, max(abs(marker_min - data_max), abs(marker_max - data_min)))])
    budget.margin("switch settling before the first kept DDC output", [
        (1, assumed("switch_window")), (-1, switch_max), (-1, assumed("switch_settle"))])
    return budget


def references(design):
    budget = Budget("clocks", "Reference and crystal")
    for key, source in (("ref_10m", "reference"), ("clk_25m", "crystal")):
        io = design.io[key]
        pad = ns(design.pio(key, "PAD", "PADDI"))
        plls = [sink for sink, _ in design.sdf.loads.get((io["cell"], "O"), []) if sink[1] == "CLKI"]
        if len(plls) != 1:
            raise IoTimingError(f"{design.run}: {key} reaches {len(plls)} PLL inputs")
        route = ns(design.sdf.driver(*plls[0])[1])
        feedback = ns(design.sdf.driver(plls[0][0], "CLKFB")[1])
        budget.figure(f"{key} pad to PADDI (LVCMOS25), max", pad[1], "trellis")
        budget.figure(f"{key} PADDI to {plls[0][0]} CLKI, max", route[1], "fpga")
        budget.figure(f"{plls[0][0]} CLKOP to CLKFB feedback, min", feedback[0], "fpga")
        budget.figure(f"{plls[0][0]} CLKOP to CLKFB feedback, max", feedback[1], "fpga")
        budget.figure(f"{key} pad to PLL output, min (output leads by the feedback)", pad[0] + route[0] - feedback[1], "fpga")
        budget.figure(f"{key} pad to PLL output, max", pad[1] + route[1] - feedback[0], "fpga")
        mhz = design.port_mhz[key]
        divider = int(pll_parameter(design.cells[plls[0][0]], "CLKI_DIV"))
        budget.margin(f"{key} frequency above the PLL minimum (MHz)", [(1, mhz), (-1, assumed("pll_fin_min"))])
        budget.margin(f"{key} frequency below the PLL maximum (MHz)", [(1, assumed("pll_fin_max")), (-1, mhz)])
        budget.margin(f"{key} PFD above the minimum (MHz)", [(1, mhz / divider), (-1, assumed("pll_pfd_min"))])
        budget.margin(f"{key} jitter within the PLL tolerance", [
            (1, assumed("pll_jitter_tolerance")), (-1, assumed(f"{source}_jitter"))])
        budget.margin(f"{key} duty cycle within the PLL limit (%)", [
            (1, assumed(f"{source}_duty")), (-1, assumed("pll_duty_min"))])
    return budget


def flash(design):
    budget = Budget("flash", "Configuration flash")
    clock = design.flash_clock()
    mosi = design.output_fabric("flash_mosi")
    select = design.output_fabric("flash_cs_n")
    miso = design.input_fabric("flash_miso")
    roots = {path["clock"]["root"] for path in (clock, mosi, select, miso)}
    if len(roots) != 1:
        raise IoTimingError(f"{design.run}: the flash registers are clocked from {sorted(roots)}")
    cycle = 1000.0 / clock_mhz("clk_ctrl")
    figures = {"cycle": cycle, "clock": ns(clock["delay"]), "mosi": ns(mosi["delay"]),
               "select": ns(select["delay"]), "miso": ns(miso["delay"]),
               "setup": miso["setup"] / 1000, "hold": miso["hold"] / 1000}
    budget.figure("clk_ctrl flip-flop to USRMCLK input, min", figures["clock"][0], "fpga")
    budget.figure("clk_ctrl flip-flop to USRMCLK input, max", figures["clock"][1], "fpga")
    budget.figure("clk_ctrl flip-flop to flash_mosi pad, min", figures["mosi"][0], "fpga")
    budget.figure("clk_ctrl flip-flop to flash_mosi pad, max", figures["mosi"][1], "fpga")
    budget.figure("clk_ctrl flip-flop to flash_cs_n pad, min", figures["select"][0], "fpga")
    budget.figure("clk_ctrl flip-flop to flash_cs_n pad, max", figures["select"][1], "fpga")
    budget.figure("flash_miso pad to capture flip-flop, min", figures["miso"][0], "fpga")
    budget.figure("flash_miso pad to capture flip-flop, max", figures["miso"][1], "fpga")
    budget.figure("capture flip-flop setup", figures["setup"], "sdf")
    budget.figure("capture flip-flop hold", figures["hold"], "sdf")
    budget.figure("clk_ctrl period", cycle, "rtl")
    flash_margins(budget, figures, {name: assumed(name) for name in ASSUMED})
    return budget


def flash_margins(budget, figures, part):
    # MCLK is a clk_ctrl register toggled every cycle, so it rises one cycle after the edge
    # that launches MOSI or lowers chip select. MISO leaves the flash after the falling edge
    # and is taken two cycles (a full flash clock period) after the edge that drove it low.
    cycle = figures["cycle"]
    clock_min = figures["clock"][0] + part["usrmclk_min"] + part["flash_trace_min"]
    clock_max = figures["clock"][1] + part["usrmclk_max"] + part["flash_trace_max"]
    trace_min, trace_max = part["flash_trace_min"], part["flash_trace_max"]
    unc = part["clock_uncertainty"]
    budget.margin("MOSI setup at the flash, 1 cycle", [
        (1, cycle), (1, clock_min), (-1, figures["mosi"][1]), (-1, trace_max), (-1, unc), (-1, part["flash_tsu"])])
    budget.margin("MOSI hold at the flash, 1 cycle", [
        (1, cycle), (1, figures["mosi"][0]), (1, trace_min), (-1, clock_max), (-1, unc), (-1, part["flash_th"])])
    budget.margin("chip select setup to the first MCLK rise, 1 cycle", [
        (1, cycle), (1, clock_min), (-1, figures["select"][1]), (-1, trace_max), (-1, unc), (-1, part["flash_tcss"])])
    budget.margin("chip select hold after the last MCLK rise, 2 cycles", [
        (1, 2 * cycle), (1, figures["select"][0]), (1, trace_min), (-1, clock_max), (-1, unc),
        (-1, part["flash_tcsh"])])
    budget.margin("chip select high between transfers, 4 cycles", [
        (1, 4 * cycle), (-1, figures["select"][1] - figures["select"][0]), (-1, part["flash_tshsl"])])
    budget.margin("MCLK below the read clock limit (MHz)", [(1, part["flash_read_mhz"]), (-1, 500.0 / cycle)])
    budget.margin("MISO setup, taken 2 cycles after MCLK fell", [
        (1, 2 * cycle), (-1, clock_max), (-1, part["flash_tv"]), (-1, trace_max), (-1, figures["miso"][1]),
        (-1, figures["setup"]), (-1, unc)])
    budget.margin("MISO hold, next MCLK fall on the capture edge", [
        (1, clock_min), (1, part["flash_tho"]), (1, trace_min), (1, figures["miso"][0]), (-1, figures["hold"]),
        (-1, unc)])


def clock_mhz(net):
    path = ROOT / "doc" / "clocks.csv"
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["clock"] == net:
                return float(row["mhz"])
    raise IoTimingError(f"{path}: no clock {net}")


BUDGETS = (rgmii_receive, rgmii_transmit, mdio, dac, adc, trigger, markers, references, flash)


# OUTPUT

def analyse(run, pins, lpf, timing):
    design = Design(run, pins, lpf, timing)
    return {"run": str(run), "budgets": [function(design).__dict__ for function in BUDGETS]}


def merge(results):
    names = [Path(result["run"]).name for result in results]
    merged = []
    for index, first in enumerate(results[0]["budgets"]):
        budgets = [result["budgets"][index] for result in results]
        for budget in budgets:
            if [row["label"] for row in budget["rows"]] != [row["label"] for row in first["rows"]] or \
                    [entry["label"] for entry in budget["margins"]] != [entry["label"] for entry in first["margins"]]:
                raise IoTimingError(f"{first['title']}: the runs give different rows, print them one at a time")
        merged.append((first, budgets))
    return names, merged


def text_report(results):
    names, merged = merge(results)
    lines = []
    for first, budgets in merged:
        lines.append(f"{first['title']}")
        lines.append(f"  {'figure':<66}" + "".join(f"{name:>10}" for name in names) + "  source")
        for row_index, row in enumerate(first["rows"]):
            values = "".join(f"{budget['rows'][row_index]['value']:>10.3f}" for budget in budgets)
            lines.append(f"  {row['label']:<66}{values}  {row['source']}")
        for margin_index, margin in enumerate(first["margins"]):
            for name, budget in zip(names, budgets):
                entry = budget["margins"][margin_index]
                flag = "NEGATIVE" if entry["negative"] else "ok"
                if not entry["selected"]:
                    flag += " (alternative)"
                lines.append(f"  {margin['label']:<52} {name:>6}  {entry['arithmetic']:<48} {flag}")
                if entry["fix"]:
                    lines.append(f"    fix: {entry['fix']}")
        lines.append("")
    return "\n".join(lines)


SOURCE_NAMES = {"fpga": "SDF and Trellis", "trellis": "Trellis speed 7", "sdf": "routed SDF", "rtl": "RTL and clocks"}


def rst_tables(results):
    names, merged = merge(results)
    out = []
    for first, budgets in merged:
        out.append(f".. begin {first['name']}")
        out.append("")
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - Figure (ns)")
        for name in names:
            out.append(f"     - {name}")
        out.append("     - Source")
        for row_index, row in enumerate(first["rows"]):
            out.append(f"   * - {row['label']}")
            for budget in budgets:
                out.append(f"     - {budget['rows'][row_index]['value']:.3f}")
            out.append(f"     - {SOURCE_NAMES[row['source']]}")
        for margin_index, margin in enumerate(first["margins"]):
            label = margin["label"] if margin["selected"] else f"{margin['label']} (alternative)"
            out.append(f"   * - {label}")
            for budget in budgets:
                entry = budget["margins"][margin_index]
                mark = " **negative**" if entry["negative"] else ""
                out.append(f"     - {entry['arithmetic']}{mark}")
            out.append("     - margin")
        out.append("")
        out.append(f".. end {first['name']}")
        out.append("")
    return "\n".join(out)


def assumed_table():
    out = [".. begin assumed", "", ".. list-table::", "   :header-rows: 1", "",
           "   * - Name", "     - Value", "     - Basis"]
    for name, (value, basis) in ASSUMED.items():
        out += [f"   * - ``{name}``", f"     - {value:g}", f"     - {basis}"]
    return "\n".join(out + ["", ".. end assumed"]) + "\n"


def update_document(path, generated, only=None):
    # Replaces every block between ".. begin NAME" and ".. end NAME" with the new one, and fails
    # when a block of the output has no place in the document or the document has a stale one.
    # With only, just those blocks are replaced and the others keep the runs they came from.
    blocks = dict(re.findall(r"^\.\. begin (\w+)\n(.*?)^\.\. end \1$", generated, re.S | re.M))
    text = Path(path).read_text() if Path(path).is_file() else None
    if text is None:
        raise IoTimingError(f"{path}: no such file")
    found = set(re.findall(r"^\.\. begin (\w+)$", text, re.M))
    if found != set(blocks):
        raise IoTimingError(f"{path}: generated blocks {sorted(found)} do not match {sorted(blocks)}")
    if only:
        unknown = sorted(set(only) - set(blocks))
        if unknown:
            raise IoTimingError(f"{path}: no generated block {', '.join(unknown)}")
        blocks = {name: body for name, body in blocks.items() if name in only}
    for name, body in blocks.items():
        text = re.sub(rf"^\.\. begin {name}\n.*?^\.\. end {name}$",
                      lambda match, name=name, body=body: f".. begin {name}\n{body}.. end {name}", text,
                      flags=re.S | re.M)
    Path(path).write_text(text)


def self_test():
    # Hand values for a 4 ns half period, no routed spreads and 1 ns of distortion per repeat.
    # The second set gives the cell a 0.5 ns setup and hold, which must cancel on the reference.
    expected = {
        0.0: {
            "1 repeat, source on the reference, symbol 0 high at 2 (opening sample)": 11.0,
            "2 repeats, source on the reference, symbol 0 high at 2 (opening sample)": 10.0,
            "3 repeats, source on the reference, symbol 0 high at 2 (opening sample)": 9.0,
            "2 repeats, source on the reference, symbol 1 high at 10": 10.0,
            "2 repeats, source on the reference, symbol 1 high at 8 (bit)": 26.0,
            "2 repeats, source on the reference, symbol 0 low at 8 (bit)": 30.0,
            "2 repeats, source on the reference, symbol 0 low at 6": 14.0,
            "2 repeats, source on the reference, symbol 1 low at 14 (no start from a symbol)": 14.0,
            "2 repeats, start pulse high at 14 (start confirmation)": 10.0,
            "2 repeats, source on the reference, symbol edge within the 2-cycle sender's margin": 10.0,
            "2 repeats, source off the reference, symbol 0 high at 2 (opening sample)": 6.0,
            "3 repeats, source off the reference, symbol 0 high at 2 (opening sample)": 5.0,
            "2 repeats, source off the reference, symbol 0 low at 6": 10.0,
            "2 repeats, source off the reference, symbol edge within the 2-cycle sender's margin": 6.0,
            "2 repeats, no common phase (information), symbol 0 high at 2 (opening sample)": 2.0,
            "3 repeats, no common phase (information), symbol 0 high at 2 (opening sample)": -3.0,
            "2 repeats, no common phase (information), symbol edge within the 2-cycle sender's margin": 8.0,
            "3 repeats, no common phase (information), symbol edge within the 2-cycle sender's margin": 4.0,
        },
        0.5: {
            "2 repeats, source on the reference, symbol 0 high at 2 (opening sample)": 10.0,
            "2 repeats, source on the reference, symbol 0 low at 6": 14.0,
            "2 repeats, source off the reference, symbol 0 high at 2 (opening sample)": 5.0,
            "2 repeats, no common phase (information), symbol 0 high at 2 (opening sample)": -1.0,
        },
    }
    wrong = []
    for window, values in expected.items():
        budget = Budget("trigger", "Trigger")
        feedback(budget, 0.0, 0.0, window, window, 4.0, 0.0, 1.0)
        margins = {margin["label"]: margin["value"] for margin in budget.margins}
        wrong += [f"{label} ({window} ns setup and hold): {margins.get(label)} instead of {value}"
                  for label, value in values.items()
                  if margins.get(label) is None or abs(margins[label] - value) > 1e-9]

    # Flash port with hand figures: USRMCLK path 1 to 2 ns, MOSI and chip select 4 to 5 ns,
    # MISO in 3 to 4 ns, then a part whose output is valid only 30 ns after the clock.
    figures = {"cycle": 20.0, "clock": (1.0, 2.0), "mosi": (4.0, 5.0), "select": (4.0, 5.0), "miso": (3.0, 4.0),
               "setup": 0.0, "hold": 0.3}
    part = {name: value for name, (value, _) in ASSUMED.items()}
    flash_expected = {
        "MOSI setup at the flash, 1 cycle": 14.6, "MOSI hold at the flash, 1 cycle": 10.6,
        "chip select setup to the first MCLK rise, 1 cycle": 11.6,
        "chip select hold after the last MCLK rise, 2 cycles": 28.6,
        "chip select high between transfers, 4 cycles": 29.0, "MCLK below the read clock limit (MHz)": 25.0,
        "MISO setup, taken 2 cycles after MCLK fell": 18.1, "MISO hold, next MCLK fall on the capture edge": 4.8,
    }
    for tv, values in ((part["flash_tv"], flash_expected),
                       (30.0, {"MISO setup, taken 2 cycles after MCLK fell": -4.9})):
        budget = Budget("flash", "Configuration flash")
        flash_margins(budget, figures, dict(part, flash_tv=tv))
        margins = {margin["label"]: margin for margin in budget.margins}
        for label, value in values.items():
            found = margins.get(label)
            if found is None or abs(found["value"] - value) > 1e-9 or found["negative"] != (value < 0):
                wrong.append(f"flash {label} (tV {tv} ns): {found and found['value']} instead of {value}")
    if wrong:
        raise IoTimingError("self-test: " + "; ".join(wrong))
    print(f"io_timing self-test: {sum(len(values) for values in expected.values())} feedback margins and "
          f"{len(flash_expected) + 1} flash margins as expected, the 30 ns flash output flagged negative")


def main():
    if sys.argv[1:] == ["--self-test"]:
        try:
            self_test()
        except IoTimingError as error:
            print(f"io_timing: {error}", file=sys.stderr)
            return 2
        return 0

    parser = argparse.ArgumentParser(description="I/O timing budgets from routed nextpnr results")
    parser.add_argument("runs", nargs="+", help="run folders holding routed.json and awg.sdf (or --self-test alone)")
    parser.add_argument("--pins", default=ROOT / "doc" / "pins.csv")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "awg.lpf")
    parser.add_argument("--trellis", default=TRELLIS_TIMING, help="Trellis cells.json of the speed grade")
    parser.add_argument("--json", help="write the figures and margins here")
    parser.add_argument("--rst", help="write the budget tables as reStructuredText here")
    parser.add_argument("--update", help="replace the generated tables in this document")
    parser.add_argument("--blocks", help="comma-separated names of the only tables to replace with --update")
    args = parser.parse_args()

    try:
        pins = read_pins(args.pins)
        if not Path(args.lpf).is_file():
            raise IoTimingError(f"{args.lpf}: no such file")
        timing = CellTiming(args.trellis)
        results = [analyse(run, pins, args.lpf, timing) for run in args.runs]

        print(text_report(results))
        if args.json:
            Path(args.json).write_text(json.dumps({"assumed": ASSUMED, "results": results}, indent=1) + "\n")
        generated = rst_tables(results) + "\n" + assumed_table()
        if args.rst:
            Path(args.rst).write_text(generated)
        if args.update:
            update_document(args.update, generated, args.blocks.split(",") if args.blocks else None)
    except IoTimingError as error:
        print(f"io_timing: {error}", file=sys.stderr)
        return 2

    negative = [(result["run"], budget["title"], margin["label"])
                for result in results for budget in result["budgets"]
                for margin in budget["margins"] if margin["selected"] and margin["negative"]]
    for run, title, label in negative:
        print(f"io_timing: negative margin in {run}: {title}, {label}", file=sys.stderr)
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
