"""Damaged copy of a flat netlist for the clock gate balance check."""
import fnmatch
import re
import sys


def pick_gate(text, pattern):
    """First inserted clock gate, in name order, whose name matches the glob pattern."""
    names = re.findall(r"^\s*ICG\S+\s+\\(\S+)\s+\(", text, re.M)
    names = sorted(name for name in names if "clockgate$_" in name and fnmatch.fnmatchcase(name, pattern))
    if not names:
        sys.exit(f"gate balance damage: no inserted clock gate matches {pattern}")
    return names[0]


def instance(text, name):
    """Span of the instance statement named name, and its text."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape("\\" + name) + r"\s+\(.*?\);\n", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"gate balance damage: {len(found)} instances named {name}")
    return found[0]


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\((\S+?)\s*\)", statement.group(0))
    if not match:
        sys.exit(f"gate balance damage: no {pin} connection in {statement.group(0)[:80]}")
    return match


def replace_pin(text, statement, match, net):
    start = statement.start() + match.start(1)
    end = statement.start() + match.end(1)
    return text[:start] + net + text[end:]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gate_balance_damage.py NETLIST CASE OUT")
    source, case, out = sys.argv[1:]
    damage = f"{case}/damage"
    text = open(source).read()
    wires = []
    cells = []
    gates = []

    # Apply each damage line
    for number, line in enumerate(open(damage), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "delay" and len(words) == 4:
            gate, cell, count = pick_gate(text, words[1]), words[2], int(words[3])
            statement = instance(text, gate)
            clock = pin_net(statement, "CLK")
            net = clock.group(1)
            for _ in range(count):
                wire = f"gate_balance_delay_{len(wires)}"
                cells.append(f" {cell} gate_balance_delay_buffer_{len(wires)} (.A({net}),\n    .Y({wire}));\n")
                wires.append(wire)
                net = wire
            text = replace_pin(text, statement, clock, net)
            gates.append(gate)
            print(f"gate balance damage: {count} {cell} ahead of {gate}/CLK on {clock.group(1)}")
        elif words[0] == "detach" and len(words) == 2:
            gate = pick_gate(text, words[1])
            statement = instance(text, gate)
            output = pin_net(statement, "GCLK")
            wire = f"gate_balance_detached_{len(wires)}"
            wires.append(wire)
            text = replace_pin(text, statement, output, wire)
            gates.append(gate)
            print(f"gate balance damage: {gate}/GCLK detached from {output.group(1)}")
        else:
            sys.exit(f"gate balance damage: unparsed line {damage}:{number}: {line.rstrip()}")
    if not wires:
        sys.exit(f"gate balance damage: no damage in {damage}")

    # Declare the new nets ahead of the first net, and add the cells at the end of the module
    first = re.search(r"^\s*wire\s", text, re.M)
    ending = text.rfind("endmodule")
    if not first or ending < 0:
        sys.exit(f"gate balance damage: no wire declaration or endmodule in {source}")
    text = text[:ending] + "".join(cells) + text[ending:]
    text = text[:first.start()] + "".join(f" wire {wire};\n" for wire in wires) + text[first.start():]
    open(f"{out}/lec_tile.v", "w").write(text)

    # Name the damaged gates in the expected messages
    with open(f"{out}/expect", "w") as expect:
        for line in open(f"{case}/expect"):
            for gate in gates:
                expect.write(line.replace("GATE", re.escape(gate)))


if __name__ == "__main__":
    main()
