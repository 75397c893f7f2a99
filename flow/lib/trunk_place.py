# ----------------------------------------------------------------------------
# trunk_place.py
# Trunk cells placed clear of supply straps and each other
# ----------------------------------------------------------------------------

# The trunk stage connects each trunk pin to M6 through a via stack inside a
# small window around the pin. Run 18 left 163 of 816 trunk nets unrouted
# there: 117 of the router's 360 remaining violations met the M5 supply
# straps or their stacks, and 234 met the edge of a window that a strap or a
# neighbouring trunk pin's window had narrowed. Every cell with a pin on a
# trunk net is therefore moved, after the clock stage, to the nearest site
# where each of its trunk pin windows clears the M5 strap pairs, the M6
# strap pairs above, and the windows of the cells already placed. The script
# reads the clock stage's database and writes the moves as a Tcl file, which
# the clock stage applies, fixing the cells, before it legalizes the other
# cells around them and writes its reports.

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_network import ClockNetwork  # noqa: E402
from script_messages import fail, info, stop_on_crash  # noqa: E402
from trunk_windows import pin_windows  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--odb", required=True, help="the clock stage's database before the moves")
parser.add_argument("--moves", required=True, help="Tcl file of the moves")
args = parser.parse_args()


stop_on_crash("[ERROR FLW-0180] trunk placement stopped by {kind}: {value}")


def setting(path, name):
    with open(path) as stream:
        match = re.search(rf"^set {name}\s+(\S+)", stream.read(), re.M)
    if not match:
        fail(181, f"{path}: no setting {name}")
    return float(match.group(1))


tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"set_thread_count {args.threads}")
design.readDb(args.odb)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
settings = f"flow/{args.block}/clock.tcl"
strap_clearance = round(setting(settings, "trunk_strap_clearance") * units)
window_clearance = round(setting(settings, "trunk_window_clearance") * units)
move_limit = round(setting(settings, "trunk_move_limit") * units)
access = round(setting(settings, "trunk_pin_access") * units)
least = round(setting(settings, "trunk_window_margin") * units)
strap_layers = {tech.getDB().getTech().findLayer(name): axis for name, axis in (("M5", 0), ("M6", 1))}

# ============================================================================
# Trunk cells
# ============================================================================

network = ClockNetwork(block)
if network.problems:
    fail(182, "; ".join(network.problems))
trunk_pins = defaultdict(list)
for net in network.trunk_nets:
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isBlock():
            trunk_pins[inst.getName()].append(iterm)


def rank(inst):
    name = inst.getName()
    if name.startswith("clock_trunk"):
        return 0
    if name.startswith("clock_tap_"):
        return 1
    if name.startswith("clock_group_"):
        return 2
    if inst.getMaster().getName().startswith("ICG"):
        return 3
    if name.startswith("clkbuf_0_"):
        return 4
    return 5


cells = sorted((block.findInst(name) for name in trunk_pins), key=lambda inst: (rank(inst), inst.getName()))
for inst in cells:
    if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        fail(183, f"{inst.getName()}: trunk cell already {inst.getPlacementStatus()}")

# ============================================================================
# Straps, rows and fixed cells
# ============================================================================

BUCKET = round(2.0 * units)


