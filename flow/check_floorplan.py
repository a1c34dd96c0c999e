# Floorplan and scan check

import argparse
import fnmatch
import re
import sys

import odb

# Targets of the specification
START_UTILIZATION = (0.51, 0.57)
PLACED_UTILIZATION = 0.65
SRAM_ORDER = ["u_acc_b0_l0", "u_acc_b0_l1", "u_acc_b1_l0", "u_acc_b1_l1", "u_cg_vectors"]
NORTH_PINS = ["cancel_*"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CLOCK_PIN = "clk"
CLOCK_OFFSET_UM = 1.0
SCAN_FLOPS = "SDFH*"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# Read the flow settings
settings = {}
with open(arguments.config) as handle:
    for line in handle:
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

# Read the placed database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
print(f"Checking {arguments.odb} against {arguments.config}")

# Routing layers
check(settings.get("MAX_ROUTING_LAYER") == LAYERS[-1],
      f"top routing layer {settings.get('MAX_ROUTING_LAYER')} is {LAYERS[-1]}")
for name in ["MIN_ROUTING_LAYER", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"]:
    check(settings.get(name) in LAYERS, f"{name} {settings.get(name)} lies in M1 to M6")

# Pin sides
north_settings = settings.get("PINS_NORTH", "").split()
check(sorted(north_settings) == sorted(NORTH_PINS),
      f"settings put {north_settings} on the north edge")
centre = (die.xMin() + die.xMax()) / 2
wrong_side = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = term.getBBox()
    name = term.getName()
    north = any(fnmatch.fnmatch(name, pattern) for pattern in NORTH_PINS)
    if north and box.yMax() != die.yMax():
        wrong_side.append(name)
    if not north and box.yMin() != die.yMin():
        wrong_side.append(name)
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getName() not in LAYERS:
                wrong_side.append(name + " on " + shape.getTechLayer().getName())
    if name == CLOCK_PIN:
        offset = abs((box.xMin() + box.xMax()) / 2 - centre) / units
        check(offset <= CLOCK_OFFSET_UM, f"clock pin {offset:.2f} um from the centre of the south edge")
check(not wrong_side, f"pins on their edges and layers ({len(wrong_side)} misplaced: {wrong_side[:5]})")

# Supply pins on M6 for the top
supply_layers = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                supply_layers.add(shape.getTechLayer().getName())
check(supply_layers == {LAYERS[-1]}, f"supply pins on {sorted(supply_layers)}")

# SRAM column
srams = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for name in SRAM_ORDER:
            if name + "." in inst.getName():
                srams[name] = inst
check(len(srams) == len(SRAM_ORDER), f"{len(srams)} of {len(SRAM_ORDER)} SRAMs found")
previous_top = None
for name in SRAM_ORDER:
    if name not in srams:
        continue
    inst = srams[name]
    box = inst.getBBox()
    check(inst.getOrient() == "R0", f"{name} in {inst.getOrient()}")
    # On the 0.048 um grid of the M4 and M5 tracks, and within one track of the east core edge
    track = round(0.048 * units)
    check(box.xMin() % track == 0 and box.yMin() % track == 0,
          f"{name} at ({box.xMin() / units:.3f}, {box.yMin() / units:.3f}) on the 0.048 um track grid")
    check(core.xMax() - track < box.xMax() <= core.xMax(), f"{name} within a track of the east core edge")
    if previous_top is not None:
        check(box.yMin() >= previous_top, f"{name} north of the SRAM before it")
    previous_top = box.yMax()

# Keep-outs along the SRAM pins
halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
strip = float(settings.get("SRAM_PIN_STRIP", "0"))
check(halo >= 1.0 and strip >= 2.0, f"SRAM halo {halo} um and pin strip {strip} um")
if srams:
    west = min(inst.getBBox().xMin() for inst in srams.values())
    covered = [blockage for blockage in block.getBlockages()
               if blockage.isSoft() and blockage.getBBox().xMax() == west
               and west - blockage.getBBox().xMin() >= round(strip * units)]
    check(len(covered) == 1, "soft blockage along the SRAM pins")
    crowding = []
    for row in block.getRows():
        box = row.getBBox()
        for inst in srams.values():
            macro = inst.getBBox()
            overlaps_y = box.yMin() < macro.yMax() and box.yMax() > macro.yMin()
            if overlaps_y and box.xMax() > macro.xMin() - round(halo * units) and box.xMin() < macro.xMax():
                crowding.append(row.getName())
    check(not crowding, f"no row within {halo} um of an SRAM ({len(crowding)} found)")

# Utilization at the start and after placement, as the specification counts it: standard cells
# (fillers left out) over the core that the SRAMs and their halos leave, as
# flow/report/utilization.py reports it. The figure with the SRAMs counted as cells over the
# whole core is printed beside it, and is not a target.
def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    ys = sorted({y for b in boxes for y in (b[1], b[3])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def utilization(chip_block):
    box = chip_block.getCoreArea()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    blocked = []
    cell_area = 0
    macro_area = 0
    for inst in chip_block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro = inst.getBBox()
            blocked.append((max(macro.xMin() - halo_x, box.xMin()), max(macro.yMin() - halo_y, box.yMin()),
                            min(macro.xMax() + halo_x, box.xMax()), min(macro.yMax() + halo_y, box.yMax())))
            macro_area += area
        elif master.getType() != "CORE_SPACER":
            cell_area += area
    core_area = box.dx() * box.dy()
    return cell_area / (core_area - union_area(blocked)), (cell_area + macro_area) / core_area


start_database = odb.dbDatabase.create()
odb.read_db(start_database, arguments.floorplan)
start, start_with_macros = utilization(start_database.getChip().getBlock())
placed, placed_with_macros = utilization(block)
print(f"core {core.dx() / units:.3f} x {core.dy() / units:.3f} um")
print(f"with the SRAMs counted as cells over the whole core: {start_with_macros:.1%} at the start, "
      f"{placed_with_macros:.1%} placed")
check(START_UTILIZATION[0] <= start <= START_UTILIZATION[1],
      f"floorplan utilization {start:.2%} within {START_UTILIZATION[0]:.0%} to {START_UTILIZATION[1]:.0%}")
check(placed <= PLACED_UTILIZATION, f"placed utilization {placed:.2%} at most {PLACED_UTILIZATION:.0%}")

# Scan flops
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith("ICG")
         and not fnmatch.fnmatch(inst.getMaster().getName(), SCAN_FLOPS)]
flops = sum(1 for inst in block.getInsts() if fnmatch.fnmatch(inst.getMaster().getName(), SCAN_FLOPS))
check(not plain and flops > 0, f"{flops} scan flops, {len(plain)} plain flops {plain[:5]}")

if failures:
    print(f"Floorplan check FAILED: {len(failures)} items")
    sys.exit(1)
print("Floorplan check passed")
