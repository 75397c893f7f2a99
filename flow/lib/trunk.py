# ----------------------------------------------------------------------------
# trunk.py
# Detailed routing of the clock trunk on M6 and M7, ahead of the other nets
# ----------------------------------------------------------------------------

# The detailed router follows the global route's guides only in its first
# pass, and at a cost rather than as a bound: run 13 left 476 of 827 trunk
# nets with segments of 0.6 to 8 um on M2 to M5 between neighbouring clock
# cells. The manufacturability rules want every net from the clock root to
# the last level above the leaf buffers on M6 and M7. This script therefore
# routes the trunk nets first and alone:
#
#   route    The other signal nets are held (marked special, so that the
#            router leaves them), M2 to M5 are blocked except for a small
#            window around each pin of a trunk net, and the router connects
#            the trunk nets on M6 and M7 through via stacks in the windows.
#            Each trunk net whose wiring keeps to the rule keeps a copy of
#            its wire and goes into detailed routing as a special net with
#            the same shapes, which the router routes around and never
#            moves. The database is written as trunk.odb.
#   route --round 2
#            The trunk nets that the first round left are routed again
#            from trunk.odb, alone, with the kept nets held and their
#            shapes below M6 drawn as obstructions. Their pin windows are cut
#            back where two would meet, so that no wire below M6 can pass
#            from one pin's window into another's. Nets that now keep to the
#            rule join the held trunk in trunk.odb.
#   restore  After detailed routing, each such net gets its wire back and
#            is an ordinary signal net again, for extraction and timing.
#
# The trunk nets are those that the compliance report checks, by one
# definition (flow/clock_network.py): the clock network from clk and reg_clk
# through buffers, inverters and clock gates, and of it every net that drives
# a buffer, inverter or clock gate, or no register at all.

import argparse
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_network import ClockNetwork  # noqa: E402
from script_messages import fail, info, stop_on_crash  # noqa: E402
from trunk_windows import pin_windows  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["route", "restore"])
parser.add_argument("--block", required=True, help="name of the block")
parser.add_argument("--build", required=True, help="build folder of the block")
parser.add_argument("--rules", required=True, help="manufacturability settings (kit/rules.tcl)")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--passes", type=int, default=3, help="detailed routing passes of the trunk at most")
parser.add_argument("--round", type=int, choices=[1, 2], default=1,
                    help="1: every trunk net from route.odb; 2: the nets that round 1 left, from trunk.odb")
parser.add_argument("--window", type=float, default=0.1, help="least margin of a pin window past the pin, um")
parser.add_argument("--access", type=float, default=0.6, help="longest segment below the trunk layers, um")
args = parser.parse_args()


stop_on_crash(f"[ERROR FLW-0140] trunk {args.mode} stopped by {{kind}}: {{value}}")


def tcl_list(path, name):
    with open(path) as stream:
        match = re.search(rf"^set {name}\s+\{{([^}}]*)\}}", stream.read(), re.M)
    if not match:
        fail(141, f"{path}: no setting {name}")
    return match.group(1).split()


tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"set_thread_count {args.threads}")
report_dir = f"{args.build}/reports"
HOLDER = "trunk_wire"

# ============================================================================
# Wire shapes
# ============================================================================

def wire_shapes(wire):
    """Segments with their centreline length, and vias with their origin."""
    shapes = []
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, path_shape.point.getX(), path_shape.point.getY()))
            elif shape.isSegment():
                shapes.append(("segment", shape.getTechLayer(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), shape.getLength()))
    return shapes


def wire_patches(wire):
    """The router's patches, which the path iterator leaves out, in place."""
    patches = []
    for step in wire_steps(wire):
        if step[0] == "rect":
            x, y = step[6]
            x1, y1, x2, y2 = step[1:5]
            patches.append((step[5], min(x + x1, x + x2), min(y + y1, y + y2), max(x + x1, x + x2), max(y + y1, y + y2)))
    return patches


# ============================================================================
# Wire copies
# ============================================================================

