#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Scan shift simulation of the netlist under Icarus
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CHAINS         = 32
CLOCKS         = ("clk", "reg_clk")
RESET_CYCLES   = 4
PATTERN_CYCLES = 256
MIN_OVERLAP    = 128

KIT_LIBS         = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIB_GROUPS       = ("AO", "INVBUF", "OA", "SIMPLE")
VT_NAMES         = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CLOCK_GATE_MODEL = ROOT / "tests" / "reset_x" / "ICGx2_ASAP7_75t_L.sv"
MACRO_MODELS     = ROOT / "rtl" / "models"


class RunError(Exception):
    pass


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise RunError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise RunError(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(/\*.*?\*/|//[^\n]*)|(\S)",
                   re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")
DIRECTIONS = ("input", "output", "inout")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise RunError("netlist ends inside a module")
        if expected is not None and value != expected:
            raise RunError(f"netlist parse error: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise RunError(f"netlist parse error: expected a number, found '{value}'")
        return int(value)

    def connection(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result += self.connection(module)
                if self.take() == "}":
                    return result
        self.take()
        if kind == "num":
            return [f"const:{value}"]
        if kind != "id":
            raise RunError(f"netlist parse error: unexpected '{value}' in a connection")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take()
        msb = lsb = self.number()
        if self.peek()[1] == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        if msb == lsb:
            return [f"{value}[{msb}]"]
        return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]

    def module(self):
        self.take("module")
        module = Netlist(self.take())
        while self.take() != ";":
            pass
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module

            # Declarations
            if value in DIRECTIONS + ("wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                bounds = None
                if self.peek()[1] == "[":
                    self.take()
                    msb = self.number()
                    self.take(":")
                    bounds = (msb, self.number())
                    self.take("]")
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if value in DIRECTIONS:
                        module.ports[name] = value
                    if self.take() == ";":
                        break

            # Continuous assignments
            elif value == "assign":
                self.take()
                left = self.connection(module)
                self.take("=")
                right = self.connection(module)
                self.take(";")
                if len(left) != len(right):
                    raise RunError("netlist parse error: assign of unequal widths")
                module.assigns += list(zip(left, right))

            # Cell instances with named connections
            elif kind == "id":
                master = self.take()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.connection(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)
            else:
                raise RunError(f"netlist parse error: unexpected '{value}'")


def read_netlist(path, top):
    reader = Reader(path.read_text())
    modules = {}
    while reader.peek()[0] != "end":
        if reader.peek()[1] != "module":
            raise RunError(f"netlist parse error: '{reader.peek()[1]}' outside a module")
        module = reader.module()
        modules[module.name] = module
    if top not in modules:
        raise RunError(f"no module {top} in {path}")
    if len(modules) > 1:
        raise RunError(f"{path} is not flat, it defines {', '.join(sorted(modules))}")
    return modules[top]


# ============================================================================
# Cell models
# ============================================================================

MODULE      = re.compile(r"^module\s+(\w+)\((.*?)\);\n(.*?)^endmodule\n", re.S | re.M)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
ASSIGN      = re.compile(r"assign\s+(\w+)\s*=\s*([^;]+);")
CONSTANT    = re.compile(r"\b1'[bh]([01])\b")
NAME        = re.compile(r"[A-Za-z_]\w*")
KEYWORDS    = {"always", "posedge", "negedge", "or", "if", "else", "begin", "end"}
MAX_INPUTS  = 6


def model_pins(text):
    models = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        models[name] = {pin: direction for direction, pin in DECLARATION.findall(body)}
    return models


def evaluate(assigns, signal, values, depth=0):
    # True is -1, so that Python's ~ & ^ | act as Verilog's on single bits
    if signal in values:
        return values[signal]
    if signal not in assigns or depth > len(assigns):
        raise KeyError(signal)
    expression = CONSTANT.sub(lambda match: "(-1)" if match.group(1) == "1" else "0", assigns[signal])
    if not re.fullmatch(r"[\w\s()~&|^-]+", expression):
        raise KeyError(signal)
    scope = {name: evaluate(assigns, name, values, depth + 1) for name in set(NAME.findall(expression))}
    values[signal] = eval(expression, {"__builtins__": {}}, scope)
    return values[signal]


def support(assigns, signal, leaves, seen=None):
    seen = set() if seen is None else seen
    if signal in leaves:
        return {signal}
    if signal in seen or signal not in assigns:
        raise KeyError(signal)
    seen.add(signal)
    result = set()
    for name in NAME.findall(CONSTANT.sub("", assigns[signal])):
        result |= support(assigns, name, leaves, seen)
    return result


def repeaters(cell_text):
    # Buffers and inverters, found from their functions rather than their names
    found = {}
    for name, _, body in MODULE.findall(cell_text):
        pins = DECLARATION.findall(body)
        inputs = [pin for direction, pin in pins if direction == "input"]
        outputs = [pin for direction, pin in pins if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or "always" in body:
            continue
        assigns = dict(ASSIGN.findall(body))
        try:
            table = [evaluate(assigns, outputs[0], {inputs[0]: value}) for value in (0, -1)]
        except KeyError:
            continue
        if table == [0, -1]:
            found[name] = ("buffer", inputs[0], outputs[0])
        elif table == [-1, 0]:
            found[name] = ("inverter", inputs[0], outputs[0])
    return found


def table_rows(size, output_of):
    # Prime cubes only, so that an unknown input makes the output unknown
    # exactly where the Liberty function depends on it
    memo = {}

    def value(pattern):
        if pattern not in memo:
            if "?" in pattern:
                index = pattern.index("?")
                low = value(pattern[:index] + "0" + pattern[index + 1:])
                high = value(pattern[:index] + "1" + pattern[index + 1:])
                memo[pattern] = low if low == high else None
            else:
                memo[pattern] = output_of(pattern)
        return memo[pattern]

    rows = []
    for number in range(3 ** size):
        digits = []
        for _ in range(size):
            digits.append("01?"[number % 3])
            number //= 3
        pattern = "".join(digits)
        result = value(pattern)
        if result is None:
            continue
        wider = [pattern[:index] + "?" + pattern[index + 1:] for index in range(size) if pattern[index] != "?"]
        if all(value(other) is None for other in wider):
            rows.append(f"    {' '.join(pattern)} : {result};")
    return rows


def compact_models(cell_text, masters):
    # Every cell output and flop input becomes one table primitive, because
    # Icarus schedules each operator of a Liberty expression as its own event
    # and the operator form runs about twice as long
    primitives = []
    modules = []
    for match in MODULE.finditer(cell_text):
        name, header, body = match.groups()
        if name not in masters:
            continue
        pins = {pin: direction for direction, pin in DECLARATION.findall(body)}
        registers = re.findall(r"^\s*reg\s+(\w+);", body, re.M)
        assigns = dict(ASSIGN.findall(body))
        processes = re.findall(r"^  always .*?(?=^  \S|\Z)", body, re.S | re.M)
        leaves = set(registers) | {pin for pin, direction in pins.items() if direction == "input"}
        needed = [pin for pin, direction in pins.items() if direction == "output"]
        for process in processes:
            for signal in NAME.findall(CONSTANT.sub("", process)):
                if signal not in KEYWORDS | leaves and signal not in needed:
                    needed.append(signal)

        lines = [f"module {name}({header});"]
        lines += [f"  {direction} {pin};" for pin, direction in pins.items()]
        lines += [f"  reg {register};" for register in registers]
        lines += [f"  wire {signal};" for signal in needed if signal not in pins]
        tables = []
        try:
            for signal in needed:
                inputs = sorted(support(assigns, signal, leaves))
                if assigns.get(signal) in leaves:
                    lines.append(f"  assign {signal} = {assigns[signal]};")
                    continue
                if not inputs:
                    lines.append(f"  assign {signal} = 1'b{1 if evaluate(assigns, signal, {}) else 0};")
                    continue
                if len(inputs) > MAX_INPUTS:
                    raise KeyError(signal)

                def output_of(pattern, signal=signal, inputs=inputs):
                    values = {pin: -int(bit) for pin, bit in zip(inputs, pattern)}
                    return 1 if evaluate(assigns, signal, values) else 0

                primitive = f"{name}__{signal.strip('_')}"
                tables.append(f"primitive {primitive} (out, {', '.join(inputs)});")
                tables.append("  output out;")
                tables.append(f"  input {', '.join(inputs)};")
                tables.append("  table")
                tables += table_rows(len(inputs), output_of)
                tables.append("  endtable")
                tables.append("endprimitive")
                tables.append("")
                lines.append(f"  {primitive} u_{signal.strip('_')} ({signal}, {', '.join(inputs)});")
        except KeyError:
            modules.append(match.group(0))
            continue
        primitives += tables
        lines += ["  " + process.strip() for process in processes]
        lines.append("endmodule")
        modules.append("\n".join(lines) + "\n")
    return "\n".join(primitives) + "\n" + "\n".join(modules)


def build_models(netlist, work):
    masters = {master for master, _ in netlist.instances.values()}
    connected = {master for master, pins in netlist.instances.values() if pins}
    macros = {path.stem: path for path in MACRO_MODELS.glob("*.sv")}

    # Liberty files of each threshold flavour in use
    flavours = set()
    for master in connected - set(macros):
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in VT_NAMES:
            raise RunError(f"no Liberty flavour known for {master}")
        flavours.add(VT_NAMES[match.group(1)])
    libraries = []
    for flavour in sorted(flavours):
        for group in LIB_GROUPS:
            found = sorted(KIT_LIBS.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
            if not found:
                raise RunError(f"no {group} {flavour} SS Liberty file in {KIT_LIBS}")
            libraries.append(found[-1])
        sequential = KIT_LIBS / f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib"
        if not sequential.exists():
            raise RunError(f"{sequential} missing")
        libraries.append(sequential)

    # Behavioural cells from the Liberty functions
    liberty_cells = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"opt_clean; write_verilog -noattr {liberty_cells}"
    result = run(["yosys", "-q", "-p", script], work / "yosys.log", 600)
    if result.returncode != 0 or not liberty_cells.exists():
        raise RunError(f"yosys could not build the cell models, see {work / 'yosys.log'}")
    cell_text = liberty_cells.read_text()
    models = model_pins(cell_text)
    cells = work / "cells.v"
    cells.write_text(compact_models(cell_text, masters))
    sources = [cells]

    # Clock gates from the project model, one copy per master
    if not CLOCK_GATE_MODEL.exists():
        raise RunError(f"{CLOCK_GATE_MODEL} missing")
    gate_text = CLOCK_GATE_MODEL.read_text()
    gates = set()
    for master in sorted(masters - set(models)):
        if master in macros:
            models.update(model_pins(macros[master].read_text()))
            sources.append(macros[master])
        elif master.startswith("ICG"):
            text = re.sub(r"\bmodule\s+ICGx2_ASAP7_75t_L\b", f"module {master}", gate_text)
            path = work / f"{master}.sv"
            path.write_text(text)
            models.update(model_pins(text))
            sources.append(path)
            gates.add(master)

        # Tap and fill cells have no pins and no Liberty view
        elif master not in connected:
            path = work / f"{master}.v"
            path.write_text(f"module {master};\nendmodule\n")
            models[master] = {}
            sources.append(path)
        else:
            raise RunError(f"no simulation model for {master}")
    return sources, models, repeaters(cell_text), gates


# ============================================================================
# Chain trace
# ============================================================================

class Design:
    def __init__(self, netlist, models, repeaters, gates):
        self.netlist = netlist
        self.models = models
        self.repeaters = repeaters
        self.gates = gates
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            directions = models[master]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise RunError(f"{name}: {master} has no pin {pin}")
                for bit in bits:
                    if directions[pin] == "output":
                        self.drivers[bit].append((name, pin))
                    else:
                        self.loads[bit].append((name, pin))
        for left, right in netlist.assigns:
            self.loads[right].append(("assign", left))
            self.drivers[left].append(("assign", right))
        self.inputs = set()
        self.outputs = set()
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                (self.inputs if direction == "input" else self.outputs).add(bit)
        self.clock_memo = {}

    def is_scan_flop(self, master):
        pins = self.models.get(master, {})
        return "SI" in pins and pins.get("QN") == "output"

    def reached_from(self, net):
        # Scan inputs and scan outputs behind a net, through buffers and inverters
        reached = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inversions = pending.pop()
            if current in self.outputs and current.startswith("scan_out["):
                reached.append(("port", current, inversions))
            for instance, pin in self.loads[current]:
                if instance == "assign":
                    following = [(pin, inversions)]
                else:
                    master, pins = self.netlist.instances[instance]
                    if pin == "SI" and self.is_scan_flop(master):
                        reached.append(("flop", instance, inversions))
                        continue
                    repeater = self.repeaters.get(master)
                    if not repeater or pin != repeater[1]:
                        continue
                    odd = 1 if repeater[0] == "inverter" else 0
                    following = [(bit, inversions + odd) for bit in pins.get(repeater[2], [])]
                for bit, count in following:
                    if bit not in seen:
                        seen.add(bit)
                        pending.append((bit, count))
        return reached

    def clock_port(self, net):
        # Back from a clock pin through buffers, inverters and clock gates
        path = []
        while net not in self.clock_memo:
            path.append(net)
            if net in self.inputs:
                self.clock_memo[net] = net
                break
            drivers = self.drivers[net]
            following = []
            if len(drivers) == 1:
                instance, pin = drivers[0]
                if instance == "assign":
                    following = [pin]
                else:
                    master, pins = self.netlist.instances[instance]
                    repeater = self.repeaters.get(master)
                    if master in self.gates and pin == "GCLK":
                        following = pins.get("CLK", [])
                    elif repeater and pin == repeater[2]:
                        following = pins.get(repeater[1], [])
            if len(following) != 1:
                self.clock_memo[net] = None
                break
            net = following[0]
        for step in path:
            self.clock_memo[step] = self.clock_memo[net]
        return self.clock_memo[net]

    def trace(self, chain):
        result = {"error": None, "flops": [], "clocks": set(), "inverted": None}
        net = f"scan_in[{chain}]"
        if net not in self.inputs:
            result["error"] = f"no input port {net}"
            return result
        inversions = 0
        while True:
            reached = self.reached_from(net)
            if not reached:
                result["error"] = f"broken after {result['flops'][-1] if result['flops'] else net}"
                return result
            if len(reached) > 1:
                result["error"] = f"forks at {net} into {', '.join(name for _, name, _ in reached[:3])}"
                return result
            kind, name, odd = reached[0]
            inversions += odd
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    result["error"] = f"ends at {name}"
                result["inverted"] = inversions % 2 == 1
                return result
            if name in result["flops"]:
                result["error"] = f"loops at {name}"
                return result
            result["flops"].append(name)
            _, pins = self.netlist.instances[name]
            clock = pins.get("CLK", [])
            result["clocks"].add(self.clock_port(clock[0]) if len(clock) == 1 else None)
            shift_out = pins.get("QN", [])
            if len(shift_out) != 1:
                result["error"] = f"{name} has no QN net"
                return result
            net = shift_out[0]
            inversions += 1


# ============================================================================
# Flow report
# ============================================================================

def read_report(path):
    if not path.exists():
        raise RunError(f"chain report {path} missing")
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*chain\s+(\d+)\s+(\d+)\s+flops\s*", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif line.strip() and not re.fullmatch(r"\s*longest over shortest\s+[\d.]+\s*", line):
            raise RunError(f"unparsed line in {path}: {line.strip()}")
    if sorted(lengths) != list(range(CHAINS)):
        raise RunError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# ============================================================================
# Shift check
# ============================================================================

def delays(pattern, captured, chain):
    # Every delay at which scan_out repeats scan_in, in either polarity
    sent = "".join(str((word >> chain) & 1) for word in pattern)
    flipped = sent.translate(str.maketrans("01", "10"))
    seen = "".join(line[CHAINS - 1 - chain] for line in captured)
    matches = []
    for delay in range(len(sent) - MIN_OVERLAP + 1):
        tail = seen[delay:]
        if tail == sent[:len(tail)]:
            matches.append((delay, False))
        if tail == flipped[:len(tail)]:
            matches.append((delay, True))
    return matches


def check(args):
    started = time.monotonic()
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Netlist and flow report
    if not args.netlist.exists():
        raise RunError(f"netlist {args.netlist} missing")
    reported = read_report(args.chains_report)
    netlist = read_netlist(args.netlist, "rau")
    print(f"read {args.netlist}: {len(netlist.instances)} instances")

    # Chains as stitched
    sources, models, cell_repeaters, gates = build_models(netlist, work)
    design = Design(netlist, models, cell_repeaters, gates)
    traces = [design.trace(chain) for chain in range(CHAINS)]
    scan_flops = sum(1 for master, _ in netlist.instances.values() if design.is_scan_flop(master))
    in_chains = sum(len(trace["flops"]) for trace in traces if not trace["error"])
    domains = []
    register_chains = 0
    for chain, trace in enumerate(traces):
        domains.append(next(iter(trace["clocks"])) if len(trace["clocks"]) == 1 else None)
        if domains[chain] == "reg_clk":
            register_chains |= 1 << chain

    # Pattern
    longest = max(list(reported.values()) + [len(trace["flops"]) for trace in traces])
    cycles = longest + PATTERN_CYCLES
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = work / "pattern.hex"
    capture_file = work / "capture.txt"
    pattern_file.write_text("".join(f"{word:08x}\n" for word in pattern))

    # Build
    image = work / "rau_scan_shift_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "rau_scan_shift_tb", "-o", str(image),
               f"-Prau_scan_shift_tb.CYCLES={cycles}",
               f"-Prau_scan_shift_tb.RESET_CYCLES={RESET_CYCLES}",
               f"-Prau_scan_shift_tb.REG_CLK_CHAINS=32'h{register_chains:08x}",
               str(HERE / "rau_scan_shift_tb.sv"), str(args.netlist)] + [str(path) for path in sources]
    build = run(command, work / "build.log", args.timeout)
    if build.returncode != 0 or not image.exists():
        print(build.stdout + build.stderr)
        raise RunError(f"iverilog failed, see {work / 'build.log'}")
    built = time.monotonic()

    # Simulate
    simulation = run(["vvp", "-n", str(image), f"+pattern={pattern_file}", f"+capture={capture_file}"],
                     work / "simulation.log", args.timeout)
    if simulation.returncode != 0:
        raise RunError(f"vvp exited with {simulation.returncode}, see {work / 'simulation.log'}")
    if f"SHIFTED {cycles} cycles" not in simulation.stdout or not capture_file.exists():
        raise RunError(f"simulation did not finish, see {work / 'simulation.log'}")
    captured = capture_file.read_text().split()
    if len(captured) != cycles or any(len(line) != CHAINS for line in captured):
        raise RunError(f"capture file {capture_file} is incomplete")
    simulated = time.monotonic()

    # Verdict per chain
    failures = []
    print(f"{'chain':>5}  {'clock':<8}{'report':>7}{'traced':>7}{'delay':>7}  {'inverted':<9}result")
    for chain, trace in enumerate(traces):
        matches = delays(pattern, captured, chain)
        problems = []
        if trace["error"]:
            problems.append(trace["error"])
        elif len(trace["flops"]) != reported[chain]:
            problems.append(f"{len(trace['flops'])} flops traced, {reported[chain]} reported")
        if trace["clocks"] and domains[chain] not in CLOCKS:
            problems.append("clocked from " + ", ".join(sorted(str(clock) for clock in trace["clocks"])))
        if not matches:
            problems.append("pattern not seen at scan_out")
        elif len(matches) > 1:
            problems.append(f"pattern seen at {len(matches)} delays")
        else:
            delay, inverted = matches[0]
            if delay != reported[chain]:
                problems.append(f"delay {delay} cycles, {reported[chain]} reported")
            if trace["inverted"] is not None and inverted != trace["inverted"]:
                problems.append("polarity differs from the chain's inversions")

        traced = "-" if trace["error"] else str(len(trace["flops"]))
        delay = str(matches[0][0]) if len(matches) == 1 else "-"
        inverted = ("yes" if matches[0][1] else "no") if len(matches) == 1 else "-"
        verdict = "FAIL " + ", ".join(problems) if problems else "pass"
        print(f"{chain:>5}  {str(domains[chain]):<8}{reported[chain]:>7}{traced:>7}{delay:>7}  {inverted:<9}{verdict}")
        if problems:
            failures.append(f"chain {chain} " + ", ".join(problems))

    # Every scan flop belongs to a chain
    if not any(trace["error"] for trace in traces) and in_chains != scan_flops:
        failures.append(f"{scan_flops - in_chains} of {scan_flops} scan flops are in no chain")
    print(f"{scan_flops} scan flops, {in_chains} in whole chains, {cycles} shift cycles")
    print(f"build {built - started:.0f} s, simulation {simulated - built:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Icarus scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "rau" / "final.v", help="flat netlist")
    parser.add_argument("--chains-report", type=Path, default=ROOT / "build" / "rau" / "reports" / "scan_chains.txt",
                        help="chain lengths written by the flow")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift", help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    parser.add_argument("--timeout", type=int, default=1200, help="limit in seconds for each tool")
    args = parser.parse_args()

    # A run that cannot finish exits with 2, so that a planted fault is told apart from a broken run
    try:
        failures = check(args)
    except RunError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 2
    if failures:
        print(f"SCAN SHIFT FAIL: {'; '.join(failures)}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
