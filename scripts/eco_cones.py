#!/usr/bin/env python3
"""Fan-in cones of an ECO, from the resynthesized netlist to a patch for the routed database.

Reads the hierarchical netlist of the patched RTL and the flat netlist of the
routed top, and finds the registers that only the new netlist has and the
output ports named with --output. Their fan-in cones are walked back through
combinational cells up to a boundary that the routed top already has: a
register's output, a macro's output, an input port, or a net that also feeds
a register or macro pin there. Register names match between the two
netlists; gate and net names do not, so every cone cell is new.

Writes a Tcl file of the cells to create and each pin's connection, and a
report with the cones' cell counts by module. Stops on anything it cannot
place in a cone: a clock gate or latch inside one, a boundary register the
routed top lacks, a pin without a direction, an undriven net.
"""

import argparse
import collections
import re
import sys


def parse_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []


def parse_netlist(path):
    words = tokens(open(path).read())
    modules = {}
    index = 0

    def take(expected=None):
        nonlocal index
        word = words[index]
        index += 1
        if expected is not None and word != expected:
            raise SystemExit(f"eco_cones: expected '{expected}', read '{word}' in {path}")
        return word

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expr():
        # a net, a bit, a range, or a concatenation; returns the list of (name, bit) MSB first
        nonlocal index
        if words[index] == "{":
            take("{")
            parts = []
            while words[index] != "}":
                parts.extend(read_expr())
                if words[index] == ",":
                    take(",")
            take("}")
            return parts
        if words[index] == ")":
            return []
        name = name_of(take())
        if index < len(words) and words[index] == "[":
            take("[")
            first = int(take())
            if words[index] == ":":
                take(":")
                second = int(take())
                take("]")
                step = -1 if first >= second else 1
                return [(name, bit) for bit in range(first, second + step, step)]
            take("]")
            return [(name, first)]
        return [(name, None)]

    while index < len(words):
        word = take()
        if word != "module":
            continue
        module = Module(name_of(take()))
        take("(")
        while words[index] != ")":
            word = take()
            if word != ",":
                module.ports.append(name_of(word))
        take(")")
        take(";")
        while words[index] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                span = read_range() if words[index] == "[" else None
                while True:
                    net = name_of(take())
                    if span:
                        module.ranges[net] = span
                    if word != "wire":
                        module.directions[net] = word
                    if take() == ";":
                        break
            elif word == "assign":
                raise SystemExit(f"eco_cones: assign in module {module.name} is not handled")
            else:
                master = name_of(word)
                inst = name_of(take())
                take("(")
                connections = {}
                while words[index] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    connections[pin] = read_expr()
                    take(")")
                    if words[index] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, inst, connections))
        take("endmodule")
        modules[module.name] = module
    return modules


def bits_of(module, name, bit):
    """Bit keys of a reference inside a module, MSB first."""
    if bit is not None:
        return [f"{name}[{bit}]"]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
    return [name]


class Flat:
    """Flat view: leaf cells with global net ids on their pins."""

    def __init__(self, modules, top, directions):
        self.cells = {}  # name -> (master, {pin: net})
        self.owner = {}  # name -> module that holds it
        self.drivers = {}  # net -> (cell or None for a port, pin)
        self.loads = collections.defaultdict(list)  # net -> [(cell or None, pin)]
        self.ports = {}
        self.modules = modules
        self.directions = directions
        top_module = modules[top]
        mapping = {}
        for port in top_module.ports:
            for key in bits_of(top_module, port, None):
                mapping[key] = key
                self.ports[key] = top_module.directions[port]
        self.walk(top_module, "", mapping)
        for key, direction in self.ports.items():
            if direction == "input":
                self.drivers[key] = (None, key)
            else:
                self.loads[key].append((None, key))

    def walk(self, module, path, mapping):
        def net(key):
            if key in mapping:
                return mapping[key]
            return f"{path}{key}"

        for master, inst, connections in module.instances:
            name = f"{path}{inst}"
            if master in self.modules:
                child = self.modules[master]
                child_mapping = {}
                for pin, parts in connections.items():
                    keys = [net(k) for part in parts for k in bits_of(module, *part)]
                    formals = bits_of(child, pin, None)
                    if len(formals) != len(keys):
                        raise SystemExit(f"eco_cones: {name}.{pin} connects {len(keys)} bits to {len(formals)}")
                    child_mapping.update(zip(formals, keys))
                self.walk(child, name + "/", child_mapping)
                continue
            pins = {}
            for pin, parts in connections.items():
                keys = [net(k) for part in parts for k in bits_of(module, *part)]
                if len(keys) == 1:
                    pins[pin] = keys[0]
                else:
                    for offset, key in enumerate(keys):
                        pins[f"{pin}[{len(keys) - 1 - offset}]"] = key
            self.cells[name] = (master, pins)
            self.owner[name] = module.name
            for pin, key in pins.items():
                direction = self.pin_direction(master, pin)
                if direction == "OUTPUT":
                    if key in self.drivers:
                        raise SystemExit(f"eco_cones: net {key} has two drivers")
                    self.drivers[key] = (name, pin)
                else:
                    self.loads[key].append((name, pin))

    def pin_direction(self, master, pin):
        base = pin.split("[")[0]
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"eco_cones: no LEF for {master}")
        for candidate in (pin, base):
            if candidate in table:
                return table[candidate]
        raise SystemExit(f"eco_cones: {master} has no pin {pin} in its LEF")


