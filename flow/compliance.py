# ----------------------------------------------------------------------------
# compliance.py
# Manufacturability rules checked on the routed database
# ----------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = "rau"
sys.path.insert(0, os.path.join(ROOT, "flow"))
from clock_network import ClockNetwork  # noqa: E402

# Below the trunk layers only pin access is allowed: via stacks and segments
# up to this centreline length in um. A longer segment leaves the global
# routing cell of its pin, which is 0.57 um on this kit.
PIN_ACCESS_LIMIT = 0.6

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"build/{BLOCK}/final.odb")
parser.add_argument("--build", default=f"build/{BLOCK}", help="folder of the flow's reports and kit copy")
parser.add_argument("--listed", type=int, default=10, help="violations listed per rule")
parser.add_argument("--report", help="report file, by default reports/compliance.txt in the build folder")
args = parser.parse_args()
os.chdir(ROOT)

report_path = args.report or os.path.join(args.build, "reports", "compliance.txt")
rows = []
details = []
problems = []


def finish():
    lines = [f"Manufacturability compliance of {BLOCK}", f"database  {args.odb}",
             f"settings  {os.path.join(args.build, 'kit', 'rules.tcl')}", ""]
    lines.append(f"{'rule':<28} {'checked':>16} {'violations':>11}")
    lines.append("-" * 57)
    for rule, checked, unit, violations in rows:
        lines.append(f"{rule:<28} {checked:>9} {unit:<6} {violations:>11}")
    lines.append("")
    lines += details
    for problem in problems:
        lines.append(f"error: {problem}")
    failed = [rule for rule, checked, _, violations in rows if violations or not checked]
    if problems or failed or len(rows) < 3:
        lines.append(f"COMPLIANCE FAIL: {len(failed)} rules with violations, {len(problems)} errors")
    else:
        lines.append("COMPLIANCE PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        os.makedirs(os.path.dirname(report_path), exist_ok=True)
        with open(report_path, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"error: report not written: {error}")
        sys.exit(1)
    sys.exit(0 if lines[-1] == "COMPLIANCE PASS" else 1)


# A crash fails the run with the rules done so far
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    problems.append(f"stopped by {kind.__name__}: {value}")
    finish()


sys.excepthook = crashed


# Plain "set name value" lines of a Tcl file
def tcl_settings(path):
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        text = stream.read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", text, re.M):
        settings[name] = value.strip("{}").split()
    return settings


# ============================================================================
# Database and settings
# ============================================================================

rules = tcl_settings(os.path.join(args.build, "kit", "rules.tcl"))
if rules is None:
    problems.append(f"{args.build}/kit/rules.tcl not found")
    finish()
try:
    padded_masters = set(rules["padded_masters"])
    padding_sites = int(rules["padding_sites"][0])
    reserved_offset = float(rules["m7_reserved_offset"][0])
    reserved_pitch = float(rules["m7_reserved_pitch"][0])
    reserved_width = float(rules["m7_reserved_width"][0])
    trunk_layers = rules["clock_trunk_layers"]
except (KeyError, IndexError, ValueError) as error:
    problems.append(f"setting {error} missing or unreadable in {args.build}/kit/rules.tcl")
    finish()

if not os.path.exists(args.odb):
    problems.append(f"{args.odb} not found")
    finish()
db = odb.read_db(odb.dbDatabase.create(), args.odb)
block = db.getChip().getBlock() if db and db.getChip() else None
if block is None:
    problems.append(f"{args.odb} holds no block")
    finish()

tech = db.getTech()
units = block.getDbUnitsPerMicron()
die_east = block.getDieArea().xMax()


def microns(value):
    return value / units


def place(x, y):
    return f"({microns(x):.3f}, {microns(y):.3f})"


# Boxes of a via on one layer, placed at the via origin
def via_boxes(via, x, y, layer):
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]


# ============================================================================
# Rule 1: clock trunk layers
# ============================================================================

# The clock network and its trunk nets, by the definition that the flow
# routes them by (flow/clock_network.py)
network = ClockNetwork(block)
problems += network.problems
clock_nets = network.clock_nets
trunk_nets = network.trunk_nets
gated_trunks = network.gated_trunks
mixed_nets = network.mixed_nets
stopped = network.stopped

levels = [tech.findLayer(name).getRoutingLevel() for name in trunk_layers if tech.findLayer(name) is not None]
if len(levels) != len(trunk_layers) or not levels:
    problems.append(f"clock trunk layers {trunk_layers} not all in the technology")
    finish()
lowest = min(levels)
highest = max(levels)
limit = round(PIN_ACCESS_LIMIT * units)

