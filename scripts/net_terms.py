"""Search a gate netlist for the nets that carry terms of its RTL.

The netlist and the RTL (flattened to simple gates by Yosys) are simulated from the same random values of every
register, input and macro output, and each net of the netlist is compared with each term and its inverse over
4,096 patterns at once. Registers are matched by name, which synthesis keeps.
"""
import argparse
import gzip
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
random_values = {}
generator = random.Random(7)


def value(key):
    if key not in random_values:
        random_values[key] = generator.getrandbits(WIDTH)
    return random_values[key]


# Cell functions from Liberty
def read_cells(paths):
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = position = match.end()
            depth = 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating" in body
            outputs = {}
            inputs = []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                end = pin.end()
                depth = 1
                while depth:
                    depth += {"{": 1, "}": -1}.get(body[end], 0)
                    end += 1
                group = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1).strip() if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[match.group(1)] = (outputs, inputs, sequential)
    return cells


def compile_function(text):
    if text in ("0", "1"):
        return text
    return compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), "function", "eval")


def flop_name(instance):
    return re.sub(r"\$_\w+$", "", instance).replace("/", ".")


# Netlist
def simulate_netlist(path, cells):
    text = open(path).read()
    module = text[text.index("module"):]
    values = {"1'b0": 0, "1'b1": MASK}
    for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", module):
        for name in (part.strip() for part in match.group(4).split(",")):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    values[f"{name}[{bit}]"] = value(f"in:{name}[{bit}]")
            else:
                values[name] = value(f"in:{name}")
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", module, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances.append((cell, name.lstrip("\\"), pins))
    flops = set()
    drivers = {}
    for cell, name, pins in instances:
        if cell not in cells:
            for pin, net in pins.items():
                if pin.startswith("rd_out"):
                    values[net] = value(f"macro:{name.replace('/', '.')}:{pin}")
            continue
        outputs, inputs, sequential = cells[cell]
        if sequential:
            state = value(f"flop:{flop_name(name)}")
            flops.add(flop_name(name))
            for pin in outputs:
                if pin in pins:
                    values[pins[pin]] = {"QN": MASK ^ state, "Q": state}.get(pin, value(f"out:{name}:{pin}"))
            continue
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    functions = {}
    done = set()
    for item in drivers.values():
        stack = [(item, False)]
        while stack:
            (cell, name, pins), ready = stack.pop()
            if name in done:
                continue
            outputs, inputs, _ = cells[cell]
            if not ready:
                stack.append(((cell, name, pins), True))
                for pin in inputs:
                    net = pins.get(pin)
                    if net is not None and net not in values and net in drivers and drivers[net][1] not in done:
                        stack.append((drivers[net], False))
                continue
            environment = {pin: values.setdefault(pins[pin], value(f"open:{pins[pin]}")) if pin in pins else 0
                           for pin in inputs}
            for pin, text in outputs.items():
                if pin not in pins or text is None:
                    continue
                function = functions.setdefault(text, compile_function(text))
                values[pins[pin]] = {"0": 0, "1": MASK}[function] if isinstance(function, str) \
                    else eval(function, {}, environment) & MASK
            done.add(name)
    return values, flops


