#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist and the endpoints they pad.

Hold repair names its buffers hold<N>. Chains of them are followed from the
first to the last, and each chain is counted once under the kind of load that
its last net drives: a flop's scan input, a flop's data input, a hardened
block's input pin, an output port, or other logic. Buffers are counted under
the same kind, and their cells by master.

    hold_buffers.py --netlist 6_final.v [--macro export_slice --lef export_slice.lef]
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.M):
        outputs.add(match.group(1))
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                for index, bit in enumerate(reversed([part.strip() for part in net[1:-1].split(",")])):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances[name] = (master, connections)
    return instances, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, for its pin directions")
    args = parser.parse_args()

    block_outputs = set()
    for path in args.lef:
        with open(path) as handle:
            for match in re.finditer(r"^\s*PIN (\S+)\s*\n\s*DIRECTION OUTPUT", handle.read(), re.M):
                block_outputs.add(match.group(1))
    if args.macro and not block_outputs:
        print("FAIL hold buffers: a hardened block needs its LEF for the pin directions")
        return 1

    def is_output(pin):
        return pin in block_outputs

    instances, outputs = read_netlist(args.netlist)
    if not instances:
        print(f"FAIL hold buffers: no instance read from {args.netlist}")
        return 1
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "CON", "SN") and not (master in args.macro and is_output(pin)):
                loads[net].append((name, master, pin))

    holds = {name for name in instances if re.fullmatch(r"hold\d+", name)}
    drivers = {instances[name][1].get("Y"): name for name in holds}
    heads = [name for name in holds if instances[name][1].get("A") not in drivers
             or len(loads[instances[name][1]["A"]]) != 1]

    chains = collections.Counter()
    buffers = collections.Counter()
    masters = collections.Counter(instances[name][0] for name in holds)
    for head in heads:
        length, name = 1, head
        while True:
            out = instances[name][1].get("Y")
            following = [load for load in loads.get(out, []) if load[0] in holds]
            if len(following) != 1 or len(loads[out]) != 1:
                break
            name = following[0][0]
            length += 1
        kinds = set()
        for load_name, master, pin in loads.get(out, []):
            if load_name in holds:
                kinds.add("hold buffer fanout")
            elif master in args.macro:
                kinds.add("block input pin")
            elif master.startswith(("SDFH", "DFF", "SDF")) and pin == "SI":
                kinds.add("flop scan input")
            elif master.startswith(("SDFH", "DFF", "SDF")) and pin == "D":
                kinds.add("flop data input")
            else:
                kinds.add("other logic")
        if out.lstrip("\\").split("[")[0] in outputs:
            kinds.add("output port")
        kind = " + ".join(sorted(kinds)) or "no load"
        chains[kind] += 1
        buffers[kind] += length
    counted = sum(buffers.values())
    cells = sum(1 for name, (master, _) in instances.items()
                if not master.startswith(("FILLER", "TAPCELL", "DECAP")))

    print(f"netlist {args.netlist}")
    print(f"cells {cells} (fill and taps left out), hold buffers {len(holds)} ({100.0 * len(holds) / cells:.1f}%)")
    print(f"{'load of the chain':32s} {'chains':>7s} {'buffers':>8s}")
    for kind, count in sorted(buffers.items(), key=lambda item: -item[1]):
        print(f"{kind:32s} {chains[kind]:7d} {count:8d}")
    for master, count in sorted(masters.items()):
        print(f"master {master} {count}")
    if counted != len(holds):
        print(f"FAIL hold buffers: {counted} counted in chains, {len(holds)} in the netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
