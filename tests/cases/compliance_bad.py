# ----------------------------------------------------------------------------
# compliance_bad.py
# Database with one planted violation of each rule
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/rau/final.odb")
parser.add_argument("--out", default="build/compliance_fault/bad.odb")
args = parser.parse_args()

db = odb.read_db(odb.dbDatabase.create(), args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
buffer_master = re.compile(r"^(BUF|INV|CKINV|HB)")


def microns(value):
    return value / units


# Wires go onto a scratch net first and are then appended, so that a routed
# net keeps its own wire
def add_wire(net, layer, points):
    scratch = odb.dbNet_create(block, "compliance_scratch")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(scratch))
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()
    wire = net.getWire() or odb.dbWire_create(net)
    wire.append(scratch.getWire())
    odb.dbNet_destroy(scratch)


# ============================================================================
# Rule 1: M3 wire on a clock trunk net
# ============================================================================

# First buffer output below the clock port whose loads are all clock buffers
trunk = None
pending = [block.findBTerm("clk").getNet()]
while pending and trunk is None:
    net = pending.pop(0)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    buffers = [iterm.getInst() for iterm in loads if buffer_master.match(iterm.getInst().getMaster().getName())]
    if drivers and loads and len(buffers) == len(loads):
        trunk = net
    for inst in buffers:
        below = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
        if below is not None and below.getNet() is not None:
            pending.append(below.getNet())
if trunk is None:
    print("error: no clock trunk net, the database has no clock tree")
    sys.exit(2)
x, y = next(iterm for iterm in trunk.getITerms() if iterm.isOutputSignal()).getInst().getLocation()
add_wire(trunk, "M3", [(x, y), (x, y + round(5 * units))])
print(f"rule 1: 5 um M3 wire added to {trunk.getName()} at ({microns(x):.3f}, {microns(y):.3f})")

# ============================================================================
# Rule 2: cell moved against a scan flop
# ============================================================================

flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
               key=lambda inst: inst.getName())
moved = None
row_cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    row_cells.setdefault(inst.getBBox().yMin(), []).append(inst)
for flop in flops:
    box = flop.getBBox()
    east = sorted((inst for inst in row_cells[box.yMin()] if inst.getBBox().xMin() >= box.xMax()),
                  key=lambda inst: inst.getBBox().xMin())
    if not east:
        continue
    neighbour = east[0]
    name = neighbour.getMaster().getName()
    if neighbour.getPlacementStatus() != "PLACED" or name.startswith(("SDF", "ICG", "TAPCELL")):
        continue
    gap = neighbour.getBBox().xMin() - box.xMax()
    neighbour.setLocation(box.xMax(), neighbour.getLocation()[1])
    moved = (flop, neighbour, gap)
    break
if moved is None:
    print("error: no scan flop with a movable neighbour")
    sys.exit(2)
flop, neighbour, gap = moved
print(f"rule 2: {neighbour.getName()} moved {microns(gap):.3f} um west against {flop.getName()}")

# ============================================================================
# Rule 3: M7 wire on a reserved track
# ============================================================================

def die_centre():
    die = block.getDieArea()
    return (die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2


# First reserved track east of the die centre, x = 0.208 + k * 0.256 um
centre_x, centre_y = die_centre()
offset = round(0.208 * units)
pitch = round(0.256 * units)
track = offset + pitch * ((centre_x - offset) // pitch + 1)
net = block.findBTerm("rop_valid").getNet()
add_wire(net, "M7", [(track, centre_y), (track, centre_y + round(10 * units))])
print(f"rule 3: 10 um M7 wire of {net.getName()} on the reserved track at x = {microns(track):.3f}")

# ============================================================================
# SLVT excess
# ============================================================================

# The SLVT views come from the kit; each swap keeps the footprint
kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
library = odb.read_lef(db, kit_lef)
slvt = {master.getName(): master for master in library.getMasters()}
cells = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER") and not inst.getMaster().isBlock()),
               key=lambda inst: inst.getName())

# Two cells in five, 40% against the 35% limit
swapped = 0
for index, inst in enumerate(cells):
    if index % 5 >= 2:
        continue
    twin = slvt.get(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", inst.getMaster().getName()))
    if twin is not None:
        # The clock structure's cells are marked do-not-touch in the flow;
        # this copy is a planted fault, and the Vt count takes them too
        if inst.isDoNotTouch():
            inst.setDoNotTouch(False)
        inst.swapMaster(twin)
        swapped += 1
print(f"SLVT: {swapped} of {len(cells)} standard cells swapped to their SLVT twins")

os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
odb.write_db(db, args.out)
print(f"written {args.out}")
