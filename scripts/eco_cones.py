#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, as database edits.

Both synthesized netlists of the top are read and flattened. Every register
under the given prefixes whose next-state function differs between them, or
that only the new netlist has, is listed, and the new netlist's cones of
those registers are written as a Tcl script of edits for the routed
database. Register and port names match between the netlists and the
database; gate and net names don't, so the next-state functions are compared
by simulating both cones on the same random values of the registers and
ports that feed them. Simulation can miss a difference, never invent one,
and the sign-off command's equivalence check proves the result.
"""

import argparse
import gzip
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class Netlist:
    def __init__(self, path):
        self.modules = {}
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            self.modules[match.group(1)] = self.parse_module(match.group(2), match.group(3))

    @staticmethod
    def parse_module(port_text, body):
        ports = [name.strip() for name in port_text.split(",") if name.strip()]
        widths = {}
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "wire", "inout"):
                found = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in found.group(5).split(","):
                    name = name.strip()
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        widths[name] = (high, low, found.group(1))
                    else:
                        widths[name] = (None, None, found.group(1))
                continue
            if head == "assign":
                raise ValueError(f"assign statements are not handled: {statement[:80]}")
            match = STATEMENT.match(statement)
            if not match:
                continue
            master, name, pins = match.groups()
            name = name[1:] if name.startswith("\\") else name
            cells.append((master, name.strip(), {pin: expr for pin, expr in CONNECTION.findall(pins)}))
        return {"ports": ports, "widths": widths, "cells": cells}


def bits(expr, widths):
    """The single-bit nets of a connection, most significant first."""
    expr = expr.strip()
    if expr.startswith("{"):
        return [bit for part in split_concat(expr[1:-1]) for bit in bits(part, widths)]
    constant = re.match(r"(\d+)'([hbd])([0-9a-fA-FxXzZ_]+)$", expr)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, {"h": 16, "b": 2, "d": 10}[base])
        return [f"CONST:{(value >> index) & 1}" for index in reversed(range(width))]
    if expr.startswith("\\"):
        expr = expr[1:].strip()
    select = re.match(r"(.+?)\s*\[(\d+)\]$", expr)
    if select:
        return [f"{select.group(1).strip()}[{select.group(2)}]"]
    high, low, _ = widths.get(expr, (None, None, None))
    if high is None:
        return [expr]
    step = -1 if high >= low else 1
    return [f"{expr}[{index}]" for index in range(high, low + step, step)]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def flatten(netlist, top):
    """Leaf cells with hierarchical names, and the top's port nets."""
    cells = []

    def walk(module_name, prefix, port_map):
        module = netlist.modules[module_name]
        widths = module["widths"]

        def net(bit):
            if bit.startswith("CONST:"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for master, name, pins in module["cells"]:
            if master in netlist.modules:
                child = netlist.modules[master]
                mapping = {}
                for pin, expr in pins.items():
                    inner = bits(pin, child["widths"])
                    outer = [net(bit) for bit in bits(expr, widths)]
                    if len(inner) != len(outer):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(inner)} bits against {len(outer)}")
                    mapping.update(zip(inner, outer))
                walk(master, f"{prefix}{name}/", mapping)
                continue
            connected = {}
            for pin, expr in pins.items():
                nets = [net(bit) for bit in bits(expr, widths)]
                connected[pin] = nets[0] if len(nets) == 1 else nets
            cells.append((master, prefix + name, connected))

    top_module = netlist.modules[top]
    walk(top, "", {})
    ports = {}
    for port in top_module["ports"]:
        high, low, direction = top_module["widths"][port]
        for bit in bits(port, top_module["widths"]):
            ports[bit] = direction
    return cells, ports


