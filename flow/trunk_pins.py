# ----------------------------------------------------------------------------
# trunk_pins.py
# Trunk pin windows against supply stacks and neighbours
# ----------------------------------------------------------------------------

# Reads a trunk stage's database (trunk.odb, after both rounds) with the
# round reports and the second round's violation report, and writes, for the
# kept and the unkept trunk nets, the kinds of cell on each net, the gap from
# each pin window to the nearest supply shape below the trunk layers and to
# the nearest window of another trunk net, and the obstruction that each of
# the second round's violations meets. Run with openroad -python.

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "flow", "lib"))
from clock_network import ClockNetwork  # noqa: E402
from script_messages import stop_on_crash  # noqa: E402
from trunk_windows import pin_windows  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build folder of a run past the trunk stage")
parser.add_argument("--report", required=True)
parser.add_argument("--access", type=float, default=0.6)
parser.add_argument("--window", type=float, default=0.1)
parser.add_argument("--near", type=float, default=0.1, help="gap counted as near, um")
parser.add_argument("--run", required=True, help="name of the run, for the title")
args = parser.parse_args()


stop_on_crash("trunk_pins: stopped by {kind}: {value}")


def fail(text):
    print(f"trunk_pins: {text}")
    sys.exit(1)


# ============================================================================
# Rounds
# ============================================================================

def left_nets(path):
    if not os.path.exists(path):
        fail(f"{path} missing")
    names = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("Clock trunk routed"):
        fail(f"{path}: not a trunk report")
    for line in lines[1:]:
        if line.startswith("  "):
            names.append(line.split()[0])
        elif not re.match(r"^[a-z0-9 -]+\s+[0-9.]+( um)?$", line):
            fail(f"{path}: unparsed line {line!r}")
    return set(names)


