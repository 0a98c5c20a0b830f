import os
import re
import sys
import time

FILL_MASTERS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "TECHNOLOGY", "HISTORY",
                   "NAMESCASESENSITIVE", "DIEAREA", "TRACKS", "GCELLGRID", "ROW"}
GENERIC_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SCANCHAINS", "FILLS",
                    "SLOTS", "PINPROPERTIES", "STYLES", "COMPONENTMASKSHIFT"}
WIRE_STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_KEYWORDS = WIRE_STATUSES | {"SHIELD", "RECT", "POLYGON", "VIA"}
NET_ATTRIBUTES = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
                  "ORIGINAL": 1, "SHIELDNET": 1, "XTALK": 1, "FREQUENCY": 1, "PROPERTY": 2, "VOLTAGE": 1,
                  "FIXEDBUMP": 0}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

ELEMENT = (r"(?:\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
           r"|VIRTUAL \( -?\d+ -?\d+ \)|MASK \d+|TAPERRULE \S+|STYLE \d+|[A-Za-z_][^\s()*;]*)")
SEGMENT = re.compile(rf"[A-Za-z_]\S*(?: {ELEMENT})+")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def rtl_name(name):
    return unescape(name).split("$", 1)[0]


def microns(value, units):
    return f"{value / units:.2f}"


# LAYOUT READER
class Layout:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = None
        self.diearea = None
        self.rows = {}
        self.sections = {}
        self.vias = {}
        self.groups = {}
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}
        self.ended = False


def statements(lines, section, path):
    words = []
    start = None
    for number, line in lines:
        fields = line.split()
        if not fields:
            continue
        if not words:
            if fields[0] == "END":
                if fields[1:] != [section]:
                    raise CheckError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:100]}")
                return
            start = number
        words.extend(fields)
        if words[-1].endswith(";"):
            if words[-1] != ";":
                words[-1] = words[-1][:-1]
                words.append(";")
            yield start, words
            words = []
    raise CheckError(f"{path}: {section} has no END line")


def read_components(lines, layout, path):
    components = layout.components
    for number, words in statements(lines, "COMPONENTS", path):
        if words[0] != "-" or len(words) < 4:
            raise CheckError(f"{path}:{number}: unparsed component: {' '.join(words)[:100]}")
        name = words[1]
        master = words[2]
        status = "UNPLACED"
        x = y = None
        orient = None
        index = 3
        try:
            while words[index] != ";":
                if words[index] != "+":
                    raise ValueError
                keyword = words[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                        raise ValueError
                    status = keyword
                    x = int(words[index + 3])
                    y = int(words[index + 4])
                    orient = words[index + 6]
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
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed component: {' '.join(words)[:100]}")
        if name in components:
            raise CheckError(f"{path}:{number}: component {name} given twice")
        components[name] = (master, status, x, y, orient)


def read_pins(lines, layout, path):
    for number, words in statements(lines, "PINS", path):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}:{number}: unparsed pin: {' '.join(words)[:100]}")
        layout.pins[words[1]] = " ".join(words)


def read_vias(lines, layout, path):
    for number, words in statements(lines, "VIAS", path):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}:{number}: unparsed via: {' '.join(words)[:100]}")
        layout.vias[words[1]] = " ".join(words)


def read_groups(lines, layout, path):
    for number, words in statements(lines, "GROUPS", path):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}:{number}: unparsed group: {' '.join(words)[:100]}")
        plus = words.index("+") if "+" in words else len(words) - 1
        layout.groups[words[1]] = (frozenset(words[2:plus]), " ".join(words[plus:]))


def read_generic(lines, layout, path, section):
    layout.sections[section] = sorted(" ".join(words) for number, words in statements(lines, section, path))


def parse_net_header(words, path, number):
    connections = []
    attributes = []
    index = 2
    try:
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if close - index not in (3, 5) or (close - index == 5 and words[index + 3] != "+"):
                    raise ValueError
                connections.append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == "+":
                keyword = words[index + 1]
                if keyword not in NET_ATTRIBUTES:
                    raise ValueError
                count = NET_ATTRIBUTES[keyword]
                attributes.extend(words[index + 1:index + 2 + count])
                index += 2 + count
            elif word == ";":
                index += 1
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise CheckError(f"{path}:{number}: unparsed net header: {' '.join(words)[:120]}")
    return frozenset(connections), " ".join(attributes)


