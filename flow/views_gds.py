# ----------------------------------------------------------------------------
# views_gds.py
# GDS of the block read back against its LEF abstract
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_results import Results, first  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
parser.add_argument("--out", required=True, help="result file")
args = parser.parse_args()
results = Results("gds", args.out)
result = results.result
finish = results.finish


# ============================================================================
# Abstract
# ============================================================================

macro, size, pins = None, None, {}
pin, layer, in_port = None, None, False
with open(args.lef) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and words[0] == "END" and len(words) == 1:
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            pins[pin].append((layer, *map(float, words[1:5])))
result(macro is not None and size is not None and pins, "abstract",
       f"macro {macro}, {len(pins)} pins, {sum(len(shapes) for shapes in pins.values())} pin shapes")
if macro is None or size is None:
    finish()

# Layer numbers from the technology's LEF and DEF map, such as 'M4.PIN : 40/251'
with open(args.lyt) as stream:
    layer_map = dict((name, (int(number), int(datatype)))
                     for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read()))

# ============================================================================
# Layout
# ============================================================================

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [macro], "top cell", f"{', '.join(tops)}")
if macro not in tops:
    finish()
top = layout.cell(macro)
dbu = layout.dbu


def index(name):
    number, datatype = layer_map[name]
    found = layout.find_layer(number, datatype)
    return found


# Outline against the abstract's size
outline = index("DIEAREA")
boxes = [shape.bbox() for shape in top.shapes(outline).each()] if outline is not None else []
expected = kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
result(len(boxes) == 1 and boxes[0] == expected, "outline",
       f"{len(boxes)} die area boxes, {boxes[0] if boxes else 'none'} against {expected} in {dbu} um units")
extent = top.bbox()
result(expected.contains(extent.p1) and expected.contains(extent.p2), "  layout within the outline", f"{extent}")

# Every pin of the abstract by its label and its pin shape, and no other label
labels = {}
pin_shapes = {}
for name, (number, datatype) in layer_map.items():
    found = layout.find_layer(number, datatype)
    if found is None:
        continue
    if name.endswith(".LABEL"):
        for shape in top.shapes(found).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name[:-6], shape.text_pos))
    elif name.endswith(".PIN"):
        pin_shapes[name[:-4]] = kdb.Region(top.shapes(found))

unlabelled, misplaced, no_shape = [], [], []
for name, shapes in pins.items():
    if name not in labels:
        unlabelled.append(name)
        continue
    boxes = [(layer, kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
             for layer, x0, y0, x1, y1 in shapes]
    if not any(layer == label_layer and box.contains(position)
               for label_layer, position in labels[name] for layer, box in boxes):
        misplaced.append(name)
    for layer, box in boxes:
        drawn = pin_shapes.get(layer, kdb.Region())
        if not (kdb.Region(box) - drawn).is_empty():
            no_shape.append(name)
            break
extra = set(labels) - set(pins)
result(not unlabelled and not extra, "pin labels",
       f"{len(labels)} names; without a label {len(unlabelled)} {first(unlabelled)}; "
       f"not in the abstract {len(extra)} {first(extra)}")
result(not misplaced, "  label on the pin", f"{len(misplaced)} labels off their pin's shape and layer {first(misplaced)}")
result(not no_shape, "  pin shapes", f"{len(no_shape)} pins whose abstract shape is not drawn on the pin layer {first(no_shape)}")

finish()
