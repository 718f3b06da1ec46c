#!/usr/bin/env python3
"""Traces the scan chains of a placed netlist from each scan_in port to its scan_out port."""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.loads = {}
        self.drivers = {}

    def add_load(self, net, pin):
        self.loads.setdefault(net, []).append(pin)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def bus_bits(words, position):
    """Reads an optional [high:low] and returns (bits, new position)."""
    if position < len(words) and words[position] == "[":
        high = int(words[position + 1])
        low = int(words[position + 3])
        step = -1 if high >= low else 1
        return list(range(high, low + step, step)), position + 5
    return None, position


def expression(words, position, widths):
    """Reads a net expression and returns (list of bit names, new position)."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = expression(words, position, widths)
            bits.extend(part)
        return bits, position + 1
    if "'" in word:
        return [word], position + 1
    position += 1
    if position < len(words) and words[position] == "[":
        if words[position + 2] == ":":
            high = int(words[position + 1])
            low = int(words[position + 3])
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{word}[{words[position + 1]}]"], position + 3
    if word in widths:
        return [f"{word}[{bit}]" for bit in widths[word]], position
    return [word], position


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = list(tokens(handle.read()))
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module = Module(words[position + 1])
            widths = {}
            position = words.index(";", position) + 1
            pending = []
            while words[position] != "endmodule":
                word = words[position]
                if word in ("input", "output", "inout", "wire"):
                    bits, position = bus_bits(words, position + 1)
                    while words[position] != ";":
                        name = words[position]
                        if name != ",":
                            if bits is not None:
                                widths[name] = bits
                            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                            if word == "input":
                                module.inputs.update(names)
                            elif word == "output":
                                module.outputs.update(names)
                            elif word == "inout":
                                raise TraceError(f"{module.name}: inout port {name} is not traced")
                        position += 1
                    position += 1
                elif word == "assign":
                    left, position = expression(words, position + 1, widths)
                    if words[position] != "=":
                        raise TraceError(f"{module.name}: unparsed assign near '{words[position]}'")
                    right, position = expression(words, position + 1, widths)
                    if words[position] != ";" or len(left) != len(right):
                        raise TraceError(f"{module.name}: unparsed assign of {left[0]}")
                    pending.append(("assign", left, right))
                    position += 1
                else:
                    cell = word
                    name = words[position + 1]
                    position += 2
                    if words[position] == "#":
                        raise TraceError(f"{module.name}: parameters on {name} are not traced")
                    if words[position] != "(":
                        raise TraceError(f"{module.name}: unparsed text near '{cell} {name}'")
                    position += 1
                    pins = {}
                    while words[position] != ")":
                        if words[position] == ",":
                            position += 1
                            continue
                        if words[position] != ".":
                            raise TraceError(f"{module.name}: {name} is connected by position")
                        pin = words[position + 1]
                        if words[position + 2] != "(":
                            raise TraceError(f"{module.name}: unparsed pin {pin} of {name}")
                        position += 3
                        if words[position] == ")":
                            pins[pin] = []
                            position += 1
                            continue
                        bits, position = expression(words, position, widths)
                        if words[position] != ")":
                            raise TraceError(f"{module.name}: unparsed connection of {name}.{pin}")
                        pins[pin] = bits
                        position += 1
                    position += 1
                    if words[position] != ";":
                        raise TraceError(f"{module.name}: missing ';' after {name}")
                    position += 1
                    pending.append(("instance", cell, name, pins))
            module.pending = pending
            modules[module.name] = module
            position += 1
    for module in modules.values():
        for item in module.pending:
            if item[0] == "assign":
                for left, right in zip(item[1], item[2]):
                    module.add_load(right, ("assign", left))
            else:
                _, cell, name, pins = item
                module.instances.append((cell, name, pins))
                for pin, bits in pins.items():
                    names = pin_bits(modules, cell, pin, len(bits))
                    for pin_name, net in zip(names, bits):
                        if is_output(modules, cell, pin_name):
                            module.drivers[net] = (cell, name, pin_name)
                        else:
                            module.add_load(net, (cell, name, pin_name, pins))
    return modules


def pin_bits(modules, cell, pin, count):
    if cell in modules and count > 1:
        child = modules[cell]
        ports = sorted((port for port in child.inputs | child.outputs if port.startswith(pin + "[")),
                       key=lambda port: -int(port[len(pin) + 1:-1]))
        if len(ports) != count:
            raise TraceError(f"{cell}.{pin}: {count} bits connected, {len(ports)} declared")
        return ports
    if count > 1:
        return [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]
    return [pin]


def is_output(modules, cell, pin):
    if cell in modules:
        return pin in modules[cell].outputs
    return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")


def net_of(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def successors(modules, module, net):
    """Scan successors of a net: flops by SCD, output ports, or child chains."""
    found = []
    for load in module.loads.get(net, []):
        if load[0] == "assign":
            target = load[1]
            if SCAN_OUT.match(target):
                found.append(("port", target, False))
            else:
                found.extend(successors(modules, module, target))
            continue
        cell, name, pin, pins = load
        if cell in modules:
            if re.match(r"scan_in\[\d+\]$", pin):
                found.append(("child", (cell, name, pin, pins), False))
        elif SCAN_FLOP.match(cell) and pin == "SCD":
            found.append(("flop", (name, pins), False))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            inverted = bool(INVERTER.match(cell))
            output = net_of(pins, "Y" if inverted else "X")
            for kind, item, flipped in successors(modules, module, output):
                found.append((kind, item, flipped != inverted))
    if SCAN_OUT.match(net) and net in module.outputs:
        found.append(("port", net, False))
    return found


def load_name(found):
    kind, item, _ = found
    if kind == "port":
        return f"port {item}"
    if kind == "flop":
        return item[0]
    return f"{item[1]}.{item[2]}"


def trace(modules, module_name, port, cache):
    """Follows one chain from an input port of a module to an output port.
    Returns (output port, flop names in order, inverted)."""
    key = (module_name, port)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    if port not in module.inputs:
        raise TraceError(f"{module_name} has no input {port}")
    order = []
    inverted = False
    net = port
    seen = set()
    while True:
        found = successors(modules, module, net)
        if len(found) != 1:
            names = ", ".join(load_name(item) for item in found) or "nothing"
            raise TraceError(f"{module_name} chain from {port}: after {len(order)} flops net {net} "
                             f"reaches {len(found)} scan loads ({names})")
        kind, item, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            cache[key] = (item, order, inverted)
            return cache[key]
        if kind == "flop":
            name, pins = item
            if name in seen:
                raise TraceError(f"{module_name} chain from {port} loops at {name}")
            seen.add(name)
            order.append(name)
            net = net_of(pins, "Q")
            if net is None:
                raise TraceError(f"{module_name}: scan flop {name} has no Q net")
        else:
            cell, name, pin, pins = item
            child_out, child_order, child_inverted = trace(modules, cell, pin, cache)
            order.extend(f"{name}/{flop}" for flop in child_order)
            inverted ^= child_inverted
            bits = pins[child_out.split("[")[0]]
            ports = pin_bits(modules, cell, child_out.split("[")[0], len(bits))
            net = dict(zip(ports, bits))[child_out]


def count_flops(modules, module_name, held=None):
    """Scan flops in a module and the modules that it instantiates. A spare
    flop whose clock still stands on a tie net is held apart in held; a
    spare that a change has clocked counts as any flop."""
    total = 0
    tied = {net for cell, _, pins in modules[module_name].instances if cell.startswith("sg13g2_tie")
            for bits in pins.values() for net in bits}
    for cell, name, pins in modules[module_name].instances:
        if cell in modules:
            total += count_flops(modules, cell, held)
        elif SCAN_FLOP.match(cell):
            clock = pins.get("CLK", [])
            if name.replace("\\", "").startswith("spare_") and clock and all(net in tied for net in clock):
                if held is not None:
                    held.append(name)
                continue
            total += 1
    return total


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 6 or fields[0] != "chain" or fields[4] != "length":
                raise TraceError(f"{path}: unparsed line: {line.strip()}")
            lengths[int(fields[1])] = int(fields[5])
    if not lengths:
        raise TraceError(f"{path}: no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", action="append", default=[],
                        help="FILE or FIRST:FILE: the flow's chain list, its chain c checked as chain FIRST+c")
    parser.add_argument("--lengths", required=True, help="written: one line 'chain C length L inverted I'")
    parser.add_argument("--order", help="written: the flops of each chain, scan_in side first")
    arguments = parser.parse_args()

    # a stale list of lengths must not outlive a failed trace
    if os.path.exists(arguments.lengths):
        os.remove(arguments.lengths)

    try:
        modules = parse(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        chains = {}
        cache = {}
        for chain in range(arguments.chains):
            out_port, order, inverted = trace(modules, arguments.top, f"scan_in[{chain}]", cache)
            if out_port != f"scan_out[{chain}]":
                raise TraceError(f"chain from scan_in[{chain}] ends at {out_port}")
            chains[chain] = (order, inverted)

        failures = 0
        reported = set()
        for entry in arguments.report:
            first, _, path = entry.rpartition(":") if ":" in entry else ("0", "", entry)
            for chain, length in read_report(path).items():
                index = int(first) + chain
                reported.add(index)
                if index not in chains:
                    print(f"FAIL chain {index}: in {path} but not traced")
                    failures += 1
                elif len(chains[index][0]) != length:
                    print(f"FAIL chain {index}: {len(chains[index][0])} flops traced, {length} in {path}")
                    failures += 1

        if arguments.report and reported != set(chains):
            print(f"FAIL chains {sorted(set(chains) - reported)} are in no report")
            failures += 1

        all_flops = [flop for order, _ in chains.values() for flop in order]
        if len(set(all_flops)) != len(all_flops):
            print("FAIL a flop stands in two chains")
            failures += 1
        held = []
        flop_count = count_flops(modules, arguments.top, held)
        if held:
            print(f"note: {len(held)} spare scan flops with a tied clock stand outside the chains")
        if flop_count != len(all_flops):
            print(f"FAIL {flop_count} scan flops in {arguments.top}, {len(all_flops)} in chains")
            failures += 1

        for chain, (order, inverted) in sorted(chains.items()):
            print(f"chain {chain}: {len(order)} flops{', inverted' if inverted else ''}")
        if arguments.order:
            with open(arguments.order, "w") as handle:
                for chain, (order, _) in sorted(chains.items()):
                    for flop in order:
                        handle.write(f"{chain} {flop}\n")
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    if failures:
        return 1
    with open(arguments.lengths, "w") as handle:
        for chain, (order, inverted) in sorted(chains.items()):
            handle.write(f"chain {chain} length {len(order)} inverted {int(inverted)}\n")
    print(f"PASS {len(chains)} chains, {len(all_flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
