# ----------------------------------------------------------------------------
# check_vt_mix.py
# Threshold voltage mix of the placed instances
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = "rau"
SLVT_LIMIT = 35.0

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"build/{BLOCK}/final.odb")
parser.add_argument("--build", default=f"build/{BLOCK}", help="folder of the flow's reports")
parser.add_argument("--report", help="report file, by default reports/vt_mix.txt in the build folder")
args = parser.parse_args()
os.chdir(ROOT)

lines = []


def finish(passed, reason=""):
    lines.append("VT MIX PASS" if passed else f"VT MIX FAIL: {reason}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    report = args.report or os.path.join(args.build, "reports", "vt_mix.txt")
    try:
        os.makedirs(os.path.dirname(report), exist_ok=True)
        with open(report, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"error: report not written: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    finish(False, f"stopped by {kind.__name__}: {value}")


sys.excepthook = crashed

# ============================================================================
# Database
# ============================================================================

if not os.path.exists(args.odb):
    finish(False, f"{args.odb} not found")
db = odb.read_db(odb.dbDatabase.create(), args.odb)
block = db.getChip().getBlock() if db and db.getChip() else None
if block is None:
    finish(False, f"{args.odb} holds no block")

# ============================================================================
# Counts by flavour
# ============================================================================

flavour = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "SRAM": 0}
apart = {"macros": 0, "taps": 0, "fill": 0}
unknown = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        apart["macros"] += 1
    elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        apart["taps"] += 1
    elif master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        apart["fill"] += 1
    else:
        found = flavour.search(name)
        if found:
            counts[names[found.group(1)]] += 1
        else:
            unknown[name] = unknown.get(name, 0) + 1

cells = sum(counts.values()) + sum(unknown.values())

# ============================================================================
# Table
# ============================================================================

lines.append(f"Threshold voltage mix of {BLOCK}, {args.odb}")
lines.append("Percentages are of the standard cells that carry logic: every instance except macros, taps and fill.")
lines.append("")
lines.append(f"{'flavour':<10} {'instances':>10} {'share':>8}")
lines.append("-" * 30)
for key, count in counts.items():
    share = 100.0 * count / cells if cells else 0.0
    lines.append(f"{key:<10} {count:>10} {share:>7.2f}%")
if unknown:
    lines.append(f"{'unknown':<10} {sum(unknown.values()):>10} {100.0 * sum(unknown.values()) / cells:>7.2f}%")
lines.append("-" * 30)
lines.append(f"{'total':<10} {cells:>10}")
lines.append("")
lines.append("Listed apart, outside the total:")
for key, count in apart.items():
    lines.append(f"{key:<10} {count:>10}")
lines.append("")

slvt = 100.0 * counts["SLVT"] / cells if cells else 0.0
lines.append(f"SLVT {counts['SLVT']} of {cells} standard cells = {slvt:.2f}%, limit {SLVT_LIMIT:.0f}%")
if unknown:
    lines.append("masters without a flavour suffix: " + " ".join(sorted(unknown)[:8]))

if cells == 0:
    finish(False, "no standard cells")
if unknown:
    finish(False, f"{sum(unknown.values())} instances of unknown flavour")
if slvt > SLVT_LIMIT:
    finish(False, f"SLVT {slvt:.2f}% above {SLVT_LIMIT:.0f}%")
finish(True)
