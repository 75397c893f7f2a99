# ----------------------------------------------------------------------------
# check_floorplan_bad.py
# Placed database with a turned macro and a stray pin
# ----------------------------------------------------------------------------

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/rau/place.odb")
parser.add_argument("--out", default="build/fpcheck/bad.odb")
args = parser.parse_args()

db = odb.read_db(odb.dbDatabase.create(), args.odb)
block = db.getChip().getBlock()

# First operand store macro turned to R90
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64")
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus("LOCKED")
print(f"{macro.getName()} turned to {macro.getOrient()}")

# One lane request pin moved to the east edge, at the same height
pin = block.findBTerm("req_data[0]").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
y0, y1, width = box.yMin(), box.yMax(), box.xMax() - box.xMin()
die = block.getDieArea()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(block.findBTerm("req_data[0]"))
odb.dbBox.create(pin, layer, die.xMax() - width, y0, die.xMax(), y1)
pin.setPlacementStatus("PLACED")
print(f"req_data[0] moved to the east edge on {layer.getName()}")

os.makedirs(os.path.dirname(args.out), exist_ok=True)
odb.write_db(db, args.out)
print(f"written {args.out}")
