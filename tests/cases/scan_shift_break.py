#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_break.py
# Netlist copy with one scan flop bypassed
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, default=Path("build/rau/final.v"))
parser.add_argument("--out", type=Path, default=Path("build/scan_shift_fault/final.v"))
parser.add_argument("--chain", type=int, default=12)
parser.add_argument("--depth", type=int, default=100, help="flops back from the chain's scan output")
args = parser.parse_args()

text = args.netlist.read_text()

# Instances and the nets on their pins
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
instances = {}
driver = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    instances[name] = (master, pins, match)
    for pin in ("QN", "Y"):
        if pin in pins:
            driver[pins[pin]] = name

# Walk back from the scan output buffer through buffers to the flops
buffer = f"scan_out_buffer_{args.chain}"
if buffer not in instances:
    sys.exit(f"no instance {buffer} in {args.netlist}")
net = instances[buffer][1]["A"]
flops = []
while len(flops) < args.depth + 2:
    name = driver.get(net)
    if name is None:
        sys.exit(f"no driver found for {net}")
    master, pins, _ = instances[name]
    if master.startswith("SDF"):
        flops.append(name)
        net = pins["SI"]
    elif re.match(r"(BUF|HB)", master):
        net = pins["A"]
    else:
        sys.exit(f"chain {args.chain} reaches {master} {name}, not a scan flop or buffer")

# The flop at the given depth takes the shift input of the flop before it,
# so that one flop drops out of the chain and the chain's polarity flips
target, skipped = flops[args.depth], flops[args.depth + 1]
_, target_pins, target_match = instances[target]
bypass = instances[skipped][1]["SI"]
statement = target_match.group(0)
changed = re.sub(r"\.SI\s*\([^()]*\)", f".SI({bypass})", statement)
text = text[:target_match.start()] + changed + text[target_match.end():]

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"chain {args.chain}: {target.strip()} shifts from {bypass} instead of {target_pins['SI']}, "
      f"bypassing {skipped.strip()}")
print(f"written {args.out}")
