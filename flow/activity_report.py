#!/usr/bin/env python3
"""usage:
  activity_report.py probe NETLIST SCOPE_VCD DUMP_SV DUMP_VCD END_FILE
  activity_report.py report NETLIST SCOPE_VCD DUMP_VCD END_FILE REPORT
"""

import os
import re
import sys
from collections import defaultdict

TOP = "scar_tb.dut"
LANES = 11
UNITS = [f"g_lane[{lane}]" for lane in range(LANES)] + [
    "u_refit", "u_frame_buffer", "u_gather", "u_subtract", "u_regs", "u_coef_store", "u_control",
    "u_apb_bridge", "u_stream_in", "spare", "other"]
UNIT_TITLES = {"u_refit": "u_refit (solver lane)", "spare": "spare modules (spare_*)"}

# Read strobes of the Gram lane registers, as bit masks of step[8:1] (bit 0 is step[1]); every one also needs
# advance, which is the stall low.
GRAM_LOADS = {"operand_a_q": 0x0F, "operand_b_q": 0x0F, "partial_high_q": 0x1E, "partial_low_q": 0x1E,
              "product_q": 0x3C, "sum_q": 0x78, "din_q": 0xF0, "step": 0xFF}


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


# ROUTED NETLIST
PIN_RE = re.compile(r"\.(\w+)\s*\(((?:\\\S*\s|[^()\\])*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER_RE = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_RE = re.compile(r"sg13g2_inv_\d+$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    if "endmodule" not in statements[-1]:
        fail(f"{path}: no endmodule after the last statement, so the netlist is cut short")
    ports = set()
    cells = {}
    drivers = {}
    aliases = {}
    line = 1
    for statement in statements[:-1]:
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        first = body.split(None, 1)[0]
        if first == "module":
            continue
        if first in ("input", "output", "inout"):
            name = body.split()[-1]
            ports.add(net_name(name))
            continue
        if first == "wire":
            continue
        if first == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", body)
            if not match:
                fail(f"{path}:{start}: unparsed assign: {body[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            fail(f"{path}:{start}: unparsed statement: {body[:80]}")
        cell_type, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in PIN_RE.finditer(connections):
            pins[pin.group(1)] = pin.group(2)
        if PIN_RE.sub("", connections).replace(",", "").strip():
            fail(f"{path}:{start}: unparsed connection in {name}: {connections[:80]}")
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net.strip():
                drivers[net_name(net)] = name
    if not cells:
        fail(f"{path}: no cell found")
    return ports, cells, drivers, aliases


def clock_root(net, ports, cells, drivers, aliases, counts):
    """Follows a clock net back through buffers; gives ('port', name) or ('gate', instance)."""
    seen = 0
    while True:
        seen += 1
        if seen > 200:
            fail(f"clock net {net}: no root within 200 cells")
        if net in ports:
            return ("port", net)
        if net in aliases:
            net = aliases[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver and is no port")
        cell_type, pins = cells[driver]
        if cell_type.startswith("sg13g2_slgcp"):
            return ("gate", driver)
        if BUFFER_RE.match(cell_type):
            net = net_name(pins["A"])
            counts["buffers"] += 1
            continue
        if INVERTER_RE.match(cell_type):
            net = net_name(pins["A"])
            counts["inverters"] += 1
            continue
        fail(f"clock net {net} is driven by {driver} ({cell_type}), neither a buffer nor a clock gate")


def unit_of(name):
    head = name.split(".", 1)[0]
    if head.startswith("spare_"):
        return "spare"
    if head in UNITS:
        return head
    return "other"


def analyse_netlist(path):
    ports, cells, drivers, aliases = read_netlist(path)
    for clock in ("clk", "pclk"):
        if clock not in ports:
            fail(f"{path}: no port {clock}")
    counts = defaultdict(int)
    gates = {}
    flops = []
    cache = {}
    for name, (cell_type, pins) in cells.items():
        if cell_type.startswith("sg13g2_slgcp"):
            if not name.endswith(".u_gate"):
                fail(f"{path}: clock gate {name} is not the cell of a clock gate wrapper")
            gates[name[:-len(".u_gate")]] = {"cell": name, "flops": 0}
        elif "CLK" in pins and "Q" in pins:
            flops.append(name)
    for gate in gates.values():
        kind, root = clock_root(net_name(cells[gate["cell"]][1]["CLK"]), ports, cells, drivers, aliases, counts)
        if kind != "port" or root not in ("clk", "pclk"):
            fail(f"clock gate {gate['cell']} is clocked from {kind} {root}, not from clk or pclk")
        gate["clock"] = root
    cell_to_gate = {gate["cell"]: path for path, gate in gates.items()}
    ungated = []
    for name in flops:
        net = net_name(cells[name][1]["CLK"])
        if net not in cache:
            cache[net] = clock_root(net, ports, cells, drivers, aliases, counts)
        kind, root = cache[net]
        if kind == "gate":
            gates[cell_to_gate[root]]["flops"] += 1
        elif root in ("clk", "pclk"):
            ungated.append((name, root))
        else:
            fail(f"flop {name} is clocked from port {root}")
    return {"gates": gates, "flops": len(flops), "ungated": ungated, "cells": len(cells),
            "buffers": counts["buffers"], "inverters": counts["inverters"]}


# SIGNAL NAMES OF THE RTL
def read_scope(path):
    """Every variable of the scope dump: full name to (width, lsb, msb)."""
    if not os.path.isfile(path):
        fail(f"scope dump {path} not found")
    names = {}
    scopes = []
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width = int(words[2])
                msb, lsb = width - 1, 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                names[".".join(scopes + [words[4]])] = (width, lsb, msb)
            elif words[0] == "$enddefinitions":
                ended = True
                break
    if not ended or not names:
        fail(f"scope dump {path} has no complete header")
    return names


def register_of(flop):
    """Maps a flop of the netlist to (variable, bit) of the RTL, or None."""
    name = re.sub(r"\$_\w+$", "", flop)
    match = re.match(r"^(.*?)(\[\d+\])?$", name)
    base, index = match.group(1), match.group(2)
    return base, (int(index[1:-1]) if index else None)


def dumped_signals(design, scope):
    """Every variable that the dump needs, each checked against the RTL's names."""
    signals = ["clk", "pclk", "core_rst_n", "apb_rst_n", "stall"]
    for gate in sorted(design["gates"]):
        signals.append(gate + ".enable")
    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_gram_lane."
        for name in ("u_bank.men", "u_bank.wen", "partial_high", "partial_low", "product", "product_q", "read_q",
                     "first_q", "run_q", "step"):
            signals.append(prefix + name)
    signals += ["u_coef_store.u_ram.men", "u_coef_store.u_ram.wen", "u_coef_store.sub_select",
                "u_coef_store.sub_valid_q", "u_coef_store.read_valid_q"]
    for solver in solver_lanes(scope):
        signals += [solver + name for name in (
            "u_multiply.a", "u_multiply.b", "u_multiply.tree_sum", "u_multiply.tree_carry",
            "u_multiply.full_product", "u_multiply.product", "u_multiply.in_valid", "u_multiply.tree_valid",
            "u_add.a", "u_add.b", "u_add.raw_sum", "u_add.normalized", "u_add.sum", "u_add.in_valid",
            "u_add.order_valid", "u_add.add_valid", "u_add.out_valid", "u_reciprocal.in_valid")]
    missing = [name for name in signals if f"{TOP}.{name}" not in scope]
    if missing:
        fail(f"not found in the RTL: {', '.join(missing[:8])}" + (" and more" if len(missing) > 8 else ""))
    registers = {}
    unmapped = defaultdict(int)
    for flop, clock in design["ungated"]:
        base, bit = register_of(flop)
        entry = scope.get(f"{TOP}.{base}")
        if entry is None or (bit is None and entry[0] != 1) or (bit is not None and
                                                               not min(entry[1], entry[2]) <= bit <= max(entry[1], entry[2])):
            unmapped[unit_of(flop)] += 1
            continue
        register = registers.setdefault(base, {"clock": clock, "bits": set(), "unit": unit_of(flop)})
        register["bits"].add(bit if bit is not None else entry[1])
    return signals, registers, unmapped


def solver_lanes(scope):
    lanes = sorted({name[len(TOP) + 1:].split("u_multiply")[0] for name in scope
                    if re.match(re.escape(TOP) + r"\.u_refit\.g_solver\[\d+\]\.u_solver\.u_multiply\.a$", name)})
    if not lanes:
        fail("no solver lane (u_refit.g_solver[*].u_solver) found in the RTL")
    return lanes


# DUMP MODULE
def write_probe(netlist, scope_path, module_path, dump_path, end_path):
    design = analyse_netlist(netlist)
    scope = read_scope(scope_path)
    signals, registers, _ = dumped_signals(design, scope)
    lines = ["// Dump of the signals that the activity report reads, written from the routed netlist.",
             "`timescale 1ns/1ps", "module scar_activity_dump;", "",
             "  integer clk_edges = 0;", "  integer pclk_edges = 0;", "  integer file;", "",
             f"  always @(posedge {TOP}.clk) clk_edges = clk_edges + 1;",
             f"  always @(posedge {TOP}.pclk) pclk_edges = pclk_edges + 1;", "",
             "  initial begin", f'    $dumpfile("{dump_path}");']
    for name in signals + sorted(registers):
        lines.append(f"    $dumpvars(0, {TOP}.{name});")
    lines += ["  end", "",
              "  // The end record lets the report tell a whole dump from a cut one",
              "  final begin", f'    file = $fopen("{end_path}", "w");',
              '    $fdisplay(file, "end %0.3f ns clk %0d pclk %0d", $realtime, clk_edges, pclk_edges);',
              "    $fclose(file);", "  end", "", "endmodule", ""]
    with open(module_path + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(module_path + ".new", module_path)
    print(f"activity probe: {len(signals)} signals and {len(registers)} registers of ungated flops")


# DUMP READING
class Signal:
    __slots__ = ("name", "width", "lsb", "value", "sampled", "code")

    def __init__(self, name, width, lsb):
        self.name = name
        self.width = width
        self.lsb = lsb
        self.value = 0
        self.sampled = 0
        self.code = None


def read_end(path):
    if not os.path.isfile(path):
        fail(f"end record {path} not found, so the run did not finish")
    with open(path) as handle:
        text = handle.read().strip()
    match = re.fullmatch(r"end ([\d.]+) ns clk (\d+) pclk (\d+)", text)
    if not match:
        fail(f"{path}: unparsed end record: {text[:80]}")
    return float(match.group(1)), int(match.group(2)), int(match.group(3))


def to_int(text):
    if "x" in text or "z" in text or "X" in text or "Z" in text:
        return 0
    return int(text, 2)


def popcount(value):
    return bin(value).count("1")


class Activity:
    def __init__(self, design, scope, signals, registers):
        self.design = design
        self.signals = {}
        for name in signals + sorted(registers):
            width, lsb, msb = scope[f"{TOP}.{name}"]
            self.signals[name] = Signal(name, width, min(lsb, msb))
        self.registers = registers
        self.core_cycles = 0
        self.pclk_cycles = 0
        self.clk_edges = 0
        self.pclk_edges = 0
        self.gates = sorted(design["gates"])
        self.gate_high = {gate: 0 for gate in self.gates}
        self.rams = [f"g_lane[{lane}].u_gram_lane.u_bank" for lane in range(LANES)] + ["u_coef_store.u_ram"]
        self.ram = {ram: defaultdict(int) for ram in self.rams}
        self.pending_read = {ram: None for ram in self.rams}
        self.coef_other_read = False
        self.paths = self.datapaths()
        self.path_stats = {key: [0, 0, 0, 0, 0] for key in self.paths}
        self.register_stats = {name: [0, 0, 0] for name in registers}
        self.register_masks = {}
        for name, register in registers.items():
            mask = 0
            signal = self.signals[name]
            for bit in register["bits"]:
                mask |= 1 << (bit - signal.lsb)
            self.register_masks[name] = mask

    def datapaths(self):
        paths = {}
        for lane in range(LANES):
            prefix = f"g_lane[{lane}].u_gram_lane."
            paths[("gram", lane, "partial_high")] = (prefix + "partial_high", 24)
            paths[("gram", lane, "partial_low")] = (prefix + "partial_low", 25)
            paths[("gram", lane, "product")] = (prefix + "product", 39)
            paths[("gram", lane, "adder")] = (None, 56)
        for solver in sorted({name.split("u_multiply")[0] for name in self.signals if "u_multiply.a" in name}):
            for name, width in (("u_multiply.a", 32), ("u_multiply.b", 32), ("u_multiply.tree_sum", 48),
                                ("u_multiply.tree_carry", 48), ("u_multiply.full_product", 48),
                                ("u_multiply.product", 32), ("u_add.a", 32), ("u_add.b", 32), ("u_add.raw_sum", 28),
                                ("u_add.normalized", 27), ("u_add.sum", 32)):
                paths[("solver", solver, name)] = (solver + name, width)
        return paths

    def value(self, name):
        return self.signals[name].value

    def core_sample(self):
        self.clk_edges += 1
        if not self.value("core_rst_n"):
            for signal in self.signals.values():
                signal.sampled = signal.value
            self.last_adder = {}
            return
        self.core_cycles += 1
        value = self.value
        advance = not value("stall")
        for gate in self.gates:
            if self.design["gates"][gate]["clock"] == "clk" and value(gate + ".enable"):
                self.gate_high[gate] += 1

        # RAM accesses
        for lane in range(LANES):
            self.ram_sample(f"g_lane[{lane}].u_gram_lane.u_bank",
                            value(f"g_lane[{lane}].u_gram_lane.u_capture_gate.enable"), None)
        coef = "u_coef_store.u_ram"
        if self.coef_other_read:
            if not value("u_coef_store.read_valid_q"):
                self.ram[coef]["unused"] += 1
                self.ram[coef]["other_unused"] += 1
            self.coef_other_read = False
        self.ram_sample(coef, None, value("u_coef_store.sub_select"))

        # Datapaths and their loading registers
        loads = {}
        for lane in range(LANES):
            step = value(f"g_lane[{lane}].u_gram_lane.step")
            for register, mask in GRAM_LOADS.items():
                loads[(lane, register)] = advance and bool(step & mask)
        for key, (name, width) in self.paths.items():
            stats = self.path_stats[key]
            if key[0] == "gram":
                lane = key[1]
                load = loads[(lane, {"partial_high": "partial_high_q", "partial_low": "partial_low_q",
                                     "product": "product_q", "adder": "sum_q"}[key[2]])]
                if name is None:
                    prefix = f"g_lane[{lane}].u_gram_lane."
                    addend = 0 if value(prefix + "first_q") else value(prefix + "read_q")
                    product = value(prefix + "product_q")
                    if product >> 38:
                        product |= ((1 << 17) - 1) << 39
                    current = (addend + product) & ((1 << 56) - 1)
                    previous = self.last_adder.get(lane, current)
                    self.last_adder[lane] = current
                    toggles = popcount(current ^ previous)
                else:
                    signal = self.signals[name]
                    toggles = popcount(signal.value ^ signal.sampled)
            else:
                signal = self.signals[name]
                toggles = popcount(signal.value ^ signal.sampled)
                load = self.solver_load(key[1], key[2])
            stats[0] += toggles
            if not load:
                stats[1] += toggles
                stats[2] += 1
            if key[0] == "gram" and not value(f"g_lane[{key[1]}].u_gram_lane.run_q"):
                stats[3] += toggles
                stats[4] += 1

        # Registers of ungated flops in the core domain
        for name, register in self.registers.items():
            if register["clock"] != "clk":
                continue
            self.register_sample(name)
            unit = register["unit"]
            if unit.startswith("g_lane["):
                field = name.rsplit(".", 1)[1]
                if field in GRAM_LOADS and loads[(int(unit[7:-1]), field)]:
                    self.register_stats[name][2] += 1

        for signal in self.signals.values():
            signal.sampled = signal.value

    def solver_load(self, solver, name):
        value = self.value
        if name == "u_multiply.a":
            return value(solver + "u_multiply.in_valid") or value(solver + "u_reciprocal.in_valid")
        if name in ("u_multiply.b", "u_multiply.tree_sum", "u_multiply.tree_carry"):
            return value(solver + "u_multiply.in_valid")
        if name == "u_multiply.full_product":
            return value(solver + "u_multiply.tree_valid")
        if name in ("u_multiply.product", "u_add.a", "u_add.b"):
            return value(solver + "u_add.in_valid")
        if name == "u_add.raw_sum":
            return value(solver + "u_add.order_valid")
        if name == "u_add.normalized":
            return value(solver + "u_add.add_valid")
        return value(solver + "u_add.out_valid")

    def register_sample(self, name):
        signal = self.signals[name]
        changed = (signal.value ^ signal.sampled) & self.register_masks[name]
        if changed:
            stats = self.register_stats[name]
            stats[0] += 1
            stats[1] += popcount(changed)

    def ram_sample(self, ram, capture, sub_select):
        """A read is used when its capture register loads it (Gram banks) or its data is passed on (coefficients)."""
        counts = self.ram[ram]
        value = self.value
        pending = self.pending_read[ram]
        if capture is not None and pending is not None and capture:
            self.pending_read[ram] = pending = None
        men = value(ram + ".men")
        if not men:
            return
        if pending is not None:
            counts["unused"] += 1
            self.pending_read[ram] = None
        counts["enabled"] += 1
        if value(ram + ".wen"):
            counts["writes"] += 1
            return
        counts["reads"] += 1
        if capture is not None:
            self.pending_read[ram] = True
        elif sub_select:
            counts["sub_reads"] += 1
            if not value("u_coef_store.sub_valid_q"):
                counts["unused"] += 1
                counts["sub_unused"] += 1
        else:
            counts["other_reads"] += 1
            self.coef_other_read = True

    def pclk_sample(self):
        self.pclk_edges += 1
        if not self.value("apb_rst_n"):
            return
        self.pclk_cycles += 1
        for gate in self.gates:
            if self.design["gates"][gate]["clock"] == "pclk" and self.value(gate + ".enable"):
                self.gate_high[gate] += 1
        for name, register in self.registers.items():
            if register["clock"] == "pclk":
                self.register_sample(name)
                signal = self.signals[name]
                signal.sampled = signal.value

    def finish(self):
        for ram in self.rams:
            if self.pending_read[ram] is not None:
                self.ram[ram]["unused"] += 1
                self.pending_read[ram] = None


def read_dump(path, activity, end_time):
    if not os.path.isfile(path):
        fail(f"dump {path} not found")
    by_name = activity.signals
    codes = defaultdict(list)
    scopes = []
    timescale_ns = None
    line_number = 0
    activity.last_adder = {}
    with open(path) as handle:
        header = []
        for line in handle:
            line_number += 1
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{path}: the header never ends, so the dump is cut short")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            fail(f"{path}: no timescale in the header")
        timescale_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                              "fs": 1e-6}[match.group(2)]
        for line in header:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                full = ".".join(scopes + [words[4]])
                if full.startswith(TOP + "."):
                    name = full[len(TOP) + 1:]
                    if name in by_name:
                        codes[words[3]].append(by_name[name])
        found = {signal.name for signals in codes.values() for signal in signals}
        missing = sorted(set(by_name) - found)
        if missing:
            fail(f"{path}: not in the dump: {', '.join(missing[:8])}" + (" and more" if len(missing) > 8 else ""))
        clk = next(code for code, signals in codes.items() if any(s.name == "clk" for s in signals))
        pclk = next(code for code, signals in codes.items() if any(s.name == "pclk" for s in signals))
        changes = []
        last_time = 0
        block_time = None

        def flush():
            clk_rise = pclk_rise = False
            for code, text in changes:
                if code == clk and text == "1" and not activity.value("clk"):
                    clk_rise = True
                if code == pclk and text == "1" and not activity.value("pclk"):
                    pclk_rise = True
            if clk_rise:
                activity.core_sample()
            if pclk_rise:
                activity.pclk_sample()
            for code, text in changes:
                number = to_int(text)
                for signal in codes[code]:
                    signal.value = number
            changes.clear()

        for line in handle:
            line_number += 1
            if not line.endswith("\n"):
                fail(f"{path}:{line_number}: last line is cut short")
            head = line[0] if line else ""
            if head == "#":
                flush()
                try:
                    last_time = int(line[1:])
                except ValueError:
                    fail(f"{path}:{line_number}: unparsed time: {line.strip()[:60]}")
                continue
            if head in "01xzXZ" and len(line) > 2:
                code = line[1:].strip()
                if code in codes:
                    changes.append((code, line[0]))
                elif not code:
                    fail(f"{path}:{line_number}: unparsed line: {line.strip()[:60]}")
                continue
            if head in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"{path}:{line_number}: unparsed line: {line.strip()[:60]}")
                if parts[1] in codes:
                    changes.append((parts[1], parts[0]))
                continue
            stripped = line.strip()
            if stripped in ("$dumpvars", "$end", "$dumpon", "$dumpoff", "$dumpall", ""):
                continue
            fail(f"{path}:{line_number}: unparsed line: {stripped[:60]}")
        flush()
    activity.finish()
    dump_end_ns = last_time * timescale_ns
    if abs(dump_end_ns - end_time) > 2 * timescale_ns + 1.0:
        fail(f"{path}: the dump ends at {dump_end_ns:.3f} ns but the run ended at {end_time:.3f} ns, "
             "so the dump is cut short")


# REPORT
def share(part, whole):
    return part / whole if whole else 0.0


def write_report(netlist, scope_path, dump_path, end_path, report_path):
    design = analyse_netlist(netlist)
    scope = read_scope(scope_path)
    signals, registers, unmapped = dumped_signals(design, scope)
    end_time, clk_edges, pclk_edges = read_end(end_path)
    activity = Activity(design, scope, signals, registers)
    read_dump(dump_path, activity, end_time)
    if activity.clk_edges != clk_edges or activity.pclk_edges != pclk_edges:
        fail(f"{dump_path}: {activity.clk_edges} clk and {activity.pclk_edges} pclk edges in the dump, "
             f"{clk_edges} and {pclk_edges} in the run, so the dump is cut short")
    if not activity.core_cycles or not activity.pclk_cycles:
        fail(f"{dump_path}: no cycle after reset release")

    out = []
    core, pclk = activity.core_cycles, activity.pclk_cycles
    out.append("Activity of the workload run (+test=workload +seed=1) on the RTL")
    out.append("")
    out.append(f"netlist        {os.path.abspath(netlist)}")
    out.append(f"dump           {os.path.abspath(dump_path)}, run end {end_time:.3f} ns")
    out.append(f"core cycles    {core} after reset release ({activity.clk_edges} clk edges in all)")
    out.append(f"pclk cycles    {pclk} after reset release ({activity.pclk_edges} pclk edges in all)")
    out.append(f"netlist cells  {design['cells']}, flops {design['flops']}, clock gates {len(design['gates'])}, "
               f"clock buffers passed {design['buffers']}, inverters passed {design['inverters']}")
    out.append("")
    out.append("Values are sampled at each rising edge of their clock, so a fraction is of sampled cycles and a")
    out.append("toggle is a bit that differs from its value one cycle before (glitches are not counted).")

    # Clock gates
    gates = design["gates"]
    out.append("")
    out.append("1. CLOCK GATES")
    out.append("")
    out.append("Enable fraction is over core cycles for clk gates and over pclk cycles for pclk gates. Flops are")
    out.append("those whose clock pin is on the gate's output through clock buffers in the routed netlist.")
    out.append("")
    out.append("1a. By unit (enable weighted by flops)")
    out.append(f"{'unit':<28} {'gates':>6} {'flops':>7} {'enable':>8}")
    by_unit = defaultdict(lambda: [0, 0, 0.0])
    for gate, entry in gates.items():
        cycles = core if entry["clock"] == "clk" else pclk
        fraction = share(activity.gate_high[gate], cycles)
        unit = unit_of(gate)
        by_unit[unit][0] += 1
        by_unit[unit][1] += entry["flops"]
        by_unit[unit][2] += fraction * entry["flops"]
    total = [0, 0, 0.0]
    for unit in UNITS:
        if unit not in by_unit:
            continue
        count, flops, weighted = by_unit[unit]
        total = [total[0] + count, total[1] + flops, total[2] + weighted]
        out.append(f"{UNIT_TITLES.get(unit, unit):<28} {count:>6} {flops:>7} {share(weighted, flops):>8.4f}")
    out.append(f"{'all':<28} {total[0]:>6} {total[1]:>7} {share(total[2], total[1]):>8.4f}")
    out.append("")
    out.append("1b. Every gate, by flops behind it")
    column = max(len(gate) for gate in gates)
    out.append(f"{'gate':<{column}} {'clock':>5} {'flops':>6} {'enable':>8}")
    for gate in sorted(gates, key=lambda name: (-gates[name]["flops"], name)):
        entry = gates[gate]
        cycles = core if entry["clock"] == "clk" else pclk
        out.append(f"{gate:<{column}} {entry['clock']:>5} {entry['flops']:>6} "
                   f"{share(activity.gate_high[gate], cycles):>8.4f}")

    # Ungated flops
    out.append("")
    out.append("2. FLOPS WITHOUT A CLOCK GATE")
    out.append("")
    out.append("Flops whose clock pin is reached from clk or pclk through buffers alone. A mapped flop is one")
    out.append("whose name gives an RTL register bit. New value is the fraction of cycles in which a mapped")
    out.append("register changes, toggles are per mapped bit per cycle, both weighted by bits. Enable is the")
    out.append("register's load condition in the RTL, measured for the Gram lane's step, operand, partial")
    out.append("product, product, sum and write data registers only.")
    out.append("")
    out.append(f"{'unit':<28} {'clk':>6} {'pclk':>5} {'mapped':>7} {'new value':>10} {'toggles':>8} "
               f"{'enable':>8} {'enable bits':>11}")
    flops_by_unit = defaultdict(lambda: {"clk": 0, "pclk": 0})
    for flop, clock in design["ungated"]:
        flops_by_unit[unit_of(flop)][clock] += 1
    register_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for name, register in registers.items():
        stats = activity.register_stats[name]
        bits = len(register["bits"])
        cycles = core if register["clock"] == "clk" else pclk
        entry = register_unit[register["unit"]]
        entry[0] += bits
        entry[1] += share(stats[0], cycles) * bits
        entry[2] += share(stats[1], cycles * bits) * bits
        if register["unit"].startswith("g_lane[") and name.rsplit(".", 1)[1] in GRAM_LOADS:
            entry[3] += share(stats[2], cycles) * bits
            entry[4] += bits
    sums = [0, 0, 0, 0.0, 0.0, 0.0, 0]
    for unit in UNITS:
        counts = flops_by_unit.get(unit)
        if not counts:
            continue
        bits, changes, toggles, enables, enable_bits = register_unit[unit]
        enable_text = f"{share(enables, enable_bits):>8.4f}" if enable_bits else f"{'-':>8}"
        out.append(f"{UNIT_TITLES.get(unit, unit):<28} {counts['clk']:>6} {counts['pclk']:>5} {bits:>7} "
                   f"{share(changes, bits):>10.4f} {share(toggles, bits):>8.4f} {enable_text} {enable_bits:>11}")
        sums = [sums[0] + counts["clk"], sums[1] + counts["pclk"], sums[2] + bits, sums[3] + changes,
                sums[4] + toggles, sums[5] + enables, sums[6] + enable_bits]
    out.append(f"{'all':<28} {sums[0]:>6} {sums[1]:>5} {sums[2]:>7} {share(sums[3], sums[2]):>10.4f} "
               f"{share(sums[4], sums[2]):>8.4f} {share(sums[5], sums[6]):>8.4f} {sums[6]:>11}")
    out.append("")
    out.append("Flops not mapped to an RTL register, by unit: " + (", ".join(
        f"{UNIT_TITLES.get(unit, unit)} {unmapped[unit]}" for unit in UNITS if unmapped.get(unit)) or "none"))
    out.append("")
    out.append("2b. Gram lane registers summed over the eleven lanes")
    out.append(f"{'register':<16} {'bits':>6} {'new value':>10} {'toggles':>8} {'enable':>8}")
    for field in GRAM_LOADS:
        bits = changes = toggles = enables = 0.0
        for name, register in registers.items():
            if register["unit"].startswith("g_lane[") and name.rsplit(".", 1)[1] == field:
                stats = activity.register_stats[name]
                count = len(register["bits"])
                bits += count
                changes += share(stats[0], core) * count
                toggles += share(stats[1], core * count) * count
                enables += share(stats[2], core) * count
        if bits:
            out.append(f"{field:<16} {int(bits):>6} {changes / bits:>10.4f} {toggles / bits:>8.4f} "
                       f"{enables / bits:>8.4f}")

    # RAMs
    out.append("")
    out.append("3. RAMS")
    out.append("")
    out.append("Counts are of core cycles after reset release, fractions are of all those cycles. A Gram bank read")
    out.append("is used when the read-capture gate of its lane is enabled at a later edge no later than the bank's")
    out.append("next access, so that read_q takes its data (lane reads then feed the adder, refit reads are")
    out.append("returned). A subtraction read of the coefficient RAM is used when sub_valid_q is high, since")
    out.append("coef_words is masked otherwise, and a COEF read when read_valid_q is set by it.")
    out.append("")
    out.append(f"{'RAM':<32} {'enabled':>8} {'reads':>7} {'writes':>7} {'unused':>7} {'en frac':>8} "
               f"{'rd frac':>8} {'wr frac':>8} {'unused/rd':>9}")
    totals = defaultdict(int)
    for ram in activity.rams:
        counts = activity.ram[ram]
        for key in ("enabled", "reads", "writes", "unused"):
            totals[key] += counts[key]
        out.append(f"{ram:<32} {counts['enabled']:>8} {counts['reads']:>7} {counts['writes']:>7} "
                   f"{counts['unused']:>7} {share(counts['enabled'], core):>8.4f} {share(counts['reads'], core):>8.4f} "
                   f"{share(counts['writes'], core):>8.4f} {share(counts['unused'], counts['reads']):>9.4f}")
    out.append(f"{'all twelve':<32} {totals['enabled']:>8} {totals['reads']:>7} {totals['writes']:>7} "
               f"{totals['unused']:>7}")
    coef = activity.ram["u_coef_store.u_ram"]
    out.append(f"Coefficient RAM reads: {coef['sub_reads']} by the subtraction ({coef['sub_unused']} unused), "
               f"{coef['other_reads']} COEF reads ({coef['other_unused']} unused).")

    # Datapaths
    out.append("")
    out.append("4. DATAPATH TOGGLES")
    out.append("")
    out.append("Toggles per bit per cycle over all core cycles, and over the cycles in which the register that")
    out.append("takes the value does not load it. Wasted is the share of all toggles that fall in those cycles.")
    out.append("The adder is the 56-bit sum formed for sum_q, computed from its inputs (addend and product_q).")
    out.append("The Gram lane's registers load in every slot, also outside the accumulation window, so the last")
    out.append("two columns give the rate and share of toggles in cycles with run_q low, whose sums are never")
    out.append("written to the bank.")
    out.append("")
    out.append(f"{'datapath':<44} {'bits':>5} {'all':>8} {'not used':>9} {'cycles not used':>16} {'wasted':>7} "
               f"{'run_q low':>10} {'share':>6}")
    for field, loader in (("partial_high", "partial_high_q"), ("partial_low", "partial_low_q"),
                          ("product", "product_q"), ("adder", "sum_q")):
        summed = [0, 0, 0, 0, 0]
        width = 0
        for lane in range(LANES):
            key = ("gram", lane, field)
            stats = activity.path_stats[key]
            width = activity.paths[key][1]
            summed = [total + part for total, part in zip(summed, stats)]
            out.append(f"{f'g_lane[{lane}] {field} -> {loader}':<44} {width:>5} {share(stats[0], width * core):>8.4f} "
                       f"{share(stats[1], width * stats[2]):>9.4f} {stats[2]:>16} {share(stats[1], stats[0]):>7.3f} "
                       f"{share(stats[3], width * stats[4]):>10.4f} {share(stats[3], stats[0]):>6.3f}")
        out.append(f"{f'all lanes {field} (per lane)':<44} {width:>5} "
                   f"{share(summed[0], width * core * LANES):>8.4f} {share(summed[1], width * summed[2]):>9.4f} "
                   f"{summed[2]:>16} {share(summed[1], summed[0]):>7.3f} {share(summed[3], width * summed[4]):>10.4f} "
                   f"{share(summed[3], summed[0]):>6.3f}")
        out.append("")
    solver_keys = [key for key in activity.paths if key[0] == "solver"]
    taker = {"u_multiply.a": "multiply or reciprocal in_valid", "u_multiply.b": "multiply in_valid",
             "u_multiply.tree_sum": "multiply in_valid", "u_multiply.tree_carry": "multiply in_valid",
             "u_multiply.full_product": "multiply tree_valid", "u_multiply.product": "add in_valid",
             "u_add.a": "add in_valid", "u_add.b": "add in_valid", "u_add.raw_sum": "add order_valid",
             "u_add.normalized": "add add_valid", "u_add.sum": "add out_valid"}
    for key in solver_keys:
        name, width = activity.paths[key]
        toggles, idle_toggles, idle_cycles = activity.path_stats[key][:3]
        label = f"{key[1].replace('u_refit.', '').rstrip('.')} {key[2]}"
        out.append(f"{label:<44} {width:>5} {share(toggles, width * core):>8.4f} "
                   f"{share(idle_toggles, width * idle_cycles):>9.4f} {idle_cycles:>16} "
                   f"{share(idle_toggles, toggles):>7.3f}")
    out.append("")
    out.append("Taken by: " + ", ".join(f"{name} ({rule})" for name, rule in taker.items()) + ".")
    out.append("")
    out.append("END OF REPORT")

    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path + ".new", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(report_path + ".new", report_path)
    print(f"activity report: {report_path} ({core} core cycles, {len(gates)} clock gates, "
          f"{len(design['ungated'])} ungated flops)")


def main(argv):
    if len(argv) == 7 and argv[1] == "probe":
        write_probe(*argv[2:])
    elif len(argv) == 7 and argv[1] == "report":
        write_report(*argv[2:])
    else:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except ActivityError as error:
        print(f"activity report: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
