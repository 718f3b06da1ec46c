#!/usr/bin/env python3
"""Writes faulty copies of a scan-stitched netlist, which the scan shift check must reject."""

import argparse
import re
import sys

from scan_trace import SCAN_FLOP, TraceError, parse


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--order", help="the traced chains, for --cut")
    parser.add_argument("--cut", help="CHAIN:INDEX: that flop's scan data pin is left open")
    parser.add_argument("--reset-bypass-off", metavar="INSTANCE",
                        help="the tile instance's rst_n is taken from the register ahead of its scan-mode mux")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()

        if arguments.cut:
            chain, index = (int(field) for field in arguments.cut.split(":"))
            with open(arguments.order) as handle:
                flops = [line.split(" ", 1)[1].strip() for line in handle if int(line.split(" ", 1)[0]) == chain]
            flop = flops[index]
            text = replace_pin(text, flop, "SCD", "")
            print(f"scan data pin of {flop} (chain {chain}, flop {index}) left open")

        if arguments.reset_bypass_off:
            module = parse([arguments.netlist])[arguments.top]
            pins = next(pins for _, name, pins in module.instances if name == arguments.reset_bypass_off)
            net = pins["rst_n"][0]
            cell, mux, _ = module.drivers[net]
            while not cell.startswith("sg13g2_mux2"):
                if not cell.startswith("sg13g2_buf"):
                    raise TraceError(f"rst_n of {arguments.reset_bypass_off} comes from {cell} {mux}")
                mux_pins = next(pins for _, name, pins in module.instances if name == mux)
                cell, mux, _ = module.drivers[mux_pins["A"][0]]
            mux_pins = next(pins for _, name, pins in module.instances if name == mux)
            register_net = None
            for data_pin in ("A0", "A1"):
                driver = module.drivers.get(mux_pins[data_pin][0])
                if driver and SCAN_FLOP.match(driver[0]):
                    register_net = mux_pins[data_pin][0]
            if register_net is None:
                raise TraceError(f"no register feeds the reset mux {mux}")
            text = replace_pin(text, arguments.reset_bypass_off, "rst_n", net_text(register_net))
            print(f"rst_n of {arguments.reset_bypass_off} taken from {register_net}, ahead of {mux}")

        with open(arguments.output, "w") as handle:
            handle.write(text)
    except (TraceError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
