# ==============================================================================
# patch.py: functional ECO patch from a routed netlist to new RTL
# ==============================================================================
# Gates are compared by random simulation with every register, clock gate and
# macro output free, so a match is a strong hint and never a proof. The layout
# after the patch is proved equal to the new RTL by the equivalence check.

import argparse
import copy
import fnmatch
import re
import sys

import netlist as nl


def signature_map(simulation, nets):
    """One net of each function, nearest to its source.

    A register's own output is taken before a gate's, and a gate's before a
    buffer's, so that the patch does not hang on a hold or repair buffer. An
    input port comes last, since logic must stay behind its port buffer."""
    table = {}
    for net in nets:
        value = simulation.net(net)
        rank = 3
        if net in simulation.driver:
            master = simulation.netlist.instances[simulation.driver[net][0]][0]
            cell = simulation.cells[master]
            rank = 0
            if cell.logic:
                rank = 2 if master.startswith(("BUF", "HB")) else 1
        if value not in table or rank < table[value][0]:
            table[value] = (rank, net)
    return {value: net for value, (rank, net) in table.items()}


def differences(start, target, skip):
    """Compare points whose signatures differ, and those found on one side only."""
    start_points = start.compare_points(skip)
    target_points = target.compare_points(skip)
    only_start = sorted(set(start_points) - set(target_points))
    only_target = sorted(set(target_points) - set(start_points))
    differ = []
    for key in sorted(set(start_points) & set(target_points)):
        if start.net(start_points[key]) != target.net(target_points[key]):
            differ.append(key)
    return differ, only_start, only_target, start_points, target_points


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
class Patch:
    """New gates copied from the target netlist, and rewired start pins."""

    def __init__(self, start, target, prefix):
        self.start = start
        self.target = target
        self.prefix = prefix
        self.instances = []
        self.nets = []
        self.rewires = []
        self.known = signature_map(start, list(start.driver) + start.netlist.inputs)

    def copy(self, target_net, source=None):
        """A start net that carries the source net's function, copying gates where none does."""
        source = source or self.target
        value = source.net(target_net)
        if value in self.known:
            return self.known[value]
        if target_net not in source.driver:
            raise ValueError(f"patch: source net {target_net} has no driver and no match")
        instance, pin = source.driver[target_net]
        master, pins = source.netlist.instances[instance]
        cell = source.cells[master]
        if not cell.logic:
            raise ValueError(f"patch: register or macro {instance} of the target has no match in the start")
        net = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(net)
        self.known[value] = net
        connections = {pin: net}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.copy(pins[input_pin], source)
        name = f"{self.prefix}_{len(self.instances)}"
        self.instances.append((name, master, connections))
        return net

    def rewire(self, instance, pin, net):
        self.rewires.append((instance, pin, net))

    def inverter(self, net, master):
        """A new inverter on a start net."""
        new = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(new)
        name = f"{self.prefix}_{len(self.instances)}"
        self.instances.append((name, master, {"A": net, "Y": new}))
        return new

    def source_net(self, wanted, inverter, source):
        """A start net of function WANTED, copied from SOURCE."""
        for net in source.driver:
            if source.net(net) == wanted:
                return self.copy(net, source)
        for net in source.driver:
            if source.net(net) == ~wanted & nl.MASK:
                return self.inverter(self.copy(net, source), inverter)
        raise ValueError("patch: the source has no net of the new function")

    def rectify(self, old, new, inverter, source, support):
        """Give the start function NEW wherever it reads function OLD.

        OLD and NEW are functions of registers. Where a start net carries OLD
        (the first from the registers, whose driver reads no net of OLD), each
        of its loads moves to a net of NEW from SOURCE. Where synthesis merged
        OLD into a larger gate, the pins of that gate that read the SUPPORT of
        OLD (a list of signatures) move to NEW, once simulation shows that
        tying them all to OLD leaves the gate's output as it was. Returns the
        start nets or gate pins that were moved."""
        nets = [n for n in self.start.driver if self.start.net(n) in (old, ~old & nl.MASK)]
        roots = []
        for net in nets:
            instance, _ = self.start.driver[net]
            master, pins = self.start.netlist.instances[instance]
            cell = self.start.cells[master]
            if not any(pins.get(p) in nets for p in cell.inputs):
                roots.append(net)
        if len(roots) > 1:
            raise ValueError(f"patch: {len(roots)} separate start nets carry one function: {roots}")
        if roots:
            root = roots[0]
            wanted = new if self.start.net(root) == old else ~new & nl.MASK
            driver = self.source_net(wanted, inverter, source)
            for instance, pin in self.start.loads.get(root, []):
                if instance == "assign":
                    raise ValueError(f"patch: start net {root} is assigned to {pin}")
                self.rewire(instance, pin, driver)
            return [root]

        values = set(support) | {~s & nl.MASK for s in support}
        support_nets = [n for n in list(self.start.driver) + self.start.netlist.inputs
                        if self.start.net(n) in values]
        gates = {}
        for net in support_nets:
            for instance, pin in self.start.loads.get(net, []):
                if instance != "assign":
                    gates.setdefault(instance, []).append(pin)
        moved = []
        for instance, tied in sorted(gates.items()):
            master, pins = self.start.netlist.instances[instance]
            cell = self.start.cells[master]
            if not cell.logic or len(cell.outputs) != 1:
                continue
            output, function = next(iter(cell.outputs.items()))
            inputs = {p: self.start.net(pins[p]) if p in pins else 0 for p in cell.inputs}
            before = nl.evaluate(function, inputs)
            for polarity in (old, ~old & nl.MASK):
                trial = dict(inputs)
                trial.update({p: polarity for p in tied})
                if nl.evaluate(function, trial) == before:
                    wanted = new if polarity == old else ~new & nl.MASK
                    driver = self.source_net(wanted, inverter, source)
                    for pin in tied:
                        self.rewire(instance, pin, driver)
                    moved += [f"{instance}/{pin}" for pin in tied]
                    break
        return moved

    def dead(self):
        """Start gates whose every load is gone after the rewires."""
        loads = {net: set(pins) for net, pins in self.start.loads.items()}
        for name, master, connections in self.instances:
            for pin, net in connections.items():
                if pin in self.start.cells[master].inputs:
                    loads.setdefault(net, set()).add((name, pin))
        for instance, pin, _ in self.rewires:
            old = self.start.netlist.instances[instance][1][pin]
            loads[old].discard((instance, pin))
        outputs = set(self.start.netlist.outputs)
        removed = []
        queue = [self.start.netlist.instances[i][1][p] for i, p, _ in self.rewires]
        while queue:
            net = queue.pop()
            if loads.get(net) or net in outputs or net not in self.start.driver:
                continue
            instance, _ = self.start.driver[net]
            if instance in removed:
                continue
            master, pins = self.start.netlist.instances[instance]
            cell = self.start.cells[master]
            if not cell.logic or any(loads.get(n) for p, n in pins.items() if p in cell.outputs):
                continue
            removed.append(instance)
            for input_pin in cell.inputs:
                if input_pin in pins:
                    loads[pins[input_pin]].discard((instance, input_pin))
                    queue.append(pins[input_pin])
        return removed

    def tcl(self, handle, removed):
        write = handle.write
        write("# generated by flow/eco/patch.py\n")
        write("set block [ord::get_db_block]\n")
        write("set patch_nets {}\nset patch_insts {}\n")
        for net in self.nets:
            write(f"odb::dbNet_create $block {net}\n")
        for name, master, connections in self.instances:
            write(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {master}] {name}]\n")
            write(f"lappend patch_insts $inst\n")
            for pin, net in connections.items():
                write(f"[$inst findITerm {pin}] connect [$block findNet {{{net}}}]\n")
                write(f"lappend patch_nets {{{net}}}\n")
        for instance, pin, net in self.rewires:
            old = self.start.netlist.instances[instance][1][pin]
            write(f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]\n")
            write(f"$iterm disconnect\n$iterm connect [$block findNet {{{net}}}]\n")
            write(f"lappend patch_nets {{{net}}} {{{old}}}\n")
        for instance in removed:
            master, pins = self.start.netlist.instances[instance]
            for pin, net in pins.items():
                write(f"lappend patch_nets {{{net}}}\n")
            write(f"odb::dbInst_destroy [$block findInst {{{instance}}}]\n")


