import math
import re
import sys

import numpy

USAGE = "usage: rc_compare.py NETS.tsv EXTRACTION.spef CONFIG.tcl REPORT.txt [NET ...]"
NEAR_LIMIT = 0.70
WORST_COUNT = 10
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_number(text):
    return NUMBER.match(text) is not None


# FLOW'S LAYER VALUES
def read_layer_rc(path):
    text = open(path).read()
    found = re.search(r"^set layer_rc \{(.*?)^\}", text, re.M | re.S)
    if not found:
        raise Failure(f"{path}: no layer_rc block")
    values = {}
    for line in found.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) != 3 or not is_number(fields[1]) or not is_number(fields[2]):
            raise Failure(f"{path}: layer_rc line not understood: {line.strip()}")
        values[fields[0]] = float(fields[2])
    return values


# FLOW'S TABLE
def read_table(path, layers):
    nets = {}
    try:
        table = open(path)
    except OSError as error:
        raise Failure(f"table {path}: {error.strerror}") from None
    with table:
        header = table.readline().rstrip("\n").split("\t")
        length_columns = [f"length_{layer}" for layer in layers]
        needed = ["net", "type", "driver", "driver_cell", "driver_x", "driver_y", "drivers", "fanout", "limit_ff",
                  *length_columns, "placement_wire_ff", "placement_total_ff", "global_wire_ff", "global_total_ff"]
        if header != needed:
            raise Failure(f"{path}: columns {header} are not {needed}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["drivers"] = int(row["drivers"])
                row["fanout"] = int(row["fanout"])
                row["limit_ff"] = None if row["limit_ff"] == "none" else float(row["limit_ff"])
                row["lengths"] = [float(row.pop(column)) for column in length_columns]
                for key in ("placement_wire_ff", "placement_total_ff", "global_wire_ff", "global_total_ff"):
                    row[key] = float(row[key])
            except ValueError as error:
                raise Failure(f"{path}:{number}: {error}") from None
            name = unescape(row["net"])
            if name in nets:
                raise Failure(f"{path}:{number}: net {name} listed twice")
            nets[name] = row
    if not nets:
        raise Failure(f"{path}: no net")
    return nets


# EXTRACTION
# Totals per net from the *D_NET lines, in fF. Every line must have a known form, and each net's
# total must equal the sum of its capacitors, which also catches a file cut inside a net.
def read_spef(path):
    names = {}
    totals = {}
    scale = None
    flow = ""
    section = "header"
    net = None
    net_total = 0.0
    net_sum = 0.0
    net_line = 0
    ended = True
    try:
        spef = open(path)
    except OSError as error:
        raise Failure(f"extraction {path}: {error.strerror}") from None
    with spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            def unparsed():
                return Failure(f"{path}:{number}: line not understood in section {section}: {line.strip()[:100]}")

            if key == "*D_NET":
                if not ended:
                    raise Failure(f"{path}:{number}: net of line {net_line} has no *END")
                if len(fields) != 3 or not is_number(fields[2]):
                    raise unparsed()
                net = names.get(fields[1], fields[1]) if fields[1].startswith("*") else fields[1]
                if fields[1].startswith("*") and fields[1] not in names:
                    raise Failure(f"{path}:{number}: {fields[1]} is not in the name map")
                net = unescape(net)
                if net in totals:
                    raise Failure(f"{path}:{number}: net {net} extracted twice")
                net_total = float(fields[2])
                net_sum = 0.0
                net_line = number
                ended = False
                section = "net"
            elif key == "*END":
                if ended or len(fields) != 1:
                    raise unparsed()
                if abs(net_sum - net_total) > 1e-3 * abs(net_total) + 1e-6:
                    raise Failure(f"{path}:{net_line}: net {net} totals {net_total:g} but its capacitors sum to "
                                  f"{net_sum:g}")
                totals[net] = net_total * scale
                ended = True
                section = "nets"
            elif key in ("*CONN", "*CAP", "*RES"):
                if ended or len(fields) != 1:
                    raise unparsed()
                section = key[1:].lower()
            elif section == "header" and key in HEADER_KEYS:
                if key == "*C_UNIT":
                    if len(fields) != 3 or not is_number(fields[1]) or fields[2].upper() not in CAP_UNITS:
                        raise unparsed()
                    scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif key == "*DESIGN_FLOW":
                    flow = line
            elif key == "*NAME_MAP" and section == "header":
                section = "name_map"
            elif key == "*PORTS" and section in ("header", "name_map"):
                section = "ports"
            elif section == "name_map":
                if len(fields) != 2 or not key.startswith("*") or not key[1:].isdigit():
                    raise unparsed()
                names[key] = fields[1]
            elif section == "ports":
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    raise unparsed()
            elif section == "conn":
                if key not in ("*P", "*I") or len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                    raise unparsed()
            elif section == "cap":
                if len(fields) not in (3, 4) or not key.isdigit() or not is_number(fields[-1]):
                    raise unparsed()
                net_sum += float(fields[-1])
            elif section == "res":
                if len(fields) != 4 or not key.isdigit() or not is_number(fields[3]):
                    raise unparsed()
            else:
                raise unparsed()
    if not ended:
        raise Failure(f"{path}: cut short inside the net of line {net_line}")
    if scale is None:
        raise Failure(f"{path}: no *C_UNIT line")
    if "PIN_CAP NONE" not in flow:
        raise Failure(f"{path}: the totals must leave out pin capacitance (*DESIGN_FLOW \"PIN_CAP NONE\")")
    if not totals:
        raise Failure(f"{path}: no *D_NET")
    return totals, scale


# STATISTICS
def percentile(values, share):
    return float(numpy.percentile(numpy.array(values), share)) if values else math.nan


def summary(values):
    if not values:
        return (0, math.nan, math.nan, math.nan)
    return (len(values), sum(values) / len(values), percentile(values, 95), max(values))


def main(arguments):
    if len(arguments) < 4:
        raise Failure(USAGE)
    table_path, spef_path, config_path, report_path = arguments[:4]
    watched = arguments[4:]

    layer_rc = read_layer_rc(config_path)
    layers = list(layer_rc)
    nets = read_table(table_path, layers)
    extracted, scale = read_spef(spef_path)

    # JOIN
    missing = [name for name, row in nets.items() if name not in extracted and sum(row["lengths"]) > 0]
    unknown = [name for name in extracted if name not in nets]
    faults = []
    if missing:
        faults.append(f"{len(missing)} routed nets not in the extraction, first {missing[0]}")
    if unknown:
        faults.append(f"{len(unknown)} extracted nets not in the flow's table, first {unknown[0]}")
    if faults:
        raise Failure("; ".join(faults))
    unrouted = [name for name in nets if name not in extracted]
    for name in watched:
        if name not in nets:
            raise Failure(f"net {name} not found")

    rows = []
    for name, row in nets.items():
        if name not in extracted:
            continue
        pins = row["global_total_ff"] - row["global_wire_ff"]
        wire = extracted[name]
        load = wire + pins
        entry = dict(row, name=name, wire=wire, load=load, pins=pins)
        for stage in ("placement", "global"):
            entry[f"{stage}_wire_short"] = wire - row[f"{stage}_wire_ff"]
            entry[f"{stage}_load_short"] = load - row[f"{stage}_total_ff"]
            entry[f"{stage}_load_pct"] = 100.0 * entry[f"{stage}_load_short"] / load if load > 0 else math.nan
            entry[f"{stage}_wire_pct"] = 100.0 * entry[f"{stage}_wire_short"] / wire if wire > 0 else math.nan
        limit = row["limit_ff"]
        entry["ratio"] = load / limit if limit and limit >= 1.0 else math.nan
        rows.append(entry)
    near = [entry for entry in rows if entry["ratio"] > NEAR_LIMIT]
    no_limit = [entry for entry in rows if math.isnan(entry["ratio"])]

    # LAYER FIT
    # Extracted wire capacitance of each net against its routed length by layer, least squares
    # without an intercept, over every net with wire
    lengths = numpy.array([entry["lengths"] for entry in rows])
    wires = numpy.array([entry["wire"] for entry in rows])
    used = [index for index in range(len(layers)) if lengths[:, index].sum() > 0]
    solution, _, rank, _ = numpy.linalg.lstsq(lengths[:, used], wires, rcond=None)
    if rank < len(used):
        raise Failure("the layer fit is singular")
    fitted = dict(zip([layers[index] for index in used], solution))
    predicted = lengths[:, used] @ solution
    residual = wires - predicted
    r_squared = 1.0 - float((residual ** 2).sum()) / float(((wires - wires.mean()) ** 2).sum())

    lines = []
    out = lines.append
    out("Flow estimates against extraction")
    out("")
    out(f"table       {table_path}")
    out(f"extraction  {spef_path} (C_UNIT scale {scale:g} fF)")
    out(f"layer_rc    {config_path}")
    out(f"nets        {len(nets)} in the table, {len(rows)} extracted, {len(unrouted)} without wire and not "
        f"extracted")
    out(f"near limit  {len(near)} nets whose extracted load exceeds {NEAR_LIMIT:.0%} of the driver's limit; "
        f"{len(no_limit)} nets have no usable limit (a port, a tie or no liberty limit of 1 fF or more)")
    out("")
    out("Extracted load is the extracted wire capacitance plus the flow's pin capacitance at the slow corner.")
    out("Shortfall is extraction minus estimate, positive where the flow estimates low, in fF and in percent of")
    out("the extraction.")

    # LAYERS
    out("")
    out("LAYER FIT (wire capacitance per um)")
    out(f"{'layer':8} {'routed_um':>12} {'share':>7} {'config_fF/um':>13} {'fitted_fF/um':>13} {'ratio':>7}")
    total_length = lengths.sum()
    for index, layer in enumerate(layers):
        length = lengths[:, index].sum()
        config = layer_rc[layer] * 1e3
        if layer in fitted:
            out(f"{layer:8} {length:12.0f} {length / total_length:7.1%} {config:13.5f} {fitted[layer] * 1.0:13.5f} "
                f"{fitted[layer] / config:7.3f}")
        else:
            out(f"{layer:8} {length:12.0f} {0:7.1%} {config:13.5f} {'no wire':>13} {'':>7}")
    out(f"fit: R squared {r_squared:.4f}; residual mean {residual.mean():+.3f} fF, 95th percentile of |residual| "
        f"{percentile(list(numpy.abs(residual)), 95):.3f} fF, worst {numpy.abs(residual).max():.3f} fF")
    out("layer_rc with the fitted capacitance (pF/um, resistance kept):")
    for layer in layers:
        value = fitted[layer] / 1e3 if layer in fitted else layer_rc[layer]
        out(f"  {layer} {value:.5e}")

    # CLOCK NETS
    # The tree builder's leaf nets (drivers named clkbuf_leaf_*) apart from the rest of the tree, where the flow
    # estimates every clock net on clock_wire_layers
    out("")
    out("CLOCK NETS BY LAYER (routed um and share; wire capacitance in fF, extracted against the estimates)")
    out(f"{'nets':8} {'count':>6} " + " ".join(f"{layer:>15}" for layer in layers)
        + f" {'extracted':>10} {'placement':>10} {'global':>10}")
    clock_rows = [entry for entry in rows if entry["type"] == "CLOCK"]
    groups = (("leaf", [entry for entry in clock_rows if entry["driver"].startswith("clkbuf_leaf")]),
              ("other", [entry for entry in clock_rows if not entry["driver"].startswith("clkbuf_leaf")]))
    for group, members in groups:
        if not members:
            out(f"{group:8} {0:6d} no routed clock net")
            continue
        totals = numpy.array([entry["lengths"] for entry in members]).sum(axis=0)
        out(f"{group:8} {len(members):6d} "
            + " ".join(f"{length:8.0f} {length / totals.sum():5.1%}" for length in totals)
            + f" {sum(entry['wire'] for entry in members):10.0f}"
            + f" {sum(entry['placement_wire_ff'] for entry in members):10.0f}"
            + f" {sum(entry['global_wire_ff'] for entry in members):10.0f}")

    # ERRORS
    out("")
    out("SHORTFALL STATISTICS (count, mean, 95th percentile, worst)")
    out(f"{'estimate':10} {'quantity':14} {'nets':6} {'count':>7} {'mean':>9} {'p95':>9} {'worst':>9}")
    for stage in ("placement", "global"):
        for quantity, key in (("wire %", "wire_pct"), ("load fF", "load_short"), ("load %", "load_pct")):
            for group, members in (("all", rows), ("near", near)):
                values = [entry[f"{stage}_{key}"] for entry in members if not math.isnan(entry[f"{stage}_{key}"])]
                count, mean, p95, worst = summary(values)
                out(f"{stage:10} {quantity:14} {group:6} {count:7d} {mean:+9.2f} {p95:+9.2f} {worst:+9.2f}")

    # GUARD
    # Repair with a margin of m percent holds an estimate to (1 - m/100) of the limit, so the guard
    # must reach the worst shortfall in percent of extracted load among the nets near the limit.
    out("")
    out("GUARD")
    for stage in ("placement", "global"):
        values = [entry[f"{stage}_load_pct"] for entry in near if not math.isnan(entry[f"{stage}_load_pct"])]
        if not values:
            out(f"{stage:10} no net lies above {NEAR_LIMIT:.0%} of its limit, so no shortfall near the limit "
                f"was measured")
            continue
        worst = max(values)
        out(f"{stage:10} worst shortfall near the limit {worst:+.2f}%, a margin of {max(0, math.ceil(worst))}% "
            f"covers it")

    # WORST NETS
    out("")
    out(f"TEN WORST NETS NEAR THE LIMIT (by shortfall of the global-routing estimate)")
    out(f"{'net':48} {'driver_cell':18} {'fo':>3} {'limit':>6} {'extr':>7} {'place':>7} {'global':>7} "
        f"{'short%':>7} {'wire_um':>8}")
    for entry in sorted(near, key=lambda entry: -entry["global_load_pct"])[:WORST_COUNT]:
        out(f"{entry['name'][:48]:48} {entry['driver_cell'][:18]:18} {entry['fanout']:3d} {entry['limit_ff']:6.0f} "
            f"{entry['load']:7.1f} {entry['placement_total_ff']:7.1f} {entry['global_total_ff']:7.1f} "
            f"{entry['global_load_pct']:+7.2f} {sum(entry['lengths']):8.1f}")

    out("")
    out("NEAREST THE LIMIT")
    by_name = {entry["name"]: entry for entry in rows}
    nearest = sorted((entry for entry in rows if not math.isnan(entry["ratio"])), key=lambda entry: -entry["ratio"])
    for entry in nearest[:5] + [by_name[name] for name in watched if name in by_name]:
        layer_text = " ".join(f"{layer} {length:.0f}" for layer, length in zip(layers, entry["lengths"]) if length)
        out(f"{entry['name']}: driver {entry['driver']} ({entry['driver_cell']}) at ({entry['driver_x']}, "
            f"{entry['driver_y']}), fan-out {entry['fanout']}, limit {entry['limit_ff'] or 0:.0f} fF; extracted "
            f"{entry['load']:.1f} fF ({entry['ratio']:.1%}), placement {entry['placement_total_ff']:.1f}, "
            f"global routing {entry['global_total_ff']:.1f} fF; routed um: {layer_text}")

    # NETS
    out("")
    out("NETS (fF; shortfall of the placement and global-routing estimates of the load)")
    out("\t".join(["net", "driver_cell", "fanout", "limit", "extracted_wire", "extracted_load", "placement_total",
                   "global_total", "placement_short", "placement_short_pct", "global_short", "global_short_pct"]))
    for entry in sorted(rows, key=lambda entry: entry["name"]):
        limit = "none" if entry["limit_ff"] is None else f"{entry['limit_ff']:.1f}"
        out("\t".join([entry["name"], entry["driver_cell"], str(entry["fanout"]), limit, f"{entry['wire']:.3f}",
                       f"{entry['load']:.3f}", f"{entry['placement_total_ff']:.3f}", f"{entry['global_total_ff']:.3f}",
                       f"{entry['placement_load_short']:.3f}", f"{entry['placement_load_pct']:.2f}",
                       f"{entry['global_load_short']:.3f}", f"{entry['global_load_pct']:.2f}"]))

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    summary_end = lines.index("NETS (fF; shortfall of the placement and global-routing estimates of the load)")
    print("\n".join(lines[:summary_end]))


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as failure:
        print(f"rc_compare: {failure}", file=sys.stderr)
        sys.exit(1)
