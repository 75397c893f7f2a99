# ----------------------------------------------------------------------------
# views_check.py
# LEF abstract and timing models read back in OpenROAD
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_results import Results, first  # noqa: E402

BLOCK = "rau"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the routed database the views were written from")
parser.add_argument("--views", required=True, help="folder of the views")
parser.add_argument("--lef", help="abstract to read, by default the one in the views folder")
parser.add_argument("--rules", required=True, help="manufacturability settings of the kit copy")
parser.add_argument("--out", required=True, help="result file")
args = parser.parse_args()
lef_path = args.lef or os.path.join(args.views, f"{BLOCK}.lef")
results = Results("layout", args.out)
result = results.result
finish = results.finish


def tcl_setting(path, name):
    with open(path) as stream:
        match = re.search(rf"^set {name}\s+(.+)$", stream.read(), re.M)
    return match.group(1).strip(" {}") if match else None


# Messages of a Tcl command, through the tool's log
def captured(command, log):
    design.evalTclString(f"utl::teeFileBegin {log}")
    error = None
    try:
        design.evalTclString(command)
    except Exception as caught:
        error = str(caught)
    design.evalTclString("utl::teeFileEnd")
    with open(log) as stream:
        lines = [line.strip() for line in stream if line.startswith(("[ERROR", "[WARNING"))]
    if error:
        lines.append(f"error: {error}")
    return lines


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.odb)
block = design.getBlock()
database = design.getDb()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
work = os.path.dirname(os.path.abspath(args.out))


def um(value):
    return f"{value / units:.3f}"


# ============================================================================
# LEF abstract
# ============================================================================

messages = captured(f"read_lef {lef_path}", os.path.join(work, "read_lef.log"))
result(not messages, f"read_lef {os.path.basename(lef_path)}", f"{len(messages)} messages {first(messages, 3)}")
master = database.findMaster(BLOCK)
if master is None:
    result(False, "  macro", f"no macro {BLOCK} in the abstract")
    finish()

result(master.getType() == "BLOCK", "  class", master.getType())
width, height = master.getWidth(), master.getHeight()
outline_ok = (width, height) == (die.dx(), die.dy()) and (die.xMin(), die.yMin()) == (0, 0)
result(outline_ok, "  outline", f"{um(width)} x {um(height)} um, die {um(die.dx())} x {um(die.dy())} um")

# Pin names, directions and shapes against the database
bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
missing = set(bterms) - set(mterms)
extra = set(mterms) - set(bterms)
result(not missing and not extra, "  pin names",
       f"{len(mterms)} pins; missing {len(missing)} {first(missing)}; extra {len(extra)} {first(extra)}")


def bterm_boxes(bterm):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes())


def mterm_boxes(mterm):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for mpin in mterm.getMPins() for box in mpin.getGeometry())


def edge(box):
    _, x0, y0, x1, y1 = box
    if x0 == die.xMin():
        return "west"
    if x1 == die.xMax():
        return "east"
    if y0 == die.yMin():
        return "south"
    if y1 == die.yMax():
        return "north"
    return None


side_layers = set(tcl_setting(f"flow/{BLOCK}/setup.tcl", "pin_layers_side").split())
end_layers = set(tcl_setting(f"flow/{BLOCK}/setup.tcl", "pin_layers_end").split())
allowed = {"west": side_layers, "east": side_layers, "south": end_layers, "north": end_layers}
wrong_type, wrong_shape, off_edge, wrong_layer = [], [], [], []
by_edge = {}
for name in sorted(set(bterms) & set(mterms)):
    bterm, mterm = bterms[name], mterms[name]
    if bterm.getSigType() != mterm.getSigType() or bterm.getIoType() != mterm.getIoType():
        wrong_type.append(name)
    boxes = mterm_boxes(mterm)
    if boxes != bterm_boxes(bterm):
        wrong_shape.append(name)
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for box in boxes:
        side = edge(box)
        if side is None:
            off_edge.append(name)
            continue
        if box[0] not in allowed[side]:
            wrong_layer.append(name)
        by_edge.setdefault((side, box[0]), set()).add(name)

result(not wrong_type, "  pin directions and use", f"{len(wrong_type)} differ {first(wrong_type)}")
result(not wrong_shape, "  pin shapes", f"{len(wrong_shape)} differ from the database {first(wrong_shape)}")
result(not off_edge, "  pins on an edge", f"{len(off_edge)} off the outline {first(off_edge)}")
result(not wrong_layer, "  pin layers by edge",
       "; ".join(f"{side} {layer} {len(names)}" for (side, layer), names in sorted(by_edge.items()))
       + f"; {len(wrong_layer)} on a layer not allowed at their edge")

# Supply pins on M8 and M9
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    mterm = mterms.get(name)
    layers = {}
    if mterm is not None:
        for box in mterm_boxes(mterm):
            layers[box[0]] = layers.get(box[0], 0) + 1
    ok = mterm is not None and mterm.getSigType() == kind and set(layers) == {"M8", "M9"}
    result(ok, f"  supply pin {name}", ", ".join(f"{count} straps on {layer}" for layer, count in sorted(layers.items())))

# ============================================================================
# Reserved M7 tracks in the abstract
# ============================================================================

