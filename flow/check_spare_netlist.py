import collections
import os
import re
import sys
import time

import eco_changes

REVISION_BITS = 8
REVISION_TIE = re.compile(r"u_regs\.u_revision\.bits\[(\d+)\]\.u_(high|low)")
REVISION_MASTERS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
READ_REGISTER = "u_regs.rdata_q[{}]"
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z][a-z0-9_]*)_(\d+)")
TIE_KINDS = {"tie_high", "tie_low"}
FLOP_KIND = "flop"
SCAN_OUT_BUFFER = "scan_out_buffer_"

# The kit's fanout limit, which also sets the module's four tie cells
TIE_LOAD_LIMIT = 8
# Cells between a revision tie and its register's D pin, and repeaters on a clock, clear or chain path
PATH_LIMIT = 12
TRACE_LIMIT = 64

CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.tcl")

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]|\S")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class CheckError(Exception):
    pass


def display(net):
    return net[1:] if net.startswith("\\") else net


# CELL LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.clock_pins = set()
        self.power_pins = set()
        self.storage = False
        self.clock_gate = False
        self.functions = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def constant(self):
        return not self.inputs and bool(self.outputs) and all(self.functions.get(pin) in ("0", "1")
                                                             for pin in self.outputs)

    # Buffers, inverters and delay cells, which a chain, clock or reset path may pass through
    @property
    def repeater(self):
        return self.combinational and len(self.inputs) == 1 and len(self.outputs) == 1

    # No flop, latch, state table, memory or clock gate, and a function on every output
    @property
    def combinational(self):
        return (not self.storage and not self.clock_gate and bool(self.inputs) and bool(self.outputs)
                and all(pin in self.functions for pin in self.outputs))


def read_liberty(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as source:
                text = source.read()
        except OSError as error:
            raise CheckError(f"cannot open {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\r\n", " ").replace("\\\n", " ")
        tokens = LIBERTY_TOKEN.findall(text)
        types = {}
        stack = []
        master = None
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < count else None
            if token == "}":
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group[0] == "cell":
                    master = None
                index += 1
            elif following == ":":
                value = tokens[index + 2].strip('"') if index + 2 < count else None
                index += 3
                if index < count and tokens[index] == ";":
                    index += 1
                attribute_of(stack, master, token, value, types)
            elif following == "(":
                end = index + 2
                while end < count and tokens[end] != ")":
                    end += 1
                if end >= count:
                    raise CheckError(f"{path}: file ends inside {token} (")
                arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
                index = end + 1
                if index < count and tokens[index] == "{":
                    stack.append((token, arguments))
                    index += 1
                    if token == "cell" and len(stack) == 2:
                        master = Master(arguments[0])
                        masters[master.name] = master
                    elif master is not None and token in ("ff", "latch", "statetable", "memory", "ff_bank",
                                                          "latch_bank") and len(stack) == 3:
                        master.storage = True
                elif index < count and tokens[index] == ";":
                    index += 1
            else:
                raise CheckError(f"{path}: unparsed Liberty text near '{' '.join(tokens[index:index + 6])}'")
        if stack:
            raise CheckError(f"{path}: file ends inside group {stack[-1][0]}")
        for master_name, master in masters.items():
            for pin, bus_type in list(master.widths.items()):
                if isinstance(bus_type, str):
                    if bus_type not in types:
                        raise CheckError(f"{path}: bus {pin} of {master_name} has unknown type {bus_type}")
                    master.widths[pin] = types[bus_type]
    if not masters:
        raise CheckError("no cell in the Liberty files")
    return masters


def attribute_of(stack, master, name, value, types):
    if stack and stack[-1][0] == "type" and name == "bit_width":
        types[stack[-1][1][0]] = int(value)
        return
    if master is None:
        return
    if len(stack) == 2 and name == "clock_gating_integrated_cell":
        master.clock_gate = True
        return
    if len(stack) != 3:
        return
    group, arguments = stack[-1]
    if group in ("pin", "bus"):
        for pin in arguments:
            if name == "direction":
                master.pins[pin] = value
                if group == "pin":
                    master.widths.setdefault(pin, 1)
            elif name == "bus_type":
                master.widths[pin] = value
            elif name == "function":
                master.functions[pin] = value
            elif name == "clock" and value == "true":
                master.clock_pins.add(pin)
    elif group == "pg_pin":
        master.power_pins.update(arguments)


# NETLIST
class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)