def at_least(left, right):
    """Signature of LEFT >= RIGHT for two lists of bit signatures, least bit first."""
    width = max(len(left), len(right))
    left = left + [0] * (width - len(left))
    right = right + [0] * (width - len(right))
    equal = nl.MASK
    greater = 0
    for a, b in zip(reversed(left), reversed(right)):
        greater |= equal & a & ~b
        equal &= ~(a ^ b)
    return (greater | equal) & nl.MASK


def patched(patch, removed):
    """The start netlist with the patch applied."""
    netlist = copy.copy(patch.start.netlist)
    netlist.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for instance, pin, net in patch.rewires:
        netlist.instances[instance][1][pin] = net
    for name, master, connections in patch.instances:
        netlist.instances[name] = (master, dict(connections))
    for name in removed:
        del netlist.instances[name]
    return netlist


def verify(patch, removed, held, skip):
    """Compare points of the patched start that still differ from the target."""
    result = nl.Simulation(patched(patch, removed), patch.start.cells, held)
    differ, only_start, only_target, _, _ = differences(result, patch.target, skip)
    return differ + only_start + only_target


def options(parser):
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--start", required=True, help="routed netlist of the old RTL")
    parser.add_argument("--target", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 in both")
    parser.add_argument("--skip", action="append", default=[], help="compare point INST/PIN or port to leave out")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)