m7 = database.getTech().findLayer("M7")
offset = round(float(tcl_setting(args.rules, "m7_reserved_offset")) * units)
pitch = round(float(tcl_setting(args.rules, "m7_reserved_pitch")) * units)
half = round(float(tcl_setting(args.rules, "m7_reserved_width")) * units / 2)
clearance = half + m7.getSpacing()
centres = list(range(offset, die.xMax() - half + 1, pitch))
obstructions = [(box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getDesignRuleWidth())
                for box in master.getObstructions() if box.getTechLayer() is not None
                and box.getTechLayer().getName() == "M7"]
result(bool(obstructions), "M7 obstruction", f"{len(obstructions)} boxes")

# Each opening, one track wire and the layer's spacing either side, is free
# of the obstruction over the whole height
blocked = []
for centre in centres:
    for x0, y0, x1, y1, _ in obstructions:
        if x0 < centre + clearance and x1 > centre - clearance and y0 < die.yMax() and y1 > die.yMin():
            blocked.append(um(centre))
            break
result(bool(centres) and not blocked, "  reserved tracks open",
       f"{len(centres) - len(blocked)} of {len(centres)} tracks from x = {um(offset)} every {um(pitch)} um, "
       f"openings {um(2 * clearance)} um wide; blocked {first(blocked)}")

# Strips wider than a wire need a design-rule width, or a router holds the
# wide-metal spacing from them
narrow = m7.getWidth()
wide = [box for box in obstructions if box[2] - box[0] > narrow and box[4] != narrow]
result(not wide, "  design-rule width", f"{len(wide)} wide boxes without the M7 width {um(narrow)} um")


# Every M7 shape of the block inside the obstruction, and every shape wider
# than a wire at the wide-metal spacing from the nearest reserved wire
def via_boxes(via, x, y):
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7"]


shapes = []
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                    if via is not None:
                        shapes += via_boxes(via, path_shape.point.x(), path_shape.point.y())
                elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M7":
                    shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via is not None:
                    shapes += via_boxes(via, *sbox.getViaXY())
            elif sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == "M7":
                shapes.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for fill in block.getFills():
    if fill.getTechLayer().getName() == "M7":
        rect = fill.getRect()
        shapes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

uncovered, crowded = [], []
for x0, y0, x1, y1 in shapes:
    if not any(a0 <= x0 and x1 <= a1 and b0 <= y0 and y1 <= b1 for a0, b0, a1, b1, _ in obstructions):
        uncovered.append(f"({um(x0)}, {um(y0)})")
    width = x1 - x0
    if width > narrow:
        spacing = m7.findV55Spacing(width, y1 - y0)
        step = (x0 - offset) // pitch
        gaps = [x0 - (centre + half) if centre < x0 else (centre - half) - x1
                for centre in (offset + step * pitch, offset + (step + 1) * pitch)]
        if min(gaps) < spacing:
            crowded.append(f"({um(x0)}, {um(y0)})")
result(bool(shapes) and not uncovered, "  covers the block's M7 shapes",
       f"{len(shapes) - len(uncovered)} of {len(shapes)} inside; outside {first(uncovered)}")
result(not crowded, "  wide shapes beside the tracks",
       f"{len(crowded)} shapes wider than {um(narrow)} um closer to a reserved wire than their spacing {first(crowded)}")

# ============================================================================
# Timing models
# ============================================================================

# Each model in a session of its own: OpenSTA compares a cell read twice as
# corners of one another and warns about every arc that differs
signals = {name for name, bterm in bterms.items() if bterm.getSigType() not in ("POWER", "GROUND")}
models = sorted(name for name in os.listdir(args.views) if name.endswith(".lib"))
result(len(models) == 4, "timing models", f"{len(models)} of 4: {', '.join(models)}")
for name in models:
    library = name[:-4]
    listing = os.path.join(work, f"{library}.pins")
    script = os.path.join(work, f"read_{library}.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_liberty {os.path.join(args.views, name)}
set stream [open {listing} w]
set ports [[get_lib_cells {library}/{BLOCK}] liberty_port_iterator]
while {{[$ports has_next]}} {{
  set port [$ports next]
  if {{[$port is_pwr_gnd]}} continue
  if {{[$port is_bus]}} {{
    set members [$port member_iterator]
    while {{[$members has_next]}} {{
      puts $stream [get_name [$members next]]
    }}
    $members finish
  }} else {{
    puts $stream [get_name $port]
  }}
}}
$ports finish
close $stream
""")
    run = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True)
    messages = [line.strip() for line in (run.stdout + run.stderr).splitlines()
                if line.startswith(("[ERROR", "[WARNING", "Error"))]
    if run.returncode:
        messages.append(f"exit status {run.returncode}")
    result(not messages, f"read_liberty {name}", f"{len(messages)} messages {first(messages, 3)}")
    pins = set()
    if os.path.exists(listing):
        with open(listing) as stream:
            pins = set(stream.read().split())
    result(pins == signals, "  pins against the database",
           f"{len(pins)} pins; missing {len(signals - pins)} {first(signals - pins)}; "
           f"extra {len(pins - signals)} {first(pins - signals)}")

finish()