def read_nets(lines, layout, path, section):
    special = section == "SPECIALNETS"
    nets = layout.special_nets if special else layout.nets
    segment_match = SEGMENT.fullmatch
    header = None
    segments = []
    status = None
    start = None

    for number, line in lines:
        words = line.split()
        if not words:
            continue
        first = words[0]
        ends = words[-1].endswith(";")
        if ends:
            if words[-1] == ";":
                words.pop()
            else:
                words[-1] = words[-1][:-1]

        if header is None:
            if first == "END" and not ends:
                if words[1:] != [section]:
                    raise CheckError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:100]}")
                return
            if first != "-" or len(words) < 2:
                raise CheckError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:100]}")
            header = words
            segments = []
            status = None
            start = number
        elif first == "NEW":
            if status is None:
                raise CheckError(f"{path}:{number}: NEW without a wiring status: {line.strip()[:100]}")
            text = " ".join(words[1:])
            if not special and not segment_match(text):
                raise CheckError(f"{path}:{number}: unparsed wiring: {line.strip()[:100]}")
            segments.append(status + " " + text)
        elif first == "+":
            keyword = words[1] if len(words) > 1 else ""
            if keyword in (SPECIAL_WIRE_KEYWORDS if special else WIRE_STATUSES):
                if keyword in WIRE_STATUSES:
                    status = keyword
                text = " ".join(words[2:] if keyword in WIRE_STATUSES else words[1:])
                if not special and not segment_match(text):
                    raise CheckError(f"{path}:{number}: unparsed wiring: {line.strip()[:100]}")
                segments.append(status + " " + text if keyword in WIRE_STATUSES else text)
            elif segments and not special:
                raise CheckError(f"{path}:{number}: attribute after the wiring: {line.strip()[:100]}")
            else:
                header.extend(words)
        elif first == "(" and not segments:
            header.extend(words)
        else:
            raise CheckError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:100]}")

        if ends:
            name = header[1]
            if name in nets:
                raise CheckError(f"{path}:{start}: net {name} given twice")
            connections, attributes = parse_net_header(header, path, start)
            # Sorted, so that a writer's segment order alone is no change
            segments.sort()
            nets[name] = (connections, attributes, "\n".join(segments))
            header = None
    raise CheckError(f"{path}: {section} has no END line")


def read_layout(path):
    layout = Layout(path)
    counts = {}
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot open {path}: {error.strerror}")
    with source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if layout.ended:
                raise CheckError(f"{path}:{number}: text after END DESIGN: {line.strip()[:100]}")
            if words == ["END", "DESIGN"]:
                layout.ended = True
                continue
            if keyword in counts or keyword in layout.sections:
                raise CheckError(f"{path}:{number}: second {keyword} section")
            if keyword in ("COMPONENTS", "PINS", "VIAS", "GROUPS", "NETS", "SPECIALNETS") or keyword in GENERIC_SECTIONS:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    if keyword not in GENERIC_SECTIONS or len(words) != 1:
                        raise CheckError(f"{path}:{number}: unparsed section start: {line.strip()[:100]}")
                counts[keyword] = int(words[1]) if len(words) == 3 else None
                if keyword == "COMPONENTS":
                    read_components(lines, layout, path)
                    found = len(layout.components)
                elif keyword == "PINS":
                    read_pins(lines, layout, path)
                    found = len(layout.pins)
                elif keyword == "VIAS":
                    read_vias(lines, layout, path)
                    found = len(layout.vias)
                elif keyword == "GROUPS":
                    read_groups(lines, layout, path)
                    found = len(layout.groups)
                elif keyword in ("NETS", "SPECIALNETS"):
                    read_nets(lines, layout, path, keyword)
                    found = len(layout.special_nets if keyword == "SPECIALNETS" else layout.nets)
                else:
                    read_generic(lines, layout, path, keyword)
                    found = counts[keyword]
                if counts[keyword] is not None and found != counts[keyword]:
                    raise CheckError(f"{path}: {keyword} declares {counts[keyword]} entries and holds {found}")
                continue
            if keyword not in HEADER_KEYWORDS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            while not words[-1].endswith(";"):
                number, line = next(lines, (number, None))
                if line is None:
                    raise CheckError(f"{path}: file ends inside {keyword}")
                words.extend(line.split())
            text = " ".join(words)
            if keyword == "ROW":
                layout.rows[words[1]] = text
            elif keyword == "DIEAREA":
                layout.diearea = text
            else:
                layout.header.append(text)
                if keyword == "UNITS":
                    layout.units = int(words[3])

    if not layout.ended:
        raise CheckError(f"{path}: no END DESIGN line (file cut short?)")
    for keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if keyword not in counts:
            raise CheckError(f"{path}: no {keyword} section")
    if layout.diearea is None or not layout.rows or layout.units is None:
        raise CheckError(f"{path}: DIEAREA, ROW or UNITS missing")
    return layout


