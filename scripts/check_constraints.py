#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRELLIS_DB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

STANDARD_VOLTS = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
BANK_VOLTS = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}  # true LVDS drivers sit on the left and right edges only
# The flash stays on the pins the device configures from, so every one is tied to its function.
CONFIG_BANK = 8
CONFIG_PINS = {"flash_cs_n": "CSSPIN", "flash_mosi": "MOSI", "flash_miso": "MISO", "flash_wp_n": "D2",
               "flash_hold_n": "D3", "reload_n": None}
PLL_CORNER = {"EHXPLL_LL": "LLC", "EHXPLL_UL": "ULC", "EHXPLL_LR": "LRC", "EHXPLL_UR": "URC"}
PFD_RANGE = (3.125, 400.0)
VCO_RANGE = (400.0, 800.0)
OUTPUT_RANGE = (3.125, 400.0)


class CheckError(Exception):
    pass


errors = []


def fail(message):
    errors.append(message)


# SOURCE PARSING

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced parentheses in top-level source")


def parse_ports(source_text, module):
    match = re.search(r"\bmodule\s+%s\b" % module, source_text)
    if not match:
        raise CheckError(f"module {module} not found")
    position = match.end()
    after_name = source_text[position:].lstrip()
    if after_name.startswith("#"):
        parameter_open = source_text.index("(", position)
        position = balanced(source_text, parameter_open)
    port_open = source_text.index("(", position)
    port_close = balanced(source_text, port_open)
    ports = {}
    for line in source_text[port_open + 1:port_close - 1].splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        declaration = re.fullmatch(
            r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not declaration:
            raise CheckError(f"unparsed port declaration in {module}: '{line}'")
        direction, msb, lsb, name = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
        ports[name] = {"dir": {"input": "in", "output": "out", "inout": "inout"}[direction], "width": width}
    if not ports:
        raise CheckError(f"no ports found in {module}")
    return ports


def parse_instance(source_text, instance):
    pattern = re.compile(r"(?:\(\*([^*]*)\*\)\s*)?\b(\w+)\s*#\s*\(")
    for match in pattern.finditer(source_text):
        parameter_end = balanced(source_text, match.end() - 1)
        rest = source_text[parameter_end:]
        name_match = re.match(r"\s*(\w+)\s*\(", rest)
        if not name_match or name_match.group(1) != instance:
            continue
        parameters = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", source_text[match.end():parameter_end - 1]))
        port_open = parameter_end + name_match.end() - 1
        port_close = balanced(source_text, port_open)
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", source_text[port_open + 1:port_close - 1]))
        attributes = dict(re.findall(r"(\w+)\s*=\s*\"([^\"]*)\"", match.group(1) or ""))
        return {"type": match.group(2), "parameters": parameters, "connections": connections,
                "attributes": attributes}
    raise CheckError(f"instance {instance} with a parameter list not found in the top level")


def integer(value, where):
    value = value.strip().strip('"')
    try:
        return int(value)
    except ValueError:
        raise CheckError(f"{where}: '{value}' is not a plain integer")


def parse_lpf(path):
    locates, buffers, frequencies = {}, {}, []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match.group(1) in locates:
                fail(f"{where}: second LOCATE for {match.group(1)}")
            locates[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;', line)
        if match:
            if match.group(1) in buffers:
                fail(f"{where}: second IOBUF for {match.group(1)}")
            buffers[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if match:
            frequencies.append((match.group(1), match.group(2), float(match.group(3)), where))
            continue
        raise CheckError(f"{where}: unparsed constraint '{raw.strip()}'")
    return locates, buffers, frequencies


def load_device():
    path = TRELLIS_DB / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise CheckError(f"device database {path} not found (set TRELLIS_DB)")
    database = json.loads(path.read_text())
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for pin, site in database["packages"][PACKAGE].items():
        entry = metadata.get((site["row"], site["col"], site["pio"]))
        if entry is None:
            raise CheckError(f"pin {pin} has no PIO metadata in {path}")
        pins[pin] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                     "bank": entry["bank"], "function": entry.get("function", "")}
    return pins


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"] is None:
            bits[name] = (name, "", port["dir"])
        else:
            for index in range(port["width"]):
                bits[f"{name}[{index}]"] = (name, str(index), port["dir"])
    return bits


# PIN CHECKS

def check_pins(ports, pin_rows, locates, buffers, device):
    bits = port_bits(ports)
    planned = {}
    for row in pin_rows:
        key = f"{row['port']}[{row['bit']}]" if row["bit"] != "" else row["port"]
        if key in planned:
            fail(f"pins.csv: {key} listed twice")
        planned[key] = row
        if key not in bits:
            fail(f"pins.csv: {key} is not a port bit of awg_top")
        elif bits[key][2] != row["direction"]:
            fail(f"pins.csv: {key} is {row['direction']} but awg_top declares it {bits[key][2]}")
    for key in bits:
        if key not in planned:
            fail(f"awg_top port bit {key} has no row in pins.csv")
        if key not in locates:
            fail(f"awg_top port bit {key} has no LOCATE")
        if key not in buffers or "IO_TYPE" not in buffers.get(key, {}):
            fail(f"awg_top port bit {key} has no IOBUF with IO_TYPE")
    for key in set(locates) | set(buffers):
        if key not in bits:
            fail(f"LPF constrains {key}, which is not a port bit of awg_top")

    used = {}
    for key, row in planned.items():
        pin = row["pin"]
        if key in locates and locates[key] != pin:
            fail(f"{key}: LPF site {locates[key]} differs from pins.csv pin {pin}")
        standard = buffers.get(key, {}).get("IO_TYPE")
        if standard is not None and standard != row["io_type"]:
            fail(f"{key}: LPF IO_TYPE {standard} differs from pins.csv {row['io_type']}")
        if pin not in device:
            fail(f"{key}: pin {pin} is not a {PACKAGE} I/O pin")
            continue
        site = device[pin]
        if str(site["bank"]) != row["bank"]:
            fail(f"{key}: pin {pin} is in bank {site['bank']}, pins.csv states {row['bank']}")
        occupied = [pin]
        if row["io_type"] == "LVDS":
            if row["direction"] != "in" and site["bank"] not in LVDS_OUTPUT_BANKS:
                fail(f"{key}: bank {site['bank']} has no true LVDS output")
            partner = [name for name, other in device.items()
                       if (other["row"], other["col"], other["pio"]) == (site["row"], site["col"], "B")]
            if site["pio"] != "A":
                fail(f"{key}: LVDS P side must be on a PIO A pin, {pin} is PIO {site['pio']}")
            elif not partner:
                fail(f"{key}: pin {pin} has no B partner for the N side")
            else:
                occupied += partner
        for name in occupied:
            if name in used:
                fail(f"pin {name} used by both {used[name]} and {key}")
            used[name] = key

    for port, function in CONFIG_PINS.items():
        row = planned.get(port)
        if row is None or row["pin"] not in device:
            continue
        site = device[row["pin"]]
        if site["bank"] != CONFIG_BANK:
            fail(f"{port}: pin {row['pin']} is in bank {site['bank']}, the configuration flash is on bank {CONFIG_BANK}")
        elif function is not None and function not in site["function"].split("/"):
            fail(f"{port}: pin {row['pin']} is {site['function'] or 'general I/O'}, not the {function} pin")

    volts_by_bank = {}
    for key, row in planned.items():
        if row["pin"] not in device:
            continue
        bank = device[row["pin"]]["bank"]
        volts = STANDARD_VOLTS.get(row["io_type"])
        if volts is None:
            fail(f"{key}: I/O standard {row['io_type']} is not in the plan")
            continue
        if bank not in BANK_VOLTS:
            fail(f"{key}: bank {bank} is not powered for user I/O on this board")
            continue
        if volts != BANK_VOLTS[bank]:
            fail(f"{key}: {row['io_type']} needs VCCIO {volts} V but bank {bank} is at {BANK_VOLTS[bank]} V")
        volts_by_bank.setdefault(bank, set()).add(volts)
    for bank, volts in volts_by_bank.items():
        if len(volts) > 1:
            fail(f"bank {bank} mixes VCCIO {sorted(volts)}")
    return planned, used


# CLOCK CHECKS

def check_clocks(clock_rows, frequencies, source_text, planned, device):
    by_net = {}
    for row in clock_rows:
        if row["net"] in by_net:
            fail(f"clocks.csv: net {row['net']} listed twice")
        by_net[row["net"]] = row

    constrained = {}
    for kind, net, mhz, where in frequencies:
        if net in constrained:
            fail(f"{where}: second FREQUENCY for {net}")
        constrained[net] = (kind, mhz, where)
        row = by_net.get(net)
        if row is None:
            fail(f"{where}: FREQUENCY on {net}, which is not in clocks.csv")
            continue
        if row["lpf"] != kind:
            fail(f"{where}: FREQUENCY {kind} on {net}, clocks.csv expects {row['lpf'] or 'none'}")
        if abs(float(row["mhz"]) - mhz) > 1e-6:
            fail(f"{where}: FREQUENCY {mhz:g} MHz on {net}, clocks.csv states {row['mhz']} MHz")
    for row in clock_rows:
        if row["lpf"] and row["net"] not in constrained:
            fail(f"clock {row['clock']} (net {row['net']}) has no FREQUENCY constraint")
        if row["lpf"] == "PORT" and row["net"] not in planned:
            fail(f"clock {row['clock']}: port {row['net']} has no pin")

    instances = {}
    for row in clock_rows:
        if row["instance"]:
            if row["instance"] not in instances:
                instances[row["instance"]] = parse_instance(source_text, row["instance"])
            check_clock_source(row, instances[row["instance"]], by_net, planned, device)

    feeding_plls = {instance["connections"].get("CLKI") for instance in instances.values()
                    if instance["type"] == "EHXPLLL"}
    for row in clock_rows:
        if row["lpf"] == "PORT" and row["net"] not in feeding_plls and row["net"] in planned:
            pin = planned[row["net"]]["pin"]
            if "PCLKT" not in device.get(pin, {}).get("function", ""):
                fail(f"clock input {row['net']} on {pin} is not a primary clock (PCLKT) pin")


def check_clock_source(row, instance, by_net, planned, device):
    name = row["instance"]
    output = row["output"]
    connected = instance["connections"].get(output)
    if connected != row["net"]:
        fail(f"{name}.{output} drives '{connected}', clocks.csv expects {row['net']}")

    if instance["type"] == "DCSC":
        for port in ("CLK0", "CLK1"):
            net = instance["connections"].get(port)
            source = by_net.get(net)
            if source is None:
                fail(f"{name}.{port} is driven by '{net}', which is not in clocks.csv")
            elif float(source["mhz"]) != float(row["mhz"]):
                fail(f"{name}.{port} runs at {source['mhz']} MHz, {row['net']} is stated at {row['mhz']} MHz")
        if instance["connections"].get("MODESEL") != "1'b1":
            fail(f"{name}: MODESEL must be tied to 1'b1 (multiplexer mode)")
        return

    if instance["type"] != "EHXPLLL":
        fail(f"{name} is a {instance['type']}, not a clock source the check knows")
        return
    parameters = instance["parameters"]
    where = f"{name} ({row['clock']})"

    for column, parameter in (("clki_div", "CLKI_DIV"), ("clkfb_div", "CLKFB_DIV"), ("div", f"{output}_DIV"),
                              ("cphase", f"{output}_CPHASE"), ("fphase", f"{output}_FPHASE")):
        if parameter not in parameters:
            fail(f"{where}: {parameter} not set in the top level")
        elif integer(parameters[parameter], where) != integer(row[column], f"clocks.csv {row['clock']}"):
            fail(f"{where}: {parameter} is {parameters[parameter]} in the top level, clocks.csv states {row[column]}")
    if parameters.get(f"{output}_ENABLE", '"ENABLED"').strip('"') != "ENABLED":
        fail(f"{where}: {output}_ENABLE is not ENABLED")
    if parameters.get("FEEDBK_PATH", "").strip('"') != "CLKOP":
        fail(f"{where}: FEEDBK_PATH must be CLKOP")
    if instance["connections"].get("CLKFB") != instance["connections"].get("CLKOP"):
        fail(f"{where}: CLKFB is not connected to CLKOP")

    input_net = instance["connections"].get("CLKI")
    source = by_net.get(input_net)
    if source is None:
        fail(f"{where}: CLKI is driven by '{input_net}', which is not in clocks.csv")
        return
    if input_net in planned:
        pin = planned[input_net]["pin"]
        corner = PLL_CORNER.get(instance["attributes"].get("BEL", "").split("/")[-1])
        function = device.get(pin, {}).get("function", "")
        if corner is None:
            fail(f"{where}: no BEL attribute naming a PLL corner")
        elif not re.fullmatch(corner + r"_GPLL\dT_IN", function):
            fail(f"{where}: input {input_net} on {pin} ({function or 'general I/O'}) is not a {corner} PLL input pin")

    try:
        frequency_in = float(source["mhz"])
        clki_div = integer(parameters["CLKI_DIV"], where)
        clkfb_div = integer(parameters["CLKFB_DIV"], where)
        clkop_div = integer(parameters["CLKOP_DIV"], where)
        divider = integer(parameters[f"{output}_DIV"], where)
        phase_steps = (integer(parameters[f"{output}_CPHASE"], where) - integer(parameters["CLKOP_CPHASE"], where)
                       + (integer(parameters[f"{output}_FPHASE"], where)
                          - integer(parameters["CLKOP_FPHASE"], where)) / 8.0)
    except KeyError as missing:
        fail(f"{where}: parameter {missing} missing")
        return
    pfd = frequency_in / clki_div
    vco = pfd * clkfb_div * clkop_div
    frequency_out = vco / divider
    phase = (phase_steps * 360.0 / divider) % 360.0
    if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
        fail(f"{where}: PFD {pfd:g} MHz outside {PFD_RANGE} MHz")
    if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
        fail(f"{where}: VCO {vco:g} MHz outside {VCO_RANGE} MHz")
    if not OUTPUT_RANGE[0] <= frequency_out <= OUTPUT_RANGE[1]:
        fail(f"{where}: output {frequency_out:g} MHz outside {OUTPUT_RANGE} MHz")
    if abs(vco - float(row["vco_mhz"])) > 1e-6:
        fail(f"{where}: VCO is {vco:g} MHz by the dividers, clocks.csv states {row['vco_mhz']} MHz")
    if abs(frequency_out - float(row["mhz"])) > 1e-6:
        fail(f"{where}: output is {frequency_out:g} MHz by the dividers, clocks.csv states {row['mhz']} MHz")
    if abs(phase - float(row["phase_deg"]) % 360.0) > 1e-6:
        fail(f"{where}: phase is {phase:g} degrees by CPHASE/FPHASE, clocks.csv states {row['phase_deg']}")


# FLASH CLOCK

def check_flash_clock(source_text, locates):
    instances = re.findall(r"\bUSRMCLK\s+(\w+)\s*\((.*?)\);", source_text, re.S)
    if len(instances) != 1:
        fail(f"awg_top has {len(instances)} USRMCLK instances, the flash clock needs exactly one")
        return
    name, body = instances[0]
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    if connections.get("USRMCLKTS") != "1'b0":
        fail(f"{name}: USRMCLKTS is '{connections.get('USRMCLKTS')}', it must be tied to 1'b0 to drive MCLK")
    if not connections.get("USRMCLKI"):
        fail(f"{name}: USRMCLKI is not connected")
    for key in locates:
        if key.lower() in ("mclk", "flash_clk", "flash_sck"):
            fail(f"LPF places {key}, but the flash clock reaches MCLK only through USRMCLK")


# MAIN

def read_csv(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            raise CheckError(f"{path}: header {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            raise CheckError(f"{path}:{number}: wrong number of fields")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=ROOT / "constraints" / "awg.lpf")
    parser.add_argument("--pins", default=ROOT / "doc" / "pins.csv")
    parser.add_argument("--clocks", default=ROOT / "doc" / "clocks.csv")
    parser.add_argument("--top", default=ROOT / "rtl" / "top" / "awg_top.sv")
    arguments = parser.parse_args()

    try:
        source_text = strip_comments(Path(arguments.top).read_text())
        ports = parse_ports(source_text, "awg_top")
        pin_rows = read_csv(arguments.pins, ["port", "bit", "pin", "bank", "io_type", "direction"])
        clock_rows = read_csv(arguments.clocks, ["clock", "net", "lpf", "source", "mhz", "instance", "output",
                                                 "clki_div", "clkfb_div", "div", "cphase", "fphase",
                                                 "phase_deg", "vco_mhz"])
        locates, buffers, frequencies = parse_lpf(arguments.lpf)
        device = load_device()
        planned, used = check_pins(ports, pin_rows, locates, buffers, device)
        check_clocks(clock_rows, frequencies, source_text, planned, device)
        check_flash_clock(source_text, locates)
    except (CheckError, OSError, ValueError) as problem:
        print(f"check_constraints: FAIL: {problem}", file=sys.stderr)
        return 1

    if errors:
        for message in errors:
            print(f"check_constraints: FAIL: {message}", file=sys.stderr)
        print(f"check_constraints: {len(errors)} problem(s)", file=sys.stderr)
        return 1
    banks = {}
    for pin in used:
        banks[device[pin]["bank"]] = banks.get(device[pin]["bank"], 0) + 1
    summary = ", ".join(f"bank {bank} {count}" for bank, count in sorted(banks.items()))
    print(f"check_constraints: PASS: {len(planned)} port bits on {len(used)} pins ({summary}), "
          f"{len(frequencies)} clock constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
