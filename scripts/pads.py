# nextpnr names the pad cell of a top-level port <port>$tr_io, but a TRELLIS_IO that synthesis made
# (the MDIO pad) keeps its instance name. Its port is the one whose bit is on the cell's B pin.


def synthesized_pads(module):
    """Port bit ("port" or "port[i]") of every TRELLIS_IO in the module that is not named after its port."""
    bit_names = {}
    for port, entry in module.get("ports", {}).items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            bit_names[bit] = port if len(bits) == 1 else f"{port}[{index}]"
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_IO" or name.endswith("$tr_io"):
            continue
        pad = cell["connections"].get("B", [None])[0]
        if pad not in bit_names:
            raise ValueError(f"I/O cell {name} is on no top-level port")
        pads[name] = bit_names[pad]
    return pads