def load(args):
    cells = nl.read_liberty(args.lib)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    start = nl.Simulation(nl.Netlist(args.start), cells, held)
    target = nl.Simulation(nl.Netlist(args.target), cells, held)
    return start, target, held


def finish(args, patch, held, lines):
    """Sweep, prove by simulation, and write the Tcl and the report."""
    removed = patch.dead()
    left = verify(patch, removed, held, args.skip)
    lines.append(f"patch: {len(patch.instances)} cells added, {len(removed)} removed, "
                 f"{len(patch.rewires)} pins rewired")
    lines += [f"added: {name} {master}" for name, master, _ in patch.instances]
    lines += [f"removed: {name} {patch.start.netlist.instances[name][0]}" for name in removed]
    lines += [f"rewired: {instance}/{pin} to {net}" for instance, pin, net in patch.rewires]
    lines += [f"still differs: {key[0]}/{key[1]}" for key in left]
    lines.append(f"simulation after the patch: {len(left)} compare points differ")
    status = 1 if left else 0
    if not status:
        with open(args.tcl, "w") as handle:
            patch.tcl(handle, removed)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    open(args.report, "w").write(text)
    return status


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    """Copy the target's fan-in cones of the compare points that differ."""
    parser = argparse.ArgumentParser()
    options(parser)
    parser.add_argument("--expect", action="append", default=[], help="compare point that may differ")
    args = parser.parse_args()
    start, target, held = load(args)
    differ, only_start, only_target, start_points, target_points = differences(start, target, args.skip)
    lines = [f"compare points: {len(start_points)} start, {len(target_points)} target, {len(differ)} differ"]
    lines += [f"only in start: {k[0]}/{k[1]}" for k in only_start]
    lines += [f"only in target: {k[0]}/{k[1]}" for k in only_target]
    unexpected = []
    for key in differ:
        name = f"{key[0]}/{key[1]}"
        expected = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.expect)
        lines.append(f"differs: {name}{'' if expected else ' (not expected)'}")
        if not expected:
            unexpected.append(name)
    if unexpected or only_start or only_target or not differ:
        sys.stdout.write("\n".join(lines) + "\n")
        open(args.report, "w").write("\n".join(lines) + "\n")
        return 1
    patch = Patch(start, target, args.prefix)
    for key in differ:
        patch.rewire(key[0], key[1], patch.copy(target_points[key]))
    return finish(args, patch, held, lines)


if __name__ == "__main__":
    sys.exit(main())
