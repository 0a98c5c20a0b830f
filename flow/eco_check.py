import os
import re
import sys
import time

import eco_changes

CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.tcl")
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




# WIRING PIECES
# A net's wiring as a set of pieces: wire runs between two points, patches and vias, each with the
# layers it is drawn on. Pieces that differ between two layouts give the masks that changed.
def wire_pieces(wiring, via_layers):
    pieces = set()
    if not wiring:
        return pieces
    for segment in wiring.split("\n"):
        words = segment.split()
        layer = words[1]
        previous = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                extension = None if words[index + 3] == ")" else int(words[index + 3])
                point = (x, y, extension)
                if previous is not None:
                    pieces.add(("wire", layer) + tuple(sorted((previous, point), key=lambda end: end[:2])))
                previous = point
                index += 4 if extension is None else 5
            elif word == "RECT":
                if previous is None:
                    raise CheckError(f"patch without a point: {segment[:100]}")
                pieces.add(("patch", layer, previous[:2], tuple(int(value) for value in words[index + 2:index + 6])))
                index += 7
            elif word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in ORIENTATIONS:
                index += 1
            else:
                if word not in via_layers:
                    raise CheckError(f"via {word} is defined neither in the DEF nor in the technology LEF")
                if previous is None:
                    raise CheckError(f"via {word} without a point: {segment[:100]}")
                pieces.add(("via", word, previous[:2]))
                bottom, cut, top = via_layers[word]
                layer = top if layer == bottom else bottom
                index += 1
    return pieces


def piece_layers(piece, via_layers):
    if piece[0] == "via":
        return set(via_layers[piece[1]])
    return {piece[1]}


def pieces_length(pieces):
    total = 0
    for piece in pieces:
        if piece[0] == "wire":
            first, second = piece[2], piece[3]
            total += abs(first[0] - second[0]) + abs(first[1] - second[1])
    return total


def layer_order(layers, stack):
    return " ".join(sorted(layers, key=lambda layer: stack.index(layer) if layer in stack else len(stack))) or "-"


# TECHNOLOGY AND CELLS
def kit_file(name):
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", name)
    if not os.path.isfile(path):
        raise CheckError(f"no LEF at {path} (FLOW_HOME not set?)")
    return path


# Layer stack and the three layers of each via of the technology LEF
def read_technology():
    stack = []
    via_layers = {}
    via = None
    with open(kit_file("sg13g2_tech.lef")) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and via is None and len(words) == 2:
                stack.append(words[1])
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
            elif via is not None and keyword == "LAYER" and words[1].rstrip(";") not in via_layers[via]:
                via_layers[via].append(words[1].rstrip(";"))
            elif via is not None and keyword == "END" and words[1:] == [via]:
                via = None
    for name, layers in via_layers.items():
        if len(layers) != 3:
            raise CheckError(f"technology via {name} has layers {layers}, not bottom, cut and top")
        via_layers[name] = tuple(sorted(layers, key=stack.index))
    return stack, via_layers