def netlist_tokens(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        for number, line in enumerate(source, 1):
            if line.lstrip().startswith("//"):
                continue
            for token in NETLIST_TOKEN.findall(line):
                yield token, number


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = netlist_tokens(path)
        self.token = None
        self.line = 0
        self.advance()

    def advance(self):
        current = self.token
        self.token, self.line = next(self.tokens, (None, self.line))
        return current

    def fail(self, message):
        if self.token is None:
            raise CheckError(f"{self.path}:{self.line}: file ends early, {message}")
        raise CheckError(f"{self.path}:{self.line}: {message} at '{self.token}'")

    def expect(self, token):
        if self.token != token:
            self.fail(f"expected '{token}'")
        self.advance()

    def name(self):
        if self.token is None or not (self.token[0].isalpha() or self.token[0] in "_\\"):
            self.fail("expected a name")
        return self.advance()

    def number(self):
        if self.token is None or not self.token.isdigit():
            self.fail("expected a number")
        return int(self.advance())

    def vector(self):
        if self.token != "[":
            return None
        self.advance()
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        return first, last


def bits(name, vector):
    if vector is None:
        return [name]
    first, last = vector
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_netlist(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    parser = Parser(path)
    netlist = Netlist()

    parser.expect("module")
    netlist.module = parser.name()
    parser.expect("(")
    while parser.token != ")":
        parser.name()
        if parser.token == ",":
            parser.advance()
    parser.advance()
    parser.expect(";")

    while parser.token != "endmodule":
        if parser.token is None:
            parser.fail("no endmodule")
        keyword = parser.token
        if keyword in ("input", "output", "inout", "wire"):
            parser.advance()
            vector = parser.vector()
            while True:
                name = parser.name()
                netlist.vectors[name] = vector
                for net in bits(name, vector):
                    if keyword == "input":
                        netlist.drivers[net].append((None, name))
                    elif keyword == "output":
                        netlist.loads[net].append((None, name))
                    elif keyword == "inout":
                        parser.fail("inout ports are not read")
                if keyword != "wire":
                    netlist.ports[name] = keyword
                if parser.token != ",":
                    break
                parser.advance()
            parser.expect(";")
        elif keyword in ("assign", "module", "reg", "supply0", "supply1", "tri"):
            parser.fail("statement not read by this check")
        else:
            read_instance(parser, netlist, masters)
    parser.advance()
    if parser.token is not None:
        parser.fail("text after endmodule")
    return netlist


def read_instance(parser, netlist, masters):
    master_name = parser.name()
    name = display(parser.name())
    master = masters.get(master_name)
    if master is None:
        raise CheckError(f"{parser.path}:{parser.line}: master {master_name} of {name} is in no Liberty file")
    if name in netlist.cells:
        parser.fail(f"instance {name} given twice")
    cell = Cell(name, master)
    netlist.cells[name] = cell
    parser.expect("(")
    while parser.token != ")":
        parser.expect(".")
        pin = parser.name()
        parser.expect("(")
        nets = []
        if parser.token == "{":
            parser.advance()
            while True:
                nets.extend(read_net(parser, netlist))
                if parser.token != ",":
                    break
                parser.advance()
            parser.expect("}")
        elif parser.token != ")":
            nets = read_net(parser, netlist)
        parser.expect(")")
        if parser.token == ",":
            parser.advance()
        elif parser.token != ")":
            parser.fail("expected ',' or ')'")

        if pin in master.power_pins:
            continue
        direction = master.pins.get(pin)
        if direction is None:
            parser.fail(f"{master_name} has no pin {pin}")
        if nets and len(nets) != master.widths[pin]:
            parser.fail(f"pin {pin} of {name} takes {master.widths[pin]} bits and is given {len(nets)}")
        if pin in cell.pins:
            parser.fail(f"pin {pin} of {name} connected twice")
        cell.pins[pin] = nets
        for net in nets:
            if direction == "output":
                netlist.drivers[net].append((cell, pin))
            elif direction == "input":
                netlist.loads[net].append((cell, pin))
            else:
                parser.fail(f"pin {pin} of {master_name} has direction {direction}")
    parser.advance()
    parser.expect(";")


def read_net(parser, netlist):
    token = parser.token
    if token is not None and "'" in token:
        parser.advance()
        return [f"constant {token}"]
    name = parser.name()
    if parser.token == "[":
        parser.advance()
        index = parser.number()
        parser.expect("]")
        return [f"{name}[{index}]"]
    return bits(name, netlist.vectors.get(name))


def net_of(cell, pin):
    nets = cell.pins.get(pin) or []
    return nets[0] if nets else None


def describe(load):
    cell, pin = load
    return f"port {pin}" if cell is None else f"{cell.name}/{pin}"


# SPARE SETTINGS
# The kinds, masters and counts of a module are read from the flow's settings, and the content that
# most modules in the netlist hold must match them.
def read_spare_settings(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot open {path}: {error.strerror}")
    settings = {}
    for name in ("spare_masters", "spare_rows"):
        match = re.search(rf"^set {name} \{{(.*?)^\}}", text, re.M | re.S)
        if match is None:
            raise CheckError(f"{path}: no {name}")
        settings[name] = match.group(1).replace("{", " ").replace("}", " ").split()
    words = settings["spare_masters"]
    if len(words) % 2:
        raise CheckError(f"{path}: spare_masters is not a list of kind and master")
    kind_masters = dict(zip(words[::2], words[1::2]))
    words = settings["spare_rows"]
    if len(words) % 2:
        raise CheckError(f"{path}: spare_rows is not a list of kind and count")
    counts = collections.Counter()
    for kind, count in zip(words[::2], words[1::2]):
        if kind not in kind_masters or not count.isdigit():
            raise CheckError(f"{path}: unparsed spare_rows entry {kind} {count}")
        counts[kind] += int(count)
    return kind_masters, dict(counts)


# REVISION TIES
def check_revision(netlist, revision, failures, out):
    ties = {}
    for name, cell in netlist.cells.items():
        if name.startswith("u_regs.u_revision."):
            match = REVISION_TIE.fullmatch(name)
            if match is None or int(match.group(1)) >= REVISION_BITS:
                failures.append(f"revision cell {name} is none of bits[0..7].u_high, u_low")
                continue
            ties[(int(match.group(1)), match.group(2))] = cell
    if not ties:
        failures.append("no revision tie cell")
        return 0

    out.append("REVISION TIES")
    out.append(f"{'bit':>3} {'value':>5} {'expected':>8} {'cells':>5}  path from the tie to the D pin")
    value = 0
    for bit in range(REVISION_BITS):
        register_prefix = READ_REGISTER.format(bit + 8)
        registers = [cell for name, cell in netlist.cells.items()
                     if name.startswith(register_prefix) and name[len(register_prefix):len(register_prefix) + 1]
                     in ("", "$")]
        expected = (revision >> bit) & 1
        loaded = []
        for side in ("high", "low"):
            cell = ties.get((bit, side))
            master, pin = REVISION_MASTERS[side]
            if cell is None:
                failures.append(f"revision bit {bit} has no {side} tie cell")
                continue
            if cell.master.name != master:
                failures.append(f"revision tie {cell.name} is a {cell.master.name}, not a {master}")
                continue
            net = net_of(cell, pin)
            loads = netlist.loads.get(net, []) if net else []
            if net and len(netlist.drivers[net]) != 1:
                failures.append(f"revision tie net {display(net)} has {len(netlist.drivers[net])} drivers")
            if loads:
                loaded.append((side, net, loads))
        if len(registers) != 1:
            failures.append(f"revision bit {bit}: {len(registers)} instances named {register_prefix}")
            continue
        if len(loaded) != 1:
            failures.append(f"revision bit {bit}: {len(loaded)} of its two tie outputs have loads, where exactly "
                            f"one must")
            out.append(f"{bit:3} {'-':>5} {expected:8} {'-':>5}  {len(loaded)} tie outputs loaded")
            continue
        side, net, loads = loaded[0]
        bit_value = 1 if side == "high" else 0
        value |= bit_value << bit
        if len(loads) != 1:
            failures.append(f"revision bit {bit}: {display(net)} has {len(loads)} loads "
                            f"({', '.join(describe(load) for load in loads[:4])}), where exactly one must")
            continue
        if bit_value != expected:
            failures.append(f"revision bit {bit} reads {bit_value} from its {side} tie, revision {revision} "
                            f"needs {expected}")
        path = trace_to_d(netlist, loads[0], registers[0])
        if path is None:
            failures.append(f"revision bit {bit}: {describe(loads[0])} on {display(net)} does not reach the D pin "
                            f"of {registers[0].name} through {PATH_LIMIT} combinational cells")
            out.append(f"{bit:3} {bit_value:5} {expected:8} {'-':>5}  {describe(loads[0])} reaches no D pin")
            continue
        steps = " > ".join(f"{cell.name} ({cell.master.name})" for cell in path)
        out.append(f"{bit:3} {bit_value:5} {expected:8} {len(path):5}  {steps or 'direct'} > {registers[0].name}/D")
    out.append(f"revision read from the ties {value} (0x{value:02x}), expected {revision}")
    out.append("")
    return len(ties)


# Breadth-first search forward from the tie's load through combinational cells only
def trace_to_d(netlist, load, register):
    cell, pin = load
    if cell is register and pin == "D":
        return []
    if cell is None or not cell.master.combinational:
        return None
    queue = collections.deque([[cell]])
    seen = {cell.name}
    while queue:
        path = queue.popleft()
        for output in path[-1].master.outputs:
            net = net_of(path[-1], output)
            for next_cell, next_pin in netlist.loads.get(net, []) if net else []:
                if next_cell is register and next_pin == "D":
                    return path
                if next_cell is None or next_cell.name in seen or not next_cell.master.combinational:
                    continue
                seen.add(next_cell.name)
                if len(path) < PATH_LIMIT:
                    queue.append(path + [next_cell])
    return None


# Backward through repeaters and clock gates to a port, or to the first other driver. Gives the
# root's text and the driving cell, if any.
def trace_back(netlist, net):
    for _ in range(TRACE_LIMIT):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return f"net {display(net)} with {len(drivers)} drivers", None
        cell, pin = drivers[0]
        if cell is None:
            return f"port {pin}", None
        master = cell.master
        if master.clock_gate and master.clock_pins:
            source = sorted(master.clock_pins)[0]
        elif master.repeater:
            source = master.inputs[0]
        else:
            return f"{cell.name} ({master.name})", cell
        net = net_of(cell, source)
        if net is None:
            return f"{cell.name}/{source} unconnected", cell
    return f"more than {TRACE_LIMIT} repeaters", None


# Forward from a net through repeaters to a scan input or a scan-out buffer. Gives the number of
# repeaters passed, such as the hold buffers of a chain, or None.
def trace_to_scan(netlist, net):
    frontier = [net]
    seen = set()
    for depth in range(TRACE_LIMIT):
        following = []
        for current in frontier:
            for cell, pin in netlist.loads.get(current, []):
                if cell is None:
                    continue
                if pin == "SCD" or cell.name.startswith(SCAN_OUT_BUFFER):
                    return depth
                if cell.master.repeater and cell.name not in seen:
                    seen.add(cell.name)
                    output = net_of(cell, cell.master.outputs[0])
                    if output is not None:
                        following.append(output)
        frontier = following
        if not frontier:
            return None
    return None


# SPARE MODULES
def check_spares(netlist, kind_masters, configured, failures, out, used=None):
    modules = collections.defaultdict(dict)
    for name, cell in netlist.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            failures.append(f"{name} does not follow spare_<module>_<kind>_<n>")
            continue
        module, kind = match.group(1), match.group(2)
        if kind not in kind_masters:
            failures.append(f"{name} has kind {kind}, which the settings do not list")
            continue
        if cell.master.name != kind_masters[kind]:
            failures.append(f"{name} is a {cell.master.name}, where its kind is a {kind_masters[kind]}")
        modules[module][name] = (kind, cell)
    if not modules:
        failures.append("no spare module")
        return {}

    # Contents by kind
    contents = {module: tuple(sorted(collections.Counter(kind for kind, cell in cells.values()).items()))
                for module, cells in modules.items()}
    usual, holders = collections.Counter(contents.values()).most_common(1)[0]
    if dict(usual) != configured:
        failures.append(f"the most common module content ({format_counts(usual)}) differs from the settings "
                        f"({format_counts(configured.items())})")
    for module in sorted(modules, key=int):
        if contents[module] != usual:
            have = dict(contents[module])
            differences = [f"{kind} {have.get(kind, 0)} of {count}" for kind, count in usual if have.get(kind, 0) != count]
            differences += [f"{kind} {count} of 0" for kind, count in have.items() if kind not in dict(usual)]
            failures.append(f"module {module} differs from {holders} modules: {', '.join(differences)}")

    # Ties, gates and flops
    summary = {}
    buffered = []
    for module in sorted(modules, key=int):
        cells = modules[module]
        own = set(cells)
        tie_nets = set()
        for name, (kind, cell) in cells.items():
            if kind not in TIE_KINDS:
                continue
            for output in cell.master.outputs:
                net = net_of(cell, output)
                if net is None:
                    continue
                tie_nets.add(net)
                loads = netlist.loads.get(net, [])
                if len(netlist.drivers[net]) != 1:
                    failures.append(f"tie net {display(net)} of {name} has {len(netlist.drivers[net])} drivers")
                if len(loads) > TIE_LOAD_LIMIT:
                    failures.append(f"tie net {display(net)} of {name} has {len(loads)} loads, "
                                    f"more than {TIE_LOAD_LIMIT}")
                foreign = [load for load in loads if load[0] is None or load[0].name not in own]
                if foreign:
                    failures.append(f"tie net {display(net)} of {name} drives {describe(foreign[0])} outside "
                                    f"module {module}" + (f" and {len(foreign) - 1} more" if len(foreign) > 1 else ""))

        clocks = []
        resets = []
        for name, (kind, cell) in sorted(cells.items()):
            if kind in TIE_KINDS:
                continue
            if used is not None and name not in used:
                reasons = use_of(netlist, kind, cell, tie_nets)
                if reasons:
                    failures.append(f"{name} is used ({'; '.join(reasons)}) and the change file does not use it")
            if kind == FLOP_KIND:
                free = used is None or name not in used
                if check_flop(netlist, name, cell, tie_nets, failures, free):
                    buffered.append(name)
                clock = net_of(cell, "CLK")
                reset = net_of(cell, "RESET_B")
                clocks.append((trace_back(netlist, clock)[0], display(clock)) if clock else ("unconnected", "-"))
                resets.append(trace_back(netlist, reset)[0] if reset else "unconnected")
                if not free:
                    check_used(netlist, name, cell, tie_nets, used[name], failures)
                continue
            if used is not None and name in used:
                check_used(netlist, name, cell, tie_nets, used[name], failures)
                continue
            for pin in cell.master.inputs:
                net = net_of(cell, pin)
                if net is None:
                    failures.append(f"input {pin} of {name} is unconnected")
                elif net not in tie_nets:
                    driver = ", ".join(describe(driver) for driver in netlist.drivers.get(net, [])) or "nothing"
                    failures.append(f"input {pin} of {name} is on {display(net)}, driven by {driver}, "
                                    f"not by a tie of module {module}")
            for pin in cell.master.outputs:
                net = net_of(cell, pin)
                loads = netlist.loads.get(net, []) if net else []
                if loads:
                    failures.append(f"output {pin} of {name} drives {describe(loads[0])}"
                                    + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
        summary[module] = (len(cells), clocks, resets)
    if buffered:
        out.append(f"spare flops whose Q reaches its scan load through repeaters {len(buffered)}, first {buffered[0]}")
        out.append("")
    return summary


def check_flop(netlist, name, cell, tie_nets, failures, free=True):
    data = net_of(cell, "D")
    if free and data not in tie_nets:
        failures.append(f"D of {name} is on {display(data) if data else 'no net'}, not on a tie of its module")
    for pin in ("CLK", "RESET_B", "SCE", "SCD"):
        net = net_of(cell, pin)
        drivers = netlist.drivers.get(net, []) if net else []
        if net is None:
            failures.append(f"{pin} of {name} is unconnected")
        elif not drivers:
            failures.append(f"{pin} of {name} is on {display(net)}, which nothing drives")
        elif pin != "SCD":
            root, driver = trace_back(netlist, net)
            if driver is not None and driver.master.constant:
                failures.append(f"{pin} of {name} is on {display(net)}, held by the tie cell {root}")
    output = net_of(cell, "Q")
    repeaters = trace_to_scan(netlist, output) if output else None
    if repeaters is None:
        failures.append(f"Q of {name} reaches no scan input and no scan-out buffer, so the flop is in no chain")
    extra = extra_loads(netlist, output) if output else []
    if free and extra:
        failures.append(f"Q of {name} drives {', '.join(describe(load) for load in extra[:4])} besides its scan "
                        "successor")
    return repeaters


# Loads of a spare flop's Q other than its one scan successor: a scan input, a hold buffer on the way
# to one, or a chain's scan-out gate
def extra_loads(netlist, net):
    loads = netlist.loads.get(net, [])
    successors = [load for load in loads if load[0] is not None and (
        load[1] == "SCD" or load[0].name.startswith(SCAN_OUT_BUFFER)
        or (load[0].master.repeater and not load[0].name.startswith("spare_")))]
    return [load for load in loads if load not in successors[:1]]


# What takes a spare off its module's ties, in the terms of the spare report
def use_of(netlist, kind, cell, tie_nets):
    reasons = []
    for pin in cell.master.inputs:
        if kind == FLOP_KIND and pin != "D":
            continue
        net = net_of(cell, pin)
        if net not in tie_nets:
            reasons.append(f"{pin} on {display(net) if net else 'no net'}")
    for pin in cell.master.outputs:
        net = net_of(cell, pin)
        if net is None:
            continue
        loads = extra_loads(netlist, net) if kind == FLOP_KIND else netlist.loads.get(net, [])
        if loads:
            reasons.append(f"{pin} drives {', '.join(describe(load) for load in loads[:4])}")
    return reasons


# A spare that the change file uses: each pin that the file names is on the net it gives, and every
# other gate pin is as on a free spare
def check_used(netlist, name, cell, tie_nets, goals, failures):
    label = goals["label"]
    for pin in cell.master.inputs + cell.master.outputs:
        net = net_of(cell, pin)
        goal = goals["pins"].get(pin)
        if goal is None:
            if goals["kind"] == FLOP_KIND and pin == "Q" and net:
                for load in extra_loads(netlist, net):
                    if describe(load) not in goals["readers"]:
                        failures.append(f"Q of {name} ({label}) drives {describe(load)}, which the change file does "
                                        "not give")
                continue
            if goals["kind"] == FLOP_KIND and pin in ("CLK", "RESET_B", "SCE", "SCD"):
                continue
            if pin in cell.master.inputs and net not in tie_nets:
                failures.append(f"{pin} of {name} ({label}) is on {display(net) if net else 'no net'}, which the "
                                "change file does not give, and not on a tie of its module")
            elif pin in cell.master.outputs and net and netlist.loads.get(net):
                failures.append(f"{pin} of {name} ({label}) drives {describe(netlist.loads[net][0])}, which the "
                                "change file does not give")
            continue
        wanted, text = goal
        if net is None or display(net) != wanted:
            failures.append(f"{pin} of {name} ({label}) is on {display(net) if net else 'no net'}, where {text}")


def format_counts(counts):
    return ", ".join(f"{kind} {count}" for kind, count in counts)


# Module table for the report file, and the modules grouped by clock root and clear source
def spare_report(summary, out):
    table = ["SPARE MODULES", f"{'module':>6} {'cells':>5}  {'clock root':12} {'clock net':40} clear from"]
    by_root = collections.defaultdict(list)
    for module in sorted(summary, key=int):
        count, clocks, resets = summary[module]
        root = " / ".join(sorted({root for root, net in clocks})) or "no flop"
        nets = " ".join(sorted({net for root, net in clocks}))
        reset = " / ".join(sorted(set(resets)))
        table.append(f"{module:>6} {count:5}  {root:12} {nets:40} {reset}")
        by_root[(root, reset)].append(module)
    table.append("")

    out.append("SPARE FLOPS BY CLOCK ROOT AND CLEAR")
    for (root, reset), modules in sorted(by_root.items(), key=lambda item: -len(item[1])):
        numbers = [int(module) for module in modules]
        if len(modules) <= 8:
            listing = ", ".join(modules)
        elif numbers == list(range(numbers[0], numbers[-1] + 1)):
            listing = f"{modules[0]} to {modules[-1]}"
        else:
            listing = f"{', '.join(modules[:4])} and {len(modules) - 4} more"
        out.append(f"{root}, clear from {reset}: {len(modules)} module{'s' if len(modules) > 1 else ''} "
                   f"({listing})")
    out.append("")
    return table


# CHANGE FILE
# The pins that the change file moves, with the net each must be on. New nets must have the named
# spare pin as their one driver and exactly the named loads. A flop chosen by clock and clear must
# have its clock from that port's tree and its clear from the same source, with the same polarity, as
# the named register's.
def change_goals(netlist, changes, choices, kind_masters, failures, out):
    names = eco_changes.Names(netlist.cells, choices)
    failures.extend(eco_changes.compare_choices(changes, choices, kind_masters))
    nets = {display(net): net for net in set(netlist.drivers) | set(netlist.loads)}

    def cell_of(owner):
        try:
            return netlist.cells[names.instance(owner)]
        except eco_changes.ChangeError as error:
            failures.append(str(error))
            return None

    used = {}
    for label, spare in changes.spares.items():
        if label in choices and choices[label].instance in netlist.cells:
            used[choices[label].instance] = {"label": label, "kind": spare.kind, "pins": {}, "readers": set()}
        elif label in choices:
            failures.append(f"spare {label} is {choices[label].instance}, which is not in the netlist")

    out.append("CHANGE FILE")
    out.append(f"{changes.path}: {len(changes.spares)} spares, {len(changes.joins)} pins moved, "
               f"{len(changes.new_nets)} new nets, {len(changes.nets)} nets listed")
    for join in changes.joins:
        cell = cell_of(join.owner)
        where = f"line {join.line} of the change file"
        kind, *target = join.target
        if kind == "pin":
            other = cell_of(target[0])
            other_net = net_of(other, target[1]) if other else None
            if other is not None and other.name in used and cell is not None:
                used[other.name]["readers"].add(f"{cell.name}/{join.pin}")
            wanted = display(other_net) if other_net else None
            text = f"{where} puts it on the net of {target[0]}/{target[1]} ({wanted or 'no net'})"
        else:
            wanted = target[0]
            text = f"{where} puts it on {wanted}"
        if cell is None or wanted is None:
            if wanted is None:
                failures.append(f"{join.owner}/{join.pin}: {text}")
            continue
        if cell.name in used:
            used[cell.name]["pins"][join.pin] = (wanted, text)
            continue
        net = net_of(cell, join.pin)
        if net is None or display(net) != wanted:
            failures.append(f"{join.owner}/{join.pin} is on {display(net) if net else 'no net'}, where {text}")

    for net_name, ((owner, pin), loads, line) in changes.new_nets.items():
        net = nets.get(net_name)
        if net is None:
            failures.append(f"new net {net_name} of line {line} is not in the netlist")
            continue
        drivers = {describe(driver) for driver in netlist.drivers.get(net, [])}
        driver = cell_of(owner)
        if driver is not None and drivers != {f"{driver.name}/{pin}"}:
            failures.append(f"new net {net_name} is driven by {', '.join(sorted(drivers)) or 'nothing'}, where "
                            f"line {line} gives {driver.name}/{pin}")
        wanted = {f"{cell.name}/{load_pin}" for cell, load_pin in
                  ((cell_of(load_owner), load_pin) for load_owner, load_pin in loads) if cell is not None}
        # Spare inputs that an input line joins to this net's driver
        for join in changes.joins:
            if join.target == ("pin", owner, pin) and cell_of(join.owner) is not None:
                wanted.add(f"{cell_of(join.owner).name}/{join.pin}")
        found = {describe(load) for load in netlist.loads.get(net, [])}
        for text in sorted(found - wanted):
            failures.append(f"new net {net_name} drives {text}, which line {line} does not give")
        for text in sorted(wanted - found):
            failures.append(f"new net {net_name} does not drive {text}, which line {line} gives")

    for label, spare in changes.spares.items():
        cell = netlist.cells.get(choices[label].instance) if label in choices else None
        if cell is None or spare.kind != FLOP_KIND or spare.clock is None:
            continue
        clock = net_of(cell, "CLK")
        root = trace_back(netlist, clock)[0] if clock else "unconnected"
        if root != f"port {spare.clock}":
            failures.append(f"CLK of {cell.name} ({label}) comes from {root}, not from the tree of port {spare.clock}")
        register = cell_of(spare.clear)
        if register is None:
            continue
        if "RESET_B" not in register.pins:
            failures.append(f"{register.name}, whose clear line {spare.line} names, has no RESET_B")
            continue
        theirs = trace_polarity(netlist, net_of(register, "RESET_B"))
        ours = trace_polarity(netlist, net_of(cell, "RESET_B"))
        if ours != theirs:
            failures.append(f"RESET_B of {cell.name} ({label}) comes from {ours[0]}{' inverted' * ours[1]}, where "
                            f"{register.name} has its clear from {theirs[0]}{' inverted' * theirs[1]}")
        out.append(f"{label} {cell.name}: clock from {root}, clear from {ours[0]}{' inverted' * ours[1]} as "
                   f"{register.name}")
    for label, register in changes.registers.items():
        if label in choices:
            out.append(f"{label} {choices[label].instance} holds {register}")
    out.append("")
    return used


# Backward through repeaters to a port or another driver, with the number of inversions on the way
def trace_polarity(netlist, net):
    inverted = False
    for _ in range(TRACE_LIMIT):
        drivers = netlist.drivers.get(net, []) if net else []
        if len(drivers) != 1:
            return f"net {display(net) if net else 'none'} with {len(drivers)} drivers", inverted
        cell, pin = drivers[0]
        if cell is None:
            return f"port {pin}", inverted
        if not cell.master.repeater:
            return f"{cell.name} ({cell.master.name})", inverted
        inverted ^= cell.master.functions[cell.master.outputs[0]].replace(" ", "").startswith("!")
        net = net_of(cell, cell.master.inputs[0])
    return f"more than {TRACE_LIMIT} repeaters", inverted


def check(netlist_path, revision, liberty_paths, changes_path=None, choices_path=None):
    failures = []
    out = [f"Spare cells and revision ties of {netlist_path}", ""]
    kind_masters, configured = read_spare_settings(CONFIG)
    masters = read_liberty(liberty_paths)
    netlist = read_netlist(netlist_path, masters)
    out.append(f"module {netlist.module}, {len(netlist.cells):,} instances, {len(netlist.ports)} ports")
    out.append("")

    tie_count = check_revision(netlist, revision, failures, out)
    used = None
    if changes_path:
        changes = eco_changes.read_changes(changes_path, [kind for kind in kind_masters if kind not in TIE_KINDS])
        choices = eco_changes.read_choices(choices_path)
        used = change_goals(netlist, changes, choices, kind_masters, failures, out)
    summary = check_spares(netlist, kind_masters, configured, failures, out, used)
    table = spare_report(summary, out) if summary else []

    cells = sum(count for count, clocks, resets in summary.values())
    flops = sum(len(clocks) for count, clocks, resets in summary.values())
    out.append("TOTALS")
    out.append(f"revision tie cells {tie_count}")
    out.append(f"spare modules {len(summary)}, spare cells {cells:,}, spare flops {flops}")
    if used is not None:
        out.append(f"spare cells used by the change file {len(used)}")
    out.append(f"module content {format_counts(configured.items())}")
    out.append(f"failures {len(failures)}")
    out.append("")
    return out, table, failures


def main(arguments):
    started = time.time()
    options = {}
    while arguments[:1] in (["--changes"], ["--spares"]) and len(arguments) > 1:
        options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 4 or len(options) == 1:
        print("usage: check_spare_netlist.py [--changes CHANGES.txt --spares ECO_SPARES.txt] ROUTE.v REVISION "
              "REPORT.txt CELLS.lib [MACROS.lib ...]")
        print("SPARE CHECK FAIL")
        return 1
    netlist_path, revision_text, report_path = arguments[:3]
    lines = []
    table = []
    try:
        if not revision_text.isdigit() or int(revision_text) >= 1 << REVISION_BITS:
            raise CheckError(f"revision {revision_text} is not a number from 0 to 255")
        lines, table, failures = check(netlist_path, int(revision_text), arguments[3:], options.get("--changes"),
                                       options.get("--spares"))
    except (CheckError, eco_changes.ChangeError) as error:
        failures = [f"cannot run: {error}"]
    except Exception as error:
        failures = [f"cannot run: {type(error).__name__}: {error}"]

    verdict = "FAIL" if failures else "PASS"
    try:
        with open(report_path, "w") as output:
            output.write("\n".join(lines + table + ["RESULT"] + failures + [f"SPARE CHECK {verdict}"]) + "\n")
    except OSError as error:
        print(f"cannot write {report_path}: {error.strerror}")
        verdict = "FAIL"

    print("\n".join(lines).rstrip())
    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {report_path}")
    print(f"report {report_path}, {time.time() - started:.1f} s")
    print(f"SPARE CHECK {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
