#!/usr/bin/env python3
# Faulty copies of a netlist

import argparse
import json
import re
import sys

import netlist
import scan_chains


def chain_flop(module, chain, position):
    result = scan_chains.trace(module, {})
    if chain not in result["chains"]:
        sys.exit(f"edit: no chain {chain} in {module.name}")
    flops = result["chains"][chain]["flops"]
    if not 0 <= position < len(flops):
        sys.exit(f"edit: chain {chain} holds {len(flops)} flops, none at position {position}")
    return module.instances[flops[position]]


def output_flop(module, port):
    # Walk back from an output port through buffers to the flop that drives it
    nets = netlist.Connectivity(module, {})
    net = nets.find(port)
    for _ in range(32):
        driver = nets.drivers.get(net)
        if driver is None:
            sys.exit(f"edit: nothing drives {port}")
        instance, pin, _ = driver
        if netlist.is_flop(instance.cell):
            return instance
        if not netlist.is_buffer(instance.cell) or netlist.is_inverter(instance.cell):
            sys.exit(f"edit: {port} comes from {instance.cell} {instance.name}, not from a flop")
        net = nets.pin_net(instance, "A")
    sys.exit(f"edit: no flop found behind {port}")


def named_flop(module, register):
    # The one flop whose name is the register's, with the bit and cell suffixes
    found = [instance for name, instance in module.instances.items()
             if (name == register or name.startswith(register + "$") or name.startswith(register + "["))
             and netlist.is_flop(instance.cell)]
    if len(found) != 1:
        sys.exit(f"edit: {len(found)} flops named {register} in {module.name}, one expected")
    return found[0]


def tie_pin(text, instance, pin, value):
    # Replace one pin connection inside the instance's own statement
    name = re.escape(instance.name)
    start = re.search(r"(?<![\w.$\\])\\?" + name + r"\s*\(", text)
    if start is None:
        sys.exit(f"edit: instance {instance.name} not found in the text")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\((?:[^()]*)\)" % pin, f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"edit: {instance.name} has {count} connections of pin {pin}")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist as a case file describes.")
    parser.add_argument("--case", required=True, help="case file under tests/cases")
    parser.add_argument("--netlist", required=True, help="good netlist")
    parser.add_argument("--out", required=True, help="faulty netlist")
    args = parser.parse_args()

    with open(args.case) as handle:
        case = json.load(handle)
    with open(args.netlist) as handle:
        text = handle.read()
    module = netlist.Parser(text).modules()[case["module"]]

    # Apply each fault
    for fault in case["faults"]:
        kind = fault["kind"]
        if kind in ("tie_scan_data", "tie_scan_enable"):
            instance = chain_flop(module, fault["chain"], fault["position"])
            pin = "SCD" if kind == "tie_scan_data" else "SCE"
            text = tie_pin(text, instance, pin, "1'b0")
            print(f"edit: {pin} of {instance.name} (chain {fault['chain']}, flop {fault['position']}) tied to 0")
        elif kind == "drop_reset" and "flop" in fault:
            instance = named_flop(module, fault["flop"])
            text = tie_pin(text, instance, "RESET_B", "1'b1")
            print(f"edit: reset of {instance.name}, behind {fault['output']}, tied off")
        elif kind == "drop_reset":
            instance = output_flop(module, fault["output"])
            text = tie_pin(text, instance, "RESET_B", "1'b1")
            print(f"edit: reset of {instance.name}, which drives {fault['output']}, tied off")
        else:
            sys.exit(f"edit: unknown fault kind {kind}")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"edit: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
