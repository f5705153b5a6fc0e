"""Plans a B1 metal-only change on a routed A0 database: spare gates and their connections.

Run under openroad -python. The A0 netlist keeps register names but not net names, so the nets a
change needs are found by their function: the combinational netlist is simulated on random
register states, and a net serves when it equals a conjunction of named registers' literals and
depends on no other register. The sign-off equivalence check then proves the result.
"""

import argparse
import glob
import gzip
import math
import random
import re
import sys

import odb

WIDTH = 4096
MASK = (1 << WIDTH) - 1
GATE_LIMIT = 30

SPARE_MASTERS = {
    "or2": "OR2x2",
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "aoi21": "AOI21x1",
    "inv": "INVx1",
    "flop": "SDFHx1",
}
GATE_PINS = {
    "or2": ["A", "B"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"],
    "inv": ["A"],
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def plain(name):
    return name.replace("\\", "")


# LIBERTY FUNCTIONS
def read_functions(patterns):
    functions = {}
    sequential = set()
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            sys.exit(f"b1_eco_plan: no Liberty file matches {pattern}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
            for index, match in enumerate(cells):
                end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
                body = text[match.end():end]
                name = match.group(1)
                if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                    sequential.add(name)
                pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
                outputs = {}
                for pin_index, pin in enumerate(pins):
                    pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                    pin_body = body[pin.end():pin_end]
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if direction and direction.group(1) == "output" and function:
                        outputs[pin.group(1)] = function.group(1)
                functions[name] = outputs
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", expression))
    return compile(expression, text, "eval")


def read_slacks(path):
    slacks = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words == ["end"]:
                complete = True
                break
            if len(words) != 3 or words[0] != "slack":
                sys.exit(f"b1_eco_plan: cannot read '{line.strip()}' in {path}")
            slacks[plain(words[1])] = float(words[2])
    if not complete:
        sys.exit(f"b1_eco_plan: {path} has no closing 'end' line")
    return slacks


# NETLIST
class Netlist:
    def __init__(self, block, functions, sequential, slacks, slack_min):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.functions = functions
        self.sequential = sequential
        self.slacks = slacks
        self.slack_min = slack_min
        self.registers = {}
        self.insts = {}
        for inst in block.getInsts():
            name = plain(inst.getName())
            self.insts[name] = inst
            if inst.getMaster().getName() in sequential:
                self.registers[name.split("$")[0]] = inst
        self.compiled = {}
        self.values = {}
        self.state = {}
        self.cube_index = None

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT":
                return iterm
        return None

    def location(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)

    def register(self, name):
        inst = self.registers.get(name)
        if inst is None:
            sys.exit(f"b1_eco_plan: no register {name}")
        return inst

    def register_bits(self, stem):
        found = {}
        for name, inst in self.registers.items():
            match = re.fullmatch(re.escape(stem) + r"\[(\d+)\]", name)
            if match:
                found[int(match.group(1))] = inst
        if not found:
            sys.exit(f"b1_eco_plan: no register bits {stem}[*]")
        return [found[bit] for bit in sorted(found)]

    def state_of(self, inst):
        return self.state[inst.getName()]

    # SIMULATION
    # Registers, macro outputs and input ports take random values, except those that stimulus()
    # sets; scan enable is held low.
    def simulate(self, stimulus, seed=1):
        generator = random.Random(seed)
        self.generator = generator
        self.state = {inst.getName(): generator.getrandbits(WIDTH) for inst in self.registers.values()}
        for inst, value in stimulus(generator).items():
            self.state[inst.getName()] = value & MASK
        self.values = {}
        self.cube_index = None
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
                value = 0 if bterm.getName() == "scan_en" else generator.getrandbits(WIDTH)
                self.values[bterm.getNet().getId()] = value

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top.getId() in self.values:
                stack.pop()
                continue
            driver = self.driver(top)
            if driver is None:
                self.values[top.getId()] = 0
                stack.pop()
                continue
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.getName() in self.sequential:
                self.values[top.getId()] = self.source_value(inst, driver)
                stack.pop()
                continue
            pending = []
            inputs = {"ONE": MASK, "ZERO": 0}
            for iterm in inst.getITerms():
                if iterm.getIoType() != "INPUT" or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                input_net = iterm.getNet()
                if input_net is None:
                    inputs[iterm.getMTerm().getName()] = 0
                elif input_net.getId() in self.values:
                    inputs[iterm.getMTerm().getName()] = self.values[input_net.getId()]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master.getName(), {}).get(driver.getMTerm().getName())
            if function is None:
                sys.exit(f"b1_eco_plan: no function for {master.getName()}/{driver.getMTerm().getName()}")
            code = self.compiled.setdefault(function, compile_function(function))
            self.values[top.getId()] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.values[net.getId()]

    def source_value(self, inst, iterm):
        state = self.state.get(inst.getName())
        if state is None:
            return self.generator.getrandbits(WIDTH)
        return (~state & MASK) if iterm.getMTerm().getName() == "QN" else state

    def support(self, net):
        """Registers and ports in the combinational fan-in of a net."""
        seen = set()
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top.getId() in seen:
                continue
            seen.add(top.getId())
            for bterm in top.getBTerms():
                found.add(bterm.getName())
            driver = self.driver(top)
            if driver is None:
                continue
            inst = driver.getInst()
            if inst.getMaster().isBlock() or inst.getMaster().getName() in self.sequential:
                found.add(plain(inst.getName()).split("$")[0])
                continue
            for iterm in inst.getITerms():
                if iterm.getIoType() == "INPUT" and iterm.getNet() is not None \
                        and iterm.getSigType() not in ("POWER", "GROUND"):
                    stack.append(iterm.getNet())
        return found

    # A net may take a new load when it is a driven signal net inside the level (a port's net
    # has its budget) that keeps slack_min of setup slack at the slow corner.
    def usable(self, net):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getBTerms():
            return False
        if plain(net.getName()).startswith("spare_") or self.driver(net) is None:
            return False
        slack = self.slacks.get(plain(net.getName()))
        return slack is not None and slack >= self.slack_min

    def distance(self, net, point):
        best = math.inf
        for iterm in net.getITerms():
            x, y = self.location(iterm.getInst())
            best = min(best, abs(x - point[0]) + abs(y - point[1]))
        return best

    def cubes(self, variables, allowed):
        """Usable nets whose function, or its complement, is a conjunction of the variables'
        literals: a list of (literals, sense, net), sense 0 for the complement."""
        if self.cube_index is not None:
            return self.cube_index
        found = []
        for net in self.block.getNets():
            if not self.usable(net):
                continue
            value = self.value(net)
            if value in (0, MASK):
                continue
            for sense, cube in ((1, value), (0, ~value & MASK)):
                literals = {}
                product = MASK
                for name, variable in variables.items():
                    if cube & variable == cube:
                        literals[name] = 1
                        product &= variable
                    elif cube & ~variable == cube:
                        literals[name] = 0
                        product &= ~variable
                if literals and product & MASK == cube and self.support(net) <= allowed:
                    found.append((frozenset(literals.items()), sense, net))
        self.cube_index = found
        return found


# SPARES
class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = {kind: [] for kind in SPARE_MASTERS}
        self.groups = {}
        for name, inst in netlist.insts.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            master = inst.getMaster().getName()
            for kind, stem in SPARE_MASTERS.items():
                if master.startswith(stem + "_") and self.is_free(inst, match.group(1), kind):
                    self.free[kind].append(inst)
                    self.groups[inst.getName()] = match.group(1)

    def is_free(self, inst, group, kind):
        tie = f"spare_{group}_low"
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                if kind == "flop" and iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                    continue
                if net is None or plain(net.getName()) != tie:
                    return False
            elif kind != "flop" and net is not None and len(net.getITerms()) > 1:
                return False
        return True

    def group_of(self, inst):
        return self.groups.get(inst.getName())

    def take(self, kind, point, group=None):
        pool = [inst for inst in self.free[kind] if group is None or self.group_of(inst) == group]
        if not pool:
            sys.exit(f"b1_eco_plan: no free spare {SPARE_MASTERS[kind]} left"
                     + (f" in group {group}" if group is not None else ""))
        best = min(pool, key=lambda inst: (self.manhattan(inst, point), inst.getName()))
        self.free[kind].remove(best)
        return best

    def manhattan(self, inst, point):
        x, y = self.netlist.location(inst)
        return abs(x - point[0]) + abs(y - point[1])


# PLAN
# A change is a set of gates on spare cells. A gate's input is an existing net or another gate.
# A signal is a dict from sense to source: sense 1 carries the signal, sense 0 its complement.
class Gate:
    def __init__(self, kind, name, inputs, group=None, near_source=False, midway=False):
        self.kind = kind
        self.name = name
        self.inputs = inputs
        self.group = group
        self.near_source = near_source
        self.midway = midway
        self.inst = None


class Plan:
    def __init__(self, netlist, spares, change):
        self.netlist = netlist
        self.spares = spares
        self.change = change
        self.gates = []
        self.flops = []
        self.sinks = []
        self.notes = []

    def gate(self, kind, role, group=None, near_source=False, midway=False, **inputs):
        gate = Gate(kind, f"b1_{self.change}_{role}_{len(self.gates)}", inputs, group, near_source, midway)
        self.gates.append(gate)
        return gate

    def drive(self, inst, pin, source):
        self.sinks.append((inst, pin, source))

    def note_net(self, what, net, anchor):
        self.notes.append(f"{what}: {plain(net.getName())}, {self.netlist.distance(net, anchor):.1f} um away, "
                          f"setup slack {self.netlist.slacks.get(plain(net.getName()))} ps")

    def cover(self, what, literals, variables, allowed, anchor):
        """Existing nets whose conjunction is the cube 'literals', as signals, fewest first."""
        cubes = self.netlist.cubes(variables, allowed)
        wanted = set(literals.items())
        uncovered = set(wanted)
        chosen = []
        while uncovered:
            best = None
            for cube, sense, net in cubes:
                if not cube <= wanted or not cube & uncovered:
                    continue
                key = (len(cube & uncovered), -self.netlist.distance(net, anchor))
                if best is None or key > best[0]:
                    best = (key, cube)
            if best is None:
                missing = " ".join(f"{'' if value else '!'}{name}" for name, value in sorted(uncovered))
                sys.exit(f"b1_eco_plan: {what}: no net carries {missing}")
            cube = best[1]
            signal = {}
            for other, sense, net in cubes:
                if other == cube:
                    distance = self.netlist.distance(net, anchor)
                    if sense not in signal or distance < signal[sense][0]:
                        signal[sense] = (distance, net)
            for sense, (distance, net) in sorted(signal.items()):
                self.note_net(f"{what} [{' '.join(f'{chr(33) if not v else str()}{n}' for n, v in sorted(cube))}] "
                              f"{'true' if sense else 'complement'}", net, anchor)
            chosen.append({sense: net for sense, (distance, net) in signal.items()})
            uncovered -= cube
        return chosen

    def conjunction(self, role, signals, want):
        """The AND of signals (want 1) or its complement (want 0), from NAND2, NOR2, OR2 and INV."""
        if len(signals) == 1:
            signal = signals[0]
            if want in signal:
                return signal[want]
            return self.gate("inv", role, A=signal[1 - want])
        if len(signals) == 2:
            first, second = signals
            if want == 1 and 0 in first and 0 in second:
                return self.gate("nor2", role, A=first[0], B=second[0])
            if want == 0 and 0 in first and 0 in second and not (1 in first and 1 in second):
                return self.gate("or2", role, A=first[0], B=second[0])
            high = [signal[1] if 1 in signal else self.gate("inv", role, A=signal[0]) for signal in signals]
            nand = self.gate("nand2", role, A=high[0], B=high[1])
            return nand if want == 0 else self.gate("inv", role, A=nand)
        half = len(signals) // 2
        left = self.conjunction(role, signals[:half], 0)
        right = self.conjunction(role, signals[half:], 0)
        return self.gate("nor2" if want else "or2", role, A=left, B=right)

    def point_of(self, source):
        if isinstance(source, Gate):
            return self.netlist.location(source.inst) if source.inst else None
        driver = self.netlist.driver(source)
        return self.netlist.location(driver.getInst()) if driver is not None else None

    # Gates go on the nearest free spare to the mean of the pins that they join, those nearest the
    # sinks first. An inverter of an existing net goes beside the net's driver instead, or halfway
    # between that driver and the anchor of the change.
    def place(self, anchor):
        consumers = {id(gate): [] for gate in self.gates}
        for gate in self.gates:
            for source in gate.inputs.values():
                if isinstance(source, Gate):
                    consumers[id(source)].append(gate)
        for inst, _, source in self.sinks:
            if isinstance(source, Gate):
                consumers[id(source)].append(inst)
        order = []
        seen = set()

        def visit(gate):
            if id(gate) in seen:
                return
            seen.add(id(gate))
            for consumer in consumers[id(gate)]:
                if isinstance(consumer, Gate):
                    visit(consumer)
            order.append(gate)

        for gate in self.gates:
            visit(gate)
        for gate in reversed(order):
            points = []
            if gate.near_source:
                points = [self.point_of(source) for source in gate.inputs.values()]
            elif gate.midway:
                points = [self.point_of(source) for source in gate.inputs.values()] + [anchor]
            else:
                for consumer in consumers[id(gate)]:
                    inst = consumer.inst if isinstance(consumer, Gate) else consumer
                    if inst is not None:
                        points.append(self.netlist.location(inst))
                points += [self.point_of(source) for source in gate.inputs.values()]
            points = [point for point in points if point is not None] or [anchor]
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            gate.inst = self.spares.take(gate.kind, centre, gate.group)

    def write(self, path):
        count = len(self.gates) + len(self.flops)
        if count > GATE_LIMIT:
            sys.exit(f"b1_eco_plan: {count} spare gates, over the limit of {GATE_LIMIT}")

        def net_name(source):
            return source.name if isinstance(source, Gate) else source.getName()

        lines = [f"# {note}" for note in self.notes]
        for gate in self.gates:
            lines.append(f"net {gate.name}")
        for gate in self.gates:
            inst = gate.inst.getName()
            for pin in GATE_PINS[gate.kind]:
                lines.append(f"connect {inst} {pin} {net_name(gate.inputs[pin])}")
            lines.append(f"connect {inst} Y {gate.name}")
        for inst, pin, source in self.sinks:
            lines.append(f"connect {inst.getName()} {pin} {net_name(source)}")
        lines.append(f"gates {count}")
        lines.append("end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return count


def address_stimulus(registers, values):
    """Bus values biased to the decoded addresses, their one-bit neighbours and random ones."""
    def stimulus(generator):
        columns = [0] * len(registers)
        for vector in range(WIDTH):
            draw = generator.random()
            if draw < 0.3:
                value = generator.choice(values)
            elif draw < 0.6:
                value = generator.choice(values) ^ (1 << generator.randrange(len(registers)))
            else:
                value = generator.getrandbits(len(registers))
            for bit in range(len(registers)):
                if value >> bit & 1:
                    columns[bit] |= 1 << vector
        return dict(zip(registers, columns))
    return stimulus


# FRONT END
# The registered fragment bit forces the index to 63: each lu_index D input takes an OR2 of the
# index group, on its old net and compare_frag.
def frontend_change(netlist, spares):
    plan = Plan(netlist, spares, "frontend")
    fragment = netlist.register("compare_frag")
    index = netlist.register_bits("lu_index")
    if len(index) != 6:
        sys.exit(f"b1_eco_plan: {len(index)} lu_index bits, 6 expected")
    netlist.simulate(lambda generator: {})

    # The index group is the one that carries the extra OR2.
    counts = {}
    for inst in spares.free["or2"]:
        counts[spares.group_of(inst)] = counts.get(spares.group_of(inst), 0) + 1
    group = max(counts, key=lambda name: (counts[name], name)) if counts else None
    if group is None or counts[group] < 6:
        sys.exit("b1_eco_plan: no spare group with six free OR2")
    plan.notes.append(f"index group: spare_{group}, {counts[group]} free OR2")

    points = [netlist.location(inst) for inst in index]
    anchor = (sum(p[0] for p in points) / 6, sum(p[1] for p in points) / 6)
    variables = {"compare_frag": netlist.state_of(fragment)}
    signal = plan.cover("compare_frag", {"compare_frag": 1}, variables, {"compare_frag"}, anchor)[0]
    if 1 in signal:
        fragment_net = signal[1]
    else:
        # The register sits about 90 um from the index group. An INVx1 beside it reached 321.6 ps of
        # slew at SS on the OR2 inputs (limit 320 ps), so the inverter splits the wire instead.
        fragment_net = plan.gate("inv", "fragment", midway=True, A=signal[0])
    for bit, inst in enumerate(index):
        data = inst.findITerm("D").getNet()
        if data is None or netlist.driver(data) is None:
            sys.exit(f"b1_eco_plan: lu_index[{bit}] has no driven D input")
        plan.notes.append(f"lu_index[{bit}] D: {plain(data.getName())}")
        plan.drive(inst, "D", plan.gate("or2", f"index{bit}", group=group, A=data, B=fragment_net))
    plan.place(anchor)
    return plan


# SLICE
# commit_dropped is a spare flop whose state is the flag (QN its complement):
#   D = !rst & (set | (flag & !clear)) = AOI21(!set, !flag | clear, rst)
#   set = commit_access & busy, clear = status_write & wdata_q[3]
# and bit 3 of the read data register takes it under a STATUS read:
#   cfg_rdata[3] D = old D | (flag & status_read & !rst)
# A0 reads 0 in bit 3 of STATUS, so the OR changes no other read. The reset comes from a port late
# in the cycle, so the OR goes on an input of the register's D driver that the driver already gates
# with the reset, where there is one: the reset path then stays as in A0.
def reset_gated_pin(netlist, driver, reset_value):
    """An input of the driver for which driver(pin | x) = driver | (x & !rst), for any x."""
    inst = driver.getInst()
    function = netlist.functions.get(inst.getMaster().getName(), {}).get(driver.getMTerm().getName())
    if function is None:
        return None
    code = netlist.compiled.setdefault(function, compile_function(function))
    inputs = {"ONE": MASK, "ZERO": 0}
    pins = []
    for iterm in inst.getITerms():
        if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet():
            inputs[iterm.getMTerm().getName()] = netlist.value(iterm.getNet())
            pins.append(iterm)
    extra = netlist.generator.getrandbits(WIDTH)
    target = (netlist.value(driver.getNet()) | (extra & ~reset_value)) & MASK
    found = []
    for iterm in pins:
        trial = dict(inputs)
        trial[iterm.getMTerm().getName()] |= extra
        if eval(code, {}, trial) & MASK == target:
            found.append((netlist.slacks.get(plain(iterm.getNet().getName()), -math.inf), iterm.getMTerm().getName(), iterm))
    return max(found, key=lambda item: (item[0], item[1]))[2] if found else None


def slice_change(netlist, spares):
    plan = Plan(netlist, spares, "slice")
    address = netlist.register_bits("u_config.addr_q")
    select = netlist.register("u_config.sel_q")
    write = netlist.register("u_config.write_q")
    wdata = netlist.register_bits("u_config.wdata_q")[3]
    phase = netlist.register_bits("u_engine.phase_q")
    registered = netlist.register("u_engine.registered")
    read_bit = netlist.register_bits("u_config.cfg_rdata")[3]
    netlist.simulate(address_stimulus(address, [0x00, 0x13]))

    reset = netlist.block.findNet("rst_sync")
    if reset is None:
        sys.exit("b1_eco_plan: no net rst_sync")
    busy = netlist.state_of(registered)
    for inst in phase:
        busy |= netlist.state_of(inst)
    variables = {"sel": netlist.state_of(select), "write": netlist.state_of(write),
                 "busy": busy, "rst": netlist.value(reset), "wdata3": netlist.state_of(wdata)}
    for bit, inst in enumerate(address):
        variables[f"addr{bit}"] = netlist.state_of(inst)
    allowed = {plain(inst.getName()).split("$")[0] for inst in address + phase + [select, write, wdata, registered]}
    allowed.add("rst_sync")

    def decode(value):
        return {f"addr{bit}": value >> bit & 1 for bit in range(len(address))}

    anchor = netlist.location(read_bit)
    flag = spares.take("flop", anchor)
    plan.flops.append(flag)
    plan.notes.append(f"flag: {flag.getName()}, {spares.manhattan(flag, anchor):.1f} um from cfg_rdata[3]")
    flag_n = flag.findITerm("QN").getNet()
    if flag_n is None:
        sys.exit(f"b1_eco_plan: {flag.getName()} has no QN net")
    anchor = netlist.location(flag)

    # Flag
    commit_busy = plan.cover("commit_busy", {"sel": 1, "write": 1, "busy": 1, **decode(0x13)},
                             variables, allowed, anchor)
    set_n = plan.conjunction("set_n", commit_busy, 0)
    clear = plan.conjunction("clear", plan.cover("clear", {"sel": 1, "write": 1, "wdata3": 1, **decode(0x00)},
                                                 variables, allowed, anchor), 1)
    keep_n = plan.gate("or2", "keep_n", A=flag_n, B=clear)
    reset_signal = plan.cover("rst", {"rst": 1}, variables, allowed, anchor)[0]
    reset_true = reset_signal[1] if 1 in reset_signal else plan.gate("inv", "rst", A=reset_signal[0])
    plan.drive(flag, "D", plan.gate("aoi21", "flag_next", A1=set_n, A2=keep_n, B=reset_true))

    # Read
    old = read_bit.findITerm("D").getNet()
    driver = netlist.driver(old) if old is not None else None
    if driver is None:
        sys.exit("b1_eco_plan: cfg_rdata[3] has no driven D input")
    status_read = plan.cover("status_read", {"sel": 1, "write": 0, **decode(0x00)}, variables, allowed, anchor)
    flag_read = plan.conjunction("read_flag", [{0: flag_n}] + status_read, 1)
    pin = reset_gated_pin(netlist, driver, variables["rst"])
    if pin is not None:
        plan.notes.append(f"cfg_rdata[3] D: {plain(old.getName())}, reset-gated by "
                          f"{plain(driver.getInst().getName())}, OR on its {pin.getMTerm().getName()} "
                          f"({plain(pin.getNet().getName())})")
        plan.drive(driver.getInst(), pin.getMTerm().getName(),
                   plan.gate("or2", "read_data", A=pin.getNet(), B=flag_read))
    else:
        plan.notes.append(f"cfg_rdata[3] D: {plain(old.getName())}, OR at the register")
        reset_n = plan.cover("rst_n", {"rst": 0}, variables, allowed, anchor)[0]
        term = plan.conjunction("read_reset", [{1: flag_read}, reset_n], 1)
        plan.drive(read_bit, "D", plan.gate("or2", "read_data", A=old, B=term))
    plan.place(anchor)
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--change", choices=["frontend", "slice"], required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or glob")
    parser.add_argument("--slacks", required=True, help="from flow/common/b1_slacks.tcl")
    parser.add_argument("--slack-min", type=float, default=40.0, help="ps of setup slack a loaded net keeps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, sequential = read_functions(args.liberty)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    netlist = Netlist(database.getChip().getBlock(), functions, sequential,
                      read_slacks(args.slacks), args.slack_min)
    spares = Spares(netlist)
    change = frontend_change if args.change == "frontend" else slice_change
    plan = change(netlist, spares)
    count = plan.write(args.out)
    for note in plan.notes:
        print(f"b1_eco_plan: {note}")
    for gate in plan.gates:
        x, y = netlist.location(gate.inst)
        print(f"b1_eco_plan: {gate.name} on {gate.inst.getName()} at {x:.1f} {y:.1f}")
    print(f"b1_eco_plan: {args.change}, {count} spare gates, plan in {args.out}")


if __name__ == "__main__":
    main()
