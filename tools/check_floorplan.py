import argparse
import fnmatch
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
parser.add_argument("placed_db")
parser.add_argument("config", help="flow/config.mk")
parser.add_argument("--floorplan-db", help="database at the floorplan, for the starting utilization")
parser.add_argument("--decap-cells", default="", help="decap cells and their capacitance in pF, in pairs")
parser.add_argument("--pending", help="signoff/pending: a target that misses and has a row there is open, not failed")
arguments = parser.parse_args()

# TARGETS
ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
START_UTILIZATION = (45.0, 55.0)
GAP_START_FROM_CORE = (1980.0, 2040.0)
ARRAY_SIZE = (2000.0, 500.0)
ARRAY_DENSITY_MAX = 50.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
FLOP_MASTERS = re.compile(r"sg13g2_s?df\w+")
SCAN_MASTERS = re.compile(r"sg13g2_sdf\w+")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*?)\s*(#.*)?$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


config = read_config(arguments.config)
failures = 0


# PENDING ROWS
# A miss that stands in the pending list under the target's name, spaces
# written as underscores, is printed as OPEN and does not fail the check, as
# sign-off treats its own rows. The placed and the final database share the
# list, and a target can miss on one of them only, so a row whose target
# passes here is printed and left standing.
pending = {}
if arguments.pending:
    for line in open(arguments.pending):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            if ":" not in key:
                pending[key] = reason.strip()
open_items = set()
passed_items = set()


def report(name, passed, detail):
    global failures
    key = name.replace(" ", "_")
    if passed:
        passed_items.add(key)
    if not passed and key in pending:
        print(f"OPEN {name}: {detail} (pending: {pending[key]})")
        open_items.add(key)
        return
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


db = load(arguments.placed_db)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid()
core = block.getCoreArea()
die = block.getDieArea()


def microns(value):
    return value / dbu


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


# OUTLINE
aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
report("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
       f"core {microns(core.xMax() - core.xMin()):.2f} x {microns(core.yMax() - core.yMin()):.2f} um, "
       f"aspect {aspect:.3f}")


# UTILIZATION
def utilization(database):
    this_block = database.getChip().getBlock()
    total = 0.0
    for inst in this_block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        total += microns(master.getWidth()) * microns(master.getHeight())
    return 100.0 * total / area(this_block.getCoreArea())


if arguments.floorplan_db:
    start = utilization(load(arguments.floorplan_db))
    report("starting utilization", START_UTILIZATION[0] <= start <= START_UTILIZATION[1],
           f"{start:.1f}% of the core (cells and macros)")
else:
    report("starting utilization read", False, "no floorplan database given")
print(f"INFO placed utilization {utilization(db):.1f}%")

# MACROS
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName().replace("\\", "")
    band = re.search(r"u_band_(\d+)\.u_macro$", name)
    if band:
        macros[f"band {band.group(1)}"] = inst
    elif name.endswith("u_history_p.u_macro"):
        macros["P"] = inst
    elif name.endswith("u_history_u.u_macro"):
        macros["U"] = inst
    else:
        report("macro names", False, f"{name} is not a known macro")
expected = ["P", "U"] + [f"band {n}" for n in range(8)]
report("macro set", sorted(macros) == sorted(expected), f"found {', '.join(sorted(macros))}")

rows = {
    "north": (["P", "band 0", "band 1"], ["band 2", "band 3"], "R0"),
    "south": (["U", "band 4", "band 5"], ["band 6", "band 7"], "MX"),
}
spacing = float(config["MACRO_SPACING"])
gap_width = float(config["PIN_GAP_WIDTH"])
halo = float(config["MACRO_HALO"])
gaps = {}
for row, (west, east, orient) in rows.items():
    names = [name for name in west + east if name in macros]
    for name in names:
        inst = macros[name]
        box = inst.getBBox()
        flush = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
        report(f"macro {name} row", flush and inst.getOrient() == orient,
               f"{orient} expected, {inst.getOrient()} at ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f})")
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(f"macro {name} legal", inside and on_grid and fixed,
               f"inside core {inside}, on grid {on_grid}, status {inst.getPlacementStatus()}")

        # The pin edge faces the core when the signal pins lie on the side of
        # the macro nearer the core's middle row.
        pins = [term.getBBox() for term in inst.getITerms()
                if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        centre_y = (box.yMin() + box.yMax()) / 2
        facing = pin_y < centre_y if row == "north" else pin_y > centre_y
        report(f"macro {name} pin edge", facing, f"pins at y {microns(pin_y):.2f}, centre {microns(centre_y):.2f}")

    boxes = [macros[name].getBBox() for name in names]
    for (left_name, left), (right_name, right) in zip(zip(names, boxes), list(zip(names, boxes))[1:]):
        distance = microns(right.xMin() - left.xMax())
        if left_name == west[-1]:
            gaps[row] = (microns(left.xMax() - core.xMin()), distance)
            report(f"{row} gap", distance >= gap_width - 1.0 and
                   GAP_START_FROM_CORE[0] <= gaps[row][0] <= GAP_START_FROM_CORE[1],
                   f"{distance:.2f} um wide from x = {gaps[row][0]:.2f} um (core)")
        else:
            report(f"spacing {left_name} to {right_name}", distance >= spacing - 0.5, f"{distance:.2f} um")

overlaps = []
names = sorted(macros)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            overlaps.append(f"{first} and {second}")
report("macro overlaps", not overlaps, ", ".join(overlaps) or "none")

if len(gaps) == 2:
    report("gaps aligned", abs(gaps["north"][0] - gaps["south"][0]) < 1.0,
           f"north {gaps['north'][0]:.2f}, south {gaps['south'][0]:.2f} um")

# HALOS AND BLOCKAGES
hard_blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    has_halo = inst.getHalo() is not None
    covered = any(blockage.xMin() <= max(core.xMin(), box.xMin() - int(halo * dbu)) and
                  blockage.yMin() <= max(core.yMin(), box.yMin() - int(halo * dbu)) and
                  blockage.xMax() >= min(core.xMax(), box.xMax() + int(halo * dbu)) and
                  blockage.yMax() >= min(core.yMax(), box.yMax() + int(halo * dbu))
                  for blockage in hard_blockages)
    report(f"keep-out {name}", has_halo and covered, f"halo {has_halo}, hard blockage of {halo} um {covered}")

intruders = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    for name, macro in macros.items():
        box = macro.getBBox()
        margin = int(halo * dbu)
        if (cell.xMax() > box.xMin() - margin and cell.xMin() < box.xMax() + margin
                and cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin):
            intruders += 1
            break
report("keep-outs clear", intruders == 0, f"{intruders} cells inside a macro or its halo")

# PIN SIDES
north_gap = south_gap = None
if all(name in macros for name in ("band 1", "band 2", "band 5", "band 6")):
    north_gap = (macros["band 1"].getBBox().xMax(), macros["band 2"].getBBox().xMin())
    south_gap = (macros["band 5"].getBBox().xMax(), macros["band 6"].getBBox().xMin())
sides = [
    (["vec_*", "core_clk", "core_rst_n"], "N", north_gap),
    (["lab_*"], "S", south_gap),
    (["scan_*", "test_mode"], "S", None),
    (["hist_*"], "W", None),
    (["reg_*"], "E", None),
]
layer_of_side = {"N": config["PIN_LAYER_NS"], "S": config["PIN_LAYER_NS"],
                 "E": config["PIN_LAYER_EW"], "W": config["PIN_LAYER_EW"]}
checked = set()
for patterns, side, span in sides:
    wrong = []
    for term in block.getBTerms():
        name = term.getName()
        if name in checked or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        checked.add(name)
        pins = list(term.getBPins())
        if not pins:
            wrong.append(f"{name} (no pin)")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                at_edge = {"N": box.yMax() == die.yMax(), "S": box.yMin() == die.yMin(),
                           "E": box.xMax() == die.xMax(), "W": box.xMin() == die.xMin()}[side]
                in_span = span is None or span[0] <= box.xMin() and box.xMax() <= span[1]
                if not (at_edge and in_span and layer == layer_of_side[side]):
                    wrong.append(f"{name} ({layer} at {microns(box.xMin()):.2f}, {microns(box.yMin()):.2f})")
    report(f"pins {' '.join(patterns)}", not wrong,
           f"side {side}" + ("" if not wrong else ", wrong: " + ", ".join(wrong[:5])))
signal_terms = {term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
report("pins without a rule", signal_terms <= checked, " ".join(sorted(signal_terms - checked)) or "none")

# ROUTING LAYERS
layer_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
low = layer_order.index(config["MIN_ROUTING_LAYER"])
high = layer_order.index(config["MAX_ROUTING_LAYER"])
report("signal layers", set(layer_order[low:high + 1]) <= SIGNAL_LAYERS and config["MAX_ROUTING_LAYER"] == "Metal5",
       f"{config['MIN_ROUTING_LAYER']} to {config['MAX_ROUTING_LAYER']}")
grid_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                grid_layers.add(box.getTechLayer().getName())
report("grid layers", grid_layers <= GRID_LAYERS and {"Metal5", "TopMetal1"} <= grid_layers,
       " ".join(sorted(grid_layers)))
supply_pin_layers = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        for pin in term.getBPins():
            for box in pin.getBoxes():
                supply_pin_layers.add(box.getTechLayer().getName())
report("supply pin layers", supply_pin_layers == {"TopMetal1"}, " ".join(sorted(supply_pin_layers)) or "none")
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        opcode = decoder.next()
    return layers


upper_signal = [net.getName() for net in block.getNets()
                if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None
                and wire_layers(net.getWire()) & {"TopMetal1", "TopMetal2"}]
report("no signal above Metal5", not upper_signal, " ".join(upper_signal[:5]) or "none")

# SCAN
exclude = config.get("SCAN_EXCLUDE", "").split()
flops = [inst for inst in block.getInsts() if FLOP_MASTERS.fullmatch(inst.getMaster().getName())]
first_stages = {inst.getName() for inst in flops
                if any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) for pattern in exclude)}
synchronizers = set(first_stages)


def driving_flop(net):
    """The flop behind a net, through the buffers and delay cells that hold repair adds."""
    for _ in range(16):
        if net is None:
            return None
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0]
        if FLOP_MASTERS.fullmatch(driver.getMaster().getName()):
            return driver
        inputs = [term for term in driver.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


for inst in flops:
    source = driving_flop(inst.findITerm("D").getNet())
    if source is not None and source.getName() in first_stages:
        synchronizers.add(inst.getName())
plain = [inst.getName() for inst in flops
         if not SCAN_MASTERS.fullmatch(inst.getMaster().getName()) and inst.getName() not in synchronizers]
scan_in_sync = [name for name in synchronizers
                if SCAN_MASTERS.fullmatch(block.findInst(name).getMaster().getName())]
report("scan flops", not plain and flops,
       f"{len(flops) - len(synchronizers)} of {len(flops)} flops, "
       f"{len(synchronizers)} synchronizer flops left plain"
       + ("" if not plain else ", plain: " + " ".join(plain[:5])))
report("synchronizers", len(synchronizers) > 0 and not scan_in_sync,
       f"{len(synchronizers)} found" + ("" if not scan_in_sync else ", swapped: " + " ".join(scan_in_sync)))

# ARRAY REGION
centre_x = (core.xMin() + core.xMax()) / 2
centre_y = (core.yMin() + core.yMax()) / 2
region = odb.Rect(int(centre_x - ARRAY_SIZE[0] * dbu / 2), int(centre_y - ARRAY_SIZE[1] * dbu / 2),
                  int(centre_x + ARRAY_SIZE[0] * dbu / 2), int(centre_y + ARRAY_SIZE[1] * dbu / 2))
inside = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    overlap_x = min(cell.xMax(), region.xMax()) - max(cell.xMin(), region.xMin())
    overlap_y = min(cell.yMax(), region.yMax()) - max(cell.yMin(), region.yMin())
    if overlap_x > 0 and overlap_y > 0:
        inside += microns(overlap_x) * microns(overlap_y)
density = 100.0 * inside / area(region)
report("array region density", density <= ARRAY_DENSITY_MAX,
       f"{density:.1f}% in the central {ARRAY_SIZE[0]:.0f} x {ARRAY_SIZE[1]:.0f} um")

# DECAP AND FILL
# Both stay out of the density above and are given beside it, by region: the
# array region, and the core west and east of it.
fields = arguments.decap_cells.split()
if len(fields) % 2:
    report("decap cells", False, f"cannot read '{arguments.decap_cells}'")
    fields = []
decap_pf = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}
regions = {"array": [0, 0.0, 0.0, 0.0], "west": [0, 0.0, 0.0, 0.0], "east": [0, 0.0, 0.0, 0.0]}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isFiller():
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if region.xMin() <= x < region.xMax() and region.yMin() <= y < region.yMax():
        name = "array"
    else:
        name = "west" if x < centre_x else "east"
    cell_area = microns(master.getWidth()) * microns(master.getHeight())
    if master.getName() in decap_pf:
        regions[name][0] += 1
        regions[name][1] += decap_pf[master.getName()]
        regions[name][2] += cell_area
    else:
        regions[name][3] += cell_area
for name, (count, capacitance, decap_area, fill_area) in regions.items():
    print(f"INFO {name} region decap {count} cells {capacitance:.1f} pF {decap_area:.0f} um2, fill {fill_area:.0f} um2")
total_pf = sum(value[1] for value in regions.values())
print(f"INFO decap total {sum(value[0] for value in regions.values())} cells {total_pf:.1f} pF")
if decap_pf and total_pf == 0.0:
    report("decap cells", False, "no decap placed")

for key in sorted(set(pending) & passed_items):
    print(f"NOTE pending row {key}: the target passes on this database")
verdict = "FAIL" if failures else "OPEN" if open_items else "PASS"
print(f"{verdict} check_floorplan: {failures} failures, {len(open_items)} open")
sys.exit(1 if failures else 0)
