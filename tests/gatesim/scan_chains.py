#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import json
import sys

import netlist


def clock_root(nets, net):
    # Follow a clock net back through buffers, inverters and clock gates to a port
    for _ in range(256):
        if net in nets.module.directions and nets.module.directions[net] == "input":
            return net
        base = net.split("[")[0]
        if nets.module.directions.get(base) == "input":
            return net
        driver = nets.drivers.get(net)
        if driver is None:
            return None
        instance, pin, _ = driver
        if netlist.is_buffer(instance.cell):
            net = nets.pin_net(instance, "A")
        elif instance.cell.startswith("sg13g2_slgcp") or instance.cell.startswith("sg13g2_lgcp"):
            net = nets.pin_net(instance, "CLK")
        else:
            return None
    return None


def reach(nets, net, inverted, block_inputs):
    # Scan pins that a net reaches through buffers and inverters
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in nets.port_loads.get(net, []):
            if port.split("[")[0] == "scan_out":
                found.append(("port", port, inverted))
        for instance, pin, index in nets.loads.get(net, []):
            if netlist.is_scan_flop(instance.cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif instance.cell in block_inputs and pin == "scan_in":
                found.append(("block", (instance, index), inverted))
            elif netlist.is_buffer(instance.cell) and pin == "A":
                output = "Y" if netlist.is_inverter(instance.cell) else "X"
                pending.append((nets.pin_net(instance, output), inverted ^ netlist.is_inverter(instance.cell)))
    return found


def bit_index(name):
    return int(name.split("[")[1].rstrip("]"))


def trace(module, blocks):
    nets = netlist.Connectivity(module, {name: block["module"] for name, block in blocks.items()})
    flops = {name: instance for name, instance in module.instances.items() if netlist.is_scan_flop(instance.cell)}
    plain = sorted(name for name, instance in module.instances.items()
                   if netlist.is_flop(instance.cell) and name not in flops)
    owner = {}
    chains = []
    problems = []

    for port in module.bits("scan_in"):
        index = bit_index(port)
        chain = {"in": index, "out": None, "length": 0, "flops": [], "parts": [], "clocks": [],
                 "inverted": False, "broken": None}
        net = nets.find(port)
        inverted = False
        while True:
            found = reach(nets, net, inverted, blocks)
            if len(found) == 0:
                chain["broken"] = f"ends after {chain['length']} flops, at net {net}"
                break
            if len(found) > 1:
                chain["broken"] = f"forks after {chain['length']} flops, at net {net}"
                break
            kind, item, inverted = found[0]
            if kind == "port":
                chain["out"] = bit_index(item)
                break
            if kind == "flop":
                if item.name in owner:
                    chain["broken"] = f"reaches {item.name} a second time (chain {owner[item.name]})"
                    break
                owner[item.name] = index
                chain["flops"].append(item.name)
                chain["parts"].append(item.name)
                chain["length"] += 1
                clock = clock_root(nets, nets.pin_net(item, "CLK"))
                if clock not in chain["clocks"]:
                    chain["clocks"].append(clock)
                net = nets.pin_net(item, "Q")
                continue
            instance, pin_index = item
            inner = blocks[instance.cell]["chains"].get(pin_index)
            if inner is None or inner["broken"] or inner["out"] is None:
                chain["broken"] = f"enters {instance.name}.scan_in[{pin_index}], which is broken inside"
                break
            chain["length"] += inner["length"]
            chain["parts"].append(f"{instance.name}.scan_in[{pin_index}]:{inner['length']}")
            for inner_clock in inner["clocks"]:
                clock = clock_root(nets, nets.pin_net(instance, inner_clock.split("[")[0]))
                if clock not in chain["clocks"]:
                    chain["clocks"].append(clock)
            net = nets.pin_net(instance, "scan_out", inner["out"])
            inverted ^= inner["inverted"]
        chain["inverted"] = inverted
        chains.append(chain)

    # Every scan flop on exactly one chain, and one clock a chain
    loose = sorted(set(flops) - set(owner))
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    outs = [chain["out"] for chain in chains if chain["out"] is not None]
    if len(outs) != len(set(outs)):
        problems.append("two chains leave on the same scan_out bit")
    for chain in chains:
        if chain["broken"]:
            problems.append(f"chain {chain['in']} {chain['broken']}")
        elif len(chain["clocks"]) != 1 or chain["clocks"][0] is None:
            problems.append(f"chain {chain['in']} runs on clocks {chain['clocks']}")
    return {"module": module, "chains": {chain["in"]: chain for chain in chains},
            "flops": len(flops), "plain": plain, "problems": problems}


def include(result, path):
    chains = [result["chains"][index] for index in sorted(result["chains"])]
    count = len(chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int CHAIN_IN [CHAINS] = '{%s};\n" % ", ".join(str(c["in"]) for c in chains))
        handle.write("localparam int CHAIN_OUT [CHAINS] = '{%s};\n"
                     % ", ".join(str(-1 if c["out"] is None else c["out"]) for c in chains))
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(-1 if c["broken"] else c["length"]) for c in chains))
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                     % ", ".join(str(int(c["inverted"])) for c in chains))
        handle.write("localparam int LONGEST = %d;\n" % max(c["length"] for c in chains))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed netlist.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--include", help="SystemVerilog file of chain tables for the testbench")
    parser.add_argument("--json", help="chains as JSON")
    args = parser.parse_args()

    # Read the blocks first
    blocks = {}
    for path in args.block:
        for name, module in netlist.read(path).items():
            print(f"chains: tracing block {name} from {path}", flush=True)
            blocks[name] = trace(module, {})
            for problem in blocks[name]["problems"]:
                print(f"chains: {name}: {problem}")
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top} in {args.netlist}")
    print(f"chains: tracing {args.top} from {args.netlist}", flush=True)
    result = trace(modules[args.top], blocks)

    # Report
    for index in sorted(result["chains"]):
        chain = result["chains"][index]
        out = "none" if chain["out"] is None else f"scan_out[{chain['out']}]"
        clocks = ",".join(str(clock) for clock in chain["clocks"])
        state = chain["broken"] or "complete"
        print(f"chains: scan_in[{index}] -> {out}  {chain['length']:5d} flops on {clocks}"
              f"{'  inverted' if chain['inverted'] else ''}  {state}")
    print(f"chains: {result['flops']} scan flops in {args.top}, "
          f"{len(result['plain'])} plain flops kept off the chains")
    for name in result["plain"]:
        print(f"chains:   plain {name}")
    for problem in result["problems"]:
        print(f"chains: FAIL {problem}")

    if args.include:
        include(result, args.include)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"top": args.top,
                       "chains": [{key: value for key, value in chain.items()}
                                  for chain in result["chains"].values()],
                       "problems": result["problems"]}, handle, indent=1)
    if result["problems"]:
        print("chains: FAIL")
        return 1
    print("chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