class Design:
    def __init__(self, path, top):
        cells, self.ports = flatten(Netlist(path), top)
        self.cells = {name: (master, pins) for master, name, pins in cells}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if isinstance(net, list):
                    if CELL.search(master):
                        raise ValueError(f"{name}.{pin} is a bus on a kit cell")
                    for index, bit in enumerate(net):
                        self.driver.setdefault(bit, (name, f"{pin}[{len(net) - 1 - index}]"))
                elif self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUTS or not CELL.search(master)

    def rename(self, renames):
        """Registers renamed, with the nets they drive."""
        for before, after in renames.items():
            self.cells[after] = self.cells.pop(before)
        for net, (name, pin) in list(self.driver.items()):
            if name in renames:
                self.driver[net] = (renames[name], pin)

    def registers(self, prefixes):
        return sorted(name for name, (master, _) in self.cells.items()
                      if SEQUENTIAL.match(master) and name.startswith(tuple(prefixes)))

    def value(self, net, functions, width):
        """The net's values over the random patterns, as the bits of an integer."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("CONST:"):
            result = (1 << width) - 1 if net.endswith("1") else 0
        elif (net in self.ports and self.ports[net] == "input") or net not in self.driver:
            if net not in self.ports:
                raise ValueError(f"net {net} has no driver")
            result = leaf_value(f"PORT:{net}", width)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master) or not CELL.search(master):
                result = leaf_value(f"LEAF:{name}:{pin}", width)
            else:
                if (master, pin) not in functions:
                    raise ValueError(f"no Liberty function for {master} {pin}")
                inputs = {p: self.value(n, functions, width) for p, n in pins.items()
                          if not self.is_output(master, p)}
                result = evaluate(functions[(master, pin)], inputs, width)
        self.memo[net] = result
        return result

    def support(self, net):
        """Registers, macros and ports that a net depends on."""
        key = ("support", net)
        if key in self.memo:
            return self.memo[key]
        if net.startswith("CONST:"):
            result = frozenset()
        elif net in self.ports and self.ports[net] == "input" or net not in self.driver:
            result = frozenset([f"PORT:{net}"])
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master) or not CELL.search(master):
                result = frozenset([f"{name}:{pin}"])
            else:
                result = frozenset().union(*[self.support(n) for p, n in pins.items() if not self.is_output(master, p)])
        self.memo[key] = result
        return result

    def cone(self, net, found):
        """Combinational cells that drive a net, into found, in drive order."""
        if net.startswith("CONST:") or net in self.ports or net not in self.driver:
            return
        name, _ = self.driver[net]
        master, pins = self.cells[name]
        if SEQUENTIAL.match(master) or not CELL.search(master) or name in found:
            return
        for pin, input_net in sorted(pins.items()):
            if not self.is_output(master, pin):
                self.cone(input_net, found)
        found[name] = True


def leaf_value(name, width):
    return random.Random(name).getrandbits(width)


def liberty_functions(paths):
    """Output functions of every cell, by cell and pin."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def evaluate(function, inputs, width):
    """A Liberty function over bit-parallel input values."""
    mask = (1 << width) - 1
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ~primary() & mask
        if token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
        elif token in ("0", "1"):
            result = mask if token == "1" else 0
        elif token in inputs:
            result = inputs[token]
        else:
            raise ValueError(f"function {function} names {token}")
        while peek() == "'":
            take()
            result = ~result & mask
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result &= primary()
        return result

    def exclusive():
        result = term()
        while peek() == "^":
            take()
            result ^= term()
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result |= exclusive()
        return result

    value = expression()
    if position != len(tokens):
        raise ValueError(f"could not read function {function}")
    return value


