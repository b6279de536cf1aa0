#!/usr/bin/env python3
"""Join a unit's netlist into the bank's netlist, in place of the unit's instance.

usage: join_netlist.py TOP.v UNIT.v INSTANCE OUT.v

TOP.v holds the bank with the unit as one instance of a module that it does not define; UNIT.v
defines that module in library cells. OUT.v is TOP.v with that instance replaced by the unit's
cells and nets, named INSTANCE.name as in a flat netlist (u_bank_regs.counter[0][3]$_SDFFE_PP0P_),
and the unit's ports replaced by the nets that the instance connects. The script stops on any form
that it does not know, so that no connection is lost without notice.
"""
import re
import sys

NET = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"


def fail(message):
    sys.exit(f"join_netlist: {message}")


def instance_block(text, instance):
    """The text of the instance's statement, with its start and end in the file."""
    match = re.search(r"^  (\S+) " + re.escape(instance) + r" \(\n(.*?)\n  \);\n", text, re.S | re.M)
    if not match:
        fail(f"no instance {instance} in the bank's netlist")
    return match.group(1), match.group(2), match.start(), match.end()


def connections(body):
    """Pin name to the list of nets, most significant bit first."""
    pins = {}
    for line in body.split("\n"):
        line = line.strip().rstrip(",")
        match = re.fullmatch(r"\.(\w+)\((.*)\)", line)
        if not match:
            fail(f"unknown connection: {line}")
        pin, expression = match.group(1), match.group(2).strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                fail(f"unknown connection: {line}")
            nets = [net.strip() for net in expression[1:-1].split(",")]
        elif expression:
            nets = [expression]
        else:
            nets = []
        for net in nets:
            if not re.fullmatch(NET, net):
                fail(f"unknown net {net} on pin {pin}")
        pins[pin] = nets
    return pins


def unit_module(text, module):
    match = re.search(r"^module " + re.escape(module) + r"\((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in the unit's netlist")
    body = match.group(2)
    widths = {}
    for direction, msb, lsb, name in re.findall(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\w+);$", body, re.M):
        if lsb not in ("", "0"):
            fail(f"port {name} does not count from bit 0")
        widths[name] = (direction, int(msb) + 1 if msb else 0)
    wires = re.findall(r"^  wire (\S+);$", body, re.M)
    cells = re.findall(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);$", body, re.S | re.M)
    statements = len(re.findall(r"^  [^\s)]", body, re.M))
    if statements != len(widths) + len(wires) + len(cells):
        fail(f"module {module} holds statements other than ports, wires and cells")
    return widths, wires, cells


def main():
    if len(sys.argv) != 5:
        fail("usage: join_netlist.py TOP.v UNIT.v INSTANCE OUT.v")
    top_file, unit_file, instance, out_file = sys.argv[1:]
    top = open(top_file).read()
    unit = open(unit_file).read()
    module, body, start, end = instance_block(top, instance)
    pins = connections(body)
    widths, wires, cells = unit_module(unit, module)

    # each bit of a unit's port is the net that the instance gives it
    port_net = {}
    for name, (direction, width) in widths.items():
        nets = pins.get(name, [])
        if len(nets) != max(width, 1):
            fail(f"pin {name} of {instance} has {len(nets)} nets for a width of {max(width, 1)}")
        if width == 0:
            port_net[name] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                port_net[f"{name}[{bit}]"] = net
    extra = set(pins) - set(widths)
    if extra:
        fail(f"pins of {instance} that {module} lacks: {sorted(extra)}")

    def flat(name):
        return "\\" + instance + "." + name.lstrip("\\").rstrip() + " "

    local = {wire: flat(wire) for wire in wires}

    def rename(net):
        net = net.strip()
        if net in port_net:
            return port_net[net]
        if net in local:
            return local[net]
        fail(f"net {net} of {module} is neither a port bit nor a wire")

    lines = [f"  // {module} {instance}: joined by join_netlist.py from its own netlist"]
    lines += [f"  wire {name};" for name in local.values()]
    for cell, name, connection_text in cells:
        lines.append(f"  {cell} {flat(name)} (")
        joined = []
        for line in connection_text.split("\n"):
            match = re.fullmatch(r"\s*\.(\w+)\(([^()]*)\),?", line)
            if not match:
                fail(f"unknown connection in {name}: {line}")
            joined.append(f"    .{match.group(1)}({rename(match.group(2)) if match.group(2).strip() else ''})")
        lines.append(",\n".join(joined))
        lines.append("  );")
    out = top[:start] + "\n".join(lines) + "\n" + top[end:]
    with open(out_file, "w") as handle:
        handle.write(out)
    print(f"join_netlist: {instance} ({module}): {len(cells)} cells, {len(wires)} nets, "
          f"{len(port_net)} port bits joined")


main()
