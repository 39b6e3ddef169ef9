# Run by nextpnr-ecp5 with --pre-place. Confines the shell to its rectangle and the region to the rest.
# It runs after packing because cells made by the packer (the halves of a CCU2C) carry no region.
import re

SHELL_X = (0, 55)
SHELL_Y = (36, 94)
SHELL_PREFIX = "u_shell."
REGION_PREFIXES = ("g_region_a.u_region.", "g_region_b.u_region.")

# Each lane or pair gets rectangles of its own that hold its multipliers and block RAMs (DSP rows at
# Y 10, 34, 58, EBR rows at Y 22, 46, 70, 82), the same as in the out-of-context runs of the regions.
UNIT_PLANS = {
    "g_region_a.u_region.": ("g_lane[{}].u_lane.", [
        [(0, 0, 27, 35)], [(28, 0, 55, 35)], [(56, 0, 73, 47)], [(74, 0, 91, 47)],
        [(92, 0, 108, 47)], [(109, 0, 126, 47)], [(56, 48, 90, 94)], [(91, 48, 126, 94)]]),
    "g_region_b.u_region.": ("g_pair[{}].u_pair.", [
        [(0, 0, 44, 35)], [(45, 0, 89, 35), (56, 36, 89, 47)], [(90, 0, 126, 47)], [(56, 48, 126, 94)]]),
}
INSERTED_CARRY = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB([01])$")


def in_shell(location):
    return SHELL_X[0] <= location.x <= SHELL_X[1] and SHELL_Y[0] <= location.y <= SHELL_Y[1]


def carry_neighbour(cell_name, port, downstream):
    port_info = ctx.cells[cell_name].ports[port]
    if port_info.net is None:
        return None
    if not downstream:
        driver = port_info.net.driver.cell
        return driver.name if driver is not None else None
    for user in port_info.net.users:
        return user.cell.name
    return None


def stable_name(name):
    # nextpnr numbers the CCU2C it adds to a carry chain across the whole design. Such a cell
    # is named after the chain cell next to it, as scripts/lock_shell.py does.
    match = INSERTED_CARRY.match(name)
    if not match:
        return name
    base = name[:-len("$CCU2_COMB0")]
    before = carry_neighbour(base + "$CCU2_COMB0", "FCI", False)
    after = carry_neighbour(base + "$CCU2_COMB1", "FCO", True)
    if before and not INSERTED_CARRY.match(before):
        return f"{before}$carry_after$COMB{match.group(1)}"
    if after and not INSERTED_CARRY.match(after):
        return f"{after}$carry_before$COMB{match.group(1)}"
    return name


# REGIONS
ctx.createRectangularRegion("shell", SHELL_X[0], SHELL_Y[0], SHELL_X[1], SHELL_Y[1])

# The region side is not a rectangle, so it starts as the band above the shell and the
# remaining bels to the right of the shell are added one by one.
ctx.createRectangularRegion("region", 0, 0, 126, SHELL_Y[0] - 1)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if location.y >= SHELL_Y[0] and not in_shell(location):
        ctx.addBelToRegion("region", bel)

def add_rectangles(name, rectangles):
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    if len(rectangles) > 1:
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            if any(a <= location.x <= c and b <= location.y <= d for a, b, c, d in rectangles[1:]):
                ctx.addBelToRegion(name, bel)


for region_prefix, (unit_prefix, plan) in UNIT_PLANS.items():
    for unit, rectangles in enumerate(plan):
        for x0, y0, x1, y1 in rectangles:
            if not (x1 < SHELL_X[0] or x0 > SHELL_X[1] or y1 < SHELL_Y[0] or y0 > SHELL_Y[1]):
                raise RuntimeError(f"constrain_regions: unit {unit} of {region_prefix} overlaps the shell")


def unit_of(stable):
    for region_prefix, (unit_prefix, plan) in UNIT_PLANS.items():
        if stable.startswith(region_prefix):
            rest = stable[len(region_prefix):]
            for unit in range(len(plan)):
                if rest.startswith(unit_prefix.format(unit)):
                    return region_prefix, unit
    return None


# CELLS
# The maps and vectors of the Python API cannot feed a comprehension, so they are walked in loops.
stable_names = {}
for name, cell in ctx.cells:
    stable_names[name] = stable_name(name)

# A LUT of awg_top that feeds only shell cells can be paired with a shell flip-flop, so it
# goes with the shell and its lock.
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or name.startswith("$PACKER") or \
            stable_names[name].startswith((SHELL_PREFIX,) + REGION_PREFIXES):
        continue
    sinks = []
    for port_name, port_info in cell.ports:
        if port_info.type == PORT_OUT and port_info.net is not None:
            for user in port_info.net.users:
                sinks.append(stable_names[user.cell.name])
    if sinks and all(sink.startswith(SHELL_PREFIX) for sink in sinks):
        stable_names[name] = f"{SHELL_PREFIX}$glue${name}"
counts = {"shell": 0, "region": 0}
unit_counts = {}
for name, stable in stable_names.items():
    if stable.startswith(SHELL_PREFIX):
        ctx.constrainCellToRegion(name, "shell")
        counts["shell"] += 1
    elif stable.startswith(REGION_PREFIXES):
        owner = unit_of(stable)
        if owner is None:
            ctx.constrainCellToRegion(name, "region")
        else:
            region_prefix, unit = owner
            if (region_prefix, unit) not in unit_counts:
                add_rectangles(f"unit{unit}", UNIT_PLANS[region_prefix][1][unit])
                unit_counts[(region_prefix, unit)] = 0
            ctx.constrainCellToRegion(name, f"unit{unit}")
            unit_counts[(region_prefix, unit)] += 1
        counts["region"] += 1

print(f"constrain_regions: {counts['shell']} shell cells in X {SHELL_X[0]}-{SHELL_X[1]} "
      f"Y {SHELL_Y[0]}-{SHELL_Y[1]}, {counts['region']} region cells outside")
if counts["shell"] == 0:
    raise RuntimeError("constrain_regions: no shell cells found")
for region_prefix, (unit_prefix, plan) in UNIT_PLANS.items():
    placed = [unit_counts.get((region_prefix, unit), 0) for unit in range(len(plan))]
    if any(placed):
        print(f"constrain_regions: {region_prefix} cells per unit {placed}")
        if min(placed) == 0:
            raise RuntimeError(f"constrain_regions: a unit of {region_prefix} has no cells")
if counts["region"] and not unit_counts:
    raise RuntimeError("constrain_regions: no lane or pair cells found")
