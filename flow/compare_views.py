import os
import re
import sys

check_dir, views_dir, def_path = sys.argv[1:4]

# LISTINGS
# Each listing holds only the records named here, with a fixed field count, and ends with "end".
timing_views = ("slow", "fast", "shift_slow", "shift_fast")
listings = {
    "abstract": ("the router", {"macro": 7, "pin": 3, "shape": 6, "cell": 2, "lib_pin": 3, "lib_supply": 3}),
    **{f"timing_{view}": ("the static timer", {"cell": 2, "lib_pin": 3, "lib_supply": 3, "instance_pin": 3, "arc": 4})
       for view in timing_views},
    "timing_netlist": ("the static timer", {"module": 3, "port": 3}),
    "timing_pg_netlist": ("the static timer", {"module": 3, "port": 3}),
    "gds": ("KLayout", {"top": 6, "label": 4}),
}
directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
              "input": "input", "output": "output", "bidirect": "inout", "tristate": "tristate"}
supply_uses = {"POWER": "power", "GROUND": "ground"}
signal_uses = {"SIGNAL", "CLOCK", "ANALOG", "RESET", "SCAN", "TIEOFF"}

problems = []
records = {}
for name, (reader, kinds) in listings.items():
    path = os.path.join(check_dir, name + ".txt")
    records[name] = {kind: [] for kind in kinds}
    if not os.path.exists(path):
        problems.append(f"{name}: no listing from {reader} ({path})")
        continue
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if fields == ["end"] and not ended:
                ended = True
            elif not ended and fields and kinds.get(fields[0]) == len(fields) - 1:
                records[name][fields[0]].append(fields[1:])
            else:
                problems.append(f"{name}.txt line {number}: unparsed line '{line.rstrip()}'")
    if not ended:
        problems.append(f"{name}.txt: ends early, {reader} stopped before the end of its listing")


def direction_of(source, value):
    if value not in directions:
        problems.append(f"{source}: unknown direction '{value}'")
    return directions.get(value, value)


def pin_table(source, rows):
    table = {}
    for pin, direction in rows:
        if pin in table:
            problems.append(f"{source}: pin {pin} listed twice")
        table[pin] = direction_of(source, direction)
    if not table:
        problems.append(f"{source}: no pins")
    return table


def short(names):
    names = sorted(names)
    return ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")


# ABSTRACT
abstract = records["abstract"]
macros = abstract["macro"]
if len(macros) != 1:
    problems.append(f"LEF: {len(macros)} macros, expected exactly one")
macro, macro_class, width, height, origin_x, origin_y, lef_dbu = macros[0] if macros else ("?", "?", 0, 0, 0, 0, 1000)
lef_scale = 1000 / int(lef_dbu)
if macro_class != "BLOCK":
    problems.append(f"LEF: macro {macro} is of class {macro_class}, expected BLOCK")
if (int(origin_x), int(origin_y)) != (0, 0):
    problems.append(f"LEF: origin {origin_x} {origin_y}, expected 0 0")

lef_signals = {}
lef_supplies = {}
for pin, io_type, use in abstract["pin"]:
    if pin in lef_signals or pin in lef_supplies:
        problems.append(f"LEF: pin {pin} listed twice")
    if use in supply_uses:
        lef_supplies[pin] = supply_uses[use]
        if io_type != "INOUT":
            problems.append(f"LEF: supply pin {pin} is {io_type}, expected INOUT")
    elif use in signal_uses:
        lef_signals[pin] = (io_type, use)
    else:
        problems.append(f"LEF: pin {pin} has unknown use {use}")
signals = pin_table("LEF", [(pin, io_type) for pin, (io_type, use) in lef_signals.items()])
if sorted(lef_supplies.values()) != ["ground", "power"]:
    problems.append(f"LEF: supply pins {lef_supplies}, expected one power and one ground pin")

shapes = {}
for pin, layer, *box in abstract["shape"]:
    shapes.setdefault(pin, []).append((layer, *[round(int(value) * lef_scale) for value in box]))
