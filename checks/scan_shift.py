#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: shift a pattern through every scan chain
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# Cells that a chain passes through: buffers, inverters, the kit's hold delay
# cells and the clock inverters that repair also uses on data nets.
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDFH")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[\[\]():;,.{}=]", text)


def bit_names(words):
    """Expand one connection (a name, a bit, a part select or a concatenation) into bit names."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if "'" in word:
            width, value = word.split("'")
            bits.extend(["<const>"] * int(width))
            index += 1
            continue
        name = word[1:] if word.startswith("\\") else word
        if index + 1 < len(words) and words[index + 1] == "[":
            high = int(words[index + 2])
            if words[index + 3] == ":":
                low = int(words[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{name}[{high}]")
                index += 4
        else:
            bits.append(name)
            index += 1
    return bits


def read_netlist(path):
    with open(path) as handle:
        words = tokens(handle.read())
    module = None
    ports = {}
    widths = {}
    instances = {}
    aliases = []
    statement = []
    for word in words:
        if word != ";":
            statement.append(word)
            continue
        head, statement = statement, []
        if not head:
            continue
        if head[0] == "module":
            module = head[1]
            continue
        if head[0] in ("input", "output", "wire", "inout"):
            width = 1
            names = head[1:]
            if names[:1] == ["["]:
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                widths[name] = width
                if head[0] != "wire":
                    ports[name] = head[0]
            continue
        if head[0] == "assign":
            equal = head.index("=")
            aliases.append((bit_names(head[1:equal]), bit_names(head[equal + 1:])))
            continue
        if head[0] in ("endmodule",):
            continue
        if len(head) > 3 and head[2] == "(":
            master, name = head[0], head[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(head):
                if head[index] == ".":
                    pin = head[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(head):
                        if head[end] == "(":
                            depth += 1
                        elif head[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = bit_names(head[start:end])
                    index = end + 1
                else:
                    index += 1
            instances[name] = (master, pins)
    if module is None:
        raise CheckError(f"{path}: no module")
    return {"module": module, "ports": ports, "widths": widths, "instances": instances, "aliases": aliases}


def bus_bits(name, width):
    if width == 1:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def connectivity(netlist):
    """Loads and drivers per net, with assigned nets joined."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist["aliases"]:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)

    loads = defaultdict(list)
    drives = {}
    for name, (master, pins) in netlist["instances"].items():
        for pin, bits in pins.items():
            for offset, net in enumerate(bits):
                net = find(net)
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                loads[net].append((name, pin_bit))
                drives[(name, pin_bit)] = net
    return find, loads, drives


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
def trace_chains(netlist, chains, blocks):
    """Each chain as (flops, inversions), from scan_in[k] through SI and QN to scan_out[k]."""
    find, loads, drives = connectivity(netlist)
    instances = netlist["instances"]
    outputs = {find(bit): bit for name, kind in netlist["ports"].items() if kind == "output"
               for bit in bus_bits(name, netlist["widths"][name])}

    def stops(net, inversions, seen):
        found = []
        if net in outputs:
            found.append(("port", outputs[net], inversions))
        for inst, pin in loads.get(net, []):
            master = instances[inst][0]
            if pin == "SI" and SCAN_CELL.match(master):
                found.append(("flop", inst, inversions))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", (inst, pin), inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                out = drives.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(stops(out, inversions + bool(INVERTING.match(master)), seen))
        return found

    used = set()
    results = {}
    for chain in chains:
        net = find(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        while True:
            found = [s for s in stops(net, 0, {net}) if s[0] != "port" or s[1] == end]
            if len(found) != 1:
                raise CheckError(f"chain {chain} after {flops} flops reaches "
                                 f"{[s[1] for s in found[:3]] or 'nothing'}")
            kind, where, passed = found[0]
            inversions += passed
            if kind == "port":
                break
            if kind == "block":
                inst, pin = where
                inner = int(pin[len("scan_in["):-1])
                block_flops, block_inversions = blocks[instances[inst][0]][inner]
                flops += block_flops
                inversions += block_inversions
                net = drives.get((inst, f"scan_out[{inner}]"))
                if net is None:
                    raise CheckError(f"chain {chain}: {inst} scan_out[{inner}] is open")
                continue
            if where in used:
                raise CheckError(f"chain {chain} meets {where} twice")
            used.add(where)
            flops += 1
            inversions += 1
            net = drives.get((where, "QN"))
            if net is None:
                raise CheckError(f"chain {chain}: {where} QN is open")
        results[chain] = (flops, inversions)
    return results


# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------
def stubs(lef_paths, masters, path):
    """Empty modules with the LEF's pins for macros that the simulation need not model."""
    pins = defaultdict(dict)
    for lef in lef_paths:
        macro = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"] and macro in masters:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    base, _, bit = pin.partition("[")
                    bit = int(bit[:-1]) if bit else None
                    old = pins[macro].get(base, (words[1].lower(), bit))
                    top = bit if old[1] is None or bit is None else max(bit, old[1])
                    pins[macro][base] = (words[1].lower(), top)
                    pin = None
    missing = masters - set(pins)
    if missing:
        raise CheckError(f"no LEF for {sorted(missing)}")
    with open(path, "w") as out:
        for macro in sorted(masters):
            names = sorted(pins[macro])
            out.write(f"module {macro} ({', '.join(names)});\n")
            for name in names:
                direction, top = pins[macro][name]
                width = f" [{top}:0]" if top is not None else ""
                kind = {"output": "output", "inout": "inout"}.get(direction, "input")
                out.write(f"  {kind}{width} {name};\n")
            out.write("endmodule\n\n")


def legal_copy(path, netlist, work):
    """A copy without unconnected cells, in which instances named like a net are renamed."""
    with open(path) as handle:
        text = handle.read()

    # Fill and tap cells have no pins. The top's netlists hold over a million
    # of them, which took the simulator's build past this machine's memory.
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)

    # The scan stitching names a port buffer and its output net alike, which
    # Verilog refuses in one module.
    clashes = sorted(set(netlist["instances"]) & set(netlist["widths"]))
    for name in clashes:
        text = re.sub(rf"^(\s*\w+\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}_cell\g<2>", text, flags=re.M)
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def run(command, work, what, seconds):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {seconds} s")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CheckError(f"{what} exited {result.returncode}: {' | '.join(tail)}")
    return result.stdout


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=NETLIST of a hardened block")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cell-models", required=True, help="behavioural models of the kit's cells")
    parser.add_argument("--gate-model", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failed = 0
    try:
        os.makedirs(args.work, exist_ok=True)
        netlist = read_netlist(args.netlist)
        if "scan_in" not in netlist["widths"] or "scan_out" not in netlist["widths"]:
            raise CheckError(f"{args.netlist}: no scan_in or scan_out port")
        high, low = netlist["widths"]["scan_in"]
        chains = list(range(low, high + 1))

        # Hardened blocks: own chains first, then their netlists beside the top's
        blocks = {}
        sources = [legal_copy(args.netlist, netlist, args.work)]
        masters = {master for master, _ in netlist["instances"].values()}
        for entry in args.block:
            master, path = entry.split("=", 1)
            block = read_netlist(path)
            bhigh, blow = block["widths"]["scan_in"]
            blocks[master] = trace_chains(block, range(blow, bhigh + 1), {})
            masters |= {m for m, _ in block["instances"].values()}
            sources.append(legal_copy(path, block, args.work))
        lengths = trace_chains(netlist, chains, blocks)

        # Models and macro stubs
        models = os.path.abspath(args.cell_models)
        defined = set()
        for path in (models, args.gate_model):
            with open(path) as handle:
                defined |= set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))
        stub_file = os.path.join(args.work, "macros.v")
        stubs(args.lef, masters - set(blocks) - defined, stub_file)

        # Build and run
        cycles = max(flops for flops, _ in lengths.values()) + 64
        defines = ["-DTOP_LEVEL"] if args.level == "top" else []
        build = os.path.join(args.work, "obj")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-PINMISSING", "--top-module", "scan_shift_tb", "-Mdir", build,
                   "-j", str(args.threads), f"-GCHAINS={len(chains)}", f"-GCYCLES={cycles}",
                   f"-GSEED={args.seed}", *defines, models, os.path.abspath(args.gate_model), stub_file,
                   *sources, os.path.abspath(args.testbench)]
        run(command, args.work, "build", args.timeout)
        output = run([os.path.join(build, "Vscan_shift_tb")], args.work, "simulation", args.timeout)

        streams = defaultdict(dict)
        for line in output.splitlines():
            words = line.split()
            if len(words) == 4 and words[0] == "chain" and words[2] in ("sent", "seen"):
                streams[int(words[1])][words[2]] = words[3]
            elif words and words[0] == "chain":
                raise CheckError(f"unparsed line: {line[:80]}")

        for index, chain in enumerate(chains):
            flops, inversions = lengths[chain]
            stream = streams.get(index)
            if not stream or len(stream.get("sent", "")) != cycles or len(stream.get("seen", "")) != cycles:
                raise CheckError(f"chain {chain}: no pattern in the simulation's output")
            sent, seen = stream["sent"], stream["seen"]
            flip = inversions % 2

            def arrives(delay):
                return all(int(seen[c + delay]) == int(sent[c]) ^ flip for c in range(cycles - delay))

            # Each flop inverts, so the pattern is compared with its parity.
            measured = next((d for d in range(0, cycles - 32) if arrives(d)), None)
            text = (f"chain {chain}: {flops} flops traced, {inversions} inversions, "
                    f"pattern out after {measured if measured is not None else 'no'} cycles (limit exactly {flops})")
            if measured == flops:
                print(f"PASS {text}")
            else:
                failed += 1
                print(f"FAIL {text}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan shift could not run: {error}")
        return 2

    print("scan shift:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
