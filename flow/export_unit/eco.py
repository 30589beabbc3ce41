# ==============================================================================
# eco.py: ECO 1 patch, room checked against the head's count
# ==============================================================================
# The A0 room check compares each engine's credit with a full workgroup (256),
# B0 with the head's clamped vertex count. Both are functions of registers
# alone, so the start net that carries the A0 check is found by simulation and
# driven from a copy of the synthesized B0 check. The grant logic after it
# stays. The B0 netlist has no net of the check alone, as synthesis merges it
# into the grant select.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import netlist as nl  # noqa: E402
import patch as ep  # noqa: E402

ENGINES = 8
CREDIT_BITS = 10
FULL_WORKGROUP = 256


def register_bits(simulation, pattern):
    bits = {}
    for name in simulation.netlist.instances:
        match = re.fullmatch(pattern, name)
        if match:
            bits[tuple(int(g) for g in match.groups())] = simulation.variable(("register", name))
    return bits


def main():
    parser = argparse.ArgumentParser()
    ep.options(parser)
    parser.add_argument("--check", required=True, help="synthesized room check of one engine")
    args = parser.parse_args()
    start, target, held = ep.load(args)

    credit = register_bits(start, r"u_sequencer\.credit\[(\d+)\]\$\S*")
    count = register_bits(start, r"g_head\[(\d+)\]\.u_head\.head_count\[(\d+)\]\$\S*")
    if len(credit) != ENGINES * CREDIT_BITS or not count:
        raise SystemExit(f"eco: found {len(credit)} credit and {len(count)} head count registers")
    count_bits = len(count) // ENGINES

    patch = ep.Patch(start, target, args.prefix)
    lines = []
    for engine in range(ENGINES):
        credit_bits = [credit[(engine * CREDIT_BITS + bit,)] for bit in range(CREDIT_BITS)]
        head_bits = [count[(engine, bit)] for bit in range(count_bits)]
        full = [nl.MASK if FULL_WORKGROUP >> bit & 1 else 0 for bit in range(CREDIT_BITS)]
        old = ep.at_least(credit_bits, full)
        new = ep.at_least(credit_bits, head_bits)
        values = {f"credit[{bit}]": value for bit, value in enumerate(credit_bits)}
        values.update({f"count[{bit}]": value for bit, value in enumerate(head_bits)})
        check = nl.Simulation(nl.Netlist(args.check), start.cells, values)
        if check.net("room") != new:
            raise SystemExit("eco: the synthesized room check is not credit >= count")
        support = credit_bits[8:]
        moved = patch.rectify(old, new, "INVx1_ASAP7_75t_R", check, support)
        if not moved:
            raise SystemExit(f"eco: no start net or gate reads the room check of engine {engine}")
        lines.append(f"engine {engine}: {' '.join(moved)} moved to the new check")
    return ep.finish(args, patch, held, lines)


if __name__ == "__main__":
    sys.exit(main())