for pin in signals.keys() | lef_supplies.keys():
    if pin not in shapes:
        problems.append(f"LEF: pin {pin} has no shape")

# CELL NAMES
names = [("LEF macro", macro)]
for view in timing_views:
    names += [(f"{view} Liberty cell (router)", row[1]) for row in abstract["cell"] if row[0] == view]
    names += [(f"{view} Liberty cell (timer)", row[1]) for row in records[f"timing_{view}"]["cell"]]
for view in ("netlist", "pg_netlist"):
    names += [(f"{view} top module", row[1]) for row in records[f"timing_{view}"]["module"]]
names += [("GDS top cell", row[0]) for row in records["gds"]["top"]]
for source in ["LEF macro"] + [f"{view} Liberty cell ({reader})" for view in timing_views for reader in ("router", "timer")] \
        + ["netlist top module", "pg_netlist top module", "GDS top cell"]:
    count = sum(1 for label, _ in names if label == source)
    if count != 1:
        problems.append(f"{source}: {count} found, expected exactly one")
for source, name in names:
    if name != macro:
        problems.append(f"{source} is {name}, the LEF macro is {macro}")

# SIGNAL PINS
# Every view must list the LEF's signal pins bit by bit with the same direction
views = {}
for view in timing_views:
    views[f"{view} Liberty (router)"] = [row[1:] for row in abstract["lib_pin"] if row[0] == view]
    views[f"{view} Liberty (timer)"] = [row[1:] for row in records[f"timing_{view}"]["lib_pin"]]
    views[f"{view} Liberty linked in a netlist (timer)"] = [row[1:] for row in records[f"timing_{view}"]["instance_pin"]]
views["scar.v (timer)"] = [row[1:] for row in records["timing_netlist"]["port"]]
views["scar.pg.v (timer)"] = [row[1:] for row in records["timing_pg_netlist"]["port"] if row[1] not in lef_supplies]

for source, rows in views.items():
    table = pin_table(source, rows)
    missing = signals.keys() - table.keys()
    extra = table.keys() - signals.keys()
    flipped = [pin for pin in signals.keys() & table.keys() if signals[pin] != table[pin]]
    if missing:
        problems.append(f"{source}: lacks {len(missing)} of the LEF's pins: {short(missing)}")
    if extra:
        problems.append(f"{source}: has {len(extra)} pins that the LEF lacks: {short(extra)}")
    for pin in sorted(flipped)[:8]:
        problems.append(f"{source}: {pin} is {table[pin]}, the LEF has {signals[pin]}")
    if len(flipped) > 8:
        problems.append(f"{source}: {len(flipped) - 8} more pins with another direction")

# SUPPLY PINS
# Every Liberty view carries VDD and VSS as supply pins, scar.v has no supply port and scar.pg.v
# has each as an inout port.
for view in timing_views:
    for reader, rows in (("router", [row[1:] for row in abstract["lib_supply"] if row[0] == view]),
                         ("timer", [row[1:] for row in records[f"timing_{view}"]["lib_supply"]])):
        found = dict(rows)
        if found != lef_supplies:
            problems.append(f"{view} Liberty ({reader}): supply pins {found}, the LEF has {lef_supplies}")
pg_supplies = {pin: direction_of("scar.pg.v", direction) for _, pin, direction in records["timing_pg_netlist"]["port"]
               if pin in lef_supplies}
if pg_supplies != {pin: "inout" for pin in lef_supplies}:
    problems.append(f"scar.pg.v: supply ports {pg_supplies}, expected {sorted(lef_supplies)} as inout")

# SCAN ARCS
# A shift view times every chain at the pins: each scan_out bit has a clock-to-output arc, and its chain's
# scan_in bit has setup and hold on that same clock, as has scan_en. Functional mode holds scan_out, scan_en
# and test_mode constant, so the functional views have no arc at them.
def bit_index(pin):
    return int(pin[pin.index("[") + 1:-1])


