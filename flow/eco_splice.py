"""ECO, between steps 2 and 3: the changed nets' wiring spliced into the reconnected DEF.

usage: eco_splice.py CONNECT.def ROUTED.def NETS.txt OUT.def

Every changed net's entry in the reconnected DEF (without wires) is replaced by its entry from the
routing step, which must have the same pins. Vias that the routing step made are added to VIAS. All
else is the reconnected DEF's, byte for byte.
"""
import re
import sys


def sections(text):
    """Start and end offsets of the VIAS and NETS sections' bodies."""
    found = {}
    for name in ("VIAS", "NETS"):
        start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
        end = re.search(r"^END %s\n" % name, text, re.M)
        if not start or not end:
            sys.exit("eco_splice: no %s section" % name)
        found[name] = (start, end)
    return found


def entries(body):
    """DEF entries '- NAME ... ;' of a section body, by name, in order."""
    result = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(?:.*?);\s*$\n?", body, re.M | re.S):
        result[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return result, order


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    connect_path, routed_path, nets_path, out_path = sys.argv[1:]
    connect = open(connect_path).read()
    routed = open(routed_path).read()
    changed = []
    for line in open(nets_path):
        if line.strip() and not line.startswith("#"):
            changed.append(line.split()[0])
    if not changed:
        sys.exit("eco_splice: no changed net in %s" % nets_path)

    connect_sections = sections(connect)
    routed_sections = sections(routed)
    nets_start, nets_end = connect_sections["NETS"]
    connect_nets, _ = entries(connect[nets_start.end():nets_end.start()])
    routed_nets, _ = entries(routed[routed_sections["NETS"][0].end():routed_sections["NETS"][1].start()])

    # DEF escapes brackets in names
    def def_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    replacements = {}
    for name in changed:
        key = def_name(name)
        if key not in connect_nets or key not in routed_nets:
            sys.exit("eco_splice: net %s is missing from the %s DEF"
                     % (name, "reconnected" if key not in connect_nets else "routed"))
        before, after = connect_nets[key], routed_nets[key]
        if pins(before) != pins(after):
            sys.exit("eco_splice: net %s has other pins after routing" % name)
        if "ROUTED" in before:
            sys.exit("eco_splice: net %s has wires in the reconnected DEF" % name)
        if "ROUTED" not in after and len(pins(after)) > 1:
            sys.exit("eco_splice: net %s was not routed" % name)
        replacements[key] = after

    # Vias of the routing step that the reconnected DEF lacks
    vias_start, vias_end = connect_sections["VIAS"]
    connect_vias, via_order = entries(connect[vias_start.end():vias_end.start()])
    routed_vias, routed_order = entries(routed[routed_sections["VIAS"][0].end():routed_sections["VIAS"][1].start()])
    used = set()
    for entry in replacements.values():
        used.update(re.findall(r"\)\s+(\S+)(?=\s|$)", entry))
    added = []
    for name in routed_order:
        if name in connect_vias:
            if connect_vias[name] != routed_vias[name] and name in used:
                sys.exit("eco_splice: via %s differs between the two DEFs" % name)
            continue
        if name in used:
            added.append(routed_vias[name])

    nets_body = connect[nets_start.end():nets_end.start()]
    count = 0

    def replace(match):
        nonlocal count
        name = match.group(1)
        if name in replacements:
            count += 1
            return replacements[name]
        return match.group(0)

    nets_body = re.sub(r"^\s*- (\S+)(?:.*?);\s*$\n?", replace, nets_body, flags=re.M | re.S)
    if count != len(replacements):
        sys.exit("eco_splice: %d of %d nets replaced" % (count, len(replacements)))

    vias_body = connect[vias_start.end():vias_end.start()] + "".join(added)
    vias_head = "VIAS %d ;\n" % (len(via_order) + len(added))
    out = (connect[:vias_start.start()] + vias_head + vias_body + connect[vias_end.start():nets_start.end()]
           + nets_body + connect[nets_end.start():])
    with open(out_path, "w") as handle:
        handle.write(out)
    print("eco_splice: %d nets spliced, %d vias added" % (count, len(added)))


if __name__ == "__main__":
    main()
