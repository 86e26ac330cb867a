#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py: netlist edits of a functional ECO
# ----------------------------------------------------------------------
"""Compares the released and the resynthesized netlist and writes the
edits that bring the changed registers' fan-in cones into the routed
database.

Registers pair by name. A register is new when only the resynthesized
netlist has it, and changed when its fan-in cone there reaches a new
register. The cone of every new and changed register is copied from the
resynthesized netlist back to registers, ports and macros. With
--reuse it stops at nets that the released synthesis holds with the
same structure (buffers transparent, sizes and flavours ignored); the
layout's repair rewired some of those nets' drivers, and the ECO of
release 1.1 failed the equivalence check with it, so it is off by
default.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
SIZE = re.compile(r"(x[0-9]*(p[0-9]+)?)?_ASAP7_75t_(L|R|SL)$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)[0-9]$")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------

def read_lef_pins(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                    else:
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, inputs


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\S")


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.read(path)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs.get(cell, ()) or pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def read(self, path):
        text = open_text(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.index("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.read_port(head, statement)
            elif head == "wire":
                continue
            elif head == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise SystemExit(f"unparsed statement: {statement[:80]}")
                self.aliases[clean(match.group(1))] = clean(match.group(2))
            else:
                self.read_instance(statement)

    def read_port(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", connections, re.S):
            if value.startswith("{"):
                nets = [net.strip() for net in value[1:-1].split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = clean(net)
            elif value:
                pins[pin] = clean(value)
        self.cells[name] = cell
        self.pins[name] = pins

    def is_stop(self, name):
        cell = self.cells[name]
        return bool(SEQUENTIAL.match(cell)) or cell.startswith("fakeram")

    def registers(self):
        return {name for name, cell in self.cells.items() if re.match(r"^(DFF|SDF)", cell)}


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def base_type(cell):
    return SIZE.sub("", cell)


# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

class Structure:
    """Hash of each net: its driver's type over its inputs' hashes."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("port", pin)
        cell = self.netlist.cells[name]
        if TIE.match(cell):
            return ("tie", cell[3:5])
        if self.netlist.is_stop(name):
            return ("cell", name, pin)
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = digest(repr(leaf))
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in self.netlist.pins[name].items()
                            if self.netlist.driver.get(n) != (name, p))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(cell) and len(inputs) == 1:
                self.memo[top] = self.memo[inputs[0][1]]
            elif SYMMETRIC.match(base_type(cell)):
                self.memo[top] = digest(repr((base_type(cell), pin, sorted(self.memo[n] for _, n in inputs))))
            else:
                self.memo[top] = digest(repr((base_type(cell), pin, [(p, self.memo[n]) for p, n in inputs])))
            stack.pop()
        return self.memo[net]


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


