import re

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z][a-z0-9_]*)_(\d+)")
TIE_KINDS = {"tie_high", "tie_low"}
FLOP_KIND = "flop"
# What a spare flop's Q may drive in its chain: a hold buffer before the next scan input, or the
# gate of a chain's scan output
SCAN_REPEATER = re.compile(r"sg13g2_(buf|dlygate)\w*")
SCAN_OUT_BUFFER = "scan_out_buffer_"


class ChangeError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def register_of(name):
    return plain(name).split("$", 1)[0]


class Spare:
    def __init__(self, label, kind, clock, clear, line):
        self.label = label
        self.kind = kind
        self.clock = clock
        self.clear = clear
        self.line = line


class Join:
    # One pin leaving its net: target is ("net", NAME), ("pin", LABEL, PIN) or ("new", NAME)
    def __init__(self, owner, pin, target, line, driver=False):
        self.owner = owner
        self.pin = pin
        self.target = target
        self.line = line
        self.driver = driver


class Changes:
    def __init__(self, path):
        self.path = path
        self.spares = {}
        self.joins = []
        self.new_nets = {}
        self.registers = {}
        self.nets = []

    def where(self, number):
        return f"{self.path}:{number}"


def split_pin(text, where):
    owner, slash, pin = text.rpartition("/")
    if not slash or not owner or not pin:
        raise ChangeError(f"{where}: '{text}' is not INSTANCE/PIN")
    return owner, pin


