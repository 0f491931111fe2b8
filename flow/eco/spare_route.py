"""Route of the metal-only ECO in the database itself.

The changed nets lose their wires; every other net keeps the base's. The
global router gives guides to the nets without wires, and the detailed router
routes them among the kept wires, which it may move where a changed net needs
room: that changes metal and vias only, since no cell moves. A net that
breaks the antenna rule takes the nearest free spare diode and is routed
again. The method is that of 'signoff help closing' (ihp-sg13g2, at size:
metal-only ECO on 6_final.odb).

    spare_route.py BASE.odb INPUT.odb OUTPUT.odb WORK_DIR
"""
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

from eco_netlist import centre, reconnect

base_db, input_db, output_db, work_dir = sys.argv[1:5]
report_dir = os.path.join(work_dir, "reports")
os.makedirs(report_dir, exist_ok=True)
settings = os.environ
start_time = time.time()
DIODE_NAME = re.compile(r"^spare_.+_diode_\d+$")


def pins(net):
    result = {(term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()}
    return result | {("", term.getName()) for term in net.getBTerms()}


def places(block):
    return {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
            for inst in block.getInsts()}


tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()

# CHANGED NETS
# A net is changed when its pins differ from those of the base net of its
# name. No cell may have moved, turned or changed its master since the base.
base = odb.dbDatabase.create()
odb.read_db(base, base_db)
base_block = base.getChip().getBlock()
base_places = places(base_block)
if base_places != places(block):
    moved = sorted(name for name in set(base_places) | set(places(block))
                   if base_places.get(name) != places(block).get(name))
    raise SystemExit(f"cells differ from the base before the route: {len(moved)}, {moved[:10]}")
changed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    old = base_block.findNet(net.getName())
    if old is None or pins(net) != pins(old):
        changed.append(net.getName())
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())


# A changed net left with one pin, such as a tie net whose spare inputs now
# carry logic, has nothing to route, and the detailed router stops on a pin
# that no guide visits (DRT-0222). Its pin comes off while the routers run
# and goes back on after them, since sign-off counts a cell whose output
# loses its net as removed. Marking such a net special instead did not keep
# it from the detailed router: on build/rel19 it stopped on all 71 pins and
# routed nothing.
single_pin = []
single_pin_pins = []
for name in changed:
    net = block.findNet(name)
    if net.getITermCount() + net.getBTermCount() <= 1 and net.getBTermCount() == 0:
        for iterm in list(net.getITerms()):
            single_pin_pins.append((iterm.getInst().getName(), iterm.getMTerm().getName(), name))
            reconnect(iterm, None)
        single_pin.append(name)
changed = [name for name in changed if name not in single_pin]
print(f"changed nets left with one pin, their pins off during the route: {len(single_pin)}")


def unrouted_nets():
    return sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1)


to_route = unrouted_nets()
print(f"changed nets: {len(changed)}, nets to route: {len(to_route)}")

# ROUTING
# The clock nets' non-default rule comes off, as in the base's repair on the
# routed database, so that the router's repair passes leave them as they are.
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        net.setNonDefaultRule(None)
design.evalTclString(f"set_thread_count {settings['ECO_THREADS']}")
design.evalTclString(f"set_routing_layers -signal {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']} "
                     f"-clock {settings['CTS_MIN_LAYER']}-{settings['MAX_ROUTING_LAYER']}")
design.evalTclString(f"set_global_routing_layer_adjustment Metal2 {settings['GRT_ADJUST_M2']}")
design.evalTclString(f"set_global_routing_layer_adjustment Metal3 {settings['GRT_ADJUST_M3']}")
design.evalTclString(f"set_global_routing_layer_adjustment Metal4-Metal5 {settings['GRT_ADJUST_UPPER']}")
drc_file = os.path.join(report_dir, "5_route_drc.rpt")
antenna_file = os.path.join(report_dir, "5_route_antenna.txt")


def marker_count():
    if not os.path.exists(drc_file):
        return 0
    with open(drc_file) as handle:
        return sum(1 for line in handle if re.match(r"^\s*violation type:", line))


# Nets named in the markers of the last detailed route
def marker_nets():
    found = set()
    if os.path.exists(drc_file):
        with open(drc_file) as handle:
            for line in handle:
                if line.strip().startswith("srcs:"):
                    found.update(name.replace("\\", "") for name in re.findall(r"net:(\S+)", line))
    return found


