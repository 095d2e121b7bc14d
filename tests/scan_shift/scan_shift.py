#!/usr/bin/env python3
# Scan shift check of the routed netlists

import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_CLOCKS = ("clk_core", "clk_ring")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


# Tokens of structural Verilog: escaped names, names, sized constants, punctuation
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.at = 0

    def fail(self, text):
        raise CheckError(f"{self.path}: {text} at token {self.at} ({self.peek()[1]!r})")

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}")
        self.at += 1
        return token[1]

    def integer(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            self.fail("expected an integer")
        self.at += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif self.stream[self.at - 1][0] == "name":
                self.instance(module, word)
            else:
                self.at -= 1
                self.fail("unexpected statement")

    def declaration(self, module, kind):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    # A connection as a list of bits, most significant first; constants become ("const", value)
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            size, digits = value.split("'")
            if digits[0] not in "bB" or len(digits) - 1 != int(size):
                self.fail("constant that is not binary")
            return [("const", digit) for digit in digits[1:]]
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [(name, msb)]


# Pin directions and function of the kit's cells, read from their models
class Library:
    def __init__(self, paths):
        self.cells = {}
        header = re.compile(r"^module\s+(\S+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for match in header.finditer(text):
                name, _, ports, body = match.groups()
                directions = {}
                for kind, names in re.findall(r"^\s*(input|output)\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                    for pin in names.split(","):
                        directions[pin.strip()] = kind
                function = re.search(r"// Function(.*?)(// Timing|$)", body, re.S)
                gates = re.findall(r"^\s*(\w+)\s*\(", function.group(1), re.M) if function else []
                self.cells[name] = {"directions": directions, "gates": gates,
                                    "ports": [pin.strip() for pin in (ports or "").split(",") if pin.strip()]}

    def base(self, master):
        return VT_SUFFIX.sub("_ASAP7_75t_R", master)

    def find(self, master):
        return self.cells.get(master) or self.cells.get(self.base(master))

    def kind(self, master):
        cell = self.find(master)
        if cell is None:
            return None
        if cell["gates"] == ["buf"] and cell["ports"] == ["Y", "A"]:
            return "buffer"
        if cell["gates"] == ["not"] and cell["ports"] == ["Y", "A"]:
            return "inverter"
        if re.match(r"SDFH", master) and set(cell["ports"]) == {"QN", "D", "SE", "SI", "CLK"}:
            return "scan"
        if re.match(r"ICG", master):
            return "gate"
        return "other"

    # Wrappers of the low and super-low threshold cells around the regular ones, and empty physical cells
    def variants(self, masters, path):
        lines = ["// Threshold variants of the cell models", ""]
        for master in sorted(masters):
            if master in self.cells:
                continue
            base = self.cells.get(self.base(master))
            if base is None and PHYSICAL.match(master):
                lines += [f"module {master};", "endmodule", ""]
                continue
            if base is None:
                raise CheckError(f"no model of {master}")
            ports = base["ports"]
            lines.append(f"module {master} ({', '.join(ports)});")
            for pin in ports:
                lines.append(f"  {base['directions'][pin]} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin in ports)
            lines += [f"  {self.base(master)} u_cell ({connections});", "endmodule", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Drivers and loads of one module's nets
class Netlist:
    def __init__(self, module, library, submodules):
        self.module = module
        self.library = library
        self.submodules = submodules
        self.driver = {}
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance, pin), bits):
                    if self.direction(instance, pin) == "output" and net[0] != "const":
                        if net in self.driver:
                            raise CheckError(f"{module.name}: net {bit_name(net)} has two drivers")
                        self.driver[net] = (instance, pin_bit)
        self.clock_memo = {}

    def direction(self, instance, pin):
        if instance.master in self.submodules:
            return self.submodules[instance.master].directions.get(pin)
        cell = self.library.find(instance.master)
        if cell is None:
            raise CheckError(f"no model of {instance.master}")
        return cell["directions"].get(pin)

    def pin_bits(self, instance, pin):
        if instance.master in self.submodules:
            return [bit_name(bit) for bit in self.submodules[instance.master].bits(pin)]
        bits = len(instance.pins[pin])
        if bits == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(bits - 1, -1, -1)]

    def net_of(self, instance, pin_bit):
        for pin, bits in instance.pins.items():
            for name, net in zip(self.pin_bits(instance, pin), bits):
                if name == pin_bit:
                    return net
        raise CheckError(f"{instance.name} has no pin {pin_bit}")

    def kind(self, instance):
        if instance.master in self.submodules:
            return "block"
        return self.library.kind(instance.master)

    # What drives a net behind buffers and inverters: kind and name, the number of inversions, the last net
    def source(self, net, through_gates=False):
        inversions = 0
        while True:
            if net[0] == "const":
                return ("const", net[1]), inversions, net
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", bit_name(net)), inversions, net
            if driver[0] == "port":
                return ("port", bit_name(driver[1])), inversions, net
            instance, pin = driver
            kind = self.kind(instance)
            if kind == "buffer" or kind == "inverter":
                inversions += kind == "inverter"
                net = self.net_of(instance, "A")
            elif kind == "gate" and through_gates and pin == "GCLK":
                net = self.net_of(instance, "CLK")
            else:
                return ("cell", f"{instance.name}/{pin} ({instance.master})"), inversions, net

    def clock_root(self, net):
        if net not in self.clock_memo:
            self.clock_memo[net] = self.source(net, through_gates=True)[:2]
        return self.clock_memo[net]

    # A pin that must be driven by a port, through a clock gate for a clock; the fault found, if any
    def fault_behind(self, instance, pin, port, what):
        net = self.net_of(instance, pin)
        (kind, name), inversions = self.clock_root(net) if what == "clock" else self.source(net)[:2]
        if kind == "port" and name == port and inversions % 2 == 0:
            return None
        where = f"{name}, inverted" if inversions % 2 else name
        return f"{instance.name}: {what} comes from {kind} {where}, not from {port}"


# One chain from its scan output back to its scan input: segments of ("flop", name) and ("block", name, length)
def trace_chain(netlist, index, blocks):
    module = netlist.module
    start = ("scan_out", index)
    if start not in module.bits("scan_out"):
        raise CheckError(f"{module.name} has no scan_out[{index}]")
    clock = CHAIN_CLOCKS[index]
    segments = []
    inversions = 0
    length = 0
    seen = set()
    net = start
    while True:
        if net in seen:
            raise CheckError(f"chain {index} loops at net {bit_name(net)}")
        seen.add(net)
        (kind, name), steps, net = netlist.source(net)
        inversions += steps
        if kind == "port":
            if name != f"scan_in[{index}]":
                raise CheckError(f"chain {index} starts at port {name}, not at scan_in[{index}]")
            break
        if kind != "cell":
            raise CheckError(f"chain {index} is broken: {kind} {name} after {length} flops from the output")
        instance, pin = netlist.driver[net]
        flavor = netlist.kind(instance)
        if flavor == "scan" and pin == "QN":
            faults = [netlist.fault_behind(instance, "CLK", clock, "clock"),
                      netlist.fault_behind(instance, "SE", "scan_en", "scan enable")]
            segments.append(("flop", instance.name))

            # Count the flop as an inversion, because the scan flops of the kit have only QN
            inversions += 1
            length += 1
            net = netlist.net_of(instance, "SI")
        elif flavor == "block" and pin == f"scan_out[{index}]":
            block = blocks[instance.master][index]
            faults = [netlist.fault_behind(instance, clock, clock, "clock"),
                      netlist.fault_behind(instance, "scan_en", "scan_en", "scan enable")]
            segments.append(("block", instance.name, block["length"]))
            inversions += block["inversions"]
            length += block["length"]
            net = netlist.net_of(instance, f"scan_in[{index}]")
        else:
            raise CheckError(f"chain {index} ends at {name}, which is no scan output")
        for fault in faults:
            if fault:
                raise CheckError(f"chain {index}: {fault}")
    segments.reverse()
    return {"length": length, "inversions": inversions, "segments": segments}


# Both chains of a module, and every scan flop and block on exactly one of them
def trace_module(netlist, blocks):
    chains = [trace_chain(netlist, index, blocks) for index in range(len(CHAIN_CLOCKS))]
    for index, chain in enumerate(chains):
        if chain["length"] == 0:
            raise CheckError(f"chain {index} of {netlist.module.name} holds no flop")
    placed = {}
    for index, chain in enumerate(chains):
        for segment in chain["segments"]:
            placed.setdefault(segment[1], []).append(index)
    for instance in netlist.module.instances:
        flavor = netlist.kind(instance)
        if flavor == "scan" and len(placed.get(instance.name, [])) != 1:
            raise CheckError(f"scan flop {instance.name} is on chains {placed.get(instance.name, [])}")
        if flavor == "block" and placed.get(instance.name, []) != [0, 1]:
            raise CheckError(f"block {instance.name} is on chains {placed.get(instance.name, [])}, not on both")
    return chains


def describe(level, chains):
    for index, chain in enumerate(chains):
        flops = sum(1 for segment in chain["segments"] if segment[0] == "flop")
        blocks = [segment for segment in chain["segments"] if segment[0] == "block"]
        parts = f"{flops} flops" + (f" and {len(blocks)} tiles" if blocks else "")
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        say(f"{level} chain {index} ({CHAIN_CLOCKS[index]}): length {chain['length']} ({parts}), output {polarity}")


def load(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} does not exist")
    started = time.time()
    modules = Parser(path).modules()
    say(f"read {what} {path} in {time.time() - started:.1f} s")
    return modules


# The check was seen to fail on two damaged copies of the tile, which `make scan-shift-fault` makes under
# build/scan_shift/fault. In cut.v the SI pin of cycle_go_q is tied low, and the trace reports chain 0 broken
# 931 flops from the output. In gate.v the SE pin of the core divider's clock gate is tied low, which the trace
# cannot see, and the clk_net flops lose their clock in simulation, so chain 0 gives X at its first bit.
def main():
    parser = argparse.ArgumentParser(description="scan shift check of a routed netlist")
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", type=int, default=300)
    parser.add_argument("--margin", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        # Cells and netlists
        for path in args.cells + args.models + [args.bench]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        library = Library(args.cells + args.models)
        top_name = "lec_" + args.level
        modules = load(args.netlist, f"{args.level} netlist")
        blocks = {}
        submodules = {}
        netlists = []
        if args.level == "cluster":
            if not args.tile_netlist:
                raise CheckError("the cluster needs --tile-netlist")
            tile_modules = load(args.tile_netlist, "tile netlist")
            if "lec_tile" not in tile_modules:
                raise CheckError(f"{args.tile_netlist} holds no lec_tile")
            submodules["lec_tile"] = tile_modules["lec_tile"]
            tile = Netlist(tile_modules["lec_tile"], library, {})
            blocks["lec_tile"] = trace_module(tile, {})
            describe("tile", blocks["lec_tile"])
            netlists.append(tile)
        if top_name not in modules:
            raise CheckError(f"{args.netlist} holds no {top_name}")
        top = Netlist(modules[top_name], library, submodules)
        netlists.append(top)

        # Chains from the netlist
        chains = trace_module(top, blocks)
        describe(args.level, chains)
        if args.level == "cluster":
            for index, chain in enumerate(chains):
                tiles = [segment[1] for segment in chain["segments"] if segment[0] == "block"]
                say(f"cluster chain {index} runs through {' '.join(tiles)}")
                if len(tiles) != 8:
                    raise CheckError(f"cluster chain {index} runs through {len(tiles)} tiles, not 8")

        # Run-time files: threshold variants and the file list
        os.makedirs(args.out, exist_ok=True)
        masters = {instance.master for netlist in netlists for instance in netlist.module.instances}
        masters -= set(submodules)
        masters -= {name for name in masters if name.startswith("fakeram")}
        variants = os.path.join(args.out, "cell_variants.v")
        library.variants(masters, variants)
        files = args.cells + [variants] + args.models
        files += [args.tile_netlist] if args.level == "cluster" else []
        files += [args.netlist, args.bench]
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        # Shift in the simulator
        plusargs = [f"+bits={args.bits}", f"+margin={args.margin}", f"+seed={args.seed}"]
        for index, chain in enumerate(chains):
            plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['inversions'] % 2}"]
        cycles = max(chain["length"] for chain in chains) + args.bits + args.margin
        say(f"{args.level} simulation: {args.bits} bits, {cycles} clocks of 5 ns, log {args.out}/sim.log")
        started = time.time()
        command = [args.simulator, file_list, f"scan_shift_{args.level}_tb"] + plusargs
        results = {index: None for index in range(len(chains))}
        with open(os.path.join(args.out, "sim.log"), "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan shift:"):
                    print(line.rstrip(), flush=True)
                    match = re.match(r"scan shift: chain (\d) (PASS|FAIL)", line)
                    if match:
                        results[int(match.group(1))] = match.group(2)
            status = process.wait()
        elapsed = time.time() - started
        say(f"{args.level} simulation took {elapsed:.1f} s, exit {status}")
        if status != 0 or any(result != "PASS" for result in results.values()):
            missing = [str(index) for index, result in results.items() if result is None]
            if missing:
                say(f"no result for chain {', '.join(missing)}")
            say(f"{args.level} FAIL")
            return 1
        say(f"{args.level} PASS")
        return 0
    except (CheckError, OSError) as error:
        say(f"{error}")
        say(f"{args.level} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