# Kinds and masters of the spare module, from the flow's settings
def read_spare_masters(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        raise ChangeError(f"cannot open {path}: {error.strerror}")
    match = re.search(r"^set spare_masters \{(.*?)^\}", text, re.M | re.S)
    words = match.group(1).split() if match else []
    if not words or len(words) % 2:
        raise ChangeError(f"{path}: no spare_masters list of kind and master")
    return dict(zip(words[::2], words[1::2]))


# CHANGE FILE
def read_changes(path, kinds):
    changes = Changes(path)
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        raise ChangeError(f"cannot open {path}: {error.strerror}")
    rows = []
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if words:
                rows.append((number, words))

    # Spares first, so that a connection may name a label declared below it
    for number, words in rows:
        if words[0] != "spare":
            continue
        where = changes.where(number)
        if len(words) not in (3, 7):
            raise ChangeError(f"{where}: unparsed spare line: {' '.join(words)}")
        label, kind = words[1], words[2]
        if kind not in kinds:
            raise ChangeError(f"{where}: kind {kind} is none of {', '.join(kinds)}")
        if label in changes.spares:
            raise ChangeError(f"{where}: spare {label} declared twice")
        clock = clear = None
        if len(words) == 7:
            if kind != FLOP_KIND or words[3] != "clock" or words[5] != "clear":
                raise ChangeError(f"{where}: only a flop takes 'clock PORT clear REGISTER': {' '.join(words)}")
            clock, clear = words[4], words[6]
        changes.spares[label] = Spare(label, kind, clock, clear, number)

    def spare_pin(text, where):
        owner, pin = split_pin(text, where)
        if owner not in changes.spares:
            raise ChangeError(f"{where}: {owner} is no spare label of this file")
        return owner, pin

    for number, words in rows:
        keyword = words[0]
        where = changes.where(number)
        text = " ".join(words)
        if keyword == "spare":
            continue
        if keyword == "input" and len(words) == 3:
            owner, pin = spare_pin(words[1], where)
            if "/" in words[2]:
                target = ("pin",) + spare_pin(words[2], where)
            else:
                target = ("net", words[2])
            changes.joins.append(Join(owner, pin, target, number))
        elif keyword == "output" and len(words) >= 3:
            owner, pin = spare_pin(words[1], where)
            net = words[2]
            if net in changes.new_nets:
                raise ChangeError(f"{where}: new net {net} given twice")
            loads = [split_pin(word, where) for word in words[3:]]
            changes.new_nets[net] = ((owner, pin), loads, number)
            changes.joins.append(Join(owner, pin, ("new", net), number, driver=True))
            for load_owner, load_pin in loads:
                changes.joins.append(Join(load_owner, load_pin, ("new", net), number))
        elif keyword == "move" and len(words) == 3:
            owner, pin = split_pin(words[1], where)
            changes.joins.append(Join(owner, pin, ("net", words[2]), number))
        elif keyword == "register" and len(words) == 3:
            if words[1] not in changes.spares or changes.spares[words[1]].kind != FLOP_KIND:
                raise ChangeError(f"{where}: {words[1]} is no spare flop of this file")
            changes.registers[words[1]] = words[2]
        elif keyword == "nets" and len(words) >= 2:
            for net in words[1:]:
                if net in changes.nets:
                    raise ChangeError(f"{where}: net {net} listed twice")
                changes.nets.append(net)
        else:
            raise ChangeError(f"{where}: unparsed change line: {text}")

    seen = {}
    for join in changes.joins:
        key = (join.owner, join.pin)
        if key in seen:
            raise ChangeError(f"{changes.where(join.line)}: pin {join.owner}/{join.pin} is also moved on line {seen[key]}")
        seen[key] = join.line
    for join in changes.joins:
        if join.target[0] == "pin" and (join.target[1], join.target[2]) in seen \
                and not any(other.driver for other in changes.joins
                            if (other.owner, other.pin) == (join.target[1], join.target[2])):
            raise ChangeError(f"{changes.where(join.line)}: {join.target[1]}/{join.target[2]} is itself moved, "
                              "so the net it names is unclear")
    if not changes.spares and not changes.joins:
        raise ChangeError(f"{path}: no spare, input, output or move line")
    if not changes.nets:
        raise ChangeError(f"{path}: no nets line")
    return changes


# SPARES CHOSEN BY THE STAGE
class Choice:
    def __init__(self, label, kind, instance, master, x, y, distance, line):
        self.label = label
        self.kind = kind
        self.instance = instance
        self.master = master
        self.x = x
        self.y = y
        self.distance = distance
        self.line = line


def read_choices(path):
    choices = {}
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        raise ChangeError(f"cannot open {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if len(words) != 7:
                    raise ValueError
                label, kind, instance, master = words[:4]
                x, y, distance = (float(word) for word in words[4:])
            except ValueError:
                raise ChangeError(f"{path}:{number}: not LABEL KIND INSTANCE MASTER X_UM Y_UM DISTANCE_UM: "
                                  f"{line.strip()}")
            if label in choices:
                raise ChangeError(f"{path}:{number}: label {label} given twice")
            choices[label] = Choice(label, kind, plain(instance), master, x, y, distance, number)
    instances = [choice.instance for choice in choices.values()]
    for instance in set(instances):
        if instances.count(instance) > 1:
            raise ChangeError(f"{path}: {instance} is chosen for {instances.count(instance)} labels")
    return choices


# Every label of the change file chosen once, of its kind, and a spare of that kind
def compare_choices(changes, choices, spare_masters):
    failures = []
    for label, spare in changes.spares.items():
        choice = choices.get(label)
        if choice is None:
            failures.append(f"spare {label} of the change file is not in the list of chosen spares")
            continue
        if choice.kind != spare.kind:
            failures.append(f"spare {label} is a {spare.kind} in the change file and a {choice.kind} in the list")
        match = SPARE_NAME.fullmatch(choice.instance)
        if match is None or match.group(2) != spare.kind:
            failures.append(f"spare {label} is {choice.instance}, which is no spare {spare.kind}")
        if spare_masters.get(spare.kind) not in (None, choice.master):
            failures.append(f"spare {label} is a {choice.master}, where a {spare.kind} is a {spare_masters[spare.kind]}")
    for label in choices:
        if label not in changes.spares:
            failures.append(f"chosen spare {label} ({choices[label].instance}) is not in the change file")
    return failures


class Names:
    # Instance names as the change file gives them: a spare label, an instance, or a register's RTL name
    def __init__(self, instances, choices):
        self.instances = {plain(name): name for name in instances}
        self.registers = {}
        for name in self.instances:
            self.registers.setdefault(register_of(name), []).append(name)
        self.choices = choices

    def instance(self, owner):
        if owner in self.choices:
            return self.choices[owner].instance
        if owner in self.instances:
            return owner
        found = self.registers.get(owner, [])
        if len(found) != 1:
            raise ChangeError(f"{owner} is no spare label, no instance and matches {len(found)} registers")
        return found[0]


# SPARE USE
# A spare gate is used when an input is off its module's tie nets or its output drives a pin. A spare
# flop is used when D is off the tie nets or Q has loads besides its one scan successor (a scan input,
# or a hold buffer on the way to one).
def spare_use(spares, pin_nets, members, directions, master_of):
    tie_nets = {}
    for instance, (module, kind) in spares.items():
        if kind in TIE_KINDS:
            for pin, net in pin_nets.get(instance, {}).items():
                if directions.get(master_of(instance), {}).get(pin) == "OUTPUT":
                    tie_nets.setdefault(module, set()).add(net)

    used = {}
    for instance, (module, kind) in sorted(spares.items()):
        if kind in TIE_KINDS:
            continue
        own_ties = tie_nets.get(module, set())
        pins = directions.get(master_of(instance), {})
        nets = pin_nets.get(instance, {})
        reasons = []
        for pin, direction in sorted(pins.items()):
            net = nets.get(pin)
            if direction == "INPUT" and pin in ("CLK", "RESET_B", "SCE", "SCD"):
                continue
            if direction == "INPUT":
                if net is None:
                    reasons.append(f"{pin} open")
                elif net not in own_ties:
                    reasons.append(f"{pin} on {plain(net)}")
            elif direction == "OUTPUT" and net is not None:
                loads = [member for member in members.get(net, ()) if member != (instance, pin)]
                if kind == FLOP_KIND:
                    successors = [load for load in loads if load[1] == "SCD" or load[0].startswith(SCAN_OUT_BUFFER)
                                  or (SCAN_REPEATER.fullmatch(master_of(load[0]) or "")
                                      and not load[0].startswith("spare_"))]
                    loads = [load for load in loads if load not in successors[:1]]
                if loads:
                    reasons.append(f"{pin} drives {', '.join(plain(cell) + '/' + load_pin for cell, load_pin in sorted(loads))}")
        if reasons:
            used[instance] = reasons
    return used
