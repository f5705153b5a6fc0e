#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")
PROJECT_MODELS = os.path.join(REPOSITORY, "models/*.sv")

SHIFT_PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.1
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# The first register of acl_sync is stage1, and not every synchronizer instance has sync in its name.
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])(stage1|stage0|stage\[0\])(\[\d+\])?(\$|$)")
CLOCK_PORT = re.compile(r"(^|_)(clk|clock)$")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def stop(text):
    print(f"FAIL {text}")
    print("scan shift: FAIL")
    sys.exit(2)


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#`])
""", re.X | re.S)

def tokenize(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            stop(f"{path}: cannot read the netlist near character {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    if position != len(text):
        stop(f"{path}: cannot read the netlist near character {position}")
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*(\S+)", text)
    if not match:
        value = int(text)
        return ["1" if value >> bit & 1 else "0" for bit in reversed(range(32))]
    width = int(match[1]) if match[1] else 32
    base = match[2].lower()
    digits = match[3].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = int(digits)
        bits = [("1" if value >> bit & 1 else "0") for bit in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            stop(f"{self.path}: expected '{expected}' but found '{token[1]}' (token {self.index})")
        self.index += 1
        return token[1]

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.take() == "module":
                found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                declared = None
                if self.peek()[1] == "[":
                    declared = self.range()
                while True:
                    name = self.take()
                    if declared is not None:
                        module.ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            stop(f"{self.path}: parameterized instance of {cell} is not expected in a netlist")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                part = self.expression(module)
                if isinstance(part, Whole):
                    bits.append(part)
                else:
                    bits.extend(part)
                if self.take() == "}":
                    return bits
        if token[0] == "number":
            self.take()
            return [("'", bit) for bit in constant_bits(token[1])]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return Whole(name)


class Whole:
    def __init__(self, name):
        self.name = name


def resolve_names(module):
    # A bare name is a whole vector or a scalar, which is known only after every declaration.
    def expand(bits):
        if isinstance(bits, Whole):
            return module.bits(bits.name)
        result = []
        for bit in bits:
            if isinstance(bit, Whole):
                result.extend(module.bits(bit.name))
            else:
                result.append(bit)
        return result

    module.assigns = [(expand(left), expand(right)) for left, right in module.assigns]
    module.instances = [(cell, name, {pin: expand(bits) for pin, bits in pins.items()})
                        for cell, name, pins in module.instances]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"netlist {path} does not exist")
        for module in Parser(tokenize(path), path).modules():
            if module.name in modules:
                stop(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            resolve_names(module)
            modules[module.name] = module
    return modules


# CELL LIBRARY
def read_cell_ports(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                                 text, re.M | re.S):
            name, header, body = match.groups()
            ports = []
            directions = {}
            if re.search(r"\b(input|output|inout)\b", header):
                for declaration in re.finditer(r"\b(input|output|inout)\b([^,]*(?:,\s*(?!input|output|inout)\w+)*)",
                                               header):
                    for port in re.findall(r"(\w+)\s*(?:,|$)", declaration[2].strip()):
                        ports.append(port)
                        directions[port] = declaration[1]
            else:
                ports = re.findall(r"\w+", header)
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                    names = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b|\blogic\b", " ", declaration[2])
                    for port in re.findall(r"\w+", names):
                        directions[port] = declaration[1]
            sequential = bool(re.search(r"\baltos_(dff|latch)", body))
            cells.setdefault(name, {"ports": ports, "directions": directions,
                                    "sequential": sequential, "path": path})
    return cells


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def write_cell_shims(path, used_cells, kit_cells, project_cells):
    # The kit's flops update their outputs in the active region, so a flop whose clock passes more
    # buffers than its scan input would sample the next value in a zero-delay simulation. Every flop
    # and latch output is delayed by CLOCK_TO_OUTPUT_NS to avoid that race.
    lines = ["// Generated by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", ""]
    library = {}
    for cell in sorted(used_cells):
        if cell in project_cells:
            library[cell] = project_cells[cell]
            continue
        if PHYSICAL_ONLY.match(cell):
            lines += [f"module {cell} ();", "endmodule", ""]
            library[cell] = {"ports": [], "directions": {}, "sequential": False}
            continue
        model = kit_cells.get(kit_name(cell))
        if model is None:
            stop(f"no simulation model for cell {cell}; is a partition netlist missing?")
        library[cell] = model
        if cell == kit_name(cell):
            if model["sequential"]:
                stop(f"{cell} is a kit flop without a shim; its output would race its clock")
            continue
        ports = model["ports"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['directions'][port]} {port};")
        delayed = [port for port in ports if model["sequential"] and port in ("Q", "QN")]
        for port in delayed:
            lines.append(f"  wire {port}_kit;")
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_kit;")
        connections = ", ".join(f".{port}({port}_kit)" if port in delayed else f".{port}({port})"
                                for port in ports)
        lines += [f"  {kit_name(cell)} kit ({connections});", "endmodule", ""]
    open(path, "w").write("\n".join(lines))
    return library


# ELABORATION
class Design:
    def __init__(self):
        self.parent = []
        self.leaves = []

    def node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def elaborate(modules, top):
    design = Design()
    constants = {value: design.node() for value in "01xz"}

    def walk(module, prefix, binding):
        local = dict(binding)

        def net(bit):
            if bit[0] == "'":
                return constants[bit[1]]
            if bit not in local:
                local[bit] = design.node()
            return local[bit]

        for left, right in module.assigns:
            if len(left) != len(right):
                stop(f"{module.name}: assign of {len(right)} bits to {len(left)} bits")
            for first, second in zip(left, right):
                design.join(net(first), net(second))

        for cell, name, pins in module.instances:
            path = prefix + name
            child = modules.get(cell)
            if child is None:
                design.leaves.append((path, cell, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))
                continue
            child_binding = {}
            for pin, bits in pins.items():
                if pin not in child.directions:
                    stop(f"{path}: {cell} has no port {pin}")
                port_bits = child.bits(pin)
                if bits and len(bits) != len(port_bits):
                    stop(f"{path}: port {pin} is {len(port_bits)} bits but {len(bits)} are connected")
                for port_bit, bit in zip(port_bits, bits):
                    child_binding[port_bit] = net(bit)
            walk(child, path + "/", child_binding)
        return local

    ports = {}
    for port in top.ports:
        for bit in top.bits(port):
            ports[bit] = design.node()
    walk(top, "", ports)
    return design, ports, constants


# CHAIN TRACE
def port_label(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def trace_chains(design, ports, constants, library, top):
    drivers = {}
    for index, (path, cell, pins) in enumerate(design.leaves):
        directions = library[cell]["directions"]
        for pin, nets in pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    drivers.setdefault(design.find(net), []).append((index, pin))

    constant_nets = {design.find(node): value for value, node in constants.items()}
    scan_inputs = {}
    other_inputs = {}
    for bit, node in ports.items():
        if top.directions.get(bit[0]) != "input":
            continue
        if bit[0] == "scan_in":
            scan_inputs[design.find(node)] = bit
        else:
            other_inputs[design.find(node)] = bit

    scan_flops = {index for index, (path, cell, pins) in enumerate(design.leaves) if "SI" in pins}

    def pin_net(index, pin):
        nets = design.leaves[index][2].get(pin, [])
        return design.find(nets[0]) if nets else None

    clock_roots = {}

    def clock_source(net):
        seen = []
        while net not in clock_roots:
            seen.append(net)
            found = drivers.get(net, [])
            label = None
            if net in constant_nets:
                label = f"constant {constant_nets[net]}"
            elif net in other_inputs:
                label = port_label(other_inputs[net])
            elif len(found) != 1:
                label = "undriven" if not found else "several drivers"
            else:
                index, pin = found[0]
                path, cell, pins = design.leaves[index]
                if re.match(r"^(BUF|HB|INV)", cell) and pin == "Y":
                    net = pin_net(index, "A")
                elif re.match(r"^ICG", cell) and pin == "GCLK":
                    net = pin_net(index, "CLK")
                else:
                    label = f"{cell} {path}"
            if label is not None or net is None or len(seen) > 64:
                clock_roots[net] = label or "unknown"
                break
        for visited in seen:
            clock_roots[visited] = clock_roots[net]
        return clock_roots[net]

    chains = []
    owner = {}
    outputs = sorted((bit for bit in ports if bit[0] == "scan_out"), key=lambda bit: bit[1] or 0)
    if not outputs or top.directions.get("scan_out") != "output":
        stop(f"{top.name} has no scan_out output")
    for out_bit in outputs:
        label = port_label(out_bit)
        net = design.find(ports[out_bit])
        flops = []
        inversions = 0
        error = None
        while net not in scan_inputs:
            if net in constant_nets:
                error = f"reaches a constant {constant_nets[net]}"
                break
            if net in other_inputs:
                error = f"reaches the input {port_label(other_inputs[net])}"
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                error = "reaches an undriven net" if not found else "reaches a net with several drivers"
                break
            index, pin = found[0]
            path, cell, pins = design.leaves[index]
            if index in scan_flops and pin in ("Q", "QN"):
                if index in owner:
                    error = f"reaches {path}, which is on chain {owner[index]}"
                    break
                if index in flops:
                    error = f"reaches {path} a second time"
                    break
                flops.append(index)
                inversions += pin == "QN"
                net = pin_net(index, "SI")
            elif re.match(r"^(BUF|HB)", cell) and pin == "Y":
                net = pin_net(index, "A")
            elif re.match(r"^INV", cell) and pin == "Y":
                inversions += 1
                net = pin_net(index, "A")
            else:
                error = f"reaches {cell} {path} pin {pin}, which is neither a scan flop, buffer nor inverter"
                break
            if net is None:
                error = f"reaches {path} with an unconnected input"
                break
        flops.reverse()
        clocks = sorted({clock_source(pin_net(index, "CLK")) for index in flops})
        chain = {"out": out_bit, "label": label, "flops": [design.leaves[index][0] for index in flops],
                 "parity": inversions % 2, "in": scan_inputs.get(net), "error": error, "clocks": clocks}
        if error is None:
            in_bit = chain["in"]
            if in_bit[1] != out_bit[1]:
                chain["error"] = f"starts at {port_label(in_bit)}, not scan_in[{out_bit[1]}]"
            elif not flops:
                chain["error"] = "has no flops"
        for index in flops:
            owner[index] = label
        chains.append(chain)

    off_chain = sorted(design.leaves[index][0] for index in scan_flops - set(owner))
    return chains, off_chain


# PATTERNS
def prbs(seed, count):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        feedback = (state >> 14 ^ state >> 13) & 1
        state = (state << 1 | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


# Each chain gets its own PRBS15 sequence, so that two crossed chains cannot both pass.
def pattern(chain_index):
    run = 24
    return (prbs(0x5A3C ^ chain_index * 0x2F1B, 160)
            + [0] * run
            + [1] + [0] * (run - 1)
            + [1] * run
            + [0] + [1] * (run - 1))


def filler(chain_index, count):
    return prbs(0x1D2B + chain_index * 0x0313, count)


# TESTBENCH
def tie_value(name):
    if name in ("scan_en", "scan_mode"):
        return "1'b1"
    if re.search(r"(rst|reset)\w*_n$", name):
        return "'1"
    return "'0"


def write_testbench(path, top, cycles, in_width, out_width):
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "input" and CLOCK_PORT.search(port):
            connections.append(f".{port}(shift_clock)")
        elif direction == "input":
            connections.append(f".{port}({tie_value(port)})")
        else:
            connections.append(f".{port}()")
    half_period = SHIFT_PERIOD_NS / 2
    text = f"""// Generated by scripts/scan_shift_sim.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic shift_clock = 1'b0;
  logic [{in_width - 1}:0] scan_in;
  wire [{out_width - 1}:0] scan_out;
  logic [{in_width - 1}:0] stimulus [0:CYCLES-1];
  logic [{out_width - 1}:0] expected [0:CYCLES-1];
  logic [{out_width - 1}:0] checked [0:CYCLES-1];
  int mismatches [{out_width}];
  int unknowns [{out_width}];

  {top.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #{half_period} shift_clock = ~shift_clock;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    $readmemb("checked.mem", checked);
    for (int bit_index = 0; bit_index < {out_width}; bit_index++) begin
      mismatches[bit_index] = 0;
      unknowns[bit_index] = 0;
    end

    // Inputs change at the falling edge and outputs are sampled 1 ns before the rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{half_period - 1};
      for (int bit_index = 0; bit_index < {out_width}; bit_index++) begin
        if (checked[cycle][bit_index]) begin
          if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1) begin
            if (unknowns[bit_index] == 0)
              $display("UNKNOWN %0d %0d %b", bit_index, cycle, scan_out[bit_index]);
            unknowns[bit_index]++;
          end else if (scan_out[bit_index] !== expected[cycle][bit_index]) begin
            if (mismatches[bit_index] == 0)
              $display("MISMATCH %0d %0d %b %b", bit_index, cycle, expected[cycle][bit_index], scan_out[bit_index]);
            mismatches[bit_index]++;
          end
        end
      end
      @(posedge shift_clock);
      #{half_period};
    end

    for (int bit_index = 0; bit_index < {out_width}; bit_index++)
      $display("RESULT %0d %0d %0d", bit_index, mismatches[bit_index], unknowns[bit_index]);
    $display("DONE");
    $finish;
  end