def module_texts(path):
    text = open(path).read()
    return {m.group(1): m.group(0) for m in re.finditer(r"module\s+(\S+)\s*\(.*?endmodule", text, re.S)}


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_sequential_other(master):
    return re.match(r"sg13g2_(s?lgcp|dl[a-z]*_|sighold)", master) is not None


def read_routed(path):
    """Instance names and masters of the routed top's flat netlist."""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
    for master, inst in pattern.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[inst[1:] if inst.startswith("\\") else inst] = master
    return instances


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="flat netlist of the routed top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--old-netlist", required=True, help="netlist that the routed top was built from")
    parser.add_argument("--output", action="append", default=[], help="output port whose cone changes (bus name)")
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = parse_lef_directions(args.lef)
    flat = Flat(parse_netlist(args.netlist), args.top, directions)
    routed = read_routed(args.routed)

    old_texts = module_texts(args.old_netlist)
    new_texts = module_texts(args.netlist)
    same_modules = {name for name, text in new_texts.items() if old_texts.get(name) == text}

    registers = {name for name, (master, _) in flat.cells.items() if is_register(master)}
    new_registers = sorted(name for name in registers if name not in routed)
    for name in registers - set(new_registers):
        if not is_register(routed[name]):
            raise SystemExit(f"eco_cones: {name} is a register here and {routed[name]} in the routed top")
    missing = [name for name, (master, _) in flat.cells.items()
               if not is_register(master) and master in directions and not master.startswith("sg13g2_")
               and name not in routed]
    if missing:
        raise SystemExit(f"eco_cones: macros missing from the routed top: {missing[:5]}")

    cone = {}  # cell -> True
    new_nets = {}  # net -> new name
    pins = []  # (cell, pin, kind, args)
    counter = [0]

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[net]

    def buffered(net):
        """The net and the nets that buffers drive from it, in the new netlist."""
        found = [net]
        index = 0
        while index < len(found):
            for cell, _ in flat.loads[found[index]]:
                if cell is None or not re.match(r"sg13g2_buf_", flat.cells[cell][0]):
                    continue
                for pin, out in flat.cells[cell][1].items():
                    if flat.pin_direction(flat.cells[cell][0], pin) == "OUTPUT" and out not in found:
                        found.append(out)
            index += 1
        return found

    def existing_load(net):
        for buffered_net in buffered(net):
            load = direct_load(buffered_net)
            if load is not None:
                return load
        return None

    def direct_load(net):
        for cell, pin in flat.loads[net]:
            if cell is None:
                continue
            master = flat.cells[cell][0]
            if cell in cone or cell in new_registers:
                continue
            if (is_register(master) or master not in directions or not master.startswith("sg13g2_")) \
                    and cell in routed:
                return cell, pin
        return None

    def resolve(net, stack):
        """Connection of a net that a cone pin reads."""
        if net not in flat.drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        cell, pin = flat.drivers[net]
        if cell is None:
            return ("port", net)
        master = flat.cells[cell][0]
        if is_register(master):
            if cell in new_registers:
                return ("new", new_net(net))
            return ("pin", cell, pin)
        if not master.startswith("sg13g2_"):
            return ("pin", cell, pin)
        if flat.owner[cell] in same_modules and routed.get(cell) is not None:
            # a gate of a module that synthesis gave unchanged keeps its name
            return ("pin", cell, pin)
        if is_sequential_other(master):
            raise SystemExit(f"eco_cones: the cone reaches {master} {cell}")
        load = existing_load(net)
        if load is not None:
            return ("load", *load)
        if cell not in cone:
            stack.append(cell)
            cone[cell] = True
        return ("new", new_net(net))

    stack = []
    for register in new_registers:
        master, register_pins = flat.cells[register]
        for pin, net in register_pins.items():
            direction = flat.pin_direction(master, pin)
            if direction == "OUTPUT":
                pins.append((register, pin, ("new", new_net(net))))
            else:
                pins.append((register, pin, resolve(net, stack)))
    outputs = []
    for bus in args.output:
        keys = [key for key in flat.ports if key == bus or key.startswith(bus + "[")]
        if not keys:
            raise SystemExit(f"eco_cones: no output port {bus}")
        for key in sorted(keys, key=lambda k: int(k.split("[")[1][:-1]) if "[" in k else 0):
            outputs.append((key, resolve(key, stack)))
    while stack:
        cell = stack.pop()
        master, cell_pins = flat.cells[cell]
        for pin, net in cell_pins.items():
            if flat.pin_direction(master, pin) == "OUTPUT":
                pins.append((cell, pin, ("new", new_net(net))))
            else:
                pins.append((cell, pin, resolve(net, stack)))

    gate_names = {}
    for cell in sorted(cone):
        gate_names[cell] = f"{args.prefix}{len(gate_names)}"

    def module_of(cell):
        return cell.rsplit("/", 1)[0] if "/" in cell else "(top)"

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.netlist} and {args.routed}; do not edit\n")
        handle.write("set eco_cells {\n")
        for register in new_registers:
            handle.write(f"  {{{tcl(register)} {flat.cells[register][0]} register}}\n")
        for cell in sorted(cone):
            handle.write(f"  {{{gate_names[cell]} {flat.cells[cell][0]} gate {tcl(cell)}}}\n")
        handle.write("}\nset eco_pins {\n")
        for cell, pin, connection in pins:
            name = gate_names.get(cell, cell)
            words = " ".join(tcl(part) for part in connection)
            handle.write(f"  {{{tcl(name)} {pin} {words}}}\n")
        handle.write("}\nset eco_outputs {\n")
        for port, connection in outputs:
            handle.write(f"  {{{tcl(port)} {' '.join(tcl(part) for part in connection)}}}\n")
        handle.write("}\n")

    # the replaced cones in the old netlist: every gate behind the changed
    # outputs, back to registers, macros and ports
    old_flat = Flat(parse_netlist(args.old_netlist), args.top, directions)
    old_cone = set()
    pending = [key for bus in args.output for key in old_flat.ports if key == bus or key.startswith(bus + "[")]
    while pending:
        net = pending.pop()
        cell, _ = old_flat.drivers.get(net, (None, None))
        if cell is None or cell in old_cone:
            continue
        master, cell_pins = old_flat.cells[cell]
        if is_register(master) or not master.startswith("sg13g2_") or is_sequential_other(master):
            continue
        old_cone.add(cell)
        for pin, input_net in cell_pins.items():
            if old_flat.pin_direction(master, pin) != "OUTPUT":
                pending.append(input_net)

    by_module = collections.Counter(module_of(cell) for cell in cone)
    registers_by_module = collections.Counter(module_of(cell) for cell in new_registers)
    masters = collections.Counter(flat.cells[cell][0] for cell in cone)
    boundary = collections.Counter(connection[0] for _, _, connection in pins)
    with open(args.report, "w") as handle:
        handle.write(f"modules unchanged by synthesis: {' '.join(sorted(same_modules))}\n")
        handle.write(f"new registers: {len(new_registers)}\n")
        handle.write(f"cone gates: {len(cone)}\n")
        handle.write(f"cone cells (registers and gates): {len(new_registers) + len(cone)}\n")
        handle.write(f"new nets: {len(new_nets)}\n")
        handle.write(f"output ports: {len(outputs)}\n")
        handle.write(f"replaced cones in the old netlist: {len(old_cone)} gates\n")
        handle.write("connections by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(boundary.items())) + "\n")
        for module in sorted(set(by_module) | set(registers_by_module)):
            handle.write(f"module {module}: {registers_by_module[module]} registers, {by_module[module]} gates\n")
        for master, count in sorted(masters.items()):
            handle.write(f"master {master}: {count}\n")
        for register in new_registers:
            handle.write(f"register {register}\n")
    print(open(args.report).read().split("module")[0].strip())


if __name__ == "__main__":
    sys.exit(main())
