#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[(\d+)(?::(\d+))?\]")

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.pins = {}
        self.aliases = defaultdict(list)
        self.loads = defaultdict(list)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise SyntaxError(f"expected {expected!r}, found {item!r}")
        self.position += 1
        return item

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()
                    if bits:
                        module.widths[name] = bits
                    if item != "wire":
                        module.directions[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.aliases[right].append(left)
            else:
                self.instance(module, item)

    def instance(self, module, cell):
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                else:
                    bits += self.expression(module)
            self.take("}")
            return bits
        item = self.take()
        if "'" in item:
            width, value = item.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0].lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]
        bits = self.range()
        if bits is None and item in module.widths:
            bits = module.widths[item]
        if bits is None:
            return [item]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{item}[{bit}]" for bit in range(high, low + step, step)]


def pin_names(modules, cell, pin, count):
    if count == 1 and (cell not in modules or pin not in modules[cell].widths):
        return [pin]
    if cell in modules:
        high, low = modules[cell].widths[pin]
    else:
        high, low = count - 1, 0
    step = -1 if high >= low else 1
    return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]


def connect(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            flat = {}
            for pin, bits in pins.items():
                for bit_pin, net in zip(pin_names(modules, cell, pin, len(bits)), bits):
                    flat[bit_pin] = net
                    module.loads[net].append((name, bit_pin))
            module.pins[name] = flat


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.summaries = {}

    def sinks(self, module, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.match(rf"^{self.scan_out}\[(\d+)\]$", net)
            if port and module.directions.get(self.scan_out) == "output":
                found.append(("port", int(port.group(1)), inverted))
            for alias in module.aliases.get(net, []):
                pending.append((alias, inverted))
            for name, pin in module.loads.get(net, []):
                cell = module.instances[name][0]
                pins = module.pins[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("latch", name, inverted))
                elif cell in self.modules and re.match(rf"^{self.scan_in}\[\d+\]$", pin):
                    found.append(("block", (name, pin), inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), not inverted))
        return found

    def summary(self, name):
        if name not in self.summaries:
            self.summaries[name] = self.trace_module(self.modules[name])
        return self.summaries[name]

    def trace_module(self, module):
        if self.scan_in not in module.widths:
            raise ChainError(f"{module.name} has no {self.scan_in} bus")
        for cell in sorted({cell for cell, _ in module.instances.values() if cell in self.modules}):
            self.summary(cell)

        high, low = module.widths[self.scan_in]
        chains = {}
        errors = []
        owner = {}
        entered = {}
        for index in range(min(high, low), max(high, low) + 1):
            try:
                chains[index] = self.trace_chain(module, index, owner, entered)
            except ChainError as error:
                errors.append(f"{module.name} chain {index}: {error}")

        flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
        orphans = [name for name in flops if name not in owner]
        if orphans:
            errors.append(f"{module.name}: {len(orphans)} scan registers on no chain, first {orphans[0]}")
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                for pin in module.pins[name]:
                    if re.match(rf"^{self.scan_in}\[\d+\]$", pin) and (name, pin) not in entered:
                        errors.append(f"{module.name}: {name}/{pin} is on no chain")
        for port, pattern in (("scan_en", SCAN_FLOP), ("test_mode", CLOCK_GATE)):
            reached = self.fanout(module, port)
            loose = [name for name, (cell, _) in module.instances.items()
                     if (pattern.match(cell) and (name, "SE") not in reached)
                     or (cell in self.modules and (name, port) not in reached)]
            if loose:
                errors.append(f"{module.name}: {port} does not reach {len(loose)} cells, first {loose[0]}")
        if errors:
            raise ChainError("\n".join(errors))
        return chains

    # pins that a port reaches through buffers alone
    def fanout(self, module, port):
        reached = set()
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending += module.aliases.get(net, [])
            for name, pin in module.loads.get(net, []):
                reached.add((name, pin))
                if BUFFER.match(module.instances[name][0]) and pin == "A":
                    pending.append(module.pins[name].get("Y"))
        return reached

    def trace_chain(self, module, index, owner, entered):
        net = f"{self.scan_in}[{index}]"
        chain = {"length": 0, "latches": 0, "inversions": 0, "inverted": False,
                 "first": None, "last": None}
        inverted = False
        while True:
            found = self.sinks(module, net, inverted)
            if not found:
                raise ChainError(f"net {net} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"net {net} forks to {len(found)} scan inputs ({names})")
            kind, target, inverted = found[0]
            if kind == "port":
                if target != index:
                    raise ChainError(f"ends at {self.scan_out}[{target}]")
                chain["inverted"] = inverted
                return chain
            if kind == "block":
                name, pin = target
                if (name, pin) in entered:
                    raise ChainError(f"enters {name}/{pin} twice")
                entered[(name, pin)] = index
                cell = module.instances[name][0]
                inner = self.summary(cell)[index_of(pin)]
                chain["length"] += inner["length"]
                chain["latches"] += inner["latches"]
                chain["inversions"] += inner["inversions"]
                inverted ^= inner["inverted"]
                chain["first"] = chain["first"] or f"{name}/{inner['first']}"
                chain["last"] = f"{name}/{inner['last']}"
                net = module.pins[name].get(f"{self.scan_out}[{index_of(pin)}]")
            elif kind == "flop":
                if target in owner:
                    raise ChainError(f"meets {target} again, which is on chain {owner[target]}")
                owner[target] = index
                chain["length"] += 1
                chain["inversions"] += 1
                inverted = not inverted
                chain["first"] = chain["first"] or target
                chain["last"] = target
                net = module.pins[target].get("QN")
            else:
                if target in owner:
                    raise ChainError(f"meets {target} again")
                owner[target] = index
                chain["latches"] += 1
                net = module.pins[target].get("Q")
            if net is None:
                raise ChainError(f"{target} has an open scan output")


def index_of(pin):
    return int(RANGE.search(pin).group(1))


def write_harness(module, path):
    passed = ("clk", "fclk", "scan_in", "scan_out")
    ports = []
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = module.widths.get(port)
        span = f"[{width[0]}:{width[1]}] " if width else ""
        if port in passed:
            ports.append(f"{direction} {span}{port}")
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    with open(path, "w") as out:
        out.write(f"module shift_harness ({', '.join(ports)});\n")
        out.write(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + ");\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        modules.update(Parser(open(path).read()).modules())
    connect(modules)

    cells = set()
    for module in modules.values():
        for cell, pins in module.instances.values():
            if cell not in modules:
                cells.add(cell)
    with open(args.cells, "w") as out:
        out.write("\n".join(sorted(cells)) + "\n")

    tracer = Tracer(modules, "scan_in", "scan_out")
    try:
        chains = tracer.summary(args.top)
    except ChainError as error:
        for line in str(error).splitlines():
            print(f"FAIL trace {line}")
        sys.exit(1)

    for name, summary in tracer.summaries.items():
        print(f"{name}:")
        print(f"{'chain':>5} {'length':>7} {'latches':>7} {'inversions':>10} {'scan_out':>8}  first / last register")
        for index, chain in sorted(summary.items()):
            polarity = "inverted" if chain["inverted"] else "true"
            print(f"{index:>5} {chain['length']:>7} {chain['latches']:>7} {chain['inversions']:>10} {polarity:>8}  "
                  f"{chain['first']} / {chain['last']}")
        print(f"{'all':>5} {sum(chain['length'] for chain in summary.values()):>7}")

    write_harness(modules[args.top], args.harness)
    with open(args.chains, "w") as out:
        for index, chain in sorted(chains.items()):
            out.write(f"{index} {chain['length']} {int(chain['inverted'])}\n")


if __name__ == "__main__":
    main()
