#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 8 + ["cfg_clk"]
SHIFT_INPUTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "cfg_rst_n": 1}
PERIOD_NS = 10.0
CLOCK_OFFSET_NS = {"clk": 0.0, "cfg_clk": 3.0}
PATTERN_MARGIN = 64
SEED = 20261223

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_STORAGE = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"spare_m\d+_")


class CheckError(Exception):
    pass


# NETLIST PARSER

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)


def tokenize(text):
    result = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            result.append(("escaped", escaped))
        elif name is not None:
            result.append(("name", name))
        elif constant is not None:
            result.append(("constant", constant))
        elif number is not None:
            result.append(("number", number))
        elif symbol is not None:
            result.append(("symbol", symbol))
    return result


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("z", "x").replace("?", "x")
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}  # name -> (direction, [bit names], (msb, lsb) or None)
        self.ranges = {}
        self.instances = {}  # name -> (master, {pin: [nets]})
        self.assigns = []
        self.parent = {}
        self.parse(Path(path).read_text())

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep the port's name as the net's name
        if second.startswith("'") or second in self.port_bits:
            first, second = second, first
        self.parent[second] = first

    def parse(self, text):
        self.items = tokenize(text)
        self.position = 0
        modules = sum(1 for kind, value in self.items if kind == "name" and value == "module")
        if modules != 1:
            raise CheckError(f"{self.path}: {modules} modules, a flat netlist has one")
        self.port_bits = set()
        self.expect("module")
        self.top = self.identifier()
        self.skip_balanced("(", ")")
        self.expect(";")
        while True:
            kind, value = self.peek()
            if kind == "name" and value == "endmodule":
                break
            if kind == "name" and value in ("input", "output", "inout"):
                self.next()
                self.declaration(value)
            elif kind == "name" and value in ("wire", "tri", "supply0", "supply1"):
                self.next()
                self.declaration(None)
            elif kind == "name" and value == "assign":
                self.next()
                self.assignment()
            else:
                self.instance()
        for direction, bits, _ in self.ports.values():
            self.port_bits.update(bits)

    def peek(self):
        if self.position >= len(self.items):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.items[self.position]

    def next(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{found}' (token {self.position})")

    def identifier(self):
        kind, value = self.next()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: expected a name, found '{value}' (token {self.position})")
        return value

    def skip_balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            kind, value = self.next()
            if kind == "symbol" and value == opening:
                depth += 1
            elif kind == "symbol" and value == closing:
                depth -= 1

    def bus_range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.next()
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def declaration(self, direction):
        for keyword in ("wire", "reg", "logic", "signed"):
            if self.peek() == ("name", keyword):
                self.next()
        span = self.bus_range()
        while True:
            name = self.identifier()
            if span:
                msb, lsb = span
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                self.ranges[name] = bits
            else:
                bits = [name]
            if direction:
                self.ports[name] = (direction, bits, span)
            kind, value = self.next()
            if value == ";":
                return
            if value != ",":
                raise CheckError(f"{self.path}: bad declaration of {name}")

    def expression(self):
        kind, value = self.peek()
        if value == "{" and kind == "symbol":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                kind, value = self.next()
                if value == "}":
                    return bits
                if value != ",":
                    raise CheckError(f"{self.path}: bad concatenation (token {self.position})")
        if kind == "constant":
            self.next()
            return constant_bits(value)
        name = self.identifier()
        if self.peek() == ("symbol", "["):
            self.next()
            first = int(self.next()[1])
            if self.peek() == ("symbol", ":"):
                self.next()
                second = int(self.next()[1])
                self.expect("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            return list(self.ranges[name])
        return [name]

    def assignment(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        self.assigns.extend(zip(target, source))

    def instance(self):
        master = self.identifier()
        if self.peek() == ("symbol", "#"):
            self.next()
            self.skip_balanced("(", ")")
        name = self.identifier()
        self.expect("(")
        pins = {}
        if self.peek() != ("symbol", ")"):
            while True:
                kind, value = self.next()
                if value != ".":
                    raise CheckError(f"{self.path}: {name} connects by position, not by name")
                pin = self.identifier()
                self.expect("(")
                pins[pin] = [] if self.peek() == ("symbol", ")") else self.expression()
                self.expect(")")
                kind, value = self.next()
                if value == ")":
                    break
                if value != ",":
                    raise CheckError(f"{self.path}: bad connection list of {name}")
        else:
            self.next()
        self.expect(";")
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)


# CELL MODELS

DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?"
    r"(.*?)(?=;|\)\s*;|,\s*(?:input|output|inout)\b)",
    re.S,
)


def model_pins(paths):
    pins = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for direction, names in DECLARATION.findall(match.group(2)):
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        directions[name] = direction
            pins[match.group(1)] = directions
    return pins


LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBERTY_THRESHOLDS = ("RVT", "LVT", "SLVT")


def prepare_models(liberty_folder, work):
    liberty_folder = Path(liberty_folder)
    libraries = []
    for group in LIBERTY_GROUPS:
        for threshold in LIBERTY_THRESHOLDS:
            found = sorted(liberty_folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {threshold} typical Liberty in {liberty_folder}")
            libraries.append(found[-1])
    target = work / "models"
    target.mkdir(parents=True, exist_ok=True)
    cells = target / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], target / "yosys.log", 300, "yosys")
    return [cells]