def cone_registers(netlist, net):
    """Registers, macros and ports that the combinational cone of net reads."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        name = driver[0]
        if netlist.is_stop(name):
            found.add(name)
            continue
        for pin, input_net in netlist.pins[name].items():
            if netlist.driver.get(input_net) != (name, pin):
                stack.append(input_net)
    return found


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def scan_twin(cell):
    match = re.match(r"^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        raise SystemExit(f"new register of type {cell} has no scan twin")
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"


def tcl_word(text):
    return "{" + text + "}"


def layout_name(name):
    """An instance name as the layout database holds the released ones:
    brackets escaped, so that DEF does not take them for bus bits."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--reuse", action="store_true",
                        help="read released nets of the same structure instead of copying their cones")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--flops", required=True, help="new flops and their clocks, to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, _ = read_lef_pins(args.lef)
    released = Netlist(args.released, outputs)
    patched = Netlist(args.patched, outputs)
    layout = Netlist(args.layout, outputs)

    released_registers = released.registers()
    patched_registers = patched.registers()
    new_registers = sorted(patched_registers - released_registers)
    lost_registers = sorted(released_registers - patched_registers)
    if lost_registers:
        raise SystemExit(f"{len(lost_registers)} released registers are gone, e.g. {lost_registers[:3]}")
    missing = [name for name in released_registers if name not in layout.cells]
    if missing:
        raise SystemExit(f"{len(missing)} released registers are not in the layout, e.g. {missing[:3]}")

    new_set = set(new_registers)
    changed = sorted(name for name in released_registers
                     if cone_registers(patched, patched.pins[name]["D"]) & new_set)

    released_structure = Structure(released)
    patched_structure = Structure(patched)
    by_hash = {}
    for net, (name, pin) in released.driver.items():
        if name and not released.is_stop(name) and not TIE.match(released.cells[name]):
            by_hash.setdefault(released_structure.of(net), []).append(net)

    restructured = sum(1 for name in released_registers if name not in changed and
                       released_structure.of(released.pins[name]["D"]) !=
                       patched_structure.of(patched.pins[name]["D"]))

    # Cone copy
    edits = []
    mapped = {}
    added = []
    reused = set()
    ties = {}

    def layout_net(net):
        """The layout net that carries the patched net's value."""
        if net in mapped:
            return mapped[net]
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net} in the patched netlist")
        name, pin = driver
        if name == "":
            mapped[net] = net
            return net
        cell = patched.cells[name]
        if name in new_set:
            mapped[net] = args.prefix + net
            return mapped[net]
        if patched.is_stop(name):
            if name not in layout.pins or pin not in layout.pins[name]:
                raise SystemExit(f"{name}/{pin} is not in the layout")
            mapped[net] = layout.pins[name][pin]
            return mapped[net]
        if TIE.match(cell):
            if cell not in ties:
                tie_name = f"{args.prefix}tie_{cell[3:5].lower()}"
                ties[cell] = args.prefix + "net_tie_" + cell[3:5].lower()
                edits.append(f"new_net {tcl_word(ties[cell])}")
                edits.append(f"new_inst {tcl_word(tie_name)} {cell} {{{pin} {tcl_word(ties[cell])}}}")
                added.append(tie_name)
            mapped[net] = ties[cell]
            return mapped[net]
        if not args.reuse:
            return None
        for match in by_hash.get(patched_structure.of(net), ()):
            driver_name = released.driver[match][0]
            if match in layout.driver and layout.driver[match][0] == driver_name:
                mapped[net] = match
                reused.add(match)
                return match
        return None

    def copy_cone(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapped or layout_net(net) is not None:
                stack.pop()
                continue
            name, out_pin = patched.driver[net]
            inputs = [(p, n) for p, n in patched.pins[name].items() if patched.driver.get(n) != (name, p)]
            pending = [n for _, n in inputs if n not in mapped and layout_net(n) is None]
            if pending:
                stack.extend(pending)
                continue
            instance = args.prefix + name
            connections = []
            for pin, pin_net in patched.pins[name].items():
                if patched.driver.get(pin_net) == (name, pin):
                    mapped[pin_net] = args.prefix + pin_net
                    edits.append(f"new_net {tcl_word(mapped[pin_net])}")
                connections.append(f"{pin} {tcl_word(mapped[pin_net])}")
            edits.append(f"new_inst {tcl_word(instance)} {patched.cells[name]} {{{' '.join(connections)}}}")
            added.append(instance)
            stack.pop()

    # New registers and their output nets first, so cones can read them.
    flop_lines = []
    for name in new_registers:
        cell = patched.cells[name]
        if not re.match(r"^DFF", cell):
            raise SystemExit(f"new sequential cell {name} ({cell}) is not a flop")
        output = patched.pins[name]["QN"]
        mapped[output] = args.prefix + output
        edits.append(f"new_net {tcl_word(mapped[output])}")
        edits.append(f"new_inst {tcl_word(layout_name(name))} {scan_twin(cell)} {{QN {tcl_word(mapped[output])}}}")
        clock_net = patched.pins[name]["CLK"]
        driver = patched.driver.get(clock_net)
        if driver is None:
            raise SystemExit(f"new flop {name} has an undriven clock")
        if driver[0] == "":
            flop_lines.append(f"{layout_name(name)} {clock_net} -")
        else:
            gate = driver[0]
            root = patched.pins[gate].get("CLK")
            if not patched.cells[gate].startswith("ICG") or patched.driver.get(root, ("x",))[0] != "":
                raise SystemExit(f"new flop {name} is clocked through {gate}, which is no clock gate on a port")
            if gate not in layout.cells:
                raise SystemExit(f"new flop {name} needs the new clock gate {gate}")
            flop_lines.append(f"{layout_name(name)} {root} {gate}")

    for name in new_registers + changed:
        root = patched.pins[name]["D"]
        copy_cone(root)
        edits.append(f"connect {tcl_word(layout_name(name))} D {tcl_word(mapped[root])}")

    # Gates left without loads once the changed registers read their new
    # cones. Nets that the copied cones read stay alive.
    read_nets = set(reused)
    for line in edits:
        if line.startswith("new_inst"):
            read_nets.update(re.findall(r"\{([^{}]+)\}", line.split(None, 3)[3]))
    old_inputs = [layout.pins[name]["D"] for name in changed]
    removed = []
    dead = set()
    candidates = list(old_inputs)
    while candidates:
        net = candidates.pop()
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "" or net in read_nets:
            continue
        name = driver[0]
        if name in dead or layout.is_stop(name) or name in layout.registers():
            continue
        outputs_of = [n for p, n in layout.pins[name].items() if layout.driver.get(n) == (name, p)]
        alive = False
        for output in outputs_of:
            if output in layout.ports or output in layout.aliases.values() or output in read_nets:
                alive = True
            for load, pin in layout.loads.get(output, ()):
                if load in dead or (load in changed and pin == "D"):
                    continue
                alive = True
        if alive:
            continue
        dead.add(name)
        removed.append(name)
        for pin, input_net in layout.pins[name].items():
            if layout.driver.get(input_net) != (name, pin):
                candidates.append(input_net)
    for name in removed:
        edits.append(f"remove_inst {tcl_word(name)}")

    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the released and patched netlists.\n")
        out.write("\n".join(edits) + "\n")
    with open(args.flops, "w") as out:
        out.write("\n".join(flop_lines) + "\n")

    added_flops = len(new_registers)
    cell_counts = defaultdict(int)
    for name in added:
        cell_counts[base_type(patched.cells.get(name[len(args.prefix):], "TIE"))] += 1
    with open(args.report, "w") as out:
        print("ECO netlist edits", file=out)
        print(f"  new registers          {added_flops}", file=out)
        print(f"  changed registers      {len(changed)}", file=out)
        print(f"  copied gates           {len(added)}", file=out)
        print(f"  reused released nets   {len(reused)}", file=out)
        print(f"  removed gates          {len(removed)}", file=out)
        print(f"  restructured elsewhere {restructured} registers whose cone differs in structure only", file=out)
        print("  new registers by bank:", file=out)
        banks = defaultdict(int)
        for name in new_registers:
            banks[re.sub(r"\[[0-9]+\]", "[*]", name.split("$")[0])] += 1
        for bank, count in sorted(banks.items()):
            print(f"    {count:4d}  {bank}", file=out)
        print("  changed registers by bank:", file=out)
        banks = defaultdict(int)
        for name in changed:
            banks[re.sub(r"\[[0-9]+\]", "[*]", name.split("$")[0])] += 1
        for bank, count in sorted(banks.items()):
            print(f"    {count:4d}  {bank}", file=out)
        print("  copied gates by type:", file=out)
        for cell, count in sorted(cell_counts.items(), key=lambda item: -item[1]):
            print(f"    {count:4d}  {cell}", file=out)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