# The detailed router's guide-tiles iteration builds one worker over the
# merged guides of the nets in markers, with no cap on its size. On the
# revision whose fanout split put a buffer 881 um from its loads, such a
# worker spent over 45 minutes in its set-up (FlexGCWorker init, twice);
# with local groups the route needed no such iteration. Rounds stay
# possible (ECO_ROUTE_ROUNDS, ECO_ROUTE_END_ITER): after each one the signal
# nets in markers lose their wires and get new guides, and a base net among
# them is counted as moved by the router. In build/b11a rounds of iterations
# 0 to 2 did not converge (97, then 144 markers).
def route():
    for round_number in range(int(settings["ECO_ROUTE_ROUNDS"])):
        design.evalTclString(f"global_route -congestion_iterations 100 "
                             f"-congestion_report_file {os.path.join(report_dir, '5_route_congestion.rpt')}")
        if os.path.exists(drc_file):
            os.remove(drc_file)
        design.evalTclString(f"detailed_route -verbose 1 -droute_end_iter {settings['ECO_ROUTE_END_ITER']} "
                             f"-output_drc {drc_file}")
        markers = marker_count()
        print(f"detailed route round {round_number + 1}: {markers} markers")
        route_rounds.append(markers)
        if markers == 0:
            break
        shutil.copy(drc_file, os.path.join(report_dir, f"5_route_drc_round{round_number + 1}.rpt"))
        ripped = 0
        for name in sorted(marker_nets()):
            net = block.findNet(name)
            if net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                continue
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                ripped += 1
        print(f"nets in markers whose wires come off for round {round_number + 2}: {ripped}")
        if ripped == 0:
            break
    left = unrouted_nets()
    if left:
        raise SystemExit(f"the detailed route left {len(left)} nets without wires: {left[:10]}")
    return int(design.evalTclString(f"check_antennas -report_file {antenna_file}") or 0)


# Nets with a violated ratio, each with the gate pin that sees it
def antenna_nets():
    found = {}
    if os.path.exists(antenna_file):
        net = None
        pin = None
        with open(antenna_file) as handle:
            for line in handle:
                match = re.match(r"^\s*Net:\s+(\S+)", line)
                if match:
                    net = match.group(1)
                match = re.match(r"^\s*Pin:\s+(\S+)/\S+", line)
                if match:
                    pin = match.group(1)
                if "VIOLATED" in line and net is not None:
                    found.setdefault(net, pin)
    return found


route_rounds = []
antenna_count = route()
route_time = time.time()

# ANTENNAS
# repair_antennas would add cells, so a violating net takes the nearest free
# spare diode and is routed again.
diodes = {}
for round_number in range(3):
    violators = antenna_nets() if antenna_count else {}
    if not violators:
        break
    free = [inst for inst in block.getInsts() if DIODE_NAME.match(inst.getName())
            and all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isInputSignal())]
    for name, gate in sorted(violators.items()):
        net = block.findNet(name)
        anchor = block.findInst(gate) if gate else None
        x, y = centre(anchor if anchor is not None else net.getITerms()[0].getInst())
        if not free:
            print(f"no free spare diode for {name}")
            continue
        diode = min(free, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
        free.remove(diode)
        pin = [iterm for iterm in diode.getITerms() if iterm.isInputSignal()][0]
        reconnect(pin, net)
        diodes[diode.getName()] = name
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    antenna_count = route()
print(f"spare diodes connected: {len(diodes)}, antenna violations left: {antenna_count}")

# NETS REROUTED
# Nets whose wires differ from the base's: the changed ones and any that the
# detailed router moved to make room.


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    if True:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                layer = shape.getTechVia().getName() if shape.isVia() and shape.getTechVia() else \
                    (shape.getVia().getName() if shape.isVia() else shape.getTechLayer().getName())
                shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


for inst_name, pin, name in single_pin_pins:
    reconnect(block.findInst(inst_name).findITerm(pin), block.findNet(name))

moved_nets = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getName() in single_pin:
        continue
    old = base_block.findNet(net.getName())
    if old is not None and wire_shapes(old) != wire_shapes(net):
        moved_nets.append(net.getName())

markers = marker_count()
unrouted = unrouted_nets()
lines = [f"nets_changed {len(changed) + len(single_pin)}", f"nets_single_pin {len(single_pin)}", f"nets_routed {len(to_route) - len(unrouted)}",
         f"nets_unrouted {len(unrouted)}", f"nets_moved_by_router {len(moved_nets)}",
         f"nets_rerouted {len(changed) + len(moved_nets)}", f"markers {markers}",
         f"markers_by_round {' '.join(str(count) for count in route_rounds)}",
         f"antenna_violations {antenna_count}", f"spare_diodes {len(diodes)}",
         f"route_s {route_time - start_time:.0f}", f"total_s {time.time() - start_time:.0f}"]
with open(os.path.join(report_dir, "5_route.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(work_dir, "5_1_changed.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in changed))
with open(os.path.join(work_dir, "5_1_moved_by_router.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in moved_nets))
with open(os.path.join(work_dir, "4_spare_map.txt")) as handle:
    spare_map = handle.read().rstrip("\n").split("\n")
taken = {}
for diode, net in sorted(diodes.items()):
    spare_map.append(f"use {diode} {net}_antenna_{taken.get(net, 0)}")
    taken[net] = taken.get(net, 0) + 1
with open(os.path.join(work_dir, "spare_map.txt"), "w") as handle:
    handle.write("\n".join(sorted(line for line in spare_map if line.startswith("use")))
                 + "\n" + "\n".join(line for line in spare_map if line.startswith("free")) + "\n")
print("\n".join(lines))
if base_places != places(block):
    raise SystemExit("the route moved or changed cells")
if unrouted:
    raise SystemExit(f"nets without wires after the ECO route: {unrouted[:10]}")
if markers or antenna_count:
    raise SystemExit(f"the ECO route left {markers} markers and {antenna_count} antenna violations")
odb.write_db(design.getDb(), output_db)