def wire_length(wiring):
    total = 0
    for segment in wiring.split("\n"):
        words = segment.split()
        previous = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index += 4 if words[index + 3] == ")" else 5
            elif word == "RECT":
                index += 7
            elif word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]))
                index += 5
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            else:
                index += 1
    return total


# CELL LIBRARY
def read_library():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    if not os.path.isfile(kit):
        raise CheckError(f"no cell LEF at {kit} (FLOW_HOME not set?)")
    masters = {}
    macro = None
    pin = None
    with open(kit) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = [None, None, set()]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro][0] = float(words[1])
                masters[macro][1] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[macro][2].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def box(component, masters, units):
    master, status, x, y, orient = component
    if master not in masters or masters[master][0] is None:
        raise CheckError(f"master {master} is not in the cell LEF")
    width = round(masters[master][0] * units)
    height = round(masters[master][1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


class BoxIndex:
    def __init__(self, bin_size=20000):
        self.bin_size = bin_size
        self.bins = {}

    def keys(self, area):
        size = self.bin_size
        for column in range(area[0] // size, (area[2] - 1) // size + 1):
            for row in range(area[1] // size, (area[3] - 1) // size + 1):
                yield column, row

    def add(self, area, item):
        for key in self.keys(area):
            self.bins.setdefault(key, []).append((area, item))

    def search(self, area):
        found = {}
        for key in self.keys(area):
            for other, item in self.bins.get(key, ()):
                if item not in found and overlap_area(area, other):
                    found[item] = other
        return found


# CHANGE AND REPAIR LISTS
class Row:
    def __init__(self, label, number, text):
        self.label = label
        self.number = number
        self.text = text

    def __str__(self):
        return f'{self.label} line {self.number} "{self.text}"'


def read_changes(path):
    cells = []
    connects = []
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot open {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            row = Row("changes", number, " ".join(words))
            if words[0] == "cell" and len(words) == 4:
                cells.append((words[1], words[2], words[3], row))
                continue
            if words[0] == "connect" and len(words) == 3:
                owner, slash, pin = words[1].rpartition("/")
                kind, colon, target = words[2].partition(":")
                if slash and owner and pin and colon and target and kind in ("q", "d", "new"):
                    connects.append((owner, pin, kind, target, row))
                    continue
            raise CheckError(f"{path}:{number}: unparsed change line: {line.strip()}")
    if not cells and not connects:
        raise CheckError(f"{path}: no cell or connect row")
    return cells, connects


def read_repairs(path):
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot open {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    first = lines[0].split() if lines else []
    if len(first) != 2 or first[0] != "repairs" or not first[1].isdigit():
        raise CheckError(f"{path}:1: first line is not 'repairs N'")
    repairs = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        shapes = {"resized": 4, "added": 3, "rerouted": 2}
        if not words or shapes.get(words[0]) != len(words):
            raise CheckError(f"{path}:{number}: unparsed repair line: {line.strip()}")
        repairs.append((words[0], words[1:], Row("repairs", number, " ".join(words))))
    if len(repairs) != int(first[1]):
        raise CheckError(f"{path}: 'repairs {first[1]}' but {len(repairs)} repair lines follow")
    return repairs


# LISTING
SECTION_TITLES = [
    ("added", "INSTANCES ADDED"),
    ("removed", "INSTANCES REMOVED"),
    ("moved", "INSTANCES MOVED"),
    ("resized", "INSTANCES RE-SIZED"),
    ("turned", "INSTANCES TURNED"),
    ("status", "PLACEMENT STATUS CHANGED"),
    ("wires", "NETS WITH CHANGED WIRES"),
    ("connections", "NETS WITH CHANGED CONNECTIONS"),
    ("fill_removed", "FILL REMOVED"),
    ("fill_added", "FILL ADDED"),
    ("supply", "SUPPLY NETS"),
    ("layout", "DIEAREA, ROWS, PINS AND OTHER SECTIONS"),
    ("missing", "NAMED CHANGES MISSING"),
]


class Listing:
    def __init__(self):
        self.entries = {key: [] for key, title in SECTION_TITLES}

    def add(self, section, text, named, reason):
        self.entries[section].append((text, "named" if named else "UNNAMED", reason))

    def missing(self, text, reason):
        self.entries["missing"].append((text, "MISSING", reason))

    def faults(self):
        return [(key, entry) for key, title in SECTION_TITLES for entry in self.entries[key]
                if entry[1] != "named"]


# COMPARISON
def compare(base, eco, changes, repairs, masters, listing, totals):
    units = base.units
    cells, connects = changes

    # REGISTER NAMES ON THE BASE
    registers = {}
    for name in base.components:
        registers.setdefault(rtl_name(name), []).append(name)

    def register(name, row):
        found = registers.get(name, [])
        if len(found) != 1:
            raise CheckError(f"{row}: register {name} matches {len(found)} base instances")
        return found[0]

    base_added = {}
    for name, master, near, row in cells:
        if name in base_added:
            raise CheckError(f"{row}: cell {name} is named twice")
        if name in registers:
            raise CheckError(f"{row}: cell {name} already exists in the base layout")
        base_added[name] = (master, register(near, row), row)

    # PIN LOCATIONS
    wanted = set()
    resolved = []
    for owner, pin, kind, target, row in connects:
        owner_instance = None if owner in base_added else register(owner, row)
        if owner_instance is not None:
            wanted.add((owner_instance, pin))
        if kind in ("q", "d"):
            wanted.add((register(target, row), kind.upper()))
        resolved.append((owner, owner_instance, pin, kind, target, row))

    base_pin_net = {}
    for name, (connections, attributes, wiring) in base.nets.items():
        for connection in connections & wanted:
            base_pin_net[connection] = name

    # ADDED INSTANCES ON THE ECO
    eco_names = set(eco.components)
    base_names = set(base.components)
    added_names = eco_names - base_names
    removed_names = base_names - eco_names
    added_by_plain = {unescape(name): name for name in added_names}

    new_cell_instance = {}
    for name, (master, near, row) in base_added.items():
        if name in added_by_plain:
            new_cell_instance[name] = added_by_plain[name]

    # EXPECTED CONNECTIONS
    expected = {}
    touched = {}
    new_nets = {}
    for owner, owner_instance, pin, kind, target, row in resolved:
        if kind == "new":
            if target in base.nets:
                raise CheckError(f"{row}: new net {target} already exists in the base layout")
            net = target
            new_nets.setdefault(net, row)
        else:
            source_pin = (register(target, row), kind.upper())
            if source_pin not in base_pin_net:
                raise CheckError(f"{row}: {target}/{kind.upper()} is on no net in the base layout")
            net = base_pin_net[source_pin]
        touched.setdefault(net, row)
        if owner_instance is None:
            instance = new_cell_instance.get(owner)
            if instance is None:
                continue
        else:
            instance = owner_instance
            left = base_pin_net.get((owner_instance, pin))
            if left is not None and left != net:
                touched.setdefault(left, row)
        key = (instance, pin)
        if key in expected:
            raise CheckError(f"{row}: pin {owner}/{pin} is connected twice")
        expected[key] = (net, row)

    # REPAIR ROWS
    repair_added = {}
    repair_resized = {}
    repair_rerouted = {}
    for kind, fields, row in repairs:
        if kind == "added":
            repair_added[fields[0]] = (fields[1], row)
        elif kind == "resized":
            repair_resized[fields[0]] = (fields[1], fields[2], row)
        else:
            repair_rerouted[fields[0]] = row

    # INSTANCES
    cell_row_of = {instance: base_added[plain] for plain, instance in new_cell_instance.items()}
    added_cells = {}
    fill_added = []
    for name in sorted(added_names):
        component = eco.components[name]
        master, status, x, y, orient = component
        where = f"({microns(x, units)}, {microns(y, units)}) {orient}" if x is not None else "unplaced"
        text = f"{name} {master} {where}"
        if name in cell_row_of:
            row_master, near, row = cell_row_of[name]
            if master != row_master:
                listing.add("added", text, False, f"master differs from {row}")
                continue
            if status not in ("PLACED", "FIXED"):
                listing.add("added", text, False, f"{status}, {row}")
                continue
            near_box = box(base.components[near], masters, units)
            cell_box = box(component, masters, units)
            distance = abs((near_box[0] + near_box[2]) - (cell_box[0] + cell_box[2])) // 2 + abs(near_box[1] - cell_box[1])
            listing.add("added", text, True, f"{row}, {microns(distance, units)} um from {rtl_name(near)}")
            added_cells[name] = (cell_box, row)
        elif name in repair_added:
            row_master, row = repair_added[name]
            if master != row_master:
                listing.add("added", text, False, f"master differs from {row}")
            elif status not in ("PLACED", "FIXED"):
                listing.add("added", text, False, f"{status}, {row}")
            else:
                listing.add("added", text, True, str(row))
                added_cells[name] = (box(component, masters, units), row)
        elif master in FILL_MASTERS:
            fill_added.append(name)
        else:
            listing.add("added", text, False, "no cell or added row names it")

    for name, (master, near, row) in base_added.items():
        if name not in new_cell_instance:
            listing.missing(f"{name} {master}", f"{row}: no such instance in the ECO layout")
    for name, (master, row) in repair_added.items():
        if name not in added_names:
            listing.missing(f"{name} {master}", f"{row}: no such added instance in the ECO layout")

    resized_boxes = {}
    for name in sorted(base_names & eco_names):
        before = base.components[name]
        after = eco.components[name]
        if before == after:
            continue
        master, status, x, y, orient = after
        if before[0] != master:
            text = f"{name} {before[0]} -> {master}"
            row = repair_resized.get(name)
            if row is not None and row[0] == before[0] and row[1] == master:
                listing.add("resized", text, True, str(row[2]))
                resized_boxes[name] = (box(after, masters, units), row[2])
            else:
                listing.add("resized", text, False, "no resized row names it" if row is None else f"masters differ from {row[2]}")
        if (before[2], before[3]) != (x, y):
            text = f"{name} {master}"
            if None in (x, before[2]):
                text += f" {before[1]} -> {status}"
            else:
                text += (f" ({microns(before[2], units)}, {microns(before[3], units)}) -> ({microns(x, units)}, {microns(y, units)})"
                         f" by ({microns(x - before[2], units)}, {microns(y - before[3], units)}) um")
            listing.add("moved", text, False, "no row moves a base instance")
        if before[4] != orient:
            listing.add("turned", f"{name} {master} {before[4]} -> {orient}", False, "no row turns a base instance")
        if before[1] != status:
            listing.add("status", f"{name} {master} {before[1]} -> {status}", False, "no row changes a placement status")
    for name, (old, new, row) in repair_resized.items():
        if name not in base.components or name not in eco.components or \
                (base.components[name][0], eco.components[name][0]) != (old, new):
            listing.missing(f"{name} {old} -> {new}", f"{row}: the instance does not have these masters")

    # FILL
    # Fill may leave only from under an added or resized cell, and new fill may go only into the
    # boxes of the fill that left.
    cell_index = BoxIndex()
    for name, (area, row) in list(added_cells.items()) + list(resized_boxes.items()):
        cell_index.add(area, name)
    removed_fill = {}
    for name in sorted(removed_names):
        component = base.components[name]
        master = component[0]
        if master not in FILL_MASTERS:
            listing.add("removed", f"{name} {master}", False, "no row removes a base instance")
            continue
        area = box(component, masters, units)
        removed_fill[name] = area
        under = cell_index.search(area)
        text = f"{name} {master} ({microns(area[0], units)}, {microns(area[1], units)})"
        if under:
            reasons = ", ".join(f"under {cell} ({(added_cells.get(cell) or resized_boxes[cell])[1]})" for cell in sorted(under))
            listing.add("fill_removed", text, True, reasons)
        else:
            listing.add("fill_removed", text, False, "no added or resized cell over it")

    fill_index = BoxIndex()
    for name, area in removed_fill.items():
        fill_index.add(area, name)
    for name, (area, row) in added_cells.items():
        covered = sum(overlap_area(area, other) for other in fill_index.search(area).values())
        full = (area[2] - area[0]) * (area[3] - area[1])
        if covered != full:
            listing.add("added", f"{name} placement", False,
                        f"{100 * (full - covered) / full:.0f}% of its box lies outside the removed fill, {row}")
    new_fill_index = BoxIndex()
    for name in fill_added:
        new_fill_index.add(box(eco.components[name], masters, units), name)
    for name in fill_added:
        component = eco.components[name]
        area = box(component, masters, units)
        text = f"{name} {component[0]} ({microns(area[0], units)}, {microns(area[1], units)})"
        under = fill_index.search(area)
        covered = sum(overlap_area(area, other) for other in under.values())
        clash = sorted(cell_index.search(area)) + sorted(set(new_fill_index.search(area)) - {name})
        if component[1] not in ("PLACED", "FIXED"):
            listing.add("fill_added", text, False, f"{component[1]}")
        elif not name.startswith("ECO_FILL_"):
            listing.add("fill_added", text, False, "added fill without the ECO_FILL_ prefix")
        elif clash:
            listing.add("fill_added", text, False, f"overlaps {', '.join(clash)}")
        elif covered != (area[2] - area[0]) * (area[3] - area[1]):
            listing.add("fill_added", text, False, "not inside the boxes of removed fill")
        else:
            listing.add("fill_added", text, True, f"inside removed fill {', '.join(sorted(under)[:3])}")

    # REPAIR CLUSTERS
    # Nets that meet at a repair buffer form one group, so that a load moved behind the buffer is
    # traced to its added row.
    cluster = {}
    cluster_rows = {}

    def find(net):
        while cluster.get(net, net) != net:
            net = cluster[net]
        return net

    repair_instances = {name for name in repair_added if name in added_names}
    for name, (connections, attributes, wiring) in eco.nets.items():
        for instance, pin in connections:
            if instance in repair_instances:
                root = find(name)
                anchor = find(("instance", instance))
                if root != anchor:
                    cluster[root] = anchor
                cluster_rows.setdefault(anchor, set()).add(instance)
    groups_rows = {}
    for anchor, instances in cluster_rows.items():
        groups_rows.setdefault(find(anchor), set()).update(instances)

    def joined(first, second):
        if first is None or second is None:
            return None
        root = find(first)
        if root == first and first not in cluster:
            return None
        if root != find(second):
            return None
        return ", ".join(str(repair_added[instance][1]) for instance in sorted(groups_rows.get(root, ())))

    # NETS
    eco_pin_net = {}
    expected_pins = set(expected)
    for name, (connections, attributes, wiring) in eco.nets.items():
        for connection in connections & expected_pins:
            eco_pin_net[connection] = name

    for pin, (net, row) in sorted(expected.items()):
        actual = eco_pin_net.get(pin)
        if actual != net and joined(actual, net) is None:
            listing.missing(f"{pin[0]}/{pin[1]} on {net}", f"{row}: the pin is on {actual or 'no net'}")

    changed_pins = {}
    names = set(base.nets) | set(eco.nets)
    empty = (frozenset(), "", "")
    differing = [name for name in names if base.nets.get(name, empty) != eco.nets.get(name, empty)]
    for name in differing:
        before = base.nets.get(name, empty)[0]
        after = eco.nets.get(name, empty)[0]
        for pin in before - after:
            changed_pins.setdefault(pin, [None, None])[0] = name
        for pin in after - before:
            changed_pins.setdefault(pin, [None, None])[1] = name

    connection_named = {}
    for pin, (left, joined_net) in sorted(changed_pins.items()):
        instance = pin[0]
        label = f"{instance}/{pin[1]}"
        goal = expected.get(pin)
        for net, sign in ((left, "-"), (joined_net, "+")):
            if net is None:
                continue
            other = joined_net if sign == "-" else left
            text = f"{net} {sign}{label}"
            if goal is not None and sign == "+" and (goal[0] == net or joined(goal[0], net)):
                reason = str(goal[1])
            elif goal is not None and sign == "-" and goal[0] != net and base_pin_net.get(pin) == net:
                reason = str(goal[1])
            elif instance in repair_instances:
                reason = str(repair_added[instance][1])
            elif joined(net, other):
                reason = joined(net, other)
            else:
                reason = None
            if reason is not None:
                listing.add("connections", text, True, reason)
                connection_named.setdefault(net, reason)
                continue
            if goal is not None:
                why = f"{goal[1]} puts the pin on {goal[0]}"
            elif instance in cell_row_of:
                why = f"pin of {instance} in no connect row"
            elif instance in removed_names:
                why = f"{instance} was removed"
            else:
                why = "no row moves this pin"
            listing.add("connections", text, False, why)
            connection_named.setdefault(net, None)

    for name in sorted(differing):
        before = base.nets.get(name)
        after = eco.nets.get(name)
        if before is None or after is None:
            text = f"{name} {'added' if before is None else 'removed'} net"
            if before is None and name in new_nets:
                listing.add("connections", text, True, str(new_nets[name]))
            elif before is None and joined(name, name):
                listing.add("connections", text, True, joined(name, name))
            else:
                listing.add("connections", text, False, "no row adds or removes this net")
        elif before[1] != after[1]:
            listing.add("connections", f"{name} attributes '{before[1]}' -> '{after[1]}'", False,
                        "no row changes net attributes")

    length_base = 0
    length_eco = 0
    for name in sorted(set(touched) | set(repair_rerouted)):
        before = base.nets.get(name, empty)[2]
        after = eco.nets.get(name, empty)[2]
        length_base += wire_length(before) if before else 0
        length_eco += wire_length(after) if after else 0
    rerouted = 0
    for name in sorted(differing):
        before = base.nets.get(name, empty)
        after = eco.nets.get(name, empty)
        if before[2] == after[2]:
            continue
        rerouted += 1
        text = (f"{name} {len(before[2].splitlines())} -> {len(after[2].splitlines())} segments,"
                f" {microns(wire_length(before[2]) if before[2] else 0, units)}"
                f" -> {microns(wire_length(after[2]) if after[2] else 0, units)} um")
        if name in touched:
            listing.add("wires", text, True, f"touched by {touched[name]}")
        elif name in repair_rerouted:
            listing.add("wires", text, True, str(repair_rerouted[name]))
        elif connection_named.get(name):
            listing.add("wires", text, True, f"connections changed by {connection_named[name]}")
        else:
            listing.add("wires", text, False, "no row touches this net")

    for name, row in sorted(touched.items()):
        before = base.nets.get(name, empty)
        after = eco.nets.get(name)
        if after is None:
            listing.missing(f"{name}", f"touched by {row}: no such net in the ECO layout")
        elif not after[2] and len(after[0]) > 1:
            listing.missing(f"{name}", f"touched by {row}: the net has no wires")
        elif before[0] != after[0] and before[2] == after[2]:
            listing.missing(f"{name}", f"touched by {row}: connections changed and wires did not")
    for name, row in sorted(repair_rerouted.items()):
        if base.nets.get(name, empty)[2] == eco.nets.get(name, empty)[2]:
            listing.missing(f"{name}", f"{row}: the wires did not change")

    # SUPPLY NETS
    all_added = set(added_names)
    for name in sorted(set(base.special_nets) | set(eco.special_nets)):
        before = base.special_nets.get(name)
        after = eco.special_nets.get(name)
        if before is None or after is None:
            listing.add("supply", f"{name} {'added' if before is None else 'removed'} special net", False,
                        "no row changes the supply nets")
            continue
        for instance, pin in sorted(after[0] - before[0]):
            master = eco.components.get(instance, (None,))[0]
            supply = masters.get(master, [None, None, set()])[2]
            if instance in all_added and pin in supply:
                listing.add("supply", f"{name} +{instance}/{pin}", True, f"supply pin of added {instance}")
            else:
                listing.add("supply", f"{name} +{instance}/{pin}", False, "not a supply pin of an added instance")
        for instance, pin in sorted(before[0] - after[0]):
            if instance in removed_fill:
                listing.add("supply", f"{name} -{instance}/{pin}", True, f"supply pin of removed fill {instance}")
            else:
                listing.add("supply", f"{name} -{instance}/{pin}", False, "not a supply pin of removed fill")
        if before[1] != after[1] or before[2] != after[2]:
            listing.add("supply", f"{name} wiring or attributes", False, "no row changes the supply wiring")

    # OTHER SECTIONS
    if base.diearea != eco.diearea:
        listing.add("layout", f"DIEAREA {base.diearea} -> {eco.diearea}", False, "the outline is frozen")
    for name in sorted(set(base.rows) | set(eco.rows)):
        if base.rows.get(name) != eco.rows.get(name):
            listing.add("layout", f"ROW {name}", False, "rows are frozen")
    for name in sorted(set(base.pins) | set(eco.pins)):
        if base.pins.get(name) != eco.pins.get(name):
            listing.add("layout", f"PIN {name}", False, "pins are frozen")
    if base.header != eco.header:
        listing.add("layout", "header (VERSION, DESIGN, UNITS, TRACKS, GCELLGRID)", False, "the header is frozen")
    for section in sorted(set(base.sections) | set(eco.sections)):
        if base.sections.get(section) != eco.sections.get(section):
            listing.add("layout", f"{section} section", False, "no row changes this section")
    eco_wiring = None
    for name in sorted(set(base.vias) | set(eco.vias)):
        before = base.vias.get(name)
        after = eco.vias.get(name)
        if before == after:
            continue
        if before is None:
            if eco_wiring is None:
                eco_wiring = " ".join(eco.nets[net][2] for net in differing if net in eco.nets)
            if f" {name}" in eco_wiring:
                listing.add("layout", f"VIA {name} added", True, "used by the changed wires")
                continue
        listing.add("layout", f"VIA {name} {'added' if before is None else 'changed'}", False,
                    "no row changes the via definitions")
    for name in sorted(set(base.groups) | set(eco.groups)):
        before = base.groups.get(name, (frozenset(), ""))
        after = eco.groups.get(name, (frozenset(), ""))
        members = (before[0] ^ after[0]) - added_names - removed_names
        if members or before[1] != after[1] or (name in base.groups) != (name in eco.groups):
            listing.add("layout", f"GROUP {name} ({len(members)} members differ)", False, "no row changes the groups")

    # TOTALS
    by_master = {}
    for name in added_cells:
        master = eco.components[name][0]
        by_master[master] = by_master.get(master, 0) + 1
    totals.append(("cells added", str(len(added_cells)), ""))
    for master, count in sorted(by_master.items()):
        totals.append((f"  {master}", str(count), ""))
    totals.append(("cells resized", str(len(resized_boxes)), ""))
    totals.append(("nets touched by the change file", str(len(touched)), ""))
    totals.append(("nets rerouted (wires changed)", str(rerouted), ""))
    totals.append(("wire length of touched and rerouted nets (um)", microns(length_base, units), microns(length_eco, units)))
    totals.append(("wire length added (um)", microns(length_eco - length_base, units), ""))
    totals.append(("fill removed", str(len(removed_fill)), ""))
    totals.append(("fill added", str(len(fill_added)), ""))
    totals.append(("components", str(len(base.components)), str(len(eco.components))))
    totals.append(("nets", str(len(base.nets)), str(len(eco.nets))))


def write_report(path, arguments, listing, totals, verdict, problem, timing):
    lines = ["ECO CHECK", ""]
    for label, value in zip(("base", "eco", "changes", "repairs"), arguments):
        lines.append(f"{label:8} {value}")
    lines.append("")
    if problem:
        lines += ["CANNOT RUN", f"  {problem}", ""]
    for key, title in SECTION_TITLES:
        entries = listing.entries[key]
        lines.append(f"{title} ({len(entries)})")
        for text, mark, reason in entries:
            lines.append(f"  {text}  {mark}  {reason}")
        lines.append("")
    lines.append("TOTALS")
    lines.append(f"  {'item':48} {'base/count':>14} {'eco':>14}")
    for label, first, second in totals:
        lines.append(f"  {label:48} {first:>14} {second:>14}")
    lines += ["", f"read and compared in {timing:.1f} s", "", f"VERDICT {verdict}"]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main(arguments):
    started = time.time()
    if len(arguments) != 5:
        print("usage: eco_check.py BASE.def ECO.def CHANGES.txt REPAIR.txt REPORT.txt")
        print("ECO CHECK FAIL")
        return 1
    base_path, eco_path, changes_path, repairs_path, report_path = arguments
    listing = Listing()
    totals = []
    problem = None
    try:
        changes = read_changes(changes_path)
        repairs = read_repairs(repairs_path)
        masters = read_library()
        base = read_layout(base_path)
        eco = read_layout(eco_path)
        if base.units != eco.units:
            raise CheckError(f"DEF units differ: {base.units} and {eco.units}")
        compare(base, eco, changes, repairs, masters, listing, totals)
    except CheckError as error:
        problem = str(error)
    except Exception as error:
        problem = f"check crashed: {type(error).__name__}: {error}"

    faults = listing.faults()
    verdict = "FAIL" if problem or faults else "PASS"
    elapsed = time.time() - started
    try:
        write_report(report_path, arguments[:4], listing, totals, verdict, problem, elapsed)
    except OSError as error:
        problem = f"cannot write {report_path}: {error.strerror}"
        verdict = "FAIL"

    for key, title in SECTION_TITLES:
        entries = listing.entries[key]
        named = sum(1 for entry in entries if entry[1] == "named")
        print(f"{title.lower():40} {len(entries):6} ({named} named)")
    for label, first, second in totals:
        if not label.startswith(" "):
            print(f"{label:48} {first:>12} {second:>12}")
    if problem:
        print(f"cannot run: {problem}")
    for key, (text, mark, reason) in faults[:40]:
        print(f"{mark} {key}: {text}  {reason}")
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more in {report_path}")
    print(f"report {report_path}, {elapsed:.1f} s")
    print(f"ECO CHECK {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
