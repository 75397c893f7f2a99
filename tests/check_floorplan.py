# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = "rau"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"build/{BLOCK}/place.odb")
parser.add_argument("--build", default=f"build/{BLOCK}", help="folder of the flow's reports and kit copy")
args = parser.parse_args()
os.chdir(ROOT)

results = []


def check(name, passed, figure):
    results.append((name, bool(passed), figure))


def finish():
    print()
    for name, passed, figure in results:
        print(f"{name:<22} {'pass' if passed else 'FAIL':<5} {figure}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print("FLOORPLAN PASS" if failed == 0 else f"FLOORPLAN FAIL: {failed} checks failed")
    sys.exit(1 if failed else 0)


def read_text(path):
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        return stream.read()


# A crash fails the run with the checks done so far
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    check("script", False, f"stopped by {kind.__name__}: {value}")
    finish()


sys.excepthook = crashed


# Plain "set name value" lines of a Tcl file
def tcl_settings(text):
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", text or "", re.M):
        settings[name] = value.strip("{}").split()
    return settings


# ============================================================================
# Database and settings
# ============================================================================

if not os.path.exists(args.odb):
    check("database", False, f"{args.odb} not found")
    finish()
db = odb.read_db(odb.dbDatabase.create(), args.odb)
block = db.getChip().getBlock() if db and db.getChip() else None
if block is None:
    check("database", False, f"{args.odb} holds no block")
    finish()
print(f"database {args.odb}")

setup = tcl_settings(read_text(f"flow/{BLOCK}/setup.tcl"))
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]


def microns(value):
    return value / units


def setting(name, convert=float):
    try:
        return convert(setup[name][0])
    except (KeyError, IndexError, ValueError):
        check(f"setting {name}", False, f"not found in flow/{BLOCK}/setup.tcl")
        return None


# ============================================================================
# Outline and utilization
# ============================================================================

aspect = die.dy() / die.dx()
aspect_setting = setting("aspect_ratio")
check("outline", abs(aspect / 1.3 - 1) <= 0.02 and aspect_setting == 1.3,
      f"die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, height/width {aspect:.4f} "
      f"(core {core.dy() / core.dx():.4f}, setting {aspect_setting}), target 1.3 +-2%")

# Original cells only: taps, end caps and fill are not CORE, and the repair
# names its buffers after the step that added them
added = re.compile(r"^(place|input|output|split|wire|rebuffer|max_cap|max_length|load_slew|clone|gain|hold|fanout|scan_out_buffer_)\d+$")
cell_area = 0.0
added_area = 0.0
for inst in insts:
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    area = microns(master.getWidth()) * microns(master.getHeight())
    if added.match(inst.getName()):
        added_area += area
    else:
        cell_area += area
macro_area = sum(microns(m.getMaster().getWidth()) * microns(m.getMaster().getHeight()) for m in macros)
core_area = microns(core.dx()) * microns(core.dy())
utilization = 100 * (cell_area + macro_area) / core_area
check("utilization", 45 <= utilization <= 55,
      f"{utilization:.1f}% = ({cell_area:.0f} cells + {macro_area:.0f} macros) / {core_area:.0f} um2, "
      f"{added_area:.0f} um2 of repair buffers left out, target 45-55%")

outline = read_text(f"{args.build}/reports/floorplan_outline.txt")
reported = dict(re.findall(r"^(utilization|core area)\s+([\d.]+)", outline or "", re.M))
if len(reported) == 2:
    check("outline report", abs(float(reported["core area"]) - core_area) < 1 and 45 <= float(reported["utilization"]) <= 55,
          f"flow reports {reported['utilization']}% of {reported['core area']} um2 from the scan netlist")
else:
    check("outline report", False, f"{args.build}/reports/floorplan_outline.txt missing or unparsed")

# ============================================================================
# Macros
# ============================================================================

expected = {"fakeregfile_64x64": 4, "fakeram7_256x32": 2, "fakeram_256x128": 6, "fakeram7_64x256": 2}
counts = {name: sum(1 for m in macros if m.getMaster().getName() == name) for name in expected}
check("macro count", counts == expected and len(macros) == 14,
      f"{len(macros)} macros, " + " ".join(f"{name} {count}" for name, count in counts.items()))

orients = setup.get("macro_orients", [])
wrong = [f"{m.getName()} {m.getPlacementStatus()} {m.getOrient()}" for m in macros
         if m.getPlacementStatus() not in ("FIRM", "LOCKED") or m.getOrient() not in ("R0", "MY")]
check("macro orientation", not wrong and orients and set(orients) <= {"R0", "MY"},
      f"setting {{{' '.join(orients)}}}, " + ("all FIRM or LOCKED in R0 or MY" if not wrong else "; ".join(wrong)))

