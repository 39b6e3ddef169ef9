# Run by nextpnr-ecp5 with --pre-place in place of constrain_regions.py. Binds every shell
# cell to its BEL from the lock file after applying the same region constraints.
import json
import os

exec(open("flow/constrain_regions.py").read())

lock_path = os.environ.get("AWG_SHELL_LOCK", "")
if not lock_path:
    raise RuntimeError("apply_lock: AWG_SHELL_LOCK is not set")
with open(lock_path) as handle:
    lock = json.load(handle)

locked = lock["cells"]
present = {stable: name for name, stable in stable_names.items() if stable.startswith(lock["prefix"])}

missing = sorted(set(locked) - set(present))
extra = sorted(set(present) - set(locked))
retyped = sorted(stable for stable in set(locked) & set(present)
                 if ctx.cells[present[stable]].type != locked[stable]["type"])
for label, names in (("missing from this netlist", missing), ("not in the lock", extra), ("of another type", retyped)):
    if names:
        raise RuntimeError(f"apply_lock: {len(names)} shell cells {label}, first {names[:5]}")

for stable, entry in sorted(locked.items()):
    ctx.bindBel(entry["bel"], ctx.cells[present[stable]], STRENGTH_LOCKED)


# FF DATA INPUTS
# The packer pairs an FF with the LUT that drives it. Where one LUT drives several FFs it may pair
# another FF in this netlist than in the reference, and the locked FF then waits on a DI path from
# a LUT in another slice, which no wire reaches. Such an FF takes its data through M, as it did in
# the reference.
def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


moved = 0
for stable, entry in sorted(locked.items()):
    if entry["type"] != "TRELLIS_FF":
        continue
    cell = ctx.cells[present[stable]]
    net = port_net(cell, "DI")
    if net is None:
        continue
    driver = net.driver.cell
    driver_bel = locked.get(stable_names.get(driver.name, ""), {}).get("bel") if driver is not None else None
    site, index = entry["bel"].rsplit(".FF", 1)
    if driver_bel == f"{site}.K{index}":
        continue
    if port_net(cell, "M") is not None:
        raise RuntimeError(f"apply_lock: {stable} has both DI and M connected")
    try:
        cell.ports["M"]
    except (KeyError, IndexError):
        cell.addInput("M")
    net_name = net.name
    ctx.disconnectPort(cell.name, "DI")
    ctx.connectPort(net_name, cell.name, "M")
    cell.setParam("SD", "0")
    moved += 1

print(f"apply_lock: {len(locked)} shell cells bound from {lock_path}, {moved} FFs moved from DI to M")