def data_pins(master, pins):
    return sorted(pin for pin in pins if not Design.is_output(master, pin) and pin != "CLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--prefix", action="append", required=True, help="register names the change may touch")
    parser.add_argument("--released", required=True, help="netlist of the released routed layout")
    parser.add_argument("--critical", action="append", help="the sign-off command's setup report of the released layout")
    parser.add_argument("--critical-slack", type=float, default=0.06, help="ns")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--cell-prefix", default="eco_cell_", help="name of the new gates, before their number")
    parser.add_argument("--support", action="store_true",
                        help="also tell cones and cuts apart by the registers and ports they depend on")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    old = Design(args.old, args.top)
    new = Design(args.new, args.top)
    old_registers = set(old.registers(args.prefix))
    new_registers = new.registers(args.prefix)

    # Synthesis names a register after its kind ($_SDFF_PP0_ with a
    # synchronous reset, $_DFF_P_ without), so a register that loses or
    # gains its reset comes out under another name. It keeps the released
    # one, which the database holds.
    def base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    gone = {}
    for name in old_registers - set(new_registers):
        gone.setdefault(base(name), []).append(name)
    renames = {}
    for name in sorted(set(new_registers) - old_registers):
        candidates = gone.get(base(name), [])
        if len(candidates) == 1:
            renames[name] = candidates[0]
    if renames:
        new.rename(renames)
        new_registers = new.registers(args.prefix)
        print(f"ECO CONES: {len(renames)} registers keep their released names under a new kind")
    removed = sorted(old_registers - set(new_registers))
    if removed:
        print(f"ECO CONES FAIL: registers removed by the change are not handled: {removed}")
        return 1

    functions = liberty_functions(args.liberty)
    changed, added = [], []
    for name in new_registers:
        master, pins = new.cells[name]
        if name not in old_registers:
            added.append(name)
            continue
        old_master, old_pins = old.cells[name]
        if data_pins(old_master, old_pins) != data_pins(master, pins):
            changed.append(name)
            continue
        before = [old.value(old_pins[pin], functions, args.patterns) for pin in data_pins(old_master, old_pins)]
        after = [new.value(pins[pin], functions, args.patterns) for pin in data_pins(master, pins)]
        # A new input that random values seldom select (a register read at
        # one address, say) changes the cone's support, if not its values.
        if args.support:
            support_before = [old.support(old_pins[pin]) for pin in data_pins(old_master, old_pins)]
            support_after = [new.support(pins[pin]) for pin in data_pins(master, pins)]
        if before != after or (args.support and support_before != support_after):
            changed.append(name)
    if not changed and not added:
        print("ECO CONES FAIL: the change touches no register under the prefixes")
        return 1

    # The new cones are cut wherever a net of the new netlist carries the
    # same function as a net of the released layout's own netlist: that net
    # is used as it is, and only the cells in front of such cuts are built.
    # The layout's nets are found by their values over the random patterns
    # and the registers and ports they depend on, and never by the
    # synthesized netlist's names, which the layout's
    # repairs may have given to other functions. Several with one value are
    # all offered, and the edits take the first that the database has.
    # Nets of the released layout's critical paths take no new load: the
    # sign-off command's report of the slowest paths names their cells, and
    # where such a path has less slack than --critical-slack, the new cones
    # copy its gates instead of hanging on them.
    critical = set()
    for report in args.critical or []:
        block = []
        with open(report) as stream:
            for line in stream:
                if line.startswith("Startpoint:"):
                    block = []
                found_pin = re.search(r"[v^] (\S+)/(\w+) \((\w+)\)\s*$", line)
                if found_pin:
                    block.append((found_pin.group(1), found_pin.group(2)))
                found_slack = re.match(r"\s*(-?[\d.]+)\s+slack \(", line)
                if found_slack:
                    if float(found_slack.group(1)) < args.critical_slack:
                        critical.update(block)
                    block = []
    released = Design(args.released, args.top)
    old_index = {}
    for name, (master, pins) in released.cells.items():
        if SEQUENTIAL.match(master) or not CELL.search(master):
            continue
        for pin, net in pins.items():
            if (name, pin) in critical:
                continue
            if released.is_output(master, pin) and isinstance(net, str):
                try:
                    key = (released.value(net, functions, args.patterns),
                           released.support(net) if args.support else None)
                    old_index.setdefault(key, []).append((name, pin))
                except ValueError:
                    pass  # a net that the cone reader cannot evaluate is offered to no cut

    found = {}
    reuse = {}

    def walk(net):
        if net.startswith("CONST:") or net in new.ports or net not in new.driver or net in reuse:
            return
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        if SEQUENTIAL.match(master) or not CELL.search(master) or name in found:
            return
        value = (new.value(net, functions, args.patterns), new.support(net) if args.support else None)
        if value in old_index:
            reuse[net] = old_index[value][:8]
            return
        for pin, input_net in sorted(pins.items()):
            if not new.is_output(master, pin):
                walk(input_net)
        found[name] = True

    for name in changed + added:
        master, pins = new.cells[name]
        for pin in data_pins(master, pins):
            walk(pins[pin])
    gates = list(found)

    # Each new cell is placed beside a changed register whose cone holds
    # it, the one with the fewest new cells, which is the nearest in logic;
    # a cell of an added register's cone only, and the added register
    # itself, beside the first changed register.
    def own_cells(net, into):
        if net not in new.driver or net in reuse:
            return
        name, _ = new.driver[net]
        if name not in found or name in into:
            return
        master, pins = new.cells[name]
        for pin, input_net in sorted(pins.items()):
            if not new.is_output(master, pin):
                own_cells(input_net, into)
        into[name] = True

    cones = {}
    for name in changed + added:
        own = {}
        master, pins = new.cells[name]
        for pin in data_pins(master, pins):
            own_cells(pins[pin], own)
        cones[name] = own
    anchor = {}
    for name in sorted(changed, key=lambda register: (len(cones[register]), register)) + added:
        for gate in cones[name]:
            anchor.setdefault(gate, name if name in changed else changed[0] if changed else None)
    for name in added:
        anchor[name] = changed[0] if changed else None
    if any(anchor.get(gate) is None for gate in gates + added):
        print("ECO CONES FAIL: a new cell has no changed register to stand beside")
        return 1

    nets = {}

    def net_ref(net):
        """A Tcl expression for the database net that a new-netlist net stands for."""
        if net.startswith("CONST:"):
            raise ValueError(f"a constant ({net}) feeds the cone; tie cells are not handled")
        if net in nets:
            return nets[net]
        if net in reuse:
            candidates = " ".join(f"{{{{{name}}} {pin}}}" for name, pin in reuse[net])
            ref = f"[eco_any_net {{{candidates}}}]"
        elif net in new.ports:
            ref = f"[eco_port_net {{{net}}}]"
        else:
            name, pin = new.driver[net]
            if name in found or name in added:
                ref = f"$eco_net({len(nets)})"
            else:
                ref = f"[eco_pin_net {{{name}}} {pin}]"
        nets[net] = ref
        return ref

    lines = ["# generated by scripts/eco_cones.py; edits of the routed database for the changed cones"]
    lines.append(f"# changed registers: {' '.join(changed)}")
    lines.append(f"# added registers: {' '.join(added)}")
    for index, name in enumerate(gates + added):
        master, pins = new.cells[name]
        instance = name if name in added else f"{args.cell_prefix}{index}"
        lines.append(f"eco_cell {master} {{{instance}}}")
        lines.append(f"eco_anchor {{{instance}}} {{{anchor[name]}}}")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and name in added:
                continue
            ref = net_ref(net)
            if ref.startswith("$eco_net"):
                key = ref[len("$eco_net("):-1]
                lines.append(f"eco_connect {{{instance}}} {pin} {key}")
            else:
                lines.append(f"eco_connect_existing {{{instance}}} {pin} {ref}")
    for name in added:
        master, pins = new.cells[name]
        twins = [other for other in changed + sorted(old_registers)
                 if other in new.cells and new.cells[other][1]["CLK"] == pins["CLK"]]
        if not twins:
            print(f"ECO CONES FAIL: no register of the old netlist shares the clock of {name}")
            return 1
        lines.append(f"eco_connect_existing {{{name}}} CLK [eco_pin_net {{{twins[0]}}} CLK]")
    for name in changed:
        master, pins = new.cells[name]
        for pin in data_pins(master, pins):
            ref = net_ref(pins[pin])
            target = ref[len("$eco_net("):-1] if ref.startswith("$eco_net") else None
            if target is None:
                lines.append(f"eco_reconnect_existing {{{name}}} {pin} {ref}")
            else:
                lines.append(f"eco_reconnect {{{name}}} {pin} {target}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    summary = {"changed": changed, "added": added, "cuts": len(reuse), "cone_cells": len(gates),
               "cells": {master: sum(1 for g in gates if new.cells[g][0] == master)
                         for master in sorted({new.cells[g][0] for g in gates})}}
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"ECO CONES: {len(changed)} changed registers ({', '.join(changed)}), {len(added)} added "
          f"({', '.join(added)}), {len(gates)} new cone cells, cut at {len(reuse)} released nets, "
          f"{len(critical)} pins of critical paths left alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