scan_outs = sorted((pin for pin in signals if re.fullmatch(r"scan_out\[\d+\]", pin)), key=bit_index)
scan_ins = sorted((pin for pin in signals if re.fullmatch(r"scan_in\[\d+\]", pin)), key=bit_index)
if not scan_outs or list(map(bit_index, scan_outs)) != list(map(bit_index, scan_ins)):
    problems.append(f"LEF: scan_out bits {short(scan_outs)} and scan_in bits {short(scan_ins)}, expected a scan_in "
                    f"bit for each scan_out bit")
if "scan_en" not in signals:
    problems.append("LEF: no scan_en pin")
held = set(scan_outs) | {"scan_en", "test_mode"}
chain_clocks = {}
arc_counts = {}
for view in timing_views:
    arcs = records[f"timing_{view}"]["arc"]
    arc_counts[view] = len(arcs)
    starts = {}
    for _, start, end, role in arcs:
        starts.setdefault((end, role), set()).add(start)
    if not arcs:
        problems.append(f"{view} Liberty (timer): no timing arcs")
    elif view.startswith("shift_"):
        for scan_out, scan_in in zip(scan_outs, scan_ins):
            clocks = starts.get((scan_out, "Reg_Clk_to_Q"), set())
            if not clocks:
                problems.append(f"{view} Liberty (timer): {scan_out} has no clock-to-output arc")
            clock_name = "+".join(sorted(clocks)) or "none"
            chain_clocks.setdefault(view, {}).setdefault(clock_name, 0)
            chain_clocks[view][clock_name] += 1
            for role in ("setup", "hold"):
                found = starts.get((scan_in, role), set())
                if not found:
                    problems.append(f"{view} Liberty (timer): {scan_in} has no {role} arc")
                elif clocks and found != clocks:
                    problems.append(f"{view} Liberty (timer): {scan_in} has {role} on {' '.join(sorted(found))}, "
                                    f"{scan_out} leaves on {' '.join(sorted(clocks))}")
        for role in ("setup", "hold"):
            if not starts.get(("scan_en", role)):
                problems.append(f"{view} Liberty (timer): scan_en has no {role} arc")
    else:
        touched = {pin for _, start, end, _ in arcs for pin in (start, end) if pin in held}
        if touched:
            problems.append(f"{view} Liberty (timer): arcs at {short(touched)}, which functional mode holds constant")
scan_en_clocks = sorted({row[1] for view in timing_views for row in records[f"timing_{view}"]["arc"]
                         if view.startswith("shift_") and row[2] == "scan_en" and row[3] in ("setup", "hold")})


# ROUTED DIE
# Only the header is read, up to the die area
die = None
def_dbu = None
if not os.path.exists(def_path):
    problems.append(f"DEF: {def_path} does not exist")
