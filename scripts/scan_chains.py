#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan input to its scan output.

Every flip-flop of every module must lie on a chain, but for the reset
synchronizers' flops that --reset-sync names (a pattern of instance names
and the number of flops it must match in the design), and every chain's own
flops must share one clock port, traced back through buffers, inverters
and clock gates. With --max-length no chain may hold more flops.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.drivers = None
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# parsing

def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if not re.search("[xXzZ]", digits) else 0
    width = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def expression(module, words, at):
    """Bits of the expression at words[at], most significant first, and where it ends."""
    word = words[at]
    if word == "{":
        bits = []
        at += 1
        while words[at] != "}":
            part, at = expression(module, words, at)
            bits += part
            if words[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in word:
        return constant_bits(word), at + 1
    name = word[1:] if word.startswith("\\") else word
    if at + 1 < len(words) and words[at + 1] == "[":
        if words[at + 3] == ":":
            msb, lsb = int(words[at + 2]), int(words[at + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], at + 6
        return [f"{name}[{words[at + 2]}]"], at + 4
    return module.bits(name), at + 1


def declaration(module, words):
    at = 1
    span = None
    if words[at] == "[":
        span = (int(words[at + 1]), int(words[at + 3]))
        at += 5
    for word in words[at:]:
        if word == ",":
            continue
        name = word[1:] if word.startswith("\\") else word
        if span:
            module.ranges[name] = span
        if words[0] == "input":
            module.inputs.extend(module.bits(name))


def instance(module, words):
    cell, name = words[0], words[1].lstrip("\\")
    at = 2
    if words[at] == "#":
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(words[at], 0)
            at += 1
            if depth == 0 and words[at - 1] == ")":
                break
        name = words[at].lstrip("\\")
        at += 1
    connections = {}
    at += 1
    while words[at] != ")":
        if words[at] == ".":
            pin = words[at + 1]
            if words[at + 3] == ")":
                bits, at = [], at + 4
            else:
                bits, at = expression(module, words, at + 3)
                at += 1
            connections[pin] = bits
        else:
            at += 1
    module.cells[name] = cell
    module.pins[name] = connections


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for words in statements(text):
            if not words:
                continue
            if words[0] == "module":
                module = Module(words[1].lstrip("\\"))
                modules[module.name] = module
            elif words[0] == "endmodule":
                module = None
            elif module is None:
                continue
            elif words[0] in ("input", "output", "inout", "wire"):
                declaration(module, words)
            elif words[0] == "assign":
                equals = words.index("=")
                left, _ = expression(module, words, 1)
                right, _ = expression(module, words, equals + 1)
                for target, source in zip(left, right):
                    module.assigns.setdefault(source, []).append(target)
            else:
                instance(module, words)
    return modules


# connectivity
# A hierarchical instance's bus pins are joined bit by bit with the
# submodule's own port ranges, which may come from another file.

def connect(modules):
    for module in modules.values():
        for name, cell in module.cells.items():
            sub = modules.get(cell)
            pins = {}
            for pin, bits in module.pins[name].items():
                if sub:
                    port_bits = sub.bits(pin)
                else:
                    port_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if bits and len(bits) != len(port_bits):
                    raise ChainError(f"{module.name}: {name}/{pin} has {len(bits)} bits for {len(port_bits)}")
                for port_bit, net in zip(port_bits, bits):
                    pins[port_bit] = net
                    module.loads.setdefault(net, []).append((name, port_bit))
            module.pins[name] = pins


def leaf(cell):
    return FLAVOUR.sub("", cell)


# tracing

def reach(modules, module, net, inverted):
    """Chain steps reachable from net through buffers and inverters."""
    found = []
    outputs = set(module.bits("scan_out"))
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("out", net, inverted))
        for target in module.assigns.get(net, []):
            pending.append((target, inverted))
        for name, pin in module.loads.get(net, []):
            cell = module.cells[name]
            if cell in modules:
                if pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverted))
                continue
            kind = leaf(cell)
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", name, inverted))
            elif BUFFER.match(kind) and pin == "A" and "Y" in module.pins[name]:
                pending.append((module.pins[name]["Y"], inverted))
            elif INVERTER.match(kind) and pin == "A" and "Y" in module.pins[name]:
                pending.append((module.pins[name]["Y"], not inverted))
    return found


def clock_root(module, net):
    """The port at the root of a clock net, through buffers, inverters and clock gates."""
    if module.drivers is None:
        module.drivers = {}
        for name, cell in module.cells.items():
            kind = leaf(cell)
            pins = module.pins.get(name, {})
            if (BUFFER.match(kind) or INVERTER.match(kind)) and "Y" in pins and "A" in pins:
                module.drivers[pins["Y"]] = pins["A"]
            elif CLOCK_GATE.match(kind) and "GCLK" in pins and "CLK" in pins:
                module.drivers[pins["GCLK"]] = pins["CLK"]
        for source, targets in module.assigns.items():
            for target in targets:
                module.drivers.setdefault(target, source)
    inputs = set(module.inputs)
    seen = set()
    while net not in inputs:
        if net in seen or net not in module.drivers:
            return f"unclocked ({net})"
        seen.add(net)
        net = module.drivers[net]
    return net