trunk_failures = []
unmarked = []
longest_access = (0, "", "")
for net in sorted(trunk_nets, key=lambda net: net.getName()):
    if net.getSigType() != "CLOCK":
        unmarked.append(net.getName())
    wire = net.getWire()
    if wire is None:
        trunk_failures.append((net.getName(), "not routed"))
        continue
    offending = []
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isSegment():
                continue
            layer = shape.getTechLayer()
            level = layer.getRoutingLevel()
            length = shape.getLength()
            if level < lowest and length <= limit:
                if length > longest_access[0]:
                    longest_access = (length, net.getName(), layer.getName())
                continue
            if level < lowest or level > highest:
                offending.append((length, layer.getName(), shape.xMin(), shape.yMin()))
    if offending:
        length, layer, x, y = max(offending)
        trunk_failures.append((net.getName(), f"{len(offending)} segments, longest {microns(length):.3f} um "
                                              f"on {layer} at {place(x, y)}"))

rows.append(("1 clock trunk layers", len(trunk_nets), "nets", len(trunk_failures)))
bottom = trunk_layers[0]
top = trunk_layers[-1]
details += [
    f"Rule 1. Clock trunk nets route on {bottom}-{top}. A trunk net belongs to the clock network from clk and",
    "reg_clk through buffers, inverters and clock gates, and drives a buffer, inverter or clock gate,",
    "whether or not it also drives a register or macro (a mixed net).",
    f"Below {bottom} only via stacks and segments up to {PIN_ACCESS_LIMIT} um (centreline) are allowed, as pin access.",
    f"A longer segment below {bottom}, a segment above {top} or an unrouted trunk net fails its net.",
]
details.append(f"  clock network {len(clock_nets)} nets, trunk {len(trunk_nets)} ({gated_trunks} below clock gates, "
               f"{mixed_nets} mixed), leaf {len(clock_nets) - len(trunk_nets)}")
if stopped:
    details.append(f"  clock loads that are neither sinks nor buffers: {' '.join(sorted(stopped)[:5])}")
if longest_access[1]:
    details.append(f"  longest pin-access segment {microns(longest_access[0]):.3f} um on {longest_access[2]} "
                   f"({longest_access[1]})")
if unmarked:
    details.append(f"  trunk nets not marked CLOCK {len(unmarked)}: {' '.join(unmarked[:5])}")
trunk_failures.sort(key=lambda failure: (failure[1] == "not routed", failure[0]))
for name, text in trunk_failures[:args.listed]:
    details.append(f"  {name:<40} {text}")
details.append("")
if not trunk_nets:
    problems.append("rule 1: no trunk net found in the clock network")

# ============================================================================
# Rule 2: padding of scan flops, clock gates and wide cells
# ============================================================================

flavour = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def base_name(name):
    return flavour.sub("", name)


