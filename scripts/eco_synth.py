#!/usr/bin/env python3
"""Incremental synthesis of a patched unit"""

import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DLL|ICG)")
OUTPUTS = {"Q", "QN", "Y", "CON", "SN", "H", "L", "GCLK"}
INSTANCE = re.compile(r"^  (\w+) +(\\\S+|[A-Za-z_][\w$]*) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"eco_synth: FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins, match.span())
        self.driver = {}
        self.loads = {}
        for name, (master, pins, span) in self.cells.items():
            for pin, value in pins.items():
                for net in value.strip("{} ").split(","):
                    net = net.strip()
                    if pin in OUTPUTS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", self.text, re.M)
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in ports:
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        print(f"eco_synth: {path}: {len(self.cells)} cells, {len(self.inputs)} inputs, {len(self.outputs)} outputs")

    def registers(self, prefix):
        found = {}
        for name, (master, pins, span) in self.cells.items():
            if REGISTER.match(master) and name.lstrip("\\").startswith(prefix):
                found[name.lstrip("\\").split("$")[0]] = name
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--unit", required=True, help="path of the patched unit, such as u_apb.u_bridge.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)

    # Pair the unit's registers by name
    base_registers = base.registers(args.unit)
    patched_registers = patched.registers(args.unit)
    if not patched_registers:
        fail(f"no register of {args.unit} in {args.patched}")
    gone = sorted(set(base_registers) - set(patched_registers))
    if gone:
        fail(f"registers of the base that the patched netlist lacks: {' '.join(gone[:5])}")
    added = sorted(set(patched_registers) - set(base_registers))
    print(f"eco_synth: {len(patched_registers)} registers of {args.unit}, {len(added)} new: {' '.join(added)}")

    # Map every register output and port of the patched netlist to the base's net
    base_all = base.registers("")
    leaf = {name: name for name in patched.inputs}
    for register, patched_name in patched.registers("").items():
        if register not in base_all:
            continue
        base_pins = base.cells[base_all[register]][1]
        for pin, net in patched.cells[patched_name][1].items():
            if pin in OUTPUTS:
                if pin not in base_pins:
                    fail(f"{register} has no {pin} in the base")
                leaf[net] = base_pins[pin]
    new_outputs = {net for register in added for pin, net in patched.cells[patched_registers[register]][1].items()
                   if pin in OUTPUTS}

    # Collect the fan-in cones of the unit's registers in the patched netlist
    cone = []
    seen_cells = set()
    stack = []
    for register, name in patched_registers.items():
        for pin, net in patched.cells[name][1].items():
            if pin not in OUTPUTS:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in leaf or net in new_outputs or net.startswith("1'b") or net == "":
            continue
        if net not in patched.driver:
            fail(f"net {net} of the cones has no driver and is no port")
        name, pin = patched.driver[net]
        master, pins, span = patched.cells[name]
        if REGISTER.match(master):
            fail(f"net {net} leads to register {name}, which has no partner in the base")
        if name in seen_cells:
            continue
        seen_cells.add(name)
        cone.append(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    print(f"eco_synth: {len(cone)} cells in the cones of the unit's registers")

    # Rename the copied nets and cells
    # Copies take the unit's path and a mark, and the new registers keep their names
    def copied(name):
        name = name.lstrip("\\").strip()
        if name.startswith(args.unit):
            name = name[len(args.unit):]
        return "\\" + args.unit + "inc_" + name + " "

    def copy_net(net):
        if net in leaf:
            return leaf[net] + " " if leaf[net].startswith("\\") else leaf[net]
        if net.startswith("1'b") or net == "":
            return net
        return copied(net)

    added_names = {patched_registers[register] for register in added}

    def copy_cell(name):
        return name + " " if name in added_names else copied(name)

    new_wires = set()
    new_cells = []
    for name in cone + [patched_registers[register] for register in added]:
        master, pins, span = patched.cells[name]
        connections = []
        for pin, net in pins.items():
            mapped = copy_net(net)
            if net not in leaf and not mapped.startswith("1'b") and mapped:
                new_wires.add(mapped)
            connections.append(f".{pin}({mapped})")
        new_cells.append(f"  {master} {copy_cell(name)} ({', '.join(connections)});\n")

    # Point the base registers' inputs at the copied cones
    edits = []
    for register, base_name in base_registers.items():
        master, pins, span = base.cells[base_name]
        patched_pins = patched.cells[patched_registers[register]][1]
        body = base.text[span[0]:span[1]]
        for pin, net in patched_pins.items():
            if pin in OUTPUTS:
                continue
            if pin not in pins:
                fail(f"{register} has no {pin} in the base")
            body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({copy_net(net)})", body)
            if net not in leaf and not net.startswith("1'b"):
                new_wires.add(copy_net(net))
        edits.append((span, body))

    # Sweep the base's gates that now drive nothing
    loads = {net: set(name for name, pin in users) for net, users in base.loads.items()}
    rewired = {base_name for base_name in base_registers.values()}
    for base_name in rewired:
        for pin, net in base.cells[base_name][1].items():
            if pin not in OUTPUTS and net in loads:
                loads[net].discard(base_name)
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins, span) in base.cells.items():
            if name in dead or REGISTER.match(master) or master.startswith(("fakeram", "TAP", "FILL", "DECAP")):
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
            if outputs and all(not loads.get(net) and net not in base.outputs for net in outputs):
                dead.add(name)
                changed = True
                for pin, net in pins.items():
                    if pin not in OUTPUTS and net in loads:
                        loads[net].discard(name)
    print(f"eco_synth: {len(dead)} gates of the base swept, {len(new_cells)} cells and {len(new_wires)} nets copied")

    # Write the netlist
    removals = [base.cells[name][2] for name in dead]
    replacements = sorted([(span, body) for span, body in edits] + [(span, "") for span in removals])
    pieces = []
    position = 0
    for (start, end), body in replacements:
        pieces.append(base.text[position:start])
        pieces.append(body)
        position = end
    pieces.append(base.text[position:])
    text = "".join(pieces)
    first = INSTANCE.search(text).start()
    declarations = "".join(f"  wire {wire.rstrip()} ;\n" for wire in sorted(new_wires))
    text = text[:first] + declarations + text[first:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(new_cells) + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco_synth: wrote {args.out}")


if __name__ == "__main__":
    main()