# A wire as a list of the encoder's steps, so that it can be written again in
# another database. Junctions are numbered as in the source wire, and mapped
# to the new numbers as the copy is written.
def wire_steps(wire, name=None):
    raw_rect = 14
    operands = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == raw_rect]
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    name = name or wire.getNet().getName()
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.SHORT:
            steps.append(("short", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.VWIRE:
            steps.append(("vwire", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            point = (x, y)
            steps.append(("point", x, y, decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            point = (x, y)
            steps.append(("point_ext", x, y, extension, decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("tech_via", decoder.getTechVia().getName(), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(("via", decoder.getVia().getName(), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder cannot return a patch's offsets here; they are read
            # from the raw data, in the order that the decoder meets them
            # The patch's layer and the point that its offsets count from
            # come along for wire_patches; the encoder takes the offsets only
            if not operands or point is None:
                fail(143, f"{name}: a patch that the raw wire data does not hold")
            index = operands.pop(0)
            offsets = tuple(wire.getData(index + offset) for offset in range(4))
            steps.append(("rect", *offsets, decoder.getLayer(), point))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(("bterm", decoder.getBTerm().getName()))
        else:
            fail(144, f"{name}: wire step {opcode} is not copied")
    if operands:
        fail(144, f"{name}: {len(operands)} raw patches that the decoder did not meet")
    return steps


def write_wire(net, steps, source_block):
    block = net.getBlock()
    db_tech = block.getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for step in steps:
        kind = step[0]
        if kind == "path":
            encoder.newPath(db_tech.findLayer(step[1]), step[2])
        elif kind == "junction":
            encoder.newPath(junctions[step[1]], step[2])
        elif kind == "short":
            encoder.newPathShort(junctions[step[1]], db_tech.findLayer(step[2]), step[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[step[1]], db_tech.findLayer(step[2]), step[3])
        elif kind == "point":
            junctions[step[3]] = encoder.addPoint(step[1], step[2])
        elif kind == "point_ext":
            junctions[step[4]] = encoder.addPoint(step[1], step[2], step[3])
        elif kind == "tech_via":
            junctions[step[2]] = encoder.addTechVia(db_tech.findVia(step[1]))
        elif kind == "via":
            via = block.findVia(step[1])
            if via is None:
                via = odb.dbVia_copy(block, source_block.findVia(step[1]))
            junctions[step[2]] = encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(*step[1:5])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()
    return wire


# ============================================================================
# Held trunk
# ============================================================================

# The held trunk's shapes from the lowest signal layer to below the trunk
# layers, drawn again as obstructions: the router checks no corner-to-corner
# spacing against a special net's shapes (as in flow/lib/droute.tcl)
def held_obstructions(block, bottom, lowest):
    count = 0

    def draw(layer, x1, y1, x2, y2):
        nonlocal count
        if layer.getType() == "ROUTING" and bottom <= layer.getRoutingLevel() < lowest:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            count += 1

    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        draw(part.getTechLayer(), part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                else:
                    draw(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return count


# ============================================================================
# Route
# ============================================================================

# The trunk is routed in the session's own copy of the global route, where
# the other nets are held and lose their guides; the kept trunk wires are
# then written into a second copy, which becomes trunk.odb with every guide.
def route():
    first = args.round == 1
    source_odb = f"{args.build}/route.odb" if first else f"{args.build}/trunk.odb"
    suffix = "" if first else f"_{args.round}"
    design.readDb(source_odb)
    block = design.getBlock()
    db_tech = block.getTech()
    units = block.getDbUnitsPerMicron()
    trunk_layers = tcl_list(args.rules, "clock_trunk_layers")
    signal_layers = tcl_list(f"flow/{args.block}/setup.tcl", "signal_layers")
    lowest = db_tech.findLayer(trunk_layers[0]).getRoutingLevel()
    highest = db_tech.findLayer(trunk_layers[-1]).getRoutingLevel()
    bottom = db_tech.findLayer(signal_layers[0]).getRoutingLevel()
    blocked_layers = [layer for layer in db_tech.getLayers()
                      if layer.getType() == "ROUTING" and bottom <= layer.getRoutingLevel() < lowest]

    network = ClockNetwork(block)
    if network.problems:
        fail(142, "; ".join(network.problems))
    # The second round routes the trunk nets that the first left; the kept
    # ones come held, as special nets
    whole = len(network.trunk_nets)
    trunk_cells = {iterm.getInst().getName(): iterm.getInst().getPlacementStatus()
                   for net in network.trunk_nets for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()}
    loose = sorted(name for name, status in trunk_cells.items() if status != "FIRM")
    trunk = sorted((net for net in network.trunk_nets if not net.isSpecial()), key=lambda net: net.getName())
    if not trunk:
        fail(155, f"no trunk net left to route in {source_odb}")
    trunk_ids = {net.getId() for net in trunk}
    if loose:
        print(f"[WARNING FLW-0156] {len(loose)} of {len(trunk_cells)} trunk cells are not fixed where the clock stage "
              f"put them clear of the straps, for example {' '.join(loose[:5])}")
    info(145, f"round {args.round}: {len(trunk)} of {whole} trunk nets; layers {trunk_layers[0]}-{trunk_layers[-1]} for them, "
              f"{' '.join(layer.getName() for layer in blocked_layers)} blocked outside the pin windows")

    # Hold every other signal net
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getId() in trunk_ids or net.getSigType() in ("POWER", "GROUND"):
            continue
        net.setSpecial()
        net.clearGuides()
        held += 1

    # The held trunk of the first round, drawn as obstructions
    drawn = 0 if first else held_obstructions(block, bottom, lowest)

    # Windows around the trunk pins on the blocked layers (see pin_windows).
    # The whole die is blocked outside them: run 19's global route took a
    # trunk net on M5 up to 11 um beyond its pins' extent, where a block
    # over that extent alone had left M5 open.
    access = round(args.access * units)
    least = round(args.window * units)
    pin_boxes = []
    pin_owners = []
    for net in trunk:
        pin_boxes += [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        pin_owners += [iterm.getInst().getName() for iterm in net.getITerms()] + [bterm.getName() for bterm in net.getBTerms()]
    die = block.getDieArea()
    region = odb.newSetFromRect(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    gap = None if first else round(0.05 * units)
    windows = [odb.newSetFromRect(*window) for window in pin_windows(pin_boxes, access, least, gap, pin_owners)]
    rectangles = odb.getRectangles(odb.subtractSet(region, odb.orSets(windows)))
    for layer in blocked_layers:
        for rect in rectangles:
            odb.dbObstruction_create(block, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    obstructions = len(rectangles) * len(blocked_layers)
    info(146, f"{held} nets held, {obstructions} obstructions outside the pin windows, "
              f"{drawn} over the held trunk")

    design.evalTclString(f"set_routing_layers -signal {signal_layers[0]}-{trunk_layers[-1]}")
    design.evalTclString(f"detailed_route -droute_end_iter {args.passes} "
                         f"-output_drc {report_dir}/trunk_violations{suffix}.rpt -verbose 1")

    # The trunk nets that keep to the rule and are not named in any of the
    # router's remaining violations
    in_violation = set()
    report = f"{report_dir}/trunk_violations{suffix}.rpt"
    try:
        with open(report) as stream:
            for line in stream:
                if "srcs:" in line:
                    in_violation.update(token[4:] for token in line.split("srcs:", 1)[1].split()
                                        if token.startswith("net:"))
    except FileNotFoundError:
        fail(152, f"the router wrote no violation report {report}")
    limit = round(args.access * units)
    kept = {}
    failures = []
    longest_access = 0
    for net in trunk:
        wire = net.getWire()
        if wire is None:
            failures.append((net.getName(), "not routed"))
            continue
        offending = []
        for shape in wire_shapes(wire):
            if shape[0] != "segment":
                continue
            level = shape[1].getRoutingLevel()
            length = shape[6]
            if level < lowest and length <= limit:
                longest_access = max(longest_access, length)
            elif level < lowest or level > highest:
                offending.append((length, shape[1].getName()))
        if offending:
            length, layer = max(offending)
            failures.append((net.getName(), f"{len(offending)} segments, longest {length / units:.3f} um on {layer}"))
            continue
        if net.getName() in in_violation:
            failures.append((net.getName(), "in a violation of the router's check"))
            continue
        kept[net.getName()] = wire_steps(wire)
    if not kept and first:
        fail(151, "no trunk net was routed on the trunk layers")

    # Each kept net goes into detailed routing as a special net with its
    # shapes, and keeps a copy of its wire
    target = odb.dbDatabase.create()
    odb.read_db(target, source_odb)
    target_block = target.getChip().getBlock()
    for name, steps in kept.items():
        net = target_block.findNet(name)
        wire = write_wire(net, steps, block)
        holder = odb.dbWire.create(target_block)
        holder.append(wire)
        odb.dbIntProperty.create(net, HOLDER, holder.getId())
        special = odb.dbSWire.create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape[0] == "via":
                odb.dbSBox.create(special, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox.create(special, shape[1], *shape[2:6], "NONE")
        for layer, x1, y1, x2, y2 in wire_patches(wire):
            odb.dbSBox.create(special, layer, x1, y1, x2, y2, "NONE")
        odb.dbWire.destroy(wire)
        net.setSpecial()
        net.clearGuides()

    with open(f"{report_dir}/trunk{suffix}.txt", "w") as stream:
        stream.write(f"Clock trunk routed ahead of the other nets, on {trunk_layers[0]}-{trunk_layers[-1]}, "
                     f"round {args.round} ({'merged' if first else 'cut'} pin windows)\n")
        stream.write(f"trunk nets                     {whole}\n")
        stream.write(f"routed in this round           {len(trunk)}\n")
        stream.write(f"held from round 1              {whole - len(trunk)}\n")
        stream.write(f"kept as routed                 {len(kept)}\n")
        stream.write(f"left to detailed routing       {len(failures)}\n")
        stream.write(f"longest pin-access segment     {longest_access / units:.3f} um\n")
        stream.write(f"window around a pin            {args.window:.3f} um\n")
        stream.write(f"trunk cells                    {len(trunk_cells)}\n")
        stream.write(f"trunk cells not fixed          {len(loose)}\n")
        for name, text in failures:
            stream.write(f"  {name:<48} {text}\n")
    info(147, f"round {args.round}: {len(kept)} of {len(trunk)} trunk nets kept as routed, "
              f"{whole - len(trunk) + len(kept)} of {whole} held in all, {len(failures)} left to detailed routing")
    odb.write_db(target, f"{args.build}/trunk.odb")


# ============================================================================
# Restore
# ============================================================================

def restore():
    design.readDb(f"{args.build}/droute.odb")
    block = design.getBlock()
    restored = 0
    copied = 0
    source_block = None
    for net in block.getNets():
        holder_id = odb.dbIntProperty.find(net, HOLDER)
        if holder_id is None:
            continue
        holder = odb.dbWire.getWire(block, holder_id.getValue())
        steps = None
        if holder is None or not holder.isValid() or holder.getNet() is not None or holder.length() == 0:
            # Detailed routing did not keep the copy: it is taken again from
            # the trunk stage's database
            if source_block is None:
                source = odb.dbDatabase.create()
                odb.read_db(source, f"{args.build}/trunk.odb")
                source_block = source.getChip().getBlock()
            source_net = source_block.findNet(net.getName())
            source_id = None if source_net is None else odb.dbIntProperty.find(source_net, HOLDER)
            if source_id is None:
                fail(148, f"{net.getName()}: its trunk wire is missing in both databases")
            steps = wire_steps(odb.dbWire.getWire(source_block, source_id.getValue()), net.getName())
        for special in list(net.getSWires()):
            odb.dbSWire.destroy(special)
        net.clearSpecial()
        if net.getWire() is not None:
            fail(149, f"{net.getName()}: routed again while held")
        if steps is None:
            holder.attach(net)
        else:
            write_wire(net, steps, source_block)
            copied += 1
        odb.dbProperty.destroy(holder_id)
        restored += 1
    if restored == 0:
        fail(153, "no held trunk net found")
    info(150, f"{restored} trunk nets have their wires back, {copied} of them from trunk.odb")
    odb.write_db(tech.getDB(), f"{args.build}/droute.odb")


if args.mode == "route":
    route()
else:
    restore()
