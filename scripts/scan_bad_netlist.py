#!/usr/bin/env python3
"""Writes faulty copies of a scan-stitched netlist, which the scan shift check must reject, and the
value that a reset leaves in each chain flop, which the check's reset phase compares against."""

import argparse
import re
import sys

from scan_trace import BUFFER, INVERTER, SCAN_FLOP, TraceError, net_of, parse, pin_bits, successors


def instance_pattern(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return re.escape(name) + r"\s*\("
    return re.escape("\\" + name + " ") + r"\s*\("


def replace_pin(text, instance, pin, new_net):
    """Reconnects one pin of one instance, given by its name without escapes."""
    pattern = re.compile(r"(" + instance_pattern(instance) + r"[^;]*?\." + pin + r"\()([^()]*)\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + new_net + ")", text, count=1)
    if count != 1:
        raise TraceError(f"no pin {pin} of {instance}")
    return text


def net_text(net):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", net):
        return net
    return "\\" + net + " "


def instance_pins(module):
    return {name: (cell, pins) for cell, name, pins in module.instances}


def assignments(module):
    return {load[1]: net for net, loads in module.loads.items() for load in loads if load[0] == "assign"}


def reset_mux(module, tile):
    """The scan-mode mux ahead of a tile's rst_n: (mux, its pins, the data pin that the reset register
    drives, whether buffers and inverters between mux and tile invert)."""
    instances = instance_pins(module)
    if tile not in instances:
        raise TraceError(f"no instance {tile}")
    net = instances[tile][1]["rst_n"][0]
    inverted = False
    while True:
        if net not in module.drivers:
            raise TraceError(f"rst_n of {tile} has no driver")
        cell, name, _ = module.drivers[net]
        if cell.startswith("sg13g2_mux2"):
            break
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            raise TraceError(f"rst_n of {tile} comes from {cell} {name}")
        inverted ^= bool(INVERTER.match(cell))
        net = instances[name][1]["A"][0]
    pins = instances[name][1]
    register_pins = [pin for pin in ("A0", "A1")
                     if SCAN_FLOP.match(module.drivers.get(pins[pin][0], ("",))[0])]
    if len(register_pins) != 1:
        raise TraceError(f"no single register feeds the reset mux {name}")
    return name, pins, register_pins[0], inverted


# Reset values

def constant(module, assigned, instances, net):
    """The level of a net that a tie cell or a constant drives, through buffers and inverters, or None."""
    inverted = False
    for _ in range(64):
        if re.match(r"^1'b[01]$", net):
            return (net[-1] == "1") != inverted
        if net in assigned:
            net = assigned[net]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            return None
        cell, name, _ = driver
        if cell.startswith("sg13g2_tiehi"):
            return not inverted
        if cell.startswith("sg13g2_tielo"):
            return inverted
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        inverted ^= bool(INVERTER.match(cell))
        net = instances[name][1]["A"][0]
    raise TraceError(f"{module.name}: net {net} is deeper than 64 buffers")


def reset_value(module, assigned, instances, name, pins):
    """0 for a flop that a reset clears, 1 for one that it sets, None for a flop whose reset and set
    pins are tied inactive or absent."""
    driven = []
    for pin, value in (("RESET_B", 0), ("SET_B", 1)):
        if pin not in pins:
            continue
        if len(pins[pin]) != 1:
            raise TraceError(f"{module.name}: {pin} of {name} is open")
        level = constant(module, assigned, instances, pins[pin][0])
        if level is None:
            driven.append(value)
        elif not level:
            raise TraceError(f"{module.name}: {pin} of {name} is tied active")
    if len(driven) > 1:
        raise TraceError(f"{module.name}: both reset and set of {name} are driven")
    return driven[0] if driven else None


def chain_flops(modules, module_name, port, tables):
    """Follows one chain as the trace does and returns (output port, flops, inverted), each flop as
    (name, reset value, inversion from the chain's input to its scan data pin)."""
    module = modules[module_name]
    assigned, instances = tables[module_name]
    flops = []
    seen = set()
    inverted = False
    net = port
    while True:
        found = successors(modules, module, net)
        if len(found) != 1:
            raise TraceError(f"{module_name} chain from {port}: net {net} reaches {len(found)} scan loads")
        kind, item, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            return item, flops, inverted
        if kind == "flop":
            name, pins = item
            if name in seen:
                raise TraceError(f"{module_name} chain from {port} loops at {name}")
            seen.add(name)
            flops.append((name, reset_value(module, assigned, instances, name, pins), inverted))
            net = net_of(pins, "Q")
        else:
            cell, name, pin, pins = item
            child_out, child_flops, child_inverted = chain_flops(modules, cell, pin, tables)
            flops.extend((f"{name}/{flop}", value, inverted ^ flop_inverted)
                         for flop, value, flop_inverted in child_flops)
            inverted ^= child_inverted
            bits = pins[child_out.split("[")[0]]
            ports = pin_bits(modules, cell, child_out.split("[")[0], len(bits))
            net = dict(zip(ports, bits))[child_out]


def write_reset_values(arguments):
    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        raise TraceError(f"no module {arguments.top}")
    tables = {}
    for name, module in modules.items():
        tables[name] = (assignments(module), instance_pins(module))

    order = {}
    with open(arguments.order) as handle:
        for line in handle:
            chain, flop = line.split()
            order.setdefault(int(chain), []).append(flop)
    lengths = {}
    with open(arguments.lengths) as handle:
        for line in handle:
            fields = line.split()
            lengths[int(fields[1])] = (int(fields[3]), int(fields[5]))
    if sorted(order) != sorted(lengths):
        raise TraceError(f"chains {sorted(order)} in {arguments.order}, {sorted(lengths)} in {arguments.lengths}")

    # The walk must give the traced order, so that a position in the file is a position in the chain
    lines = []
    for chain, (length, inverted) in sorted(lengths.items()):
        out_port, flops, walk_inverted = chain_flops(modules, arguments.top, f"scan_in[{chain}]", tables)
        if out_port != f"scan_out[{chain}]" or [flop for flop, _, _ in flops] != order[chain] \
                or len(flops) != length or walk_inverted != bool(inverted):
            raise TraceError(f"chain {chain} does not walk as {arguments.order} and {arguments.lengths} list it")
        for position, (flop, value, flop_inverted) in enumerate(flops):
            lines.append(f"{chain} {position} {'none' if value is None else value} {int(flop_inverted)} {flop}\n")
        values = [value for _, value, _ in flops]
        print(f"chain {chain}: {values.count(0)} flops cleared, {values.count(1)} set, "
              f"{values.count(None)} without a reset")
    with open(arguments.reset_values, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="the netlist to copy first, then those of the modules that it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", help="the faulty copy")
    parser.add_argument("--order", help="the traced chains, for --cut and --reset-values")
    parser.add_argument("--lengths", help="the traced lengths, for --reset-values")
    parser.add_argument("--cut", help="CHAIN:INDEX: that flop's scan data pin is left open")
    parser.add_argument("--reset-bypass-off", metavar="INSTANCE",
                        help="the tile instance's rst_n is taken from the register ahead of its scan-mode mux")
    parser.add_argument("--reset-select-inverted", metavar="INSTANCE",
                        help="the data inputs of the tile instance's scan-mode reset mux are swapped")
    parser.add_argument("--reset-late", metavar="INSTANCE",
                        help="as --reset-select-inverted, and the reset register captures in place of shifting")
    parser.add_argument("--reset-port-off", metavar="INSTANCE",
                        help="the tile instance's scan-mode reset mux takes its inactive level in place of the reset port")
    parser.add_argument("--reset-values", metavar="FILE",
                        help="written: one line 'CHAIN POSITION VALUE INVERTED FLOP' a chain flop, VALUE being "
                             "0, 1 or none, INVERTED the inversion from scan_in to the flop")
    arguments = parser.parse_args()
    tile_faults = [arguments.reset_bypass_off, arguments.reset_select_inverted, arguments.reset_late,
                   arguments.reset_port_off]
    if sum(bool(fault) for fault in tile_faults) > 1:
        parser.error("one reset fault at a time")
    faults = [arguments.cut] + tile_faults

    try:
        if arguments.reset_values:
            if not (arguments.order and arguments.lengths):
                raise TraceError("--reset-values needs --order and --lengths")
            write_reset_values(arguments)
        if any(faults) and not arguments.output:
            raise TraceError("a faulty copy needs --output")
        if not any(faults):
            return 0

        with open(arguments.netlist[0]) as handle:
            text = handle.read()

        if arguments.cut:
            chain, index = (int(field) for field in arguments.cut.split(":"))
            with open(arguments.order) as handle:
                flops = [line.split(" ", 1)[1].strip() for line in handle if int(line.split(" ", 1)[0]) == chain]
            flop = flops[index]
            text = replace_pin(text, flop, "SCD", "")
            print(f"scan data pin of {flop} (chain {chain}, flop {index}) left open")

        if any(tile_faults):
            module = parse(arguments.netlist[:1])[arguments.top]

        if arguments.reset_bypass_off:
            tile = arguments.reset_bypass_off
            mux, pins, register_pin, inverted = reset_mux(module, tile)
            if inverted:
                raise TraceError(f"rst_n of {tile} is the complement of {mux}")
            register_net = pins[register_pin][0]
            text = replace_pin(text, tile, "rst_n", net_text(register_net))
            print(f"rst_n of {tile} taken from {register_net}, ahead of {mux}")

        # The RTL mutant's form: in scan mode the tile takes the register, in functional mode the port side.
        # With --reset-late the register also captures its tied 1 in place of shifting, so in scan mode
        # the tile leaves reset at the first edge after the port, as it does in functional mode.
        tile = arguments.reset_select_inverted or arguments.reset_late
        if tile:
            mux, pins, register_pin, _ = reset_mux(module, tile)
            text = replace_pin(text, mux, "A0", net_text(pins["A1"][0]))
            text = replace_pin(text, mux, "A1", net_text(pins["A0"][0]))
            print(f"data inputs of {mux}, the reset mux of {tile}, swapped: A0 {pins['A1'][0]}, A1 {pins['A0'][0]}")
        if arguments.reset_late:
            register = module.drivers[pins[register_pin][0]][1]
            instances = instance_pins(module)
            if constant(module, assignments(module), instances, instances[register][1]["D"][0]) is not True:
                raise TraceError(f"the data input of {register} is not tied to 1")
            text = replace_pin(text, register, "SCE", "1'b0")
            print(f"scan enable of {register} tied to 0")

        if arguments.reset_port_off:
            tile = arguments.reset_port_off
            mux, pins, register_pin, inverted = reset_mux(module, tile)
            port_pin = "A1" if register_pin == "A0" else "A0"
            level = "1'b0" if inverted else "1'b1"
            text = replace_pin(text, mux, port_pin, level)
            print(f"{port_pin} of {mux}, the reset mux of {tile}, tied to {level} in place of {pins[port_pin][0]}")

        with open(arguments.output, "w") as handle:
            handle.write(text)
    except (TraceError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
