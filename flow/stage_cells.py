"""Cells and area of the layout, step by step, from the synthesized netlist to the routed database.

Arguments: the synthesized netlist, then LABEL=PREFIX for each saved step in flow order, where PREFIX is the
output of flow/step_report.tcl for that step's database. Prints, for each step, the cells that it added, removed
and resized by kind, with their area; the worst and total negative slack after it at its estimate; the path
classes of the cells that it added; and the utilization of each region. The area column sums to the last step's
cell area (fill cells and the RAMs left out), which is the sign-off's cell area figure of that layout.
"""
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import slack_classes  # noqa: E402

# Kinds of cells that the layout adds, by the name that each step gives them
ADDED_KINDS = [
    ("spare", r"^spare_"),
    ("scan enable tree", r"^scan_enable_buffer_"),
    ("scan output gate", r"^scan_out_buffer_"),
    ("port buffer", r"^(input|output)\d+$"),
    ("RAM clock tree", r"^(clock_root_delay|ram_clock_pad|ram_clock_root)"),
    ("skew trim", r"^skew_trim"),
    ("clock tree", r"^clk(buf|load|inv)"),
    ("setup buffer", r"^rebuffer\d+$"),
    ("setup clone", r"^(clone|split)\d+"),
    ("rebuilt logic", r"^remap"),
    ("fanout buffer", r"^fanout\d+$"),
    ("slew buffer", r"^load_slew\d+$"),
    ("capacitance buffer", r"^max_cap\d+$"),
    ("length buffer", r"^max_length\d+$"),
    ("wire buffer", r"^wire\d+$"),
    ("hold buffer", r"^hold\d+$"),
    ("antenna diode", r"^ANTENNA_"),
    ("tie cell", r"^(tie|revision_tie)"),
]


def synthesized_kind(master):
    if re.search(r"dfrbp|sdfrbp|dllrq|dlhq|dfrbpq", master):
        return "register"
    if "lgcp" in master:
        return "clock gate"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "synthesized buffer"
    if master.startswith("RM_"):
        return "RAM"
    return "synthesized logic"


def added_kind(name, master=""):
    if master in ("sg13g2_tiehi", "sg13g2_tielo") and not name.startswith("spare_"):
        return "tie cell"
    for kind, pattern in ADDED_KINDS:
        if re.search(pattern, name):
            return kind
    prefix = re.sub(r"[\d_]+$", "", name)
    return f"other ({prefix})"


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[name] = match.group(1)
    if not cells:
        sys.exit(f"stage_cells: no cell in {path}")
    return cells


def read_table(path, columns):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                sys.exit(f"stage_cells: {path} line {number} has {len(fields)} fields, not {columns}")
            rows.append(fields)
    return rows


def main():
    netlist = read_netlist(sys.argv[1])
    steps = []
    for argument in sys.argv[2:]:
        label, prefix = argument.split("=", 1)
        steps.append((label, prefix))
    if not steps:
        sys.exit("stage_cells: no step given")

    areas = {}
    for _, prefix in steps:
        for master, area in read_table(prefix + ".masters.tsv", 2):
            areas[master] = float(area)
    missing = sorted(set(netlist.values()) - set(areas))
    if missing:
        sys.exit(f"stage_cells: no area for {missing[:5]}")

    def logic_area(cells):
        return sum(areas[m] for m in cells.values() if not m.startswith("RM_"))

    origin = {name: "synthesized" for name in netlist}
    kind_of = {name: synthesized_kind(master) for name, master in netlist.items()}
    before = dict(netlist)
    print(f"synthesized netlist: {sum(1 for m in netlist.values() if not m.startswith('RM_'))} cells, "
          f"{logic_area(netlist):.1f} um2 (RAMs left out)")
    running = logic_area(netlist)
    summary = []
    for label, prefix in steps:
        after = {name: master for name, master, _ in read_table(prefix + ".cells.tsv", 3)}
        timing = dict((key, float(value)) for key, value in read_table(prefix + ".timing.tsv", 2))
        marks = {name: (float(slack), start, end) for name, slack, start, end in read_table(prefix + ".classes.tsv", 4)}
        util = read_table(prefix + ".util.tsv", 4)

        table = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
        added_classes = collections.defaultdict(collections.Counter)
        for name, master in after.items():
            if master.startswith("RM_"):
                continue
            if name not in before:
                kind = kind_of.setdefault(name, added_kind(name, master))
                origin.setdefault(name, label)
                row = table[kind]
                row[0] += 1
                row[1] += areas[master]
                mark = marks.get(name)
                added_classes[kind][slack_classes.path_class(mark[1], mark[2]) if mark else "off worst paths"] += 1
            elif before[name] != master:
                row = table[kind_of.get(name, added_kind(name))]
                row[4] += 1
                row[5] += areas[master] - areas[before[name]]
        for name, master in before.items():
            if master.startswith("RM_") or name in after:
                continue
            row = table[kind_of.get(name, added_kind(name))]
            row[2] += 1
            row[3] += areas[master]

        delta = logic_area(after) - logic_area(before)
        running += delta
        print()
        print(f"== {label}: {sum(1 for m in after.values() if not m.startswith('RM_'))} cells, "
              f"{logic_area(after):.1f} um2, change {delta:+.1f} um2")
        print(f"   slack at its estimate: setup worst {timing['setup_wns']:+.3f} ns total {timing['setup_tns']:.3f} ns, "
              f"hold worst {timing['hold_wns']:+.3f} ns total {timing['hold_tns']:.3f} ns")
        print(f"   {'kind':22} {'added':>7} {'um2':>10} {'removed':>8} {'um2':>10} {'resized':>8} {'um2':>9} {'net_um2':>10}")
        for kind in sorted(table, key=lambda k: -abs(table[k][1] - table[k][3] + table[k][5])):
            a, aa, r, ra, s, sa = table[kind]
            print(f"   {kind:22} {a:7d} {aa:10.1f} {r:8d} {ra:10.1f} {s:8d} {sa:+9.1f} {aa - ra + sa:+10.1f}")
        for kind, counts in sorted(added_classes.items(), key=lambda item: -sum(item[1].values())):
            if sum(counts.values()) >= 10:
                text = ", ".join(f"{c} {n}" for c, n in counts.most_common())
                print(f"   classes of added {kind}: {text}")
        text = ", ".join(f"{name} {float(cells) / float(free) * 100:.1f}%" for name, free, cells, _ in util
                         if float(free) > 0)
        print(f"   utilization of the free area: {text}")
        summary.append((label, delta, timing, util))
        before = after

    # Area of the last step by kind and by the step that added the cell
    final = collections.defaultdict(float)
    for name, master in before.items():
        if master.startswith("RM_"):
            continue
        final[(kind_of.get(name, added_kind(name)), origin.get(name, "?"))] += areas[master]
    print()
    print("area of the last step by kind and by the step that added it")
    for (kind, step), area in sorted(final.items(), key=lambda item: -item[1]):
        print(f"   {kind:22} {step:24} {area:12.1f}")
    print()
    print(f"{'step':24} {'change_um2':>11} {'setup_wns':>10} {'setup_tns':>11} {'hold_wns':>9}")
    for label, delta, timing, _ in summary:
        print(f"{label:24} {delta:+11.1f} {timing['setup_wns']:+10.3f} {timing['setup_tns']:11.3f} {timing['hold_wns']:+9.3f}")
    print(f"final cell area {running:.1f} um2")



if __name__ == "__main__":
    main()