# RTL, from Yosys's JSON of the flattened design
def simulate_rtl(path, flops, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, info in module["netnames"].items():
        offset = info.get("offset", 0)
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, str):
                names.setdefault(bit, []).append(name if len(info["bits"]) == 1 else f"{name}[{index + offset}]")
    values = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                values[bit] = value(f"in:{port}" if len(info["bits"]) == 1 else f"in:{port}[{index}]")
    drivers = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("$_DFF"):
            bit = cell["connections"]["Q"][0]
            candidates = names.get(bit, [])
            chosen = next((name for name in candidates if name in flops), None)
            values[bit] = value(f"flop:{chosen}") if chosen else value(f"rtl-flop:{bit}")
        elif not kind.startswith("$"):
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if kind.startswith("TIEHI"):
                            values[bit] = MASK
                        elif kind.startswith("TIELO"):
                            values[bit] = 0
                        else:
                            values[bit] = value(f"macro:{cell_name}:{pin}[{index}]")
        else:
            drivers[cell["connections"]["Y"][0]] = cell

    def constant(bit):
        return {"0": 0, "1": MASK}.get(bit, 0)

    def evaluate(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if isinstance(current, str) or current in values:
                stack.pop()
                continue
            cell = drivers.get(current)
            if cell is None:
                values[current] = value(f"open-rtl:{current}")
                stack.pop()
                continue
            operands = {}
            missing = []
            for pin in ("A", "B", "S"):
                if pin in cell["connections"]:
                    source = cell["connections"][pin][0]
                    if isinstance(source, str):
                        operands[pin] = constant(source)
                    elif source in values:
                        operands[pin] = values[source]
                    else:
                        missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            a, b = operands.get("A"), operands.get("B")
            result = {"$_AND_": lambda: a & b, "$_OR_": lambda: a | b, "$_XOR_": lambda: a ^ b,
                      "$_NOT_": lambda: MASK ^ a,
                      "$_MUX_": lambda: (a & ~operands["S"]) | (b & operands["S"])}[cell["type"]]()
            values[current] = result & MASK
            stack.pop()
        return constant(bit) if isinstance(bit, str) else values[bit]

    def signal(name):
        return [evaluate(bit) for bit in module["netnames"][name]["bits"]]
    return signal


# Terms of the release 1.2 change
def terms_of(signal):
    missing = signal("u_sequencer.token_missing")
    index = signal("u_tile_regs.reg_index")
    errors = MASK
    for bit in range(6):
        errors &= index[bit] if (2 >> bit) & 1 else MASK ^ index[bit]
    reset = value("flop:core_reset_n_q")
    capture = signal("u_ring_node.request_sync")[0] & (MASK ^ value("flop:u_ring_node.request_seen_q"))
    read = signal("u_tile_regs.reg_rdata")[2]
    held = value("flop:u_ring_node.rdata_q[2]")
    return {
        "token_missing[0]": missing[0], "token_missing[1]": missing[1],
        "token_missing[2]": missing[2], "token_missing[3]": missing[3],
        "token_missing[0] | token_missing[1]": missing[0] | missing[1],
        "token_missing, any": missing[0] | missing[1] | missing[2] | missing[3],
        "ir_valid_next with the reset": signal("u_sequencer.ir_valid_next")[0] & reset,
        "reg_valid && reg_write": signal("u_tile_regs.reg_valid")[0] & signal("u_tile_regs.reg_write")[0],
        "reg_index == ERRORS": errors,
        "reg_wdata[2]": signal("u_tile_regs.reg_wdata")[2],
        "core reset, registered": reset,
        "capture of the read data": capture,
        "next state of rdata_q[2]": (capture & read) | ((MASK ^ capture) & held),
    }


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--rtl-json", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

print("terms: reading the cell functions", flush=True)
cells = read_cells(args.libs)
print(f"terms: simulating {args.netlist}", flush=True)
net_values, flops = simulate_netlist(args.netlist, cells)
print(f"terms: simulating the RTL, {len(flops)} registers matched by name", flush=True)
terms = terms_of(simulate_rtl(args.rtl_json, flops, "lec_tile"))
index = {}
for net, bits in net_values.items():
    index.setdefault(bits, []).append((net, "as is"))
    index.setdefault(MASK ^ bits, []).append((net, "inverted"))
with open(args.out, "w") as stream:
    stream.write("term\tnets\n")
    for term, bits in terms.items():
        found = sorted(index.get(bits, []))
        listed = ", ".join(f"{net} {polarity}" for net, polarity in found) or "none"
        stream.write(f"{term}\t{listed}\n")
        print(f"terms: {term}: {len(found)} nets" + (f", first {found[0][0]} {found[0][1]}" if found else ""))
if not any(index.get(bits) for bits in terms.values()):
    sys.exit("terms: FAIL, no term found in the netlist")
print(f"terms: table written to {args.out}")
