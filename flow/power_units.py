#!/usr/bin/env python3
"""Power of the sign-off's power/instances.tsv summed by unit, with every unnamed cell given to the unit
whose registers, gates or RAMs its output reaches first in the routed netlist.

usage: power_units.py INSTANCES.tsv ROUTED.v REPORT LIBERTY..."""
import collections
import re
import sys

UNITS = [
    (r"spare_\d+_", "spare modules"),
    (r"g_lane\[(\d+)\]\.", None),
    (r"u_refit\.g_solver\[\d+\]\.", "solver lane"),
    (r"u_refit\.", "refit control"),
    (r"u_frame_buffer\.", "frame buffer"),
    (r"u_gather\.", "gather"),
    (r"u_subtract\.", "subtraction"),
    (r"u_regs\.", "register block"),
    (r"u_coef_store\.", "coefficient store"),
    (r"u_control\.", "control"),
    (r"u_apb_bridge\.", "APB bridge"),
    (r"u_stream_in\.", "stream input"),
    (r"u_resets\.", "resets"),
]
CLOCK_BUFFER = re.compile(r"clkbuf_|clkload")
FILL = re.compile(r"sg13g2_(fill|decap)_")
SCAN = re.compile(r"scan_(enable|out)_buffer_")


class InputError(Exception):
    pass


def output_pins(liberty_files):
    """Output pins of every cell, by cell name, from the Liberty files."""
    outputs = collections.defaultdict(set)
    for name in liberty_files:
        try:
            text = open(name, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise InputError(f"cannot read Liberty {name}: {error}")
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            start = cell.end()
            outputs[cell.group(1)]
            following = text.find("\n  cell", start)
            body = text[start:following if following > 0 else len(text)]
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(3)):
                    outputs[cell.group(1)].add(pin.group(2))
    if not outputs:
        raise InputError("no cell with an output pin in the Liberty files")
    return outputs


def read_netlist(path, outputs):
    """Instances (name -> cell), nets driven by each instance, and loads of each net."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    if not re.search(r"\bendmodule\b", text):
        raise InputError(f"{path} ends early, no endmodule")
    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        if cell not in outputs:
            raise InputError(f"cell {cell} of {name} is in no Liberty file")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            bare = re.sub(r"\[\d+\]$", "", pin)
            if pin in outputs[cell] or bare in outputs[cell]:
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not cells:
        raise InputError(f"no instance read from {path}")
    return cells, drives, loads


def named_unit(name, cell, owner=False):
    """The unit of a named instance; with owner, clock gates and RAMs count to the unit that holds them."""
    if FILL.match(cell):
        return "fill and decap"
    if "lgcp" in cell and not owner:
        return "clock gates"
    if CLOCK_BUFFER.match(name):
        return "clock tree buffers"
    if SCAN.match(name):
        return "scan buffers"
    if cell.startswith("RM_IHPSG13") and not owner:
        return "RAM macros"
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit if unit else f"g_lane[{int(match.group(1)):02d}]"
    return None


def cone_unit(name, cells, drives, loads, known, limit=40):
    """The unit most often met first in the output cone of an unnamed cell, by the units that hold its loads."""
    frontier = [name]
    seen = {name}
    for _ in range(limit):
        found = collections.Counter()
        following = []
        for instance in frontier:
            for net in drives.get(instance, ()):
                for load in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = known.get(load)
                    if unit and unit not in ("clock tree buffers", "scan buffers", "fill and decap"):
                        found[unit] += 1
                    elif unit is None:
                        following.append(load)
        if found:
            return found.most_common(1)[0][0]
        if not following:
            return "outputs and unloaded"
        frontier = following
    return "outputs and unloaded"


def main(arguments):
    if len(arguments) < 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    table, netlist, report = arguments[0], arguments[1], arguments[2]
    try:
        outputs = output_pins(arguments[3:])
        cells, drives, loads = read_netlist(netlist, outputs)
        try:
            lines = open(table, encoding="utf-8").read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {table}: {error}")
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{table}: unexpected header")
        rows = []
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                raise InputError(f"{table} line {number}: unparsed: {line[:80]}")
            try:
                rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
            except ValueError:
                raise InputError(f"{table} line {number}: unparsed: {line[:80]}")
        for name, cell, *_ in rows:
            if name not in cells and FILL.match(cell):
                cells[name] = cell
        missing = [row[0] for row in rows if row[0] not in cells]
        if missing:
            raise InputError(f"{len(missing)} instances of the table are not in the netlist, first {missing[0]}")
        known = {name: named_unit(name, cell) for name, cell in cells.items()}
        owners = {name: named_unit(name, cell, owner=True) for name, cell in cells.items()}
        totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
        for name, cell, internal, switching, leakage, total in rows:
            unit = known[name]
            inferred = unit is None
            if inferred:
                unit = cone_unit(name, cells, drives, loads, owners)
            entry = totals[unit]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            entry[5] += inferred
    except InputError as error:
        print(f"power_units: {error}")
        print("POWER UNITS FAIL")
        return 1
    whole = sum(entry[4] for entry in totals.values())
    with open(report, "w") as out:
        out.write(f"Power by unit from {table}\nunnamed cells go to the unit that their output reaches first in {netlist}\n\n")
        out.write(f"{'unit':22s} {'cells':>7s} {'by cone':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}\n")
        for unit, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
            out.write(f"{unit:22s} {entry[0]:7d} {entry[5]:7d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:9.3f} "
                      f"{entry[3] * 1e3:8.4f} {entry[4] * 1e3:9.3f} {100 * entry[4] / whole:5.1f}%\n")
        out.write(f"{'all':22s} {sum(e[0] for e in totals.values()):7d} {sum(e[5] for e in totals.values()):7d} "
                  f"{sum(e[1] for e in totals.values()) * 1e3:9.3f} {sum(e[2] for e in totals.values()) * 1e3:9.3f} "
                  f"{sum(e[3] for e in totals.values()) * 1e3:8.4f} {whole * 1e3:9.3f}\n")
    print(open(report).read())
    print("POWER UNITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
