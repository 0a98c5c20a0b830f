import os
import re
import sys
import textwrap
import time

import eco_changes

# SPARE KINDS
# The kind comes from the instance name, so that a change of master needs no change here. Tie cells
# feed the module's own inputs and are not held to the distance limit.
KINDS = ["inv", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "mux2", "xor2", "buf", "delay", "flop",
         "tie_high", "tie_low"]
UNLIMITED_KINDS = {"tie_high", "tie_low"}
SPARE_NAME = re.compile(r"spare_(\d{2,3})_([a-z][a-z0-9_]*)_(\d+)")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
ONE_LINE = re.compile(r"\s*- (\S+) (\S+)(?: \+ SOURCE [A-Z]+)? \+ (?:PLACED|FIXED|COVER) "
                      r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;\s*")
CHUNK = 4096
PIN_PAIR = re.compile(r"\( (\S+) (\S+) \)")


class ReportError(Exception):
    pass


# CELL LIBRARY
def read_library(paths):
    masters = {}
    for path in paths:
        try:
            source = open(path, encoding="utf-8")
        except OSError as error:
            raise ReportError(f"cannot open {path}: {error.strerror}")
        macro = None
        pin = None
        supplies = set()
        definitions = False
        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if definitions or words[0] == "PROPERTYDEFINITIONS":
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and macro is None:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                    pin = None
                    supplies = set()
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    supplies.add(pin)
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [macro]:
                    if masters[macro]["class"] is None or masters[macro]["size"] is None:
                        raise ReportError(f"{path}:{number}: macro {macro} has no CLASS or SIZE")
                    for supply in supplies:
                        masters[macro]["pins"].pop(supply, None)
                    macro = None
                elif words[0] == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and masters[macro]["size"] is None:
                    try:
                        masters[macro]["size"] = (float(words[1]), float(words[3]))
                    except (ValueError, IndexError):
                        raise ReportError(f"{path}:{number}: unparsed SIZE: {line.strip()}")
        if macro is not None:
            raise ReportError(f"{path}: file ends inside macro {macro}")
    return masters


# Which group a master falls in: logic, or the reason it is excluded
def classify(master, lef_class):
    words = lef_class.split()
    if words[0] == "BLOCK":
        return "macro"
    if words[0] == "ENDCAP" or words[1:] == ["WELLTAP"] or "tap" in master:
        return "tap"
    if words[0] != "CORE":
        raise ReportError(f"master {master} has class {lef_class}, which is neither a standard cell nor a macro")
    if words[1:] == ["ANTENNACELL"] or "antenna" in master:
        return "antenna"
    if "decap" in master:
        return "decap"
    if words[1:] == ["SPACER"] or master.startswith("sg13g2_fill_"):
        return "fill"
    return "logic"


# LAYOUT
# Most writers give a component one line, which the pattern takes directly
def read_components(lines, path):
    components = []
    words = []
    start = None
    for number, line in lines:
        if not words:
            match = ONE_LINE.fullmatch(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
                continue
        fields = line.split()
        if not fields:
            continue
        if not words:
            if fields[0] == "END":
                if fields[1:] != ["COMPONENTS"]:
                    raise ReportError(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()[:100]}")
                return components
            start = number
        words.extend(fields)
        if words[-1].endswith(";"):
            if words[-1] != ";":
                words[-1] = words[-1][:-1]
                words.append(";")
            components.append(parse_component(start, words, path))
            words = []
    if words:
        raise ReportError(f"{path}:{start}: file ends inside a component: {' '.join(words)[:100]}")
    raise ReportError(f"{path}: file ends before END COMPONENTS")


def parse_component(number, words, path):
    if words[0] != "-" or len(words) < 4:
        raise ReportError(f"{path}:{number}: unparsed component: {' '.join(words)[:100]}")
    placement = None
    index = 3
    try:
        while words[index] != ";":
            if words[index] != "+":
                raise ValueError
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                    raise ValueError
                placement = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT", "REGION"):
                index += 3
            elif keyword == "HALO":
                index += 7 if words[index + 2] == "SOFT" else 6
            elif keyword == "ROUTEHALO":
                index += 5
            elif keyword == "PROPERTY":
                index += 4
            else:
                raise ValueError
        if index != len(words) - 1:
            raise ValueError
    except (ValueError, IndexError):
        raise ReportError(f"{path}:{number}: unparsed component: {' '.join(words)[:100]}")
    if placement is None:
        raise ReportError(f"{path}:{number}: component {words[1]} is not placed")
    return (words[1], words[2]) + placement


def read_layout(path):
    if not os.path.isfile(path):
        raise ReportError(f"no DEF at {path}")
    units = None
    die = None
    components = []
    declared = None
    connections = None
    with open(path, encoding="utf-8") as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";" \
                        or not words[3].isdigit() or int(words[3]) == 0:
                    raise ReportError(f"{path}:{number}: unparsed UNITS: {line.strip()}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                while words[-1] != ";":
                    number, line = next(lines, (number, None))
                    if line is None:
                        raise ReportError(f"{path}: file ends inside DIEAREA")
                    words.extend(line.split())
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words))
                if len(points) < 2:
                    raise ReportError(f"{path}:{number}: unparsed DIEAREA")
                xs = [int(x) for x, y in points]
                ys = [int(y) for x, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise ReportError(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
                declared = int(words[1])
                components = read_components(lines, path)
            elif words[0] == "NETS" and declared is not None:
                connections = read_spare_nets(lines, path)
                break
    if declared is None:
        raise ReportError(f"{path}: no COMPONENTS section")
    if connections is None:
        raise ReportError(f"{path}: no NETS section after COMPONENTS")
    if len(components) != declared:
        raise ReportError(f"{path}: COMPONENTS declares {declared} components and holds {len(components)}")
    if units is None or die is None:
        raise ReportError(f"{path}: UNITS or DIEAREA missing before COMPONENTS")

    # A DEF cut short after its components still reads cleanly up to here
    with open(path, "rb") as source:
        source.seek(max(0, os.path.getsize(path) - 4096))
        tail = source.read().decode("utf-8", "replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        raise ReportError(f"{path}: no END DESIGN at the end (file cut short?)")
    return units, die, components, connections


# Pins of the spare cells and the full pin lists of their nets. Only the net headers are read, and
# only those that name a spare are split into pins.
def read_spare_nets(lines, path):
    pin_nets = {}
    members = {}
    header = None

    def finish(text):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise ReportError(f"{path}: unparsed net header: {text[:100]}")
        pins = set(PIN_PAIR.findall(text))
        members[words[1]] = pins
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pin_nets.setdefault(instance, {})[pin] = words[1]

    for number, line in lines:
        stripped = line.lstrip()
        if header is not None:
            if stripped.startswith("("):
                header += " " + stripped
                if not stripped.rstrip().endswith(";"):
                    continue
                stripped = ""
            if "spare_" in header:
                finish(header)
            header = None
        if stripped.startswith("- "):
            header = stripped
            if stripped.rstrip().endswith(";"):
                if "spare_" in header:
                    finish(header)
                header = None
        elif stripped.startswith("END "):
            if stripped.split() != ["END", "NETS"]:
                raise ReportError(f"{path}:{number}: unparsed line in NETS: {stripped.strip()[:100]}")
            return pin_nets, members
    raise ReportError(f"{path}: file ends inside NETS")


# NEAREST SPARES
# For each logic cell, the distance to the nearest spare, that spare's module, and the distance to the
# nearest spare of any other module, all in half database units.
def nearest(numpy, logic_x, logic_y, spare_x, spare_y, spare_module):
    count = len(logic_x)
    best = numpy.empty(count, logic_x.dtype)
    module = numpy.empty(count, spare_module.dtype)
    other = numpy.empty(count, logic_x.dtype)
    far = numpy.iinfo(logic_x.dtype).max
    for start in range(0, count, CHUNK):
        end = min(count, start + CHUNK)
        distance = logic_x[start:end, None] - spare_x[None, :]
        numpy.abs(distance, out=distance)
        vertical = logic_y[start:end, None] - spare_y[None, :]
        numpy.abs(vertical, out=vertical)
        distance += vertical
        index = distance.argmin(axis=1)
        best[start:end] = numpy.take_along_axis(distance, index[:, None], axis=1)[:, 0]
        module[start:end] = spare_module[index]
        distance[spare_module[None, :] == module[start:end, None]] = far
        other[start:end] = distance.min(axis=1)
    return best, module, other


def report(def_path, limit, lef_paths, choices_path):
    # The distances use no BLAS, so its thread pool is held to one thread
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    try:
        import numpy
    except ImportError:
        raise ReportError("numpy is not installed")

    masters = read_library(lef_paths)
    units, die, components, (pin_nets, members) = read_layout(def_path)
    choices = eco_changes.read_choices(choices_path) if choices_path else None
    limit_half = round(limit * units * 2)

    # Split the components
    groups = {}
    logic = []
    spares = []
    standard_area = 0.0
    spare_area = dict.fromkeys(KINDS, 0.0)
    kind_masters = {kind: {} for kind in KINDS}
    outside = []
    shapes = {}
    for name, master, x, y, orient in components:
        shape = shapes.get(master)
        if shape is None:
            if master not in masters:
                raise ReportError(f"master {master} of {name} is in none of the LEF files")
            width, height = masters[master]["size"]
            shape = (classify(master, masters[master]["class"]), round(width * units), round(height * units),
                     width * height)
            shapes[master] = shape
        group, width_units, height_units, area = shape
        if orient in ROTATED:
            width_units, height_units = height_units, width_units
        centre_x = 2 * x + width_units
        centre_y = 2 * y + height_units
        if not (2 * die[0] <= centre_x <= 2 * die[2] and 2 * die[1] <= centre_y <= 2 * die[3]):
            outside.append(name)
        if group not in ("macro", "fill"):
            standard_area += area
        if name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(name)
            if match is None:
                raise ReportError(f"{name} does not follow spare_<module>_<kind>_<n>")
            module, kind = match.group(1), match.group(2)
            if kind not in spare_area:
                raise ReportError(f"{name} has kind {kind}, which is none of {', '.join(KINDS)}")
            if group != "logic":
                raise ReportError(f"{name} is a {master}, which is no logic cell")
            spares.append((module, kind, centre_x, centre_y, name, x, y))
            spare_area[kind] += area
            kind_masters[kind][master] = kind_masters[kind].get(master, 0) + 1
            continue
        found = groups.setdefault(group, {})
        found[master] = found.get(master, 0) + 1
        if group == "logic":
            logic.append((name, centre_x, centre_y))
    if outside:
        raise ReportError(f"{len(outside)} components lie outside the die area, first {outside[0]}")
    if not logic:
        raise ReportError(f"{def_path} holds no logic cell")

    # Spares that a change has used
    master_of = {name: master for name, master, x, y, orient in components}.get
    directions = {master: masters[master]["pins"] for master in shapes}
    used = eco_changes.spare_use({spare[4]: (spare[0], spare[1]) for spare in spares}, pin_nets, members,
                                 directions, master_of)
    free = [spare for spare in spares if spare[4] not in used]
    failures = []
    if choices is not None:
        places = {spare[4]: spare for spare in spares}
        listed = {choice.instance: choice for choice in choices.values()}
        for name in sorted(set(used) - set(listed)):
            failures.append(f"{name} is used ({'; '.join(used[name])}) and is not in {choices_path}")
        for name in sorted(set(listed) - set(used)):
            choice = listed[name]
            failures.append(f"{name} ({choice.label}) is in {choices_path} and is connected as a free spare"
                            if name in places else f"{name} ({choice.label}) of {choices_path} is no spare in the DEF")
        for name in sorted(set(listed) & set(places)):
            choice = listed[name]
            module, kind, centre_x, centre_y, name, x, y = places[name]
            if choice.kind != kind:
                failures.append(f"{name} is a {kind}, where {choices_path} gives {choice.kind}")
            if abs(choice.x * units - x) > units / 100 or abs(choice.y * units - y) > units / 100:
                failures.append(f"{name} is at ({x / units:.2f}, {y / units:.2f}), where {choices_path} gives "
                                f"({choice.x:.2f}, {choice.y:.2f})")

    # Distances in half database units fit 32 bits on any die below 500 mm at 1000 units a micron
    coordinate = numpy.int32 if 4 * max(map(abs, die)) < 2 ** 31 else numpy.int64
    logic_x = numpy.array([cell[1] for cell in logic], coordinate)
    logic_y = numpy.array([cell[2] for cell in logic], coordinate)

    # Module contents
    modules = sorted({spare[0] for spare in spares}, key=int)
    module_row = {module: row for row, module in enumerate(modules)}
    contents = {module: dict.fromkeys(KINDS, 0) for module in modules}
    for spare in spares:
        contents[spare[0]][spare[1]] += 1
    for kind in KINDS:
        counts = [contents[module][kind] for module in modules]
        holders = sum(1 for count in counts if count)
        if holders == 0:
            failures.append(f"no spare of kind {kind}")
            continue
        usual = max(set(counts), key=lambda count: (counts.count(count), count))
        for module, count in zip(modules, counts):
            if count == 0:
                failures.append(f"module {module} has no {kind}, which {holders} other modules have")
            elif count != usual:
                failures.append(f"module {module} has {count} {kind}, where {counts.count(usual)} modules have {usual}")

    # Distances by kind, over the free spares
    # Once a change has used spares, a logic cell beyond the limit is a figure of the report. Before
    # any use it fails, since the placement alone sets it.
    rows = []
    lost = [numpy.zeros(0, numpy.int64)]
    beyond_any = numpy.zeros(len(logic), bool)
    beyond_lines = []
    used_kinds = {kind: sum(1 for spare in spares if spare[1] == kind and spare[4] in used) for kind in KINDS}
    for kind in KINDS:
        of_kind = [spare for spare in free if spare[1] == kind]
        if not of_kind:
            rows.append((kind, 0, used_kinds[kind], "-", spare_area[kind], None, None))
            if used_kinds[kind]:
                beyond_lines.append(f"no free spare of kind {kind}")
            continue
        spare_x = numpy.array([spare[2] for spare in of_kind], coordinate)
        spare_y = numpy.array([spare[3] for spare in of_kind], coordinate)
        spare_module = numpy.array([module_row[spare[0]] for spare in of_kind], numpy.int64)
        best, module, other = nearest(numpy, logic_x, logic_y, spare_x, spare_y, spare_module)
        worst = int(best.argmax())
        beyond = int((best > limit_half).sum())
        rows.append((kind, len(of_kind), used_kinds[kind], ", ".join(sorted(kind_masters[kind])), spare_area[kind],
                     worst, best[worst] / (2 * units)))
        if kind in UNLIMITED_KINDS:
            continue
        if beyond:
            beyond_any |= best > limit_half
            beyond_lines.append(f"{beyond} logic cells have no {'free ' if used else ''}{kind} within {limit:.2f} um, "
                                f"the farthest {logic[worst][0]} at {best[worst] / (2 * units):.2f} um")
        losing = numpy.nonzero((best <= limit_half) & (other > limit_half))[0]
        lost.append(module[losing] * len(logic) + losing)

    # Report
    out = []
    area = {"standard": standard_area, "spare": sum(spare_area.values())}
    out.append(f"Spare cells of {def_path}")
    out.append(f"Die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, "
               f"limit {limit:.2f} um Manhattan from every logic cell to the nearest free spare of each kind, "
               "centre to centre")
    if used:
        out.append(f"spares used {len(used)}, so a distance beyond the limit is reported and does not fail")
    out.append(f"Logic cells {len(logic):,}, standard-cell area without fill {area['standard']:,.1f} um2")
    out.append("")
    out.append("KINDS")
    out.append(f"{'kind':9} {'free':>6} {'used':>5} {'area %':>7} {'farthest um':>12}  {'logic cell at um':>22}  "
               f"{'masters':22} logic cell")
    for kind, count, used_count, kind_master, kind_area, worst, distance in rows:
        share = 100 * kind_area / area["standard"] if area["standard"] else 0
        if worst is None:
            out.append(f"{kind:9} {count:6} {used_count:5} {share:7.3f} {'-':>12}  {'-':>22}  {kind_master:22} missing")
            continue
        name, x, y = logic[worst]
        location = f"({x / (2 * units):.2f}, {y / (2 * units):.2f})"
        note = "  (tie cells are not held to the limit)" if kind in UNLIMITED_KINDS else ""
        out.append(f"{kind:9} {count:6} {used_count:5} {share:7.3f} {distance:12.2f}  {location:>22}  "
                   f"{kind_master:22} {name}{note}")
    out.append("")

    out.append("USED SPARES")
    if choices is not None:
        out.append(f"cross-checked against {choices_path}")
    out.append(f"{'spare':22} {'kind':6} {'origin um':>20}  connections off the module's ties")
    for spare in sorted(spares, key=lambda spare: spare[4]):
        if spare[4] in used:
            origin = f"({spare[5] / units:.2f}, {spare[6] / units:.2f})"
            out.append(f"{spare[4]:22} {spare[1]:6} {origin:>20}  {'; '.join(used[spare[4]])}")
    out.append(f"spares used {len(used)}, free {len(spares) - len(used)} (tie cells counted free)")
    out.append("")
    out.append("TOTALS")
    out.append(f"modules {len(modules)}")
    out.append(f"spare cells {len(spares):,}, {100 * len(spares) / len(logic):.2f} % of the logic cell count")
    share = 100 * area["spare"] / area["standard"] if area["standard"] else 0
    out.append(f"spare area {area['spare']:,.1f} um2, {share:.3f} % of the standard-cell area")
    out.append(f"logic cells beyond the limit for some kind {int(beyond_any.sum())}")
    for line in beyond_lines:
        out.append(line)
    if used:
        out.append("(reported figures, since spares are used)")
    else:
        failures.extend(beyond_lines)
    out.append("")

    # A module whose loss leaves cells uncovered has no neighbour to stand in for it
    out.append("MODULE LOSS")
    out.append("Logic cells left without some kind within the limit when every free spare of one module is removed")
    out.append(f"{'module':6} {'cells':>7}  {'module centre um':>22}")
    loss = numpy.bincount(numpy.unique(numpy.concatenate(lost)) // len(logic), minlength=len(modules))
    order = sorted(range(len(modules)), key=lambda row: (-int(loss[row]), int(modules[row])))
    for row in order[:5]:
        held = [spare for spare in spares if spare[0] == modules[row]]
        x = sum(spare[2] for spare in held) / len(held) / (2 * units)
        y = sum(spare[3] for spare in held) / len(held) / (2 * units)
        out.append(f"{modules[row]:6} {int(loss[row]):7}  {f'({x:.2f}, {y:.2f})':>22}")
    if modules:
        out.append(f"modules whose loss leaves some cell uncovered {int((loss > 0).sum())} of {len(modules)}")
    out.append("")

    out.append("MASTERS")
    for group in ("logic", "fill", "decap", "antenna", "tap", "macro"):
        found = groups.get(group, {})
        label = "counted as logic" if group == "logic" else f"excluded as {group}"
        cells = sum(found.values())
        out.append(f"{label}: {len(found)} masters, {cells:,} cells")
        listing = ", ".join(f"{master} {count}" for master, count in sorted(found.items()))
        out.extend(textwrap.wrap(listing, 110, initial_indent="  ", subsequent_indent="  "))
    out.append("excluded as spare: every instance named spare_<module>_<kind>_<n>")
    out.append("")
    return out, failures


def main(arguments):
    started = time.time()
    choices_path = None
    if arguments[:1] == ["--used"] and len(arguments) > 1:
        choices_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 4:
        print("usage: spare_report.py [--used ECO_SPARES.txt] ROUTE.def LIMIT_UM REPORT.txt CELLS.lef [MACROS.lef ...]")
        print("SPARE CELLS FAIL")
        return 1
    def_path, limit_text, report_path = arguments[:3]
    lines = []
    failures = []
    try:
        try:
            limit = float(limit_text)
        except ValueError:
            raise ReportError(f"limit {limit_text} is not a number")
        if limit <= 0:
            raise ReportError(f"limit {limit_text} is not positive")
        lines, failures = report(def_path, limit, arguments[3:], choices_path)
    except (ReportError, eco_changes.ChangeError) as error:
        failures = [f"cannot run: {error}"]
    except Exception as error:
        failures = [f"cannot run: {type(error).__name__}: {error}"]

    verdict = "FAIL" if failures else "PASS"
    lines.append("RESULT")
    lines.extend(failures)
    lines.append(f"SPARE CELLS {verdict}")
    try:
        with open(report_path, "w") as output:
            output.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"cannot write {report_path}: {error.strerror}")
        verdict = "FAIL"

    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {report_path}")
    print(f"report {report_path}, {time.time() - started:.1f} s")
    print(f"SPARE CELLS {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
