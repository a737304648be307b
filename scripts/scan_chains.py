#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan output back to its scan input.

Usage:
  scan_chains.py trace --out DIR NETLIST [PARTITION_NETLIST...]
  scan_chains.py break [--swap-chains A B] [--stop-shift CHAIN] NETLIST OUTPUT
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def tokens_of(path):
    with open(path) as netlist:
        text = COMMENT.sub(" ", netlist.read())
    return TOKEN.findall(text)


def parse_constant(token):
    width, value = token.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "").lower()
    bits = ""
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit[base]
            else:
                bits += format(int(digit, 16), "0%db" % per_digit[base])
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [("const", bit) for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        while self.peek() is not None:
            if self.take() == "module":
                yield self.module()

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        declared_range = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if declared_range:
                module.ranges[name] = declared_range
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take("{")
                    repeated = self.expression(module)
                    self.take("}")
                    bits += repeated * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return parse_constant(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [(token, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(token, first)]
        return module.bits(token)

    def assignment(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            for lhs, rhs in zip(target, source):
                module.drivers[lhs].append(("assign", rhs))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_modules(paths):
    """Every module of the netlists, and the name of the first, which is the design's top."""
    modules = {}
    for path in paths:
        for module in Parser(tokens_of(path)).modules():
            modules[module.name] = module
    for module in modules.values():
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    module.drivers[bit].append(("port", bit))
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if is_output(modules, cell, pin):
                    for position, net in enumerate(nets):
                        module.drivers[net].append(("pin", name, pin, position))
    return modules, next(iter(modules))


def is_output(modules, cell, pin):
    if cell in modules:
        return modules[cell].directions.get(pin) == "output"
    return "ASAP7" in cell and pin in CELL_OUTPUTS


def bit_name(net):
    if isinstance(net, tuple) and net[0] == "const":
        return "1'b" + net[1]
    if isinstance(net, tuple):
        return f"{net[0]}[{net[1]}]"
    return net


def verilog_name(net):
    """A net as netlist text, with the space that ends an escaped name."""
    if isinstance(net, tuple) and net[0] != "const" and net[0].startswith("\\"):
        return f"{net[0]} [{net[1]}]"
    name = bit_name(net)
    return name + " " if name.startswith("\\") else name


def pin_bit(modules, cell, pin, position):
    """Index within a partition's bus port of the bit at a position of a connection list."""
    return modules[cell].bits(pin)[position]


class Chain:
    def __init__(self, scan_out):
        self.scan_out = scan_out
        self.scan_in = None
        self.length = 0
        self.inverting = False
        self.clocks = set()
        self.flops = []
        self.problem = None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.clock_cache = {}

    def driver(self, module, net):
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"{bit_name(net)} has {len(drivers)} drivers"
        return drivers[0], None

    def clock_port(self, module, net):
        """Port that clocks a flop pin, through buffers, inverters and clock gates."""
        start = net
        if (module.name, start) in self.clock_cache:
            return self.clock_cache[(module.name, start)]
        port = None
        for _ in range(1000):
            driver, problem = self.driver(module, net)
            if problem:
                break
            if driver[0] == "port":
                port = bit_name(driver[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, pins = module.instances[driver[1]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                break
        self.clock_cache[(module.name, start)] = port
        return port

    def chains_of(self, module_name):
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        if module.directions.get("scan_out") != "output" or "scan_out" not in module.ranges:
            raise SystemExit(f"{module_name} has no scan_out bus")
        chains = {}
        for net in module.bits("scan_out"):
            chains[net[1]] = self.trace(module, net)
        self.chains[module_name] = chains
        return chains

    def trace(self, module, net):
        chain = Chain(net[1])
        seen = set()
        while True:
            if net in seen:
                chain.problem = f"loop at {bit_name(net)}"
                return chain
            seen.add(net)
            driver, problem = self.driver(module, net)
            if problem:
                chain.problem = problem
                return chain
            if driver[0] == "port":
                port, index = driver[1] if isinstance(driver[1], tuple) else (driver[1], None)
                if port != "scan_in":
                    chain.problem = f"reaches input {bit_name(driver[1])}"
                    return chain
                chain.scan_in = index
                if index != chain.scan_out:
                    chain.problem = f"reaches scan_in[{index}]"
                return chain
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            cell, pins = module.instances[name]
            if BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                chain.inverting = not chain.inverting
                net = pins["A"][0]
            elif SCAN_FLOP.match(cell):
                chain.length += 1
                chain.inverting = not chain.inverting
                chain.flops.append(name)
                chain.clocks.add(self.clock_port(module, pins["CLK"][0]))
                net = pins["SI"][0]
            elif cell in self.modules and pin == "scan_out":
                inner = self.chains_of(cell)[pin_bit(self.modules, cell, pin, driver[3])[1]]
                if inner.problem:
                    chain.problem = f"{name}: scan_out[{inner.scan_out}] {inner.problem}"
                    return chain
                chain.length += inner.length
                chain.inverting ^= inner.inverting
                chain.flops += [f"{name}/{flop}" for flop in inner.flops]
                for clock in inner.clocks:
                    outer = self.clock_port(module, pins[clock][0]) if clock in pins else None
                    chain.clocks.add(outer)
                net = pins["scan_in"][self.modules[cell].bits("scan_in").index(("scan_in", inner.scan_in))]
            else:
                chain.problem = f"runs into {cell} {name} pin {pin}"
                return chain

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        count = 0
        for cell, _ in module.instances.values():
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(cell)
        return count


def write_bench_files(out, module, chains, clocks):
    count = len(chains)
    order = sorted(chains)
    with open(f"{out}/scan_chains.svh", "w") as params:
        params.write(f'localparam string LEVEL = "{module.name}";\n')
        params.write(f"localparam int CHAINS = {count};\n")
        params.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(chains[k].length) for k in order))
        params.write("localparam bit INVERTING [CHAINS] = '{%s};\n"
                     % ", ".join(str(int(chains[k].inverting)) for k in order))
        params.write("localparam bit TRACED [CHAINS] = '{%s};\n"
                     % ", ".join(str(int(chains[k].problem is None)) for k in order))

    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in clocks:
            signal = "clock"
        elif port in ("scan_en", "test_mode"):
            signal = "1'b1"
        elif port in ("scan_in", "scan_out"):
            signal = port
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{port}({signal})")
    with open(f"{out}/scan_dut.svh", "w") as dut:
        dut.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def trace_command(arguments):
    modules, top = read_modules(arguments.netlists)
    tracer = Tracer(modules)
    chains = tracer.chains_of(top)
    module = modules[top]
    clocks = {clock for chain in chains.values() for clock in chain.clocks if clock}

    print(f"{'chain':>5} {'scan_in':>7} {'length':>7} {'inverting':>9}  clock")
    for index in sorted(chains):
        chain = chains[index]
        scan_in = "-" if chain.scan_in is None else str(chain.scan_in)
        clock = ",".join(sorted(str(clock) for clock in chain.clocks)) or "-"
        line = f"{index:>5} {scan_in:>7} {chain.length:>7} {'yes' if chain.inverting else 'no':>9}  {clock}"
        if chain.problem:
            line += f"  BROKEN: {chain.problem}"
        elif len(chain.clocks) != 1 or None in chain.clocks:
            line += "  BROKEN: flops on more than one clock or on none"
            chain.problem = "clocks"
        print(line)

    total = tracer.scan_flops(top)
    stitched = [flop for chain in chains.values() for flop in chain.flops]
    repeated = len(stitched) - len(set(stitched))
    print(f"scan flops: {total}, on chains: {len(stitched)}, on more than one chain: {repeated}")

    with open(f"{arguments.out}/chains.txt", "w") as listing:
        for index in sorted(chains):
            for flop in reversed(chains[index].flops):
                listing.write(f"{index} {flop}\n")
    write_bench_files(arguments.out, module, chains, clocks)

    if total != len(stitched) or repeated:
        print("scan trace: flops off the chains or on two of them")
        return 1
    return 0


def break_command(arguments):
    """Copy of a netlist with its chains broken on purpose: two chains that swap their tails at their middle
    flops, or a middle flop whose scan enable is tied low."""
    modules, top = read_modules([arguments.netlist])
    module = modules[top]
    chains = Tracer(modules).chains_of(top)

    def middle(index):
        chain = chains[index]
        return chain.flops[chain.length // 2]

    edits = []
    if arguments.swap_chains:
        flops = [middle(index) for index in arguments.swap_chains]
        nets = [module.instances[flop][1]["SI"][0] for flop in flops]
        edits += [(flops[0], "SI", nets[1]), (flops[1], "SI", nets[0])]
    if arguments.stop_shift is not None:
        edits.append((middle(arguments.stop_shift), "SE", ("const", "0")))

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    for flop, pin, net in edits:
        cell = module.instances[flop][0]
        start = re.search(rf"\b{cell}\s+{re.escape(flop)}\s*\(", text).start()
        end = text.index(";", start)
        statement = text[start:end]
        connection = re.search(rf"\.{pin}\(\s*([^)]*?)\s*\)", statement)
        statement = statement[:connection.start(1)] + verilog_name(net) + statement[connection.end(1):]
        text = text[:start] + statement + text[end:]
        print(f"{flop}: {pin} now {bit_name(net)}")
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--out", required=True)
    trace.add_argument("netlists", nargs="+")
    mutate = commands.add_parser("break")
    mutate.add_argument("--swap-chains", nargs=2, type=int)
    mutate.add_argument("--stop-shift", type=int)
    mutate.add_argument("netlist")
    mutate.add_argument("output")
    arguments = parser.parse_args()
    return trace_command(arguments) if arguments.command == "trace" else break_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