else:
    with open(def_path) as design:
        for line in design:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                def_dbu = int(fields[3])
            elif fields[:1] == ["DIEAREA"] or fields[:1] == ["COMPONENTS"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if fields[0] == "DIEAREA" and len(points) == 2 and def_dbu:
                    die = [round(int(value) * 1000 / def_dbu) for point in points for value in point]
                break
    if die is None:
        problems.append(f"DEF: no rectangular die area after a UNITS line in the header of {def_path}")

# SIZES
# All sizes in nm, so that they compare exactly
lef_size = [round(int(width) * lef_scale), round(int(height) * lef_scale)]
die_size = [die[2] - die[0], die[3] - die[1]] if die else None
if die and lef_size != die_size:
    problems.append(f"LEF size {lef_size[0] / 1000} x {lef_size[1] / 1000} um, the DEF die is "
                    f"{die_size[0] / 1000} x {die_size[1] / 1000} um")
gds_box = None
gds_scale = 1.0
if records["gds"]["top"]:
    gds_scale = float(records["gds"]["top"][0][5])
    gds_box = [round(int(value) * gds_scale) for value in records["gds"]["top"][0][1:5]]
    if die and gds_box != die:
        problems.append(f"GDS box {[value / 1000 for value in gds_box]} um, the DEF die is {[value / 1000 for value in die]} um")

# GDS LABELS
# Each LEF pin has a label in the GDS, on the text layer of a metal that holds one of its shapes, inside
# that shape. A label that no LEF pin matches fails.
labelled = set()
text_layers = {layer for pin_shapes in shapes.values() for layer, *_ in pin_shapes}
for text, layer, x, y in records["gds"]["label"]:
    x = round(int(x) * gds_scale) - (die[0] if die else 0)
    y = round(int(y) * gds_scale) - (die[1] if die else 0)
    if text not in shapes:
        problems.append(f"GDS: label {text} on {layer} matches no LEF pin")
    elif layer not in text_layers:
        problems.append(f"GDS: label {text} is on layer {layer}, which is no pin text layer of the LEF")
    elif not any(shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1
                 for shape_layer, x0, y0, x1, y1 in shapes[text]):
        problems.append(f"GDS: label {text} on {layer} at ({x / 1000}, {y / 1000}) um lies in none of its LEF shapes")
    else:
        labelled.add(text)
unlabelled = (signals.keys() | lef_supplies.keys()) - labelled
if unlabelled:
    problems.append(f"GDS: {len(unlabelled)} LEF pins without a matching label: {short(unlabelled)}")

# SUMMARY
warnings = {}
for log in sorted(os.listdir(check_dir)):
    if log.endswith(".log"):
        with open(os.path.join(check_dir, log), errors="replace") as text:
            warnings[log] = sum(1 for line in text if "warning" in line.lower())

counts = ", ".join(f"{list(signals.values()).count(direction)} {direction}" for direction in sorted(set(signals.values())))
buses = {pin.split("[")[0] for pin in signals if "[" in pin}
bits = sum(1 for pin in signals if "[" in pin)
result = "FAIL" if problems else "PASS"
summary = [
    f"Views read back from {views_dir}, die from {def_path}",
    f"Cell name: {macro} in the LEF, the {len(timing_views)} Liberty views, scar.v, scar.pg.v and the GDS",
    f"Signal pins: {len(signals)} ({counts}), "
    f"{bits} of them bits of {len(buses)} buses, compared by name and direction between the LEF and "
    f"{len(views)} other readings: {', '.join(views)}",
    f"Supply pins: {', '.join(f'{pin} ({use})' for pin, use in sorted(lef_supplies.items()))} in the LEF, expected "
    f"as supply pins of every Liberty view and inout ports of scar.pg.v, and absent from scar.v",
    "Arcs: " + ", ".join(f"{view} {count}" for view, count in arc_counts.items()),
    f"Scan arcs: in the shift views each of {len(scan_outs)} chains needs a clock-to-output arc on scan_out and "
    f"setup and hold on scan_in from that clock, and scan_en setup and hold; chains by clock "
    + ", ".join(f"{view} " + " ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
                for view, counts in chain_clocks.items())
    + f", scan_en on {', '.join(scan_en_clocks) or 'no clock'}. The functional views must have no arc at scan_out, "
    f"scan_en and test_mode.",
    f"GDS labels: {len(records['gds']['label'])} compared with the LEF pins by name, text layer and position",
    f"Sizes: LEF {lef_size[0] / 1000} x {lef_size[1] / 1000} um"
    + (f", DEF die {die_size[0] / 1000} x {die_size[1] / 1000} um" if die else ", no DEF die")
    + (f", GDS box {(gds_box[2] - gds_box[0]) / 1000} x {(gds_box[3] - gds_box[1]) / 1000} um" if gds_box else ", no GDS box"),
    "Read warnings: " + ", ".join(f"{log} {count}" for log, count in warnings.items()),
    "Not checked: timing values and the arcs at other pins, Liberty area, LEF obstructions and antenna data, GDS "
    "shapes other than pin labels, netlist connectivity below the top ports and the SPEF (the SDC has a comparison of "
    "its own)",
    f"Result: {result}" + (f", {len(problems)} difference{'s' if len(problems) > 1 else ''}:" if problems else ""),
]
summary += [f"  {problem}" for problem in problems]
with open(os.path.join(check_dir, "summary.txt"), "w") as output:
    output.write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if problems else 0)