def def_via_layers(layout, stack):
    found = {}
    for name, text in layout.vias.items():
        words = text.split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        else:
            layers = sorted({words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")},
                            key=lambda layer: stack.index(layer) if layer in stack else -1)
        if len(layers) != 3 or any(layer not in stack for layer in layers):
            raise CheckError(f"{layout.path}: via {name} does not give a bottom, cut and top layer")
        found[name] = tuple(sorted(layers, key=stack.index))
    return found


# Signal pin directions of the standard cells
def read_cells():
    directions = {}
    macro = None
    pin = None
    supplies = set()
    with open(kit_file("sg13g2_stdcell.lef")) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
                supplies = set()
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                for supply in supplies:
                    directions[macro].pop(supply, None)
                macro = None
    return directions


# LISTING
SECTION_TITLES = [
    ("components", "COMPONENTS ADDED, REMOVED, MOVED, TURNED, RESIZED OR RE-STATUSED"),
    ("spares", "SPARES USED"),
    ("nets_list", "NETS LIST OF THE CHANGE FILE"),
    ("connections", "NETS WITH CHANGED CONNECTIONS"),
    ("wires", "NETS WITH CHANGED WIRES"),
    ("masks", "MASKS"),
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


def plain_pins(connections):
    return {(unescape(instance), pin) for instance, pin in connections}


def pin_text(pin):
    return f"{pin[0]}/{pin[1]}"


# Spare pins and the pin lists of their nets, as the use rule reads them
def spare_connections(layout):
    spares = {}
    for name in layout.components:
        match = eco_changes.SPARE_NAME.fullmatch(name)
        if match:
            spares[name] = (match.group(1), match.group(2))
    pin_nets = {}
    members = {}
    for net, (connections, attributes, wiring) in layout.nets.items():
        if any(instance in spares for instance, pin in connections):
            members[net] = connections
            for instance, pin in connections:
                if instance in spares:
                    pin_nets.setdefault(instance, {})[pin] = net
    return spares, pin_nets, members


# COMPARISON
def compare(base, eco, changes, choices, spare_masters, held, listing, totals, net_rows):
    units = base.units
    stack, via_layers = read_technology()
    via_layers = dict(via_layers)
    via_layers.update(def_via_layers(base, stack))
    via_layers.update(def_via_layers(eco, stack))
    directions = read_cells()
    for name in held:
        if name not in stack:
            raise CheckError(f"held layer {name} is not in the technology LEF")

    # COMPONENTS
    # A metal-only change adds, removes, moves, turns and resizes nothing, fill and antenna cells included
    for name in sorted(set(base.components) | set(eco.components)):
        before = base.components.get(name)
        after = eco.components.get(name)
        if before == after:
            continue
        if before is None or after is None:
            master = (after or before)[0]
            listing.add("components", f"{name} {master} {'added' if before is None else 'removed'}", False,
                        "a metal-only change adds and removes no cell")
            continue
        differences = []
        if before[0] != after[0]:
            differences.append(f"master {before[0]} -> {after[0]}")
        if before[2:4] != after[2:4]:
            differences.append(f"origin ({microns(before[2] or 0, units)}, {microns(before[3] or 0, units)}) -> "
                               f"({microns(after[2] or 0, units)}, {microns(after[3] or 0, units)})")
        if before[4] != after[4]:
            differences.append(f"orientation {before[4]} -> {after[4]}")
        if before[1] != after[1]:
            differences.append(f"status {before[1]} -> {after[1]}")
        listing.add("components", f"{name} {after[0]} {', '.join(differences)}", False,
                    "a metal-only change keeps every cell as placed")

    # CHOSEN SPARES
    for problem in eco_changes.compare_choices(changes, choices, spare_masters):
        listing.add("spares", problem, False, "the change file and the list of chosen spares disagree")
    for label, choice in sorted(choices.items()):
        component = base.components.get(choice.instance)
        if component is None:
            continue
        if component[0] != choice.master:
            listing.add("spares", f"{label} {choice.instance} {component[0]}", False,
                        f"the list gives master {choice.master}")
        if abs(choice.x * units - component[2]) > units / 100 or abs(choice.y * units - component[3]) > units / 100:
            listing.add("spares", f"{label} {choice.instance} at ({microns(component[2], units)}, "
                        f"{microns(component[3], units)})", False, f"the list gives ({choice.x:.2f}, {choice.y:.2f})")

    master_of = lambda name: (base.components.get(name) or eco.components.get(name) or (None,))[0]
    base_use = eco_changes.spare_use(*spare_connections(base), directions, master_of)
    eco_use = eco_changes.spare_use(*spare_connections(eco), directions, master_of)
    listed = {choice.instance: label for label, choice in choices.items()}
    for name, reasons in sorted(base_use.items()):
        if name in listed:
            listing.add("spares", f"{listed[name]} {name}", False, f"already used in the base: {'; '.join(reasons)}")
    for name in sorted(set(eco_use) | set(listed)):
        if name in base_use:
            continue
        reasons = "; ".join(eco_use.get(name, []))
        if name not in listed:
            listing.add("spares", f"{name} {reasons}", False, "used, and the change file does not use it")
        elif name not in eco_use:
            listing.missing(f"{listed[name]} {name}", "chosen, and connected as a free spare")
        else:
            listing.add("spares", f"{listed[name]} {name} {reasons}", True,
                        f"line {changes.spares[listed[name]].line}")

    # EXPECTED CONNECTIONS
    # The change file's lines applied to the base's pin lists
    names = eco_changes.Names(base.components, choices)
    base_nets = {unescape(name): name for name in base.nets}
    eco_nets = {unescape(name): name for name in eco.nets}
    base_pin_net = {}
    for name, (connections, attributes, wiring) in base.nets.items():
        for pin in plain_pins(connections):
            base_pin_net[pin] = unescape(name)
    expected = {}
    reasons = {}

    def members(net):
        if net not in expected:
            expected[net] = plain_pins(base.nets[base_nets[net]][0]) if net in base_nets else set()
        return expected[net]

    drivers = {}
    for join in changes.joins:
        if join.driver:
            drivers[(names.instance(join.owner), join.pin)] = join.target[1]
    for join in changes.joins:
        where = f"line {join.line}"
        pin = (names.instance(join.owner), join.pin)
        if pin[0] not in names.instances:
            raise CheckError(f"{changes.path}:{join.line}: {join.owner} is not in the base")
        kind, *target = join.target
        if kind == "new":
            net = target[0]
            if net in base_nets:
                raise CheckError(f"{changes.path}:{join.line}: new net {net} already exists in the base")
        elif kind == "net":
            net = target[0]
            if net not in base_nets:
                raise CheckError(f"{changes.path}:{join.line}: net {net} is not in the base")
        else:
            source = (names.instance(target[0]), target[1])
            net = drivers.get(source) or base_pin_net.get(source)
            if net is None:
                raise CheckError(f"{changes.path}:{join.line}: {target[0]}/{target[1]} is on no net in the base")
        old = base_pin_net.get(pin)
        if old is not None:
            members(old).discard(pin)
            reasons.setdefault(old, []).append(f"-{pin_text(pin)} {where}")
        members(net).add(pin)
        reasons.setdefault(net, []).append(f"+{pin_text(pin)} {where}")
    derived = {net for net in expected
               if expected[net] != (plain_pins(base.nets[base_nets[net]][0]) if net in base_nets else set())}
    for net in sorted(derived - set(changes.nets)):
        listing.add("nets_list", net, False, f"its pins change ({', '.join(reasons[net])}) and no nets line lists it")
    for net in sorted(set(changes.nets) - derived):
        listing.add("nets_list", net, False, "listed, and no line of the change file changes its pins")
    listed_nets = set(changes.nets) | derived

    # NETS
    empty = (frozenset(), "", "")
    rerouted = 0
    rewritten = 0
    added_total = 0
    removed_total = 0
    changed_masks = set()
    for net in sorted(set(base_nets) | set(eco_nets)):
        before = base.nets.get(base_nets.get(net), empty)
        after = eco.nets.get(eco_nets.get(net), empty)
        if net not in listed_nets:
            if before[0] != after[0] or (net in base_nets) != (net in eco_nets):
                gained = sorted(plain_pins(after[0]) - plain_pins(before[0]))
                lost = sorted(plain_pins(before[0]) - plain_pins(after[0]))
                text = " ".join([f"+{pin_text(pin)}" for pin in gained[:4]] + [f"-{pin_text(pin)}" for pin in lost[:4]])
                state = "added" if net not in base_nets else "removed" if net not in eco_nets else text
                listing.add("connections", f"{net} {state}", False, "not in the change file's nets")
            # A writer may give the same shapes in other words, such as a point in full for a '*'
            if before[2] != after[2]:
                first = wire_pieces(before[2], via_layers)
                second = wire_pieces(after[2], via_layers)
                layers = set()
                for piece in first ^ second:
                    layers |= piece_layers(piece, via_layers)
                changed_masks |= layers
                if layers:
                    listing.add("wires", f"{net} on {layer_order(layers, stack)}", False, "not in the change file's nets")
                else:
                    rewritten += 1
            if before[1] != after[1]:
                listing.add("connections", f"{net} attributes '{before[1]}' -> '{after[1]}'", False,
                            "not in the change file's nets")
            continue

        # Listed net
        wanted = expected.get(net, plain_pins(before[0]))
        found = plain_pins(after[0])
        if net not in eco_nets and wanted:
            listing.missing(net, "no such net in the ECO layout")
        for pin in sorted(found - wanted):
            listing.add("connections", f"{net} +{pin_text(pin)}", False, "the change file does not put this pin here")
        for pin in sorted(wanted - found):
            listing.missing(f"{net} {pin_text(pin)}", "the change file puts this pin here")
        if found == wanted and found != plain_pins(before[0]):
            listing.add("connections", f"{net} {' '.join(reasons.get(net, []))}", True, "as the change file says")
        first = wire_pieces(before[2], via_layers)
        second = wire_pieces(after[2], via_layers)
        layers = set()
        for piece in first ^ second:
            layers |= piece_layers(piece, via_layers)
        changed_masks |= layers
        before_layers = set().union(*(piece_layers(piece, via_layers) for piece in first)) if first else set()
        after_layers = set().union(*(piece_layers(piece, via_layers) for piece in second)) if second else set()
        added = pieces_length(second - first)
        removed = pieces_length(first - second)
        added_total += added
        removed_total += removed
        if before[2] != after[2]:
            rerouted += 1
        if len(found) >= 2 and not after[2]:
            listing.missing(f"{net} wiring", f"the net has {len(found)} pins and no wires")
        elif len(found) < 2 and after[2]:
            listing.add("wires", f"{net} wiring on {layer_order(after_layers, stack)}", False,
                        f"the net has {len(found)} pin and keeps wires")
        elif found != plain_pins(before[0]) and before[2] == after[2]:
            listing.missing(f"{net} wiring", "its pins changed and its wires did not")
        elif before[2] != after[2]:
            listing.add("wires", f"{net} on {layer_order(layers, stack)}", True, "listed net, routed again")
        net_rows.append((net, len(before[0]), len(after[0]), layer_order(before_layers, stack),
                         layer_order(after_layers, stack), layer_order(layers, stack),
                         microns(pieces_length(first), units), microns(pieces_length(second), units),
                         microns(added, units), microns(removed, units)))

    # MASKS
    for layer in stack:
        if layer not in changed_masks:
            continue
        if layer in held:
            listing.add("masks", f"{layer} changed", False, "a held layer")
        else:
            listing.add("masks", f"{layer} changed", True, "wires of the listed nets")

    # SUPPLY NETS
    for name in sorted(set(base.special_nets) | set(eco.special_nets)):
        if base.special_nets.get(name) != eco.special_nets.get(name):
            listing.add("supply", f"{name} pins, wiring or attributes", False, "supply nets are held")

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
            listing.add("layout", f"{section} section", False, "a metal-only change keeps this section")
    listed_wiring = " ".join(eco.nets[eco_nets[net]][2] for net in listed_nets if net in eco_nets) + " "
    for name in sorted(set(base.vias) | set(eco.vias)):
        before = base.vias.get(name)
        after = eco.vias.get(name)
        if before == after:
            continue
        if before is None and f" {name} " in listed_wiring.replace("\n", " "):
            listing.add("layout", f"VIA {name} added", True, "used by the wires of a listed net")
        else:
            listing.add("layout", f"VIA {name} {'added' if before is None else 'removed' if after is None else 'changed'}",
                        False, "no listed net needs this via definition")
    for name in sorted(set(base.groups) | set(eco.groups)):
        if base.groups.get(name) != eco.groups.get(name):
            listing.add("layout", f"GROUP {name}", False, "groups are frozen")

    # TOTALS
    totals.append(("components", str(len(base.components)), str(len(eco.components))))
    totals.append(("nets", str(len(base.nets)), str(len(eco.nets))))
    totals.append(("nets listed by the change file", str(len(changes.nets)), ""))
    totals.append(("nets with changed wires", str(rerouted), ""))
    totals.append(("unlisted nets written in other words", str(rewritten), ""))
    totals.append(("spares used by the change file", str(len(choices)), ""))
    totals.append(("spares used in the ECO layout", str(len(eco_use)), ""))
    totals.append(("wire length added (um)", microns(added_total, units), ""))
    totals.append(("wire length removed (um)", microns(removed_total, units), ""))
    totals.append(("masks changed", layer_order(changed_masks, stack), ""))
    totals.append(("held layers", layer_order(set(held), stack), ""))


def write_report(path, arguments, listing, totals, net_rows, verdict, problem, timing):
    lines = ["ECO CHECK", ""]
    for label, value in zip(("base", "eco", "changes", "spares"), arguments):
        lines.append(f"{label:8} {value}")
    lines.append("")
    if problem:
        lines += ["CANNOT RUN", f"  {problem}", ""]
    lines.append("LISTED NETS")
    heads = ("net", "pins", "layers before", "layers after", "masks changed", "um before", "um after", "added",
             "removed")
    rows = [heads] + [(row[0], f"{row[1]}>{row[2]}") + row[3:] for row in net_rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(heads))]
    for row in rows:
        left = [f"{text:{width}}" for text, width in zip(row[:1], widths)]
        right = [f"{text:>{width}}" for text, width in zip(row[1:2], widths[1:2])]
        middle = [f"{text:{width}}" for text, width in zip(row[2:5], widths[2:5])]
        figures = [f"{text:>{width}}" for text, width in zip(row[5:], widths[5:])]
        lines.append("  " + "  ".join(left + right + middle + figures))
    lines.append("")
    for key, title in SECTION_TITLES:
        entries = listing.entries[key]
        lines.append(f"{title} ({len(entries)})")
        for text, mark, reason in entries:
            lines.append(f"  {text}  {mark}  {reason}")
        lines.append("")
    lines.append("TOTALS")
    lines.append(f"  {'item':40} {'base/count':>14} {'eco':>14}")
    for label, first, second in totals:
        lines.append(f"  {label:40} {first:>14} {second:>14}")
    lines += ["", f"read and compared in {timing:.1f} s", "", f"VERDICT {verdict}"]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main(arguments):
    started = time.time()
    held = []
    if arguments[:1] == ["--held"] and len(arguments) > 1:
        held = arguments[1].replace(",", " ").split()
        arguments = arguments[2:]
    if len(arguments) != 5:
        print("usage: eco_check.py [--held LAYER,...] BASE.def ECO.def CHANGES.txt ECO_SPARES.txt REPORT.txt")
        print("ECO CHECK FAIL")
        return 1
    base_path, eco_path, changes_path, choices_path, report_path = arguments
    listing = Listing()
    totals = []
    net_rows = []
    problem = None
    try:
        spare_masters = eco_changes.read_spare_masters(CONFIG)
        changes = eco_changes.read_changes(changes_path, [kind for kind in spare_masters
                                                          if kind not in eco_changes.TIE_KINDS])
        choices = eco_changes.read_choices(choices_path)
        base = read_layout(base_path)
        eco = read_layout(eco_path)
        if base.units != eco.units:
            raise CheckError(f"DEF units differ: {base.units} and {eco.units}")
        compare(base, eco, changes, choices, spare_masters, held, listing, totals, net_rows)
    except (CheckError, eco_changes.ChangeError) as error:
        problem = str(error)
    except Exception as error:
        problem = f"check crashed: {type(error).__name__}: {error}"

    faults = listing.faults()
    verdict = "FAIL" if problem or faults else "PASS"
    elapsed = time.time() - started
    try:
        write_report(report_path, arguments[:4], listing, totals, net_rows, verdict, problem, elapsed)
    except OSError as error:
        problem = f"cannot write {report_path}: {error.strerror}"
        verdict = "FAIL"

    for key, title in SECTION_TITLES:
        entries = listing.entries[key]
        named = sum(1 for entry in entries if entry[1] == "named")
        print(f"{title.lower():64} {len(entries):6} ({named} named)")
    for label, first, second in totals:
        print(f"{label:40} {first:>14} {second:>14}")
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