rows = list(block.getRows())
row_x = min(row.getOrigin()[0] for row in rows)
row_y = min(row.getOrigin()[1] for row in rows)
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
outside = [m.getName() for m in macros if m.getBBox().xMin() < core.xMin() or m.getBBox().yMin() < core.yMin()
           or m.getBBox().xMax() > core.xMax() or m.getBBox().yMax() > core.yMax()]
off_grid = [m.getName() for m in macros
            if (m.getBBox().xMin() - row_x) % site_width or (m.getBBox().yMin() - row_y) % row_height]
overlaps = [f"{a.getName()} / {b.getName()}" for i, a in enumerate(macros) for b in macros[i + 1:]
            if min(a.getBBox().xMax(), b.getBBox().xMax()) > max(a.getBBox().xMin(), b.getBBox().xMin())
            and min(a.getBBox().yMax(), b.getBBox().yMax()) > max(a.getBBox().yMin(), b.getBBox().yMin())]
check("macro placement", not outside and not off_grid and not overlaps,
      f"outside core {len(outside)}, overlaps {len(overlaps)}, off the {microns(site_width)} x {microns(row_height)} um grid "
      f"{len(off_grid)} {' '.join(outside + overlaps + off_grid)[:200]}")

# Standard cells whose box enters a macro's halo
halo_setting = setting("macro_halo")
halo = round((halo_setting or 0) * units)
cells = []
for inst in insts:
    if not inst.getMaster().isBlock():
        box = inst.getBBox()
        cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
intruders = []
for macro in macros:
    box = macro.getBBox()
    x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
    intruders += [name for left, bottom, right, top, name in cells if right > x0 and left < x1 and top > y0 and bottom < y1]
check("macro halo", halo_setting and not intruders,
      f"{len(intruders)} cells inside the {halo_setting} um halos {' '.join(intruders[:5])}")

# ============================================================================
# Macro regions
# ============================================================================

middle_x = (core.xMin() + core.xMax()) / 2
middle_y = (core.yMin() + core.yMax()) / 2
corner_x = 0.05 * core.dx()
corner_y = 0.05 * core.dy()


def bank(inst):
    found = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    return int(found.group(1)) if found else None


def half(inst):
    box = inst.getBBox()
    return "north" if box.yMin() >= middle_y else "south" if box.yMax() <= middle_y else "middle"


def corner(inst):
    box = inst.getBBox()
    east = core.xMax() - box.xMax() <= corner_x
    if east and core.yMax() - box.yMax() <= corner_y:
        return "north-east"
    if east and box.yMin() - core.yMin() <= corner_y:
        return "south-east"
    return "none"


def of(master, part):
    return [m for m in macros if m.getMaster().getName() == master and part in m.getName()]


print("macro regions")
context = of("fakeram_256x128", "u_context")
context_wrong = [m.getName() for m in context if half(m) != {0: "north", 1: "south"}.get(bank(m))]
for m in context:
    print(f"  lane context      bank {bank(m)} {half(m):<6} {m.getName()}")
check("lane context region", len(context) == 6 and not context_wrong,
      f"{len(context)} matched, bank 0 north and bank 1 south, {len(context_wrong)} misplaced")

record = of("fakeram7_256x32", "u_record")
for m in record:
    print(f"  contributor store bank {bank(m)} {half(m):<6} {m.getName()}")
check("contributor region", len(record) == 2 and sorted(half(m) for m in record) == ["north", "south"]
      and sorted(bank(m) for m in record) == [0, 1],
      f"{len(record)} matched, " + ", ".join(f"bank {bank(m)} {half(m)}" for m in record))

operand = of("fakeregfile_64x64", "")
operand_wrong = [m.getName() for m in operand if m.getBBox().xMin() < middle_x]
for m in operand:
    print(f"  operand store            {'east' if m.getBBox().xMin() >= middle_x else 'west':<6} {m.getName()}")
check("operand region", len(operand) == 4 and not operand_wrong,
      f"{len(operand)} matched, {len(operand_wrong)} outside the east half")

response = of("fakeram7_64x256", "u_response")
for m in response:
    print(f"  response buffer   bank {bank(m)} {corner(m):<6} {m.getName()}")
check("response region", len(response) == 2 and sorted(corner(m) for m in response) == ["north-east", "south-east"],
      f"{len(response)} matched, " + ", ".join(corner(m) for m in response) + " (within 5% of both core edges)")

# ============================================================================
# Pins
# ============================================================================

sides = [("west", ("req_", "res_")), ("east", ("rop_", "rsp_")), ("south", ("reg_", "rst_n", "clk")), ("north", ("scan_",))]
layers = {"west": set(setup.get("pin_layers_side", [])), "east": set(setup.get("pin_layers_side", [])),
          "south": set(setup.get("pin_layers_end", [])), "north": set(setup.get("pin_layers_end", []))}