def trace(modules, module, start, known):
    """(end bit, flops, inverted, flops by instance, flops of this module) of the chain from start."""
    net, inverted, length = start, False, 0
    parts = []
    flops = []
    last = None
    while True:
        found = reach(modules, module, net, inverted)
        where = f"after {length} flops, at {last}" if last else "at its scan input"
        if not found:
            raise ChainError(f"{module.name} {start}: the chain stops {where}, on net {net}")
        if len(found) > 1:
            raise ChainError(f"{module.name} {start}: the chain forks {where}, on net {net}, into "
                             + ", ".join(str(step[1]) for step in found))
        kind, step, inverted = found[0]
        if kind == "out":
            return step, length, inverted, parts, flops
        if kind == "flop":
            if step in flops:
                raise ChainError(f"{module.name} {start}: the chain loops back to {step}")
            flops.append(step)
            last = step
            length += 1
            inverted = not inverted
            net = module.pins[step].get("QN")
            if net is None:
                raise ChainError(f"{module.name} {start}: {step} has no QN net")
        else:
            name, pin = step
            sub = modules[module.cells[name]]
            end, sub_length, sub_inverted = known[sub.name][pin]
            parts.append((name, sub_length))
            last = f"{name}/{end}"
            length += sub_length
            inverted ^= sub_inverted
            net = module.pins[name].get(end)
            if net is None:
                raise ChainError(f"{module.name} {start}: {name}/{end} is not connected")


class Rules:
    """What every module's flops must meet, and the reset synchronizers' flops found."""

    def __init__(self, reset_sync, reset_count, max_length):
        self.reset_sync = re.compile(reset_sync) if reset_sync else None
        self.reset_count = reset_count
        self.max_length = max_length
        self.reset_flops = []


def chains(modules, top, known, report, rules):
    module = modules[top]
    for cell in sorted({module.cells[name] for name in module.cells if module.cells[name] in modules}):
        if cell not in known:
            chains(modules, cell, known, False, rules)
    found = {}
    chained = set()
    for start in sorted(module.bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        end, length, inverted, parts, flops = trace(modules, module, start, known)
        if end != start.replace("scan_in", "scan_out"):
            raise ChainError(f"{module.name} {start}: the chain ends at {end}")
        if rules.max_length is not None and length > rules.max_length:
            raise ChainError(f"{module.name} {start}: {length} flops, more than {rules.max_length}")
        roots = sorted({clock_root(module, module.pins[flop].get("CLK")) for flop in flops})
        if len(roots) > 1:
            raise ChainError(f"{module.name} {start}: the chain's flops have {len(roots)} clocks, {', '.join(roots)}")
        found[start] = (end, length, inverted)
        chained.update(flops)
        if report:
            inside = "".join(f", {count} in {name}" for name, count in parts)
            clock = f", clock {roots[0]}" if roots else ""
            print(f"chain {start[8:-1]}: {length} flops{inside}, {'inverting' if inverted else 'not inverting'}{clock}")
    all_flops = [name for name, cell in module.cells.items() if FLOP.match(leaf(cell))]
    scan_flops = [name for name in all_flops if SCAN_FLOP.match(leaf(module.cells[name]))]
    reset_flops = [name for name in all_flops if rules.reset_sync and rules.reset_sync.search(name)]
    rules.reset_flops += [f"{module.name}/{name}" for name in reset_flops]
    unchained = sorted(set(all_flops) - chained - set(reset_flops))
    if report:
        print(f"{module.name}: {len(found)} chains, {len(chained)} of {len(scan_flops)} own scan flops on them; "
              f"{len(all_flops)} own flip-flops, {len(reset_flops)} of them in reset synchronizers")
    if unchained:
        listed = ", ".join(unchained[:20]) + (f" and {len(unchained) - 20} more" if len(unchained) > 20 else "")
        raise ChainError(f"{module.name}: {len(unchained)} flip-flops are on no chain: {listed}")
    known[top] = found
    return found


def write_facts(path, found):
    starts = sorted(found, key=lambda bit: int(bit[8:-1]))
    lengths = ", ".join(str(found[start][1]) for start in starts)
    inverted = ", ".join(str(int(found[start][2])) for start in starts)
    with open(path, "w") as stream:
        stream.write(f"localparam int CHAINS = {len(starts)};\n")
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--facts", required=True, help="SystemVerilog include written with the chains' lengths")
    parser.add_argument("--reset-sync", nargs=2, metavar=("PATTERN", "COUNT"),
                        help="instance names of the reset synchronizers' flops, which stay off the chains, and their number")
    parser.add_argument("--max-length", type=int, help="most flops a chain may hold")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    pattern, count = args.reset_sync if args.reset_sync else (None, "0")
    rules = Rules(pattern, int(count), args.max_length)
    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"FAIL: no module {args.top} in {' '.join(args.netlists)}")
    try:
        connect(modules)
        found = chains(modules, args.top, {}, True, rules)
        if len(rules.reset_flops) != rules.reset_count:
            raise ChainError(f"{len(rules.reset_flops)} flops in reset synchronizers, "
                             f"where {rules.reset_count} were named: {', '.join(rules.reset_flops) or 'none'}")
    except ChainError as error:
        sys.exit(f"FAIL: {error}")
    if not found:
        sys.exit(f"FAIL: {args.top} has no scan_in port")
    write_facts(args.facts, found)


if __name__ == "__main__":
    main()
