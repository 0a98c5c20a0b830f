import os
import sys

check_dir, views_dir, reference_dir = sys.argv[1:4]
modes = ("func", "shift")
corners = ("slow", "fast")

# LISTINGS
# Each record kind has a fixed field count, split into the fields that name an item and those that
# the readings must agree on.
kinds = {
    "clock": (("name",), ("period", "waveform", "sources", "propagated")),
    "uncertainty": (("target", "check"), ("value",)),
    "delay": (("direction", "port", "side", "transition", "clock", "edge"), ("reference", "latency", "value")),
    "case": (("object",), ("value",)),
    "load": (("port", "options"), ("value",)),
    "driver": (("port",), ("cell", "pin", "rise", "fall")),
    "derate": (("options",), ("value",)),
    "exception": (("command", "options", "from", "through", "to"), ("value",)),
    "data_check": (("from", "to", "check"), ("value",)),
    "propagated": (("object",), ()),
    "other": (("command",), ("count",)),
}

problems = []


def read_listing(path, reader):
    items = {kind: {} for kind in kinds}
    name = os.path.basename(path)
    if not os.path.exists(path):
        problems.append(f"{name}: no listing from {reader} ({path})")
        return None
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if fields == ["end"] and not ended:
                ended = True
            elif not ended and kind in kinds and len(fields) - 1 == sum(len(part) for part in kinds[kind]):
                count = len(kinds[kind][0])
                key = tuple(fields[1:1 + count])
                if key in items[kind]:
                    problems.append(f"{name} line {number}: {kind} {' '.join(key)} listed twice")
                items[kind][key] = tuple(fields[1 + count:])
            else:
                problems.append(f"{name} line {number}: unparsed line '{line.rstrip()}'")
    if not ended:
        problems.append(f"{name}: ends early, {reader} stopped before the end of its listing")
    return items


# COMPARISON
# Every item of the block's constraints must be in each reading with the same values, and a reading
# may hold nothing more.
def compare(label, reference, reading):
    for kind, (key_names, value_names) in kinds.items():
        expected = reference[kind]
        actual = reading[kind]
        for key in sorted(expected.keys() - actual.keys()):
            problems.append(f"{label}: {kind} {' '.join(key)} is missing")
        for key in sorted(actual.keys() - expected.keys()):
            problems.append(f"{label}: {kind} {' '.join(key)} is not in the block's constraints")
        for key in sorted(expected.keys() & actual.keys()):
            for field, want, have in zip(value_names, expected[key], actual[key]):
                if want != have:
                    problems.append(f"{label}: {kind} {' '.join(key)} has {field} {have}, the block's constraints {want}")


summary = [f"Hand-off SDC read back from {views_dir} by the static timer, each mode on scar.v with one corner's cell "
           f"and RAM Liberty alone, and compared with the block's constraints as the router reads them on the routed "
           f"database with both corners and the tree built ({reference_dir})"]
for mode in modes:
    reference = read_listing(os.path.join(reference_dir, f"constraints_{mode}.txt"), "the router")
    if reference is None:
        continue
    delays = reference["delay"]
    if not reference["clock"] or not delays:
        problems.append(f"constraints_{mode}.txt: {len(reference['clock'])} clocks and {len(delays)} port delays, "
                        f"expected both")
    unreferenced = [key for key, (pin, *_) in delays.items() if key[4] != "-" and pin == "-"]
    if unreferenced:
        problems.append(f"constraints_{mode}.txt: {len(unreferenced)} port delays have a clock and no reference pin, "
                        f"so the constraints were read before the tree, e.g. {' '.join(unreferenced[0])}")
    references = {}
    for key, (pin, *_) in delays.items():
        references.setdefault(key[4], set()).add(pin)
    for corner in corners:
        reading = read_listing(os.path.join(check_dir, f"timing_sdc_{mode}_{corner}.txt"), "the static timer")
        if reading is not None:
            compare(f"scar_{mode}.sdc at {corner}", reference, reading)
    ports = {key[1] for key in delays}
    summary.append(
        f"{mode}: {len(reference['clock'])} clocks ("
        + ", ".join(f"{name} {period} ns" for (name,), (period, *_) in sorted(reference["clock"].items()))
        + f"), {len(reference['uncertainty'])} uncertainties, {len(delays)} port delays on {len(ports)} ports, "
        f"{len(reference['case'])} case values, {len(reference['exception'])} exceptions, "
        f"{len(reference['data_check'])} data checks, "
        f"{len(reference['load'])} loads, {len(reference['driver'])} driving cells, "
        f"{len(reference['derate'])} derates, compared at {' and '.join(corners)}")
    for clock, pins in sorted(references.items()):
        summary.append(f"  {mode} delays on {clock} count from {', '.join(sorted(pins))}")

result = "FAIL" if problems else "PASS"
summary += [
    "Not checked: the values of other commands (generated clocks, clock latency and transition, inter-clock "
    "uncertainty, design rules, instance derates), which are compared by count alone, and timing with the SDC applied",
    f"Result: {result}" + (f", {len(problems)} difference{'s' if len(problems) > 1 else ''}:" if problems else ""),
]
summary += [f"  {problem}" for problem in problems]
with open(os.path.join(check_dir, "summary_sdc.txt"), "w") as output:
    output.write("\n".join(summary) + "\n")
shown = 40
print("\n".join(summary[:len(summary) - len(problems) + shown]))
if len(problems) > shown:
    print(f"  and {len(problems) - shown} more in {os.path.join(check_dir, 'summary_sdc.txt')}")
sys.exit(1 if problems else 0)