# Yosys skips the clock gates, whose Liberty function is a state table, so their function is written
# here: a latch that is open while CLK is low and takes ENA or SE, and GCLK is CLK and the latch.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enabled;
    always @* if (!CLK) enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
"""


def missing_models(netlist, pins, path):
    # Clock gates, and physical cells (taps, fillers) that connect to nothing
    connected = {}
    for master, connections in netlist.instances.values():
        if master not in pins:
            connected[master] = connected.get(master, False) or bool(connections)
    text = []
    unknown = []
    for master, has_pins in sorted(connected.items()):
        if CLOCK_GATE.match(master):
            text.append(CLOCK_GATE_MODEL.format(name=master))
            pins[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif not has_pins:
            text.append(f"module {master};\nendmodule\n")
            pins[master] = {}
        else:
            unknown.append(master)
    if unknown:
        raise CheckError(f"no model for {len(unknown)} cells: {' '.join(unknown[:8])}")
    path.write_text("\n".join(text))
    return path


# CHAIN TRACE

class Design:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.pins = pins
        self.loads = {}
        self.drivers = {}
        for target, source in netlist.assigns:
            netlist.join(target, source)
        for name, (master, connections) in netlist.instances.items():
            directions = pins.get(master)
            if directions is None:
                raise CheckError(f"no model for {master}")
            for pin, nets in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{name} ({master}) has no pin {pin}")
                for net in nets:
                    if net.startswith("'"):
                        continue
                    net = netlist.find(net)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.output_ports = {}
        for port, (direction, bits, _) in netlist.ports.items():
            for bit in bits:
                if direction == "output":
                    self.output_ports.setdefault(netlist.find(bit), []).append(bit)
        self.clock_cache = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets:
            return None
        return None if nets[0].startswith("'") else self.netlist.find(nets[0])

    def single_output(self, instance):
        master = self.master(instance)
        outputs = [pin for pin, direction in self.pins[master].items() if direction == "output"]
        return self.net(instance, outputs[0]) if len(outputs) == 1 else None

    def scan_targets(self, net):
        # SI pins and output ports reached from a net through buffers and inverters, with the inversion
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif BUFFER.match(master):
                    pending.append((self.single_output(instance), inverted))
                elif INVERTER.match(master):
                    pending.append((self.single_output(instance), inverted ^ 1))
        return found

    def clock_source(self, instance):
        # Clock port that reaches a cell's CLK pin, through buffers, inverters and clock gates
        net = self.net(instance, "CLK")
        path = []
        for _ in range(256):
            if net is None:
                return None, f"{instance} has no clock"
            if net in self.clock_cache:
                source, problem = self.clock_cache[net]
                break
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                source, problem = net, None
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                source, problem = None, f"clock net {net} of {instance} has {len(drivers)} drivers"
                break
            driver, pin = drivers[0]
            master = self.master(driver)
            path.append(net)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(driver, "A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.net(driver, "CLK")
            else:
                source, problem = None, f"clock of {instance} comes from {driver} ({master})"
                break
        else:
            source, problem = None, f"clock of {instance} passes more than 256 cells"
        for step in path:
            self.clock_cache[step] = (source, problem)
        return source, problem


def trace_chain(design, index):
    netlist = design.netlist
    chain = {"index": index, "clock": CHAIN_CLOCKS[index], "flops": [], "inversions": 0, "problems": []}
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in netlist.port_bits or end not in netlist.port_bits:
        chain["problems"].append(f"port {start if start not in netlist.port_bits else end} missing")
        return chain
    net = netlist.find(start)
    chained = set()
    while True:
        targets = design.scan_targets(net)
        last = chain["flops"][-1] if chain["flops"] else start
        if not targets:
            chain["problems"].append(f"broken after {last}: its output reaches no SI pin and no scan_out")
            return chain
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:4])
            chain["problems"].append(f"forks after {last} into {len(targets)} scan inputs ({names})")
            return chain
        kind, name, inverted = targets[0]
        chain["inversions"] += inverted
        if kind == "port":
            if not chain["flops"]:
                chain["problems"].append(f"{start} reaches {name} through no flop")
            elif name != end:
                chain["problems"].append(f"ends at {name}, not {end}")
            return chain
        if name in chained:
            chain["problems"].append(f"loops back to {name}")
            return chain
        chained.add(name)
        chain["flops"].append(name)
        source, problem = design.clock_source(name)
        if problem:
            chain["problems"].append(problem)
            return chain
        if source != chain["clock"]:
            chain["problems"].append(f"{name} is on {source}, not {chain['clock']}")
            return chain
        chain["inversions"] += 1
        net = design.net(name, "QN")
        if net is None:
            chain["problems"].append(f"QN of {name} is open")
            return chain


def loop_note(design, flop):
    # Follow a flop that no chain reaches, to say whether it sits on a closed loop
    start = flop
    for _ in range(100000):
        net = design.net(flop, "QN")
        targets = [target for target in design.scan_targets(net) if target[0] == "flop"] if net else []
        if len(targets) != 1:
            return ""
        flop = targets[0][1]
        if flop == start:
            return f"; {start} sits on a closed loop of scan flops"
    return ""


# TESTBENCH

def write_testbench(netlist, chains, patterns, cycles, path):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    for port, (direction, bits, span) in sorted(netlist.ports.items()):
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            value = SHIFT_INPUTS.get(port, 0)
            lines.append(f"    reg {width}{port} = {len(bits)}'d{value};")
        else:
            lines.append(f"    wire {width}{port};")
    lines.append("")
    for clock, offset in CLOCK_OFFSET_NS.items():
        lines.append(f"    initial begin #{offset}; forever #{PERIOD_NS / 2} {clock} = ~{clock}; end")
    lines.append("")
    for chain in chains:
        index = chain["index"]
        pattern = patterns[index]
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    reg [{len(pattern) - 1}:0] pattern_{index} = {len(pattern)}'b{bits};")
        lines.append(f"    integer cycle_{index} = 0;")
        lines.append(f"    always @(posedge {chain['clock']}) begin")
        lines.append(f"        #{PERIOD_NS / 4};")
        lines.append(f"        $display(\"OUT {index} %0d %b\", cycle_{index}, scan_out[{index}]);")
        lines.append(f"        scan_in[{index}] = cycle_{index} < {len(pattern)} ? "
                     f"pattern_{index}[cycle_{index}] : 1'b0;")
        lines.append(f"        cycle_{index} = cycle_{index} + 1;")
        lines.append("    end")
        lines.append("")
    end_ns = (cycles + 2) * PERIOD_NS + max(CLOCK_OFFSET_NS.values())
    lines.append(f"    initial begin #{end_ns}; $display(\"DONE\"); $finish; end")
    lines.append("")
    lines.append(f"    {netlist.top} dut (")
    connections = [f"        .{port}({port})" for port in sorted(netlist.ports)]
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# SIMULATION

def run(command, log, timeout, what):
    # The tool runs in its own process group, so that a time-out also ends the compilers it started
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{what} could not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    if code != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        raise CheckError(f"{what} failed with exit code {code} (log {log}): " + " | ".join(tail))
    return time.monotonic() - started


def compare(chain, pattern, observed):
    latency = len(chain["flops"])
    inverted = chain["inversions"] % 2
    expected = [bit ^ inverted for bit in pattern]
    received = [observed.get(latency + step, "missing") for step in range(len(pattern))]
    errors = [step for step, bit in enumerate(received) if bit != str(expected[step])]
    chain["inverted"] = bool(inverted)
    if not errors:
        return None
    step = errors[0]
    message = (f"{len(errors)} of {len(pattern)} bits wrong, first at shift {latency + step}: "
               f"expected {expected[step]}, got {received[step]}")
    # Name the latency at which the pattern does come out, if any
    for offset in range(0, max(observed, default=0) + 1 - len(pattern) + 1):
        for flip in (0, 1):
            if all(observed.get(offset + step) == str(bit ^ flip) for step, bit in enumerate(pattern)):
                return message + f"; the pattern comes out after {offset} cycles{' inverted' if flip else ''}"
    return message


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation on a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--macro", action="append", default=[], dest="macros",
                        help="simulation model of a macro, once for each")
    parser.add_argument("--work", required=True, help="folder for the testbench, models and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    chains = []
    problems = []
    try:
        for path in [arguments.netlist] + arguments.macros:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        models = prepare_models(arguments.liberty, work)
        pins = model_pins(models + [Path(path) for path in arguments.macros])
        netlist = Netlist(arguments.netlist)
        models.append(missing_models(netlist, pins, work / "models" / "missing.v"))
        design = Design(netlist, pins)
        for port in list(SHIFT_INPUTS) + list(CLOCK_OFFSET_NS):
            if port not in netlist.ports or netlist.ports[port][0] != "input":
                raise CheckError(f"input port {port} missing")

        # STRUCTURE
        chains = [trace_chain(design, index) for index in range(len(CHAIN_CLOCKS))]
        scan_flops = {name for name, (master, _) in netlist.instances.items()
                      if SCAN_FLOP.match(master) and not SPARE.match(name)}
        chained = {flop for chain in chains for flop in chain["flops"]}
        outside = sorted(scan_flops - chained)
        if outside:
            problems.append(f"{len(outside)} scan flops in no chain, e.g. {', '.join(outside[:4])}"
                            + loop_note(design, outside[0]))
        plain = sorted(name for name, (master, _) in netlist.instances.items() if PLAIN_STORAGE.match(master))
        print(f"netlist {arguments.netlist}: {len(netlist.instances)} cells, {len(scan_flops)} scan flops, "
              f"{len(plain)} flops or latches without scan", flush=True)
        broken = [chain for chain in chains if chain["problems"]]

        # SHIFT
        if broken or problems:
            print("shift simulation not run, because the chain structure is wrong")
        else:
            generator = random.Random(SEED)
            patterns = {}
            for chain in chains:
                length = len(chain["flops"]) + PATTERN_MARGIN
                patterns[chain["index"]] = [generator.randint(0, 1) for _ in range(length)]
            cycles = max(len(patterns[chain["index"]]) + len(chain["flops"]) for chain in chains) + 2
            testbench = work / "scan_shift_tb.v"
            write_testbench(netlist, chains, patterns, cycles, testbench)
            sources = [str(path) for path in models] + list(arguments.macros) + [arguments.netlist, str(testbench)]
            # Lint warnings of the generated cell models stop nothing. The flops start from random values.
            build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                     "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                     "--top-module", "scan_shift_tb", "-Mdir", str(work / "build"), "-o", "scan_shift"] + sources
            build_seconds = run(build, work / "build.log", arguments.timeout, "verilator")
            simulation_log = work / "simulation.log"
            simulation = [str(work / "build" / "scan_shift"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{SEED % 1000}"]
            run_seconds = run(simulation, simulation_log, arguments.timeout, "simulation")
            print(f"build {build_seconds:.0f} s, simulation of {cycles} shift cycles {run_seconds:.0f} s")
            observed = {chain["index"]: {} for chain in chains}
            done = False
            for line in simulation_log.read_text().splitlines():
                fields = line.split()
                if len(fields) == 4 and fields[0] == "OUT":
                    observed[int(fields[1])][int(fields[2])] = fields[3]
                elif line.strip() == "DONE":
                    done = True
            if not done:
                raise CheckError(f"simulation stopped early (log {simulation_log})")
            for chain in chains:
                problem = compare(chain, patterns[chain["index"]], observed[chain["index"]])
                if problem:
                    chain["problems"].append(problem)
    except CheckError as error:
        problems.append(str(error))
    except Exception:
        traceback.print_exc()
        problems.append("the script itself failed (trace above)")

    # REPORT
    print()
    print(f"{'chain':<6}{'clock':<9}{'flops':>7}{'inverted':>10}  result")
    for chain in chains:
        inverted = chain.get("inverted")
        result = "FAIL " + "; ".join(chain["problems"]) if chain["problems"] else (
            "PASS" if inverted is not None else "FAIL not simulated")
        print(f"{chain['index']:<6}{chain['clock']:<9}{len(chain['flops']):>7}"
              f"{'-' if inverted is None else ('yes' if inverted else 'no'):>10}  {result}")
    for problem in problems:
        print(f"FAIL {problem}")
    failed = problems or not chains or any(chain["problems"] or chain.get("inverted") is None for chain in chains)
    print()
    print("SCAN SHIFT FAIL" if failed else f"SCAN SHIFT PASS ({len(chains)} chains, "
          f"{sum(len(chain['flops']) for chain in chains)} flops)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