def buckets(rect, reach=0):
    for bx in range(rect[0] // BUCKET - reach, rect[2] // BUCKET + reach + 1):
        for by in range(rect[1] // BUCKET - reach, rect[3] // BUCKET + reach + 1):
            yield (bx, by)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# M5 straps run along y and M6 straps along x: each is grown across its
# run by the clearance
straps = defaultdict(list)
strap_count = Counter()
for name in ("VDD", "VSS"):
    for special in block.findNet(name).getSWires():
        for box in special.getWires():
            if box.isVia() or box.getTechLayer() not in strap_layers:
                continue
            if strap_layers[box.getTechLayer()] == 0:
                rect = (box.xMin() - strap_clearance, box.yMin(), box.xMax() + strap_clearance, box.yMax())
            else:
                rect = (box.xMin(), box.yMin() - strap_clearance, box.xMax(), box.yMax() + strap_clearance)
            strap_count[box.getTechLayer().getName()] += 1
            for key in buckets(rect):
                straps[key].append(rect)
if not strap_count["M5"] or not strap_count["M6"]:
    fail(184, f"supply straps missing on M5 or M6: {dict(strap_count)}")

rows = sorted(((row.getBBox().yMin(), row.getBBox().xMin(), row.getBBox().xMax(), row.getOrient(),
                row.getSite().getWidth()) for row in block.getRows()), key=lambda row: (row[0], row[1]))
row_height = block.getRows()[0].getSite().getHeight()
row_index = defaultdict(list)
for row in rows:
    row_index[row[0]].append(row)

# Occupied x spans of each row: fixed cells and placement blockages
occupied = defaultdict(list)


def occupy(rect):
    for row_y in row_index:
        if rect[1] < row_y + row_height and row_y < rect[3]:
            occupied[row_y].append((rect[0], rect[2]))


for inst in block.getInsts():
    if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        box = inst.getBBox()
        occupy((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    occupy((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

padded = set(design.evalTclString(f"source {args.build}/kit/rules.tcl; return $padded_masters").split())
padding = round(setting(f"{args.build}/kit/rules.tcl", "padding_sites")) * rows[0][4]

# ============================================================================
# Placement
# ============================================================================

placed_windows = defaultdict(list)


def hold_windows(windows):
    for window in windows:
        for key in buckets(window):
            placed_windows[key].append(window)


# Port and macro pins on trunk nets stay where they are
fixed_pins = []
for net in network.trunk_nets:
    fixed_pins += [bterm.getBBox() for bterm in net.getBTerms()]
    fixed_pins += [iterm.getBBox() for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()]
hold_windows(pin_windows(fixed_pins, access, least, None))


def windows_of(inst):
    boxes = [iterm.getBBox() for iterm in trunk_pins[inst.getName()]]
    return pin_windows(boxes, access, least, None)


def legal(inst, x, y, row):
    width = inst.getMaster().getWidth()
    pad = padding if inst.getMaster().getName() in padded else 0
    if x < row[1] or x + width > row[2]:
        return False
    for left, right in occupied[y]:
        if x - pad < right and left < x + width + pad:
            return False
    return True


def clear(inst, windows):
    for window in windows:
        for key in buckets(window):
            for strap in straps.get(key, ()):
                if overlaps(window, strap):
                    return "strap"
        grown = (window[0] - window_clearance, window[1] - window_clearance,
                 window[2] + window_clearance, window[3] + window_clearance)
        for key in buckets(grown):
            for other in placed_windows.get(key, ()):
                if overlaps(grown, other):
                    return "neighbour"
    return None


site = rows[0][4]
row_orient = {row[0]: row[3] for row in rows}
flipped = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}
rings = [round(limit * units) for limit in (0.6, 1.5, 3.0)] + [move_limit]
moves = Counter()
distances = []
unresolved = []
placed = []
for inst in cells:
    x0, y0 = inst.getLocation()
    orient0 = inst.getOrient()
    chosen = None
    fallback = None
    inner = -1
    for ring in rings:
        candidates = []
        for step in range(-(ring // row_height), ring // row_height + 1):
            y = y0 + step * row_height
            for row in row_index.get(y, ()):
                origin = row[1] + (x0 - row[1]) // site * site
                for offset in range(-(ring // site) - 1, ring // site + 2):
                    x = origin + offset * site
                    cost = abs(x - x0) + abs(y - y0)
                    if inner < cost <= ring:
                        candidates.append((cost, x, y, row))
        inner = ring
        candidates.sort(key=lambda candidate: candidate[:3])
        for cost, x, y, row in candidates:
            if not legal(inst, x, y, row):
                continue
            same = row_orient.get(y0) == row[3]
            orient = orient0 if same else flipped.get(orient0, row[3])
            inst.setOrient(orient)
            inst.setLocation(x, y)
            windows = windows_of(inst)
            reason = clear(inst, windows)
            if reason is None:
                chosen = (cost, windows)
                break
            if fallback is None:
                fallback = (cost, x, y, orient, reason)
        if chosen is not None:
            break
    if chosen is None:
        # The nearest legal site, cleared or not, so that no two fixed
        # cells overlap
        if fallback is None:
            fail(186, f"{inst.getName()}: no legal site within {move_limit / units:.1f} um")
        cost, x, y, orient, reason = fallback
        inst.setOrient(orient)
        inst.setLocation(x, y)
        windows = windows_of(inst)
        unresolved.append((inst.getName(), reason))
        chosen = (cost, windows)
    cost, windows = chosen
    moves["moved" if cost else "kept"] += 1
    distances.append(cost / units)
    placed.append((inst.getName(), inst.getOrient(), *inst.getLocation()))
    box = inst.getBBox()
    pad = padding if inst.getMaster().getName() in padded else 0
    occupy((box.xMin() - pad, box.yMin(), box.xMax() + pad, box.yMax()))
    hold_windows(windows)

# ============================================================================
# Moves
# ============================================================================

with open(args.moves, "w") as stream:
    stream.write("# Written by flow/lib/trunk_place.py\n")
    for name, orient, x, y in placed:
        stream.write(f"trunk_fix {{{name}}} {orient} {x} {y}\n")

distances.sort()
report = f"{args.build}/reports/trunk_place.txt"
with open(report, "w") as stream:
    stream.write("Trunk cells placed clear of the M5 and M6 strap pairs and of each other\n")
    stream.write(f"trunk cells                    {len(cells)}\n")
    stream.write(f"moved                          {moves['moved']}\n")
    stream.write(f"left where they were           {moves['kept']}\n")
    stream.write(f"median move                    {distances[len(distances) // 2]:.3f} um\n")
    stream.write(f"largest move                   {distances[-1]:.3f} um\n")
    stream.write(f"strap clearance                {strap_clearance / units:.3f} um\n")
    stream.write(f"window clearance               {window_clearance / units:.3f} um\n")
    stream.write(f"not cleared                    {len(unresolved)}\n")
    for name, reason in unresolved:
        stream.write(f"  {name:<60} {reason}\n")
info(185, f"{len(cells)} trunk cells, {moves['moved']} moved (median {distances[len(distances) // 2]:.3f} um, "
          f"largest {distances[-1]:.3f} um), {len(unresolved)} not cleared")
