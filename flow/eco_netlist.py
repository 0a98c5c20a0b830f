"""The change's netlist before layout: the release's synthesized netlist with the change file applied.

usage: eco_netlist.py SYNTH.v LAYOUT_BASE.v CHANGES.txt ECO_SPARES.txt OUT.v

A metal-only change implements this netlist: each spare that the stage chose is added under its layout
name, with the master of its kind (a flop without scan, as synthesis writes them), and every input,
output and move line of the change file is applied. A net that the layout made (a buffer of the
release's routed netlist) is traced back through buffers and inverter pairs to the synthesized net
that it copies. A flop takes the clock and clear of the register that the change file names for it.
"""
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_changes  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
FLOP_MASTER = "sg13g2_dfrbpq_1"
INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_netlist(text):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return cells, drivers


def fail(message):
    sys.exit("eco_netlist: " + message)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    synth_path, layout_path, changes_path, spares_path, out_path = sys.argv[1:]
    text = open(synth_path).read()
    cells, _ = read_netlist(text)
    layout_cells, layout_drivers = read_netlist(open(layout_path).read())
    synth_nets = set()
    for _, pins, _ in cells.values():
        synth_nets.update(pins.values())
    config = __import__("os").path.join(__import__("os").path.dirname(__file__), "config.tcl")
    try:
        changes = eco_changes.read_changes(changes_path, eco_changes.read_spare_masters(config))
        choices = eco_changes.read_choices(spares_path)
    except eco_changes.ChangeError as error:
        fail(str(error))

    registers = {}
    for name in cells:
        if "$" in name:
            registers.setdefault(name.split("$", 1)[0], []).append(name)

    def instance(owner):
        if owner in choices:
            return choices[owner].instance
        if owner in cells:
            return owner
        found = registers.get(owner, [])
        if len(found) != 1:
            fail(f"no instance or register {owner}")
        return found[0]

    def synth_net(net):
        """The synthesized net that a layout net copies, through buffers and inverter pairs."""
        parity = 0
        for _ in range(64):
            if net in synth_nets:
                if parity:
                    fail(f"{net} copies its synthesized net inverted")
                return net
            if net not in layout_drivers:
                fail(f"net {net} is neither synthesized nor driven in the layout")
            driver, _ = layout_drivers[net]
            master, pins, _ = layout_cells[driver]
            kind = re.match(r"sg13g2_(buf|inv)_", master)
            if not kind:
                fail(f"net {net} comes from {driver} ({master}), which is no buffer or inverter")
            if kind.group(1) == "inv":
                parity ^= 1
            net = pins["A"]
        fail(f"net {net}: buffer chain over 64 deep")

    # New cells, with the pins that the change file does not move left open
    added = {}
    for label, spare in changes.spares.items():
        choice = choices[label]
        master = FLOP_MASTER if spare.kind == eco_changes.FLOP_KIND else choice.master
        pins = {}
        if spare.kind == eco_changes.FLOP_KIND:
            register = instance(spare.clear)
            clock = cells[register][1]["CLK"]
            clear = cells[register][1]["RESET_B"]
            if clock != spare.clock:
                fail(f"{spare.clear} is clocked by {clock}, not {spare.clock}")
            pins.update(CLK=clock, RESET_B=clear)
        added[choice.instance] = [master, pins]

    edits = {}
    new_nets = []
    for join in changes.joins:
        owner = instance(join.owner)
        kind = join.target[0]
        if kind == "net":
            net = synth_net(join.target[1])
        elif kind == "new":
            net = join.target[1]
            if net not in new_nets:
                new_nets.append(net)
        elif kind == "pin":
            source = instance(join.target[1])
            net = None
            for other in changes.joins:
                if (other.driver and instance(other.owner) == source and other.pin == join.target[2]
                        and other.target[0] == "new"):
                    net = other.target[1]
            if net is None and source in added:
                net = added[source][1].get(join.target[2], f"{source}_{join.target[2]}_net")
                if net not in new_nets:
                    added[source][1][join.target[2]] = net
                    new_nets.append(net)
            if net is None:
                fail(f"no net on {join.target[1]}/{join.target[2]}")
        else:
            fail(f"unknown target {join.target}")
        if owner in added:
            added[owner][1][join.pin] = net
        else:
            if owner not in cells:
                fail(f"no cell {owner} in the synthesized netlist")
            if join.pin not in cells[owner][1]:
                fail(f"{owner} has no pin {join.pin} in the synthesized netlist")
            edits.setdefault(owner, {})[join.pin] = net

    # A flop's Q net in the layout is its scan net; here it is a net of its own
    for name, (master, pins) in added.items():
        if master == FLOP_MASTER and "Q" not in pins:
            net = f"{name}_Q_net"
            pins["Q"] = net
            new_nets.append(net)

    pieces = []
    last = 0
    for owner in sorted(edits, key=lambda name: cells[name][2].start()):
        match = cells[owner][2]
        body = match.group(0)
        for pin, net in edits[owner].items():
            replacement = "." + pin + "(" + verilog_name(net) + ")"
            body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: replacement, body)
            if count != 1:
                fail(f"{owner}/{pin} found {count} times")
        pieces.append(text[last:match.start()])
        pieces.append(body)
        last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)

    # Nets are declared ahead of every use, cells at the end
    wires = []
    for net in new_nets:
        if net in synth_nets:
            fail(f"new net {net} exists in the synthesized netlist")
        wires.append(f"  wire {verilog_name(net)};\n")
    first_wire = re.search(r"^  wire ", text, re.M)
    if not first_wire:
        fail("no wire declaration in the synthesized netlist")
    text = text[:first_wire.start()] + "".join(wires) + text[first_wire.start():]
    end = text.rindex("endmodule")
    lines = ["  // The change's cells, added by eco_netlist.py from the change file and the spares the ECO stage chose\n"]
    for name, (master, pins) in added.items():
        connections = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(name)} (\n{connections}\n  );\n")
    text = text[:end] + "".join(lines) + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"eco_netlist: {len(added)} cells added, {sum(len(pins) for pins in edits.values())} pins moved, "
          f"{len(new_nets)} nets added")


if __name__ == "__main__":
    main()