reports = os.path.join(args.build, "reports")
left_1 = left_nets(os.path.join(reports, "trunk.txt"))
left_2 = left_nets(os.path.join(reports, "trunk_2.txt"))
if not left_2 <= left_1:
    fail("a net left by round 2 was not left by round 1")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.path.join(args.build, "trunk.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
network = ClockNetwork(block)
if network.problems:
    fail("; ".join(network.problems))
trunk = {net.getName(): net for net in network.trunk_nets}
for name in left_1:
    if name not in trunk:
        fail(f"{name}: in the round reports but not a trunk net")


def group(name):
    if name in left_2:
        return "left"
    if name in left_1:
        return "kept 2"
    return "kept 1"


# ============================================================================
# Cells
# ============================================================================

def cell_kind(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if name.startswith("clock_trunk"):
        return "trunk buffer"
    if name.startswith("clock_tap_"):
        return "tap buffer"
    if name.startswith("clock_group_"):
        return "group driver"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"clkbuf_0_", name):
        return "leaf root"
    if name.startswith("clkbuf_"):
        return "leaf cluster"
    if inst.getMaster().isBlock():
        return "macro"
    if inst.getMaster().isSequential():
        return "register"
    return "other " + master.split("_")[0]


# ============================================================================
# Supply shapes below the trunk layers
# ============================================================================

# M2 rails run along every row and meet every window, so they are left out;
# M5 straps and the V2 to V4 stacks under them are counted apart
lowest = db_level = tech.getDB().getTech().findLayer("M6").getRoutingLevel()
BUCKET = round(2.0 * units)
supply = {"strap": defaultdict(list), "stack": defaultdict(list)}


def add_supply(kind, layer, x1, y1, x2, y2):
    level = layer.getRoutingLevel() if layer.getType() == "ROUTING" else None
    name = layer.getName()
    if layer.getType() == "ROUTING" and not 3 <= level < lowest:
        return
    if layer.getType() == "CUT" and name not in ("V2", "V3", "V4"):
        return
    if layer.getType() not in ("ROUTING", "CUT"):
        return
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            supply[kind][(bx, by)].append((x1, y1, x2, y2, name))


for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no {net_name} net")
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    add_supply("stack", part.getTechLayer(), part.xMin() + x, part.yMin() + y,
                               part.xMax() + x, part.yMax() + y)
            elif box.getTechLayer().getName() == "M5":
                add_supply("strap", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
if not supply["strap"] or not supply["stack"]:
    fail("no M5 straps or V2 to V4 stacks found")


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def nearest(index, rect, reach=3):
    best = None
    x1, y1, x2, y2 = rect
    for bx in range(x1 // BUCKET - reach, x2 // BUCKET + reach + 1):
        for by in range(y1 // BUCKET - reach, y2 // BUCKET + reach + 1):
            for other in index.get((bx, by), ()):
                distance = gap(rect, other)
                if best is None or distance < best:
                    best = distance
    return best


# ============================================================================
# Pin windows
# ============================================================================

access = round(args.access * units)
least = round(args.window * units)
pins = []
for name, net in trunk.items():
    for iterm in net.getITerms():
        pins.append((name, iterm.getInst(), iterm.getMTerm().getName(), iterm.getBBox()))
    for bterm in net.getBTerms():
        pins.append((name, None, bterm.getName(), bterm.getBBox()))
windows = pin_windows([pin[3] for pin in pins], access, least, None)
by_bucket = defaultdict(list)
for index, window in enumerate(windows):
    for bx in range(window[0] // BUCKET, window[2] // BUCKET + 1):
        for by in range(window[1] // BUCKET, window[3] // BUCKET + 1):
            by_bucket[(bx, by)].append(index)

far = 9.99
per_net = defaultdict(lambda: {"strap": far, "stack": far, "neighbour": far, "cell": far, "kinds": Counter(), "pins": 0})
per_pin = []
for index, (name, inst, pin, box) in enumerate(pins):
    window = windows[index]
    entry = per_net[name]
    entry["pins"] += 1
    entry["kinds"][cell_kind(inst) if inst else "port"] += 1
    record = {"strap": far, "stack": far, "neighbour": far, "cell": far}
    for kind in ("strap", "stack"):
        distance = nearest(supply[kind], window)
        if distance is not None:
            record[kind] = distance / units
    for bx in range(window[0] // BUCKET - 1, window[2] // BUCKET + 2):
        for by in range(window[1] // BUCKET - 1, window[3] // BUCKET + 2):
            for other in by_bucket.get((bx, by), ()):
                if pins[other][0] == name:
                    continue
                distance = gap(window, windows[other]) / units
                key = "cell" if inst is not None and pins[other][1] == inst else "neighbour"
                record[key] = min(record[key], distance)
    for key in record:
        entry[key] = min(entry[key], record[key])
    per_pin.append(record)

# ============================================================================
# Second round's violations
# ============================================================================

held_shapes = defaultdict(list)
for name, net in trunk.items():
    if group(name) != "kept 1":
        continue
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                parts = [(part.getTechLayer(), part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                         for part in via.getBoxes()]
            else:
                parts = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            for layer, x1, y1, x2, y2 in parts:
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() < lowest:
                    held_shapes[layer.getName()].append((x1, y1, x2, y2, name))

violation_path = os.path.join(reports, "trunk_violations_2.rpt")
if not os.path.exists(violation_path):
    fail(f"{violation_path} missing")
violations = []
with open(violation_path) as stream:
    lines = stream.read().splitlines()
index = 0
while index < len(lines):
    line = lines[index]
    if not line.startswith("violation type:"):
        fail(f"{violation_path}: unparsed line {line!r}")
    kind = line.split(":", 1)[1].strip()
    sources = lines[index + 1]
    match = re.match(r"\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", lines[index + 2])
    if "srcs:" not in sources or not match:
        fail(f"{violation_path}: unparsed violation at line {index + 1}")
    nets = [token[4:] for token in sources.split("srcs:", 1)[1].split() if token.startswith("net:")]
    bbox = tuple(round(float(value) * units) for value in match.groups()[:4])
    violations.append((kind, nets, "obstruction" in sources, bbox, match.group(5)))
    index += 3


def violation_cause(nets, obstructed, bbox, layer):
    supplies = [net for net in nets if net in ("VDD", "VSS")]
    trunk_nets = [net for net in nets if net in trunk]
    if supplies:
        return "supply strap" if layer == "M5" else "supply stack"
    if len(set(trunk_nets)) >= 2:
        return "two routed trunk nets"
    if obstructed:
        own = trunk_nets[0] if trunk_nets else None
        close = [shape for shape in held_shapes.get(layer, ())
                 if shape[4] != own and gap(bbox, shape[:4]) <= round(args.near * units)]
        return "held neighbour's wire" if close else "window edge"
    return "other"


pins_of = defaultdict(list)
for index, pin in enumerate(pins):
    pins_of[pin[0]].append(index)


def violation_pin(nets, bbox):
    best = None
    for net in nets:
        for index in pins_of.get(net, ()):
            distance = gap(bbox, windows[index])
            if best is None or distance < best[0]:
                best = (distance, index)
    return None if best is None else best[1]


def pin_setting(index):
    if index is None:
        return "no trunk pin"
    record = per_pin[index]
    strap = "on strap" if near(record["strap"]) else "clear of strap"
    other = "neighbour cell" if near(record["neighbour"]) else "no neighbour cell"
    return f"{strap}, {other}"


def near(value):
    return value <= args.near


violation_causes = Counter()
violation_settings = Counter()
net_causes = defaultdict(Counter)
for kind, nets, obstructed, bbox, layer in violations:
    cause = violation_cause(nets, obstructed, bbox, layer)
    violation_causes[(cause, kind, layer)] += 1
    violation_settings[(cause, pin_setting(violation_pin([net for net in nets if net in trunk], bbox)))] += 1
    for net in nets:
        if net in trunk:
            net_causes[net][cause] += 1

# ============================================================================
# Report
# ============================================================================

ORDER = ["supply strap", "supply stack", "held neighbour's wire", "two routed trunk nets", "window edge", "other"]


def net_cause(name):
    causes = net_causes.get(name)
    if not causes:
        return "no violation"
    return next(cause for cause in ORDER if causes[cause])


lines = [f"Trunk pin windows of {args.run}, trunk stage database after both rounds",
         "Written by flow/trunk_pins.py", ""]
groups = ["kept 1", "kept 2", "left"]
counts = Counter(group(name) for name in trunk)
lines.append("Table A. Trunk nets by round, with the share whose nearest pin window lies within "
             f"{args.near:.2f} um of a supply shape or another trunk net's window (full windows)")
lines.append(f"{'nets':<10} {'count':>6} {'M5 strap':>9} {'V2-V4 stack':>12} {'other cell':>11} {'own cell':>9} "
             f"{'median strap':>13} {'median other cell':>18}")
for name in groups:
    members = [per_net[net] for net in trunk if group(net) == name]
    if not members:
        continue

    def median(key):
        values = sorted(member[key] for member in members)
        return values[len(values) // 2]

    lines.append(f"{name:<10} {counts[name]:>6} {sum(near(m['strap']) for m in members):>9} "
                 f"{sum(near(m['stack']) for m in members):>12} {sum(near(m['neighbour']) for m in members):>11} "
                 f"{sum(near(m['cell']) for m in members):>9} {median('strap'):>10.3f} um {median('neighbour'):>15.3f} um")
lines.append("")

lines.append("Table B. Trunk nets by their driver's kind, kept in either round against left")
by_driver = defaultdict(Counter)
for name, net in trunk.items():
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    by_driver[cell_kind(driver) if driver else "port"][group(name)] += 1
lines.append(f"{'driver':<16} {'nets':>6} {'kept 1':>7} {'kept 2':>7} {'left':>6}")
for kind, count in sorted(by_driver.items(), key=lambda item: -sum(item[1].values())):
    lines.append(f"{kind:<16} {sum(count.values()):>6} {count['kept 1']:>7} {count['kept 2']:>7} {count['left']:>6}")
lines.append("")

lines.append("Table C. The second round's remaining violations by the obstruction they meet")
lines.append(f"{'obstruction':<24} {'type':<18} {'layer':<6} {'count':>6}")
for (cause, kind, layer), count in sorted(violation_causes.items(), key=lambda item: (ORDER.index(item[0][0]), item[0][2], item[0][1])):
    lines.append(f"{cause:<24} {kind:<18} {layer:<6} {count:>6}")
lines.append(f"{'all':<24} {'':<18} {'':<6} {len(violations):>6}")
lines.append("")

lines.append("Table C2. The same violations by the setting of the trunk pin whose window is nearest to them")
lines.append(f"{'obstruction':<24} {'pin window':<36} {'count':>6}")
for (cause, setting), count in sorted(violation_settings.items(), key=lambda item: (ORDER.index(item[0][0]), item[0][1])):
    lines.append(f"{cause:<24} {setting:<36} {count:>6}")
lines.append("")

lines.append("Table P. Trunk pins of each round's nets by setting")
pin_groups = defaultdict(Counter)
for index, pin in enumerate(pins):
    pin_groups[group(pin[0])][pin_setting(index)] += 1
settings = sorted({key for counter in pin_groups.values() for key in counter})
lines.append(f"{'nets':<10} " + " ".join(f"{setting:>34}" for setting in settings))
for name in groups:
    lines.append(f"{name:<10} " + " ".join(f"{pin_groups[name][setting]:>34}" for setting in settings))
lines.append("")

lines.append("Table D. Nets left by both rounds by cause (the first of the order below that any of its violations meets)")
left_causes = Counter(net_cause(name) for name in trunk if group(name) == "left")
for cause in ORDER + ["no violation"]:
    if left_causes[cause]:
        lines.append(f"{cause:<24} {left_causes[cause]:>6}")
lines.append(f"{'all':<24} {sum(left_causes.values()):>6}")
lines.append("")

lines.append("Table F. Trunk nets by pin count, and the share that both rounds left")
lines.append(f"{'pins':<10} {'nets':>6} {'left':>6} {'share':>7}")
by_pins = defaultdict(Counter)
for name in trunk:
    pins_on = per_net[name]["pins"]
    band = str(pins_on) if pins_on <= 4 else "5 to 8" if pins_on <= 8 else "9 or more"
    by_pins[band][group(name) == "left"] += 1
for band in ["2", "3", "4", "5 to 8", "9 or more"]:
    count = by_pins[band]
    total = count[True] + count[False]
    if total:
        lines.append(f"{band:<10} {total:>6} {count[True]:>6} {100.0 * count[True] / total:>6.1f}%")
lines.append("")

lines.append("Table E. Nets left by both rounds, cells on the net and nearest gaps in um")
lines.append(f"{'net':<64} {'cause':<22} {'strap':>6} {'other':>6} {'own':>6}  cells")
for name in sorted(trunk, key=lambda net: (net_cause(net), net)):
    if group(name) != "left":
        continue
    entry = per_net[name]
    cells = ", ".join(f"{count} {kind}" for kind, count in entry["kinds"].most_common())
    lines.append(f"{name:<64} {net_cause(name):<22} {entry['strap']:>6.3f} {entry['neighbour']:>6.3f} "
                 f"{entry['cell']:>6.3f}  {cells}")

with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:60]))