layer_target = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}, "north": {"M5"}}


def pin_side(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
unplaced, wrong_side, wrong_layer, high_layer = [], [], [], []
centres = {}
for bterm in ports:
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE" for box in bpin.getBoxes()]
    if not boxes:
        unplaced.append(name)
        continue
    side = pin_side(boxes[0])
    target = next((edge for edge, prefixes in sides if name.startswith(prefixes)), "none")
    layer = boxes[0].getTechLayer().getName()
    centres[name] = ((boxes[0].xMin() + boxes[0].xMax()) / 2, (boxes[0].yMin() + boxes[0].yMax()) / 2)
    if side != target:
        wrong_side.append(f"{name} {side}")
    if layer not in layer_target.get(side, set()) or layer not in layers.get(side, set()):
        wrong_layer.append(f"{name} {layer}")
    if layer in ("M8", "M9"):
        high_layer.append(name)
check("pins placed", ports and not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} ports {' '.join(unplaced[:5])}")
check("pin sides", not wrong_side, f"{len(wrong_side)} off their edge {' '.join(wrong_side[:5])}")
check("pin layers", not wrong_layer and layers["west"] == {"M4", "M6"} and layers["south"] == {"M5"},
      f"{len(wrong_layer)} off M4/M6 (west, east) or M5 (south, north) {' '.join(wrong_layer[:5])}")

offset = abs(centres["clk"][0] - (die.xMin() + die.xMax()) / 2) / die.dx() if "clk" in centres else math.inf
check("clock pin", offset <= 0.10, f"clk {100 * offset:.1f}% of the south edge from its middle, limit 10%")

disordered = []
for bus, width in (("req_addr", 48), ("req_data", 32), ("res_data", 32)):
    lanes = [[centres.get(f"{bus}[{lane * width + bit}]", (0, math.nan))[1] for bit in range(width)] for lane in range(8)]
    if any(math.isnan(y) for lane in lanes for y in lane) or any(max(lanes[k]) >= min(lanes[k + 1]) for k in range(7)):
        disordered.append(bus)
check("lane order", not disordered, "req_addr, req_data, res_data lane 0 southmost" if not disordered
      else f"out of lane order: {' '.join(disordered)}")

# ============================================================================
# Routing layers
# ============================================================================

# Signal layers from set_routing_layers in the flow, a setup variable, or
# the block's own setting
flow_text = "".join(read_text(os.path.join(folder, name)) or ""
                    for folder, _, names in os.walk("flow") for name in names if name.endswith(".tcl"))
found = (re.search(r"set_routing_layers\b[^\n]*-signal\s+\{?\s*(M\d+)\s*-\s*(M\d+)", flow_text)
         or re.search(r"^set\s+(?:signal|routing|signal_routing)_layers\s+\{?\s*(M\d+)[\s-]+(M\d+)", flow_text, re.M))
top = db.getTech().findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
if found:
    low, high = found.group(1), found.group(2)
elif top:
    low, high = db.getTech().findRoutingLayer(max(block.getMinRoutingLayer(), 1)).getName(), top.getName()
else:
    low = high = None
check("signal layers", high and 1 <= int(low[1:]) <= int(high[1:]) <= 7,
      f"{low}-{high}, limit M1-M7" if high else "no signal routing-layer setting in flow/ or the database")
check("no pin on M8/M9", not high_layer, f"{len(high_layer)} signal pins on M8 or M9 {' '.join(high_layer[:5])}")

# ============================================================================
# Scan
# ============================================================================


# The clock port behind a clock pin, through clock gates, buffers and inverters
clock_nets = {}


def clock_port(iterm):
    net = iterm.getNet()
    path = []
    port = None
    while net is not None and len(path) < 64:
        if net.getId() in clock_nets:
            port = clock_nets[net.getId()]
            break
        path.append(net.getId())
        if net.getBTerms():
            port = net.getBTerms()[0].getName()
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        master = drivers[0].getInst().getMaster().getName() if drivers else ""
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
        net = drivers[0].getInst().findITerm(pin).getNet() if pin else None
    for net_id in path:
        clock_nets[net_id] = port
    return port


sequential = [inst for inst in insts if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and not inst.getMaster().getName().startswith("ICG")]
scan_flops = [inst for inst in sequential if inst.getMaster().getName().startswith("SDF")]
plain = [inst for inst in sequential if not inst.getMaster().getName().startswith("SDF")]
synchronizers = [inst for inst in plain if "reset" in inst.getName() and inst.findITerm("RESETN") is not None]
others = [inst for inst in plain if inst not in synchronizers]
print("scan exceptions (reset synchronizers with asynchronous clear)")
for inst in synchronizers:
    print(f"  {inst.getName():<40} {inst.getMaster().getName()}")
check("scan flops", scan_flops and not others,
      f"{len(scan_flops)} scan flops, {len(synchronizers)} reset synchronizer flops, {len(others)} other plain "
      f"{' '.join(inst.getName() for inst in others[:5])}")

domains = {}
for inst in scan_flops:
    port = clock_port(inst.findITerm("CLK"))
    domains[port] = domains.get(port, 0) + 1
chains = setting("scan_chains", int)
check("clock domains", set(domains) <= {"clk", "reg_clk"} and domains.get("reg_clk", 0) > 0,
      "scan flops by clock " + ", ".join(f"{port} {count}" for port, count in domains.items()))


# Scan flops along one chain from its scan_in port. Shift data may pass
# through buffers, so each step searches the buffer tree behind a net.
def walk(net):
    flops = []
    seen = set()
    while net is not None:
        reached, step, nxt = [net], 0, None
        while step < len(reached) and nxt is None:
            current = reached[step]
            step += 1
            if current.getId() in seen:
                return flops, False
            seen.add(current.getId())
            if any(bterm.getName().startswith("scan_out") for bterm in current.getBTerms()):
                return flops, True
            for term in current.getITerms():
                master = term.getInst().getMaster().getName()
                if term.getMTerm().getName() == "SI":
                    flops.append(term.getInst())
                    nxt = term.getInst().findITerm("QN").getNet()
                elif re.match(r"(BUF|HB)", master) and term.isInputSignal():
                    reached.append(term.getInst().findITerm("Y").getNet())
        net = nxt
    return flops, False


heads = [block.findBTerm(f"scan_in[{chain}]") for chain in range(32)]
walks = [walk(bterm.getNet()) if bterm and bterm.getNet() else ([], False) for bterm in heads]
if not any(flops for flops, _ in walks):
    print("note: chains not stitched at this stage")
    clocked = domains.get("clk", 0)
    shortest, longest = clocked // 31, -(-clocked // 31)
    check("scan chains", chains == 32 and shortest > 0 and longest <= 1.2 * shortest,
          f"not stitched, setting {chains} chains, clk {clocked} flops give 31 chains of {shortest} to {longest}, "
          f"reg_clk {domains.get('reg_clk', 0)} flops in one")
else:
    lengths = [len(flops) for flops, _ in walks]
    clocks = [{clock_port(flop.findITerm("CLK")) for flop in flops} for flops, _ in walks]
    ended = sum(1 for _, done in walks if done)
    core_lengths = lengths[:31] or [0]
    check("scan chains", ended == 32 and all(c == {"clk"} for c in clocks[:31]) and clocks[31] == {"reg_clk"}
          and min(core_lengths) > 0 and max(core_lengths) <= 1.2 * min(core_lengths) and sum(lengths) == len(scan_flops),
          f"{ended} of 32 reach scan_out, clk chains {min(core_lengths)} to {max(core_lengths)}, "
          f"reg_clk chain {lengths[31]}, {sum(lengths)} of {len(scan_flops)} flops")

# ============================================================================
# Placement padding
# ============================================================================

# Padding lives in the placer, not in the database, so the flow's settings
# are checked instead: the padded masters, the site count and its use
print("note: placement padding is not stored in the database, the flow settings are checked")
rules = tcl_settings(read_text(f"{args.build}/kit/rules.tcl"))
padded = set(rules.get("padded_masters", []))
sites = rules.get("padding_sites", ["?"])[0]
place_text = read_text("flow/lib/place.tcl") or ""
applied = re.search(r"set_placement_padding\s+-masters\s+\$padded_masters\s+-left\s+\$padding_sites\s+-right\s+\$padding_sites", place_text)
needed = set()
for master in {inst.getMaster().getName(): inst.getMaster() for inst in insts}.values():
    if master.getType() != "CORE":
        continue
    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    if signals >= 5 or master.getName().startswith(("SDF", "ICG")):
        needed.add(master.getName())
# The change order stage swaps placed cells to their SLVT or RVT twin, which
# has the same footprint: such a cell was placed, and padded, as its LVT twin
def placed_as(name):
    return re.sub(r"_ASAP7_75t_(SL|R)$", "_ASAP7_75t_L", name)
missing = sorted(name for name in needed if placed_as(name) not in padded)
check("padding", padded and sites == "1" and applied and not missing,
      f"{len(padded)} padded masters, {sites} site each side, "
      f"{'applied' if applied else 'not applied'} in flow/lib/place.tcl, {len(missing)} used masters missing {' '.join(missing[:5])}")

finish()