def is_filler(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


# Padded by the flow's list, by any threshold flavour of a listed master,
# and by the rule itself for masters missing from the list
padded_bases = {base_name(name) for name in padded_masters}
missing_masters = set()


def needs_padding(master):
    if master.getType() != "CORE":
        return False
    name = master.getName()
    if name in padded_masters or base_name(name) in padded_bases:
        return True
    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    if signals >= 5 or name.startswith(("SDF", "ICG")):
        missing_masters.add(name)
        return True
    return False


padding = {}
for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
    padding[master.getName()] = needs_padding(master)

placement_rows = list(block.getRows())
if not placement_rows:
    problems.append("rule 2: no placement rows")
    finish()
row_list = sorted({row.getOrigin()[1] for row in placement_rows})
row_height = placement_rows[0].getSite().getHeight()
site_width = placement_rows[0].getSite().getWidth()
gap_limit = padding_sites * site_width

# Cells of each row, sorted by their west edge
row_cells = {}
unplaced = []
widest = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_filler(master):
        continue
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    widest = max(widest, box.xMax() - box.xMin())
    first = bisect.bisect_right(row_list, box.yMin()) - 1
    for row in range(max(first, 0), len(row_list)):
        if row_list[row] >= box.yMax():
            break
        if row_list[row] + row_height > box.yMin():
            row_cells.setdefault(row_list[row], []).append((box.xMin(), box.xMax(), inst))

padded_count = 0
padding_failures = []
neighbour_kinds = {}
for row_y, cells in row_cells.items():
    cells.sort(key=lambda cell: cell[0])
    west_edges = [cell[0] for cell in cells]
    for west, east, inst in cells:
        if not padding[inst.getMaster().getName()]:
            continue
        padded_count += 1
        first = bisect.bisect_left(west_edges, west - widest - gap_limit)
        last = bisect.bisect_left(west_edges, east + gap_limit)
        close = []
        for other_west, other_east, other in cells[first:last]:
            if other is inst or other_east <= west - gap_limit or other_west >= east + gap_limit:
                continue
            gap = other_west - east if other_west >= west else west - other_east
            close.append((gap, other))
        if close:
            gap, other = min(close, key=lambda entry: entry[0])
            padding_failures.append((inst, other, gap))
            kind = other.getMaster().getType()
            neighbour_kinds[kind] = neighbour_kinds.get(kind, 0) + 1

rows.append(("2 cell padding", padded_count, "cells", len(padding_failures) + len(unplaced)))
details += [
    "Rule 2. Every scan flop, clock gate and cell with five or more signal pins keeps "
    f"{padding_sites} site ({microns(gap_limit):.3f} um)",
    "free of any cell but filler on its west and east sides in its row. Violations count padded cells.",
]
details.append(f"  padded masters listed {len(padded_masters)}, used {sum(padding.values())}, "
               f"rows {len(row_list)}, site {microns(site_width):.3f} um")
if missing_masters:
    details.append(f"  masters that need padding but are not listed: {' '.join(sorted(missing_masters)[:8])}")
if neighbour_kinds:
    details.append("  neighbours by class: " + ", ".join(f"{kind} {count}" for kind, count in sorted(neighbour_kinds.items())))
if unplaced:
    details.append(f"  unplaced cells {len(unplaced)}: {' '.join(unplaced[:5])}")
for inst, other, gap in padding_failures[:args.listed]:
    box = inst.getBBox()
    details.append(f"  {inst.getName():<40} {inst.getMaster().getName():<24} at {place(box.xMin(), box.yMin())} "
                   f"{other.getName()} ({other.getMaster().getName()}) gap {gap / site_width:.1f} sites")
details.append("")
if padded_count == 0:
    problems.append("rule 2: no padded cell found")

# ============================================================================
# Rule 3: reserved M7 tracks
# ============================================================================

m7 = tech.findLayer("M7")
offset = round(reserved_offset * units)
pitch = round(reserved_pitch * units)
half = round(reserved_width * units / 2)
if m7 is None or pitch <= 0:
    problems.append("rule 3: no M7 layer or no reserved pitch")
    finish()
tracks = len(range(offset, die_east - half + 1, pitch))


# Centre of the reserved track that a box on M7 overlaps, or None
def reserved_track(x_min, x_max):
    step = (x_min - half - offset) // pitch + 1
    centre = offset + step * pitch
    return centre if centre - half < x_max and centre + half > x_min else None


m7_shapes = 0
track_failures = []


def check_box(kind, owner, box):
    global m7_shapes
    m7_shapes += 1
    centre = reserved_track(box[0], box[2])
    if centre is not None:
        track_failures.append((kind, owner, box, centre))


# Signal and clock wires
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                if via is None or "M7" not in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                    continue
                x, y = path_shape.point.x(), path_shape.point.y()
                for box in via_boxes(via, x, y, "M7"):
                    check_box("via", net.getName(), box)
            elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M7":
                check_box("wire", net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

# Supply wires and their via stacks
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via is None or "M7" not in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                    continue
                x, y = sbox.getViaXY()
                for box in via_boxes(via, x, y, "M7"):
                    check_box("supply via", net.getName(), box)
            elif sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == "M7":
                check_box("supply wire", net.getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

# Block pins
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                check_box("pin", bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Cell and macro pins on M7
pin_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in pin_masters:
        pin_masters[master.getName()] = any(box.getTechLayer() is not None and box.getTechLayer().getName() == "M7"
                                            for mterm in master.getMTerms() for mpin in mterm.getMPins()
                                            for box in mpin.getGeometry())
    if not pin_masters[master.getName()]:
        continue
    for iterm in inst.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getName() == "M7":
                check_box("cell pin", f"{inst.getName()}/{iterm.getMTerm().getName()}",
                          (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

# Metal fill
for fill in block.getFills():
    if fill.getTechLayer().getName() == "M7":
        rect = fill.getRect()
        check_box("fill", "", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

# Reserved tracks left in the M7 routing grid
grid = block.findTrackGrid(m7)
grid_hits = 0
if grid is not None:
    for pattern in range(grid.getNumGridPatternsX()):
        origin, count, step = grid.getGridPatternX(pattern)
        grid_hits += sum(1 for index in range(count) if reserved_track(origin + index * step, origin + index * step + 1))

rows.append(("3 reserved M7 tracks", m7_shapes, "shapes", len(track_failures)))
details += [
    f"Rule 3. No wire, via, pin or fill shape on M7 overlaps a reserved track, {microns(2 * half):.3f} um wide at",
    f"x = {reserved_offset:.3f} + k * {reserved_pitch:.3f} um over the whole die height. Violations count shapes.",
]
details.append(f"  reserved tracks {tracks}, M7 routing tracks on a reserved position {grid_hits}")
kinds = {}
for kind, _, _, _ in track_failures:
    kinds[kind] = kinds.get(kind, 0) + 1
if kinds:
    details.append("  violations by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
for kind, owner, box, centre in track_failures[:args.listed]:
    details.append(f"  {kind:<12} {owner:<40} {place(box[0], box[1])} to {place(box[2], box[3])} "
                   f"track x = {microns(centre):.3f}")
details.append("")
if tracks == 0:
    problems.append("rule 3: no reserved track inside the die")
if m7_shapes == 0:
    problems.append("rule 3: no shape on M7 to check")

finish()