endmodule
"""
    open(path, "w").write(text)


def write_memory(path, rows):
    open(path, "w").write("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))


# MAIN
def main():
    arguments = argparse.ArgumentParser(
        description="Scan shift simulation of a netlist written from the layout database.")
    arguments.add_argument("netlists", nargs="+", help="top netlist first, then the partitions' netlists")
    arguments.add_argument("--top", help="top module (default: the module no other instantiates)")
    arguments.add_argument("--work", help="work folder (default: build/scan/<top>)")
    options = arguments.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")
    kit_files = sorted(glob.glob(KIT_MODELS))
    project_files = sorted(glob.glob(PROJECT_MODELS))
    if not kit_files:
        stop(f"no kit cell models at {KIT_MODELS}")
    if not project_files:
        stop(f"no project models at {PROJECT_MODELS}")

    # Read and link
    modules = read_netlists(options.netlists)
    instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
    if options.top:
        if options.top not in modules:
            stop(f"module {options.top} is not in the netlists")
        top = modules[options.top]
    else:
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            stop(f"cannot choose the top module among {', '.join(sorted(roots)) or 'none'}; use --top")
        top = modules[roots[0]]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.directions:
            stop(f"{top.name} has no {port} port")
    for port in ("scan_in", "scan_out"):
        if top.ranges.get(port, (0, 1))[1] != 0 or top.ranges[port][0] < 0:
            stop(f"{top.name}: {port} must be a vector declared [N-1:0]")
    work = os.path.abspath(options.work or os.path.join(REPOSITORY, "build/scan", top.name))
    os.makedirs(work, exist_ok=True)

    kit_cells = read_cell_ports(kit_files)
    project_cells = read_cell_ports(project_files)
    used_cells = instantiated - set(modules)
    library = write_cell_shims(os.path.join(work, "cells.v"), used_cells, kit_cells, project_cells)

    design, ports, constants = elaborate(modules, top)
    print(f"scan shift: {top.name}, {len(design.leaves)} cells from {', '.join(options.netlists)}")

    # Chains
    chains, off_chain = trace_chains(design, ports, constants, library, top)
    for chain in chains:
        if chain["error"]:
            fail(f"chain {chain['label']} cannot be traced: it {chain['error']}")
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain, for example {', '.join(off_chain[:3])}")
    for chain in chains:
        if len(chain["clocks"]) > 1 or any(clock not in top.directions for clock in chain["clocks"]):
            fail(f"chain {chain['label']} is clocked by {' and '.join(chain['clocks'])}, not by one clock port")
    ending = [chain for chain in chains if chain["flops"] and SYNCHRONIZER_FIRST_STAGE.search(chain["flops"][-1])]
    for chain in ending:
        fail(f"chain {chain['label']} ends on the synchronizer first stage {chain['flops'][-1]}")

    # Stimulus and expected response
    traced = [chain for chain in chains if not chain["error"]]
    in_width = len(top.bits("scan_in"))
    out_width = len(top.bits("scan_out"))
    payload = len(pattern(0))
    longest = max((len(chain["flops"]) for chain in traced), default=0)
    cycles = longest + payload
    stimulus = [[0] * in_width for _ in range(cycles)]
    expected = [[0] * out_width for _ in range(cycles)]
    checked = [[0] * out_width for _ in range(cycles)]
    for bit in range(in_width):
        sequence = pattern(bit) + filler(bit, cycles - payload)
        for cycle in range(cycles):
            stimulus[cycle][bit] = sequence[cycle]
    for chain in traced:
        length = len(chain["flops"])
        in_bit = chain["in"][1]
        out_bit = chain["out"][1]
        for cycle in range(length, length + payload):
            expected[cycle][out_bit] = stimulus[cycle - length][in_bit] ^ chain["parity"]
            checked[cycle][out_bit] = 1
    write_memory(os.path.join(work, "stimulus.mem"), stimulus)
    write_memory(os.path.join(work, "expected.mem"), expected)
    write_memory(os.path.join(work, "checked.mem"), checked)
    write_testbench(os.path.join(work, "scan_shift_tb.sv"), top, cycles, in_width, out_width)

    # Compile and run
    sources = ["scan_shift_tb.sv", "cells.v"] + kit_files + project_files + \
        [os.path.abspath(path) for path in options.netlists]
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources
    compile_started = time.time()
    with open(os.path.join(work, "compile.log"), "w") as log:
        compiled = subprocess.run(compile_command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    compile_log = open(os.path.join(work, "compile.log")).read()
    errors = [line for line in compile_log.splitlines()
              if re.search(r"\berror\b|: syntax|Unknown module|I give up", line, re.I)]
    if compiled.returncode != 0 or errors:
        for line in (errors or compile_log.splitlines())[:10]:
            print(f"  {line}")
        stop(f"compile failed (exit {compiled.returncode}), see {work}/compile.log")
    # Icarus before version 13 leaves the kit's delayed timing-check signals undriven, so every flop
    # would hold X.
    if "will not be driven" in compile_log:
        stop(f"{shutil.which('iverilog')} cannot drive the delayed signals of the kit's flops; "
             f"Icarus Verilog 13 or later is needed")
    compile_seconds = time.time() - compile_started

    run_started = time.time()
    with open(os.path.join(work, "simulation.log"), "w") as log:
        simulated = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT)
    run_seconds = time.time() - run_started
    simulation_log = open(os.path.join(work, "simulation.log")).read()
    if simulated.returncode != 0 or "DONE" not in simulation_log.split():
        stop(f"simulation did not finish (exit {simulated.returncode}), see {work}/simulation.log")

    results = {}
    first_error = {}
    for line in simulation_log.splitlines():
        fields = line.split()
        if fields[:1] == ["RESULT"]:
            results[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[:1] in (["MISMATCH"], ["UNKNOWN"]):
            first_error.setdefault(int(fields[1]), line)

    # Report
    rows = []
    for chain in chains:
        length = len(chain["flops"])
        out_bit = chain["out"][1]
        if chain["error"]:
            verdict = "not traced"
        else:
            mismatches, unknowns = results.get(out_bit, (None, None))
            if mismatches is None:
                verdict = "no result"
                fail(f"chain {chain['label']} has no simulation result")
            elif mismatches or unknowns:
                verdict = f"FAIL ({mismatches} mismatches, {unknowns} X)"
                fields = first_error[out_bit].split()
                detail = (f"first at shift {int(fields[2]) - length}, expected {fields[3]} got {fields[4]}"
                          if fields[0] == "MISMATCH" else f"first X at shift {int(fields[2]) - length}")
                fail(f"chain {chain['label']}: {mismatches} mismatches and {unknowns} X in {payload} bits, {detail}")
            else:
                verdict = "pass"
        source = port_label(chain["in"]) if chain["in"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        rows.append((source, chain["label"], str(length) if not chain["error"] else "-",
                     "odd" if chain["parity"] else "even", ",".join(chain["clocks"]) or "-", verdict, last))

    header = ("scan in", "scan out", "length", "inversion", "clock", "result", "last flop")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    flops = sum(len(chain["flops"]) for chain in traced)
    lines.append("")
    lines.append(f"{len(traced)} of {len(chains)} chains traced, {flops} flops, {len(off_chain)} scan flops on no chain")
    lines.append(f"synchronizer first stage at a chain end: "
                 f"{', '.join(chain['label'] for chain in ending) if ending else 'none'}")
    lines.append(f"{cycles} shift cycles, {payload} bits checked per chain, compile {compile_seconds:.0f} s, "
                 f"simulation {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"scan shift: {verdict}")
    report = "\n".join(lines) + "\n"
    open(os.path.join(work, "scan_shift.txt"), "w").write(report + "".join(f"FAIL {text}\n" for text in failures))
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
