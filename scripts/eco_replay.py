#!/usr/bin/env python3
"""Replay the metal-only ECO on the synthesized netlist of the base.

usage: eco_replay.py SYNTH.v ECO_FINAL.v EDIT_LOG OUT.v

SYNTH.v is the base's synthesized netlist, ECO_FINAL.v the netlist of the changed layout and EDIT_LOG
the log of flow/metal_eco.tcl, whose lines "metal ECO: NET TYPE INSTANCE" name the spare cells that the
change uses. OUT.v is SYNTH.v with those cells added under their layout names, each input joined to the
synthesized net that the same driver drives (through the layout's buffers), and the register data pins
that the change moved joined to the new nets. A spare flop becomes a plain flop on the port clk, as the
spare is clocked without a gate. The equivalence check proves OUT.v against the changed RTL, and the
changed layout against OUT.v; any connection that the script can't map stops it.
"""
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    sys.exit(f"eco_replay: {message}")


def parse(path):
    cells = {}
    text = open(path).read()
    for match in CELL.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        cells[name] = (master, dict(PIN.findall(body)), match.start(), match.end())
    return text, cells


def drivers(cells):
    driven = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("rd_out"):
                driven[net] = (name, pin)
    return driven


def written(net):
    """A net as Verilog text: an escaped name ends with a blank."""
    return net + " " if net.startswith("\\") else net


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_replay.py SYNTH.v ECO_FINAL.v EDIT_LOG OUT.v")
    synth_file, eco_file, log_file, out_file = sys.argv[1:]
    synth_text, synth = parse(synth_file)
    _, eco = parse(eco_file)
    eco_driver = drivers(eco)

    used = []
    for line in open(log_file):
        match = re.match(r"metal ECO: (\S+)\s+(\S+)\s+(\S+)$", line.strip())
        if match and match.group(3) in eco:
            used.append(match.group(3))
    if len(used) != len(set(used)) or not used:
        fail(f"the edit log names {len(used)} spare cells, some twice or none")
    used_set = set(used)

    def synth_net(net):
        """The synthesized net that the driver of an ECO netlist's net drives."""
        seen = 0
        while True:
            if net not in eco_driver:
                fail(f"net {net} has no driver in the changed layout")
            inst, pin = eco_driver[net]
            if inst in used_set:
                return net
            if inst in synth:
                master, pins, _, _ = synth[inst]
                if pin not in pins:
                    fail(f"{inst} has no pin {pin} in the synthesized netlist")
                return pins[pin]
            master = eco[inst][0]
            if not re.match(r"(BUF|HB)", master):
                fail(f"net {net} is driven by {inst} ({master}), which synthesis lacks and is no buffer")
            net = eco[inst][1]["A"]
            seen += 1
            if seen > 64:
                fail(f"net {net}: buffer chain too long")

    def clock_port(net):
        """The port behind a clock net, through the tree's buffers."""
        for _ in range(64):
            if net in ("clk", "ring_clk"):
                return net
            inst, pin = eco_driver.get(net, (None, None))
            if inst is None or not re.match(r"(BUF|HB|CKINV)", eco[inst][0]):
                fail(f"clock net {net} reaches {inst}, which is no buffer, before a port")
            net = eco[inst][1]["A"]
        fail(f"clock net {net}: tree too deep")

    # new cells, with the ECO's own nets kept by name
    lines = ["  // the metal-only ECO of release 1.1, replayed by eco_replay.py"]
    new_nets = set()
    moved = {}
    for inst in used:
        master, pins, _, _ = eco[inst]
        joined = []
        for pin, net in pins.items():
            if pin in OUTPUTS:
                new_nets.add(net)
                joined.append(f".{pin}({written(net)})")
            elif master.startswith("SDFH") and pin in ("SE", "SI"):
                continue
            elif master.startswith("SDFH") and pin == "CLK":
                joined.append(f".CLK({clock_port(net)})")
            else:
                joined.append(f".{pin}({written(synth_net(net))})")
        if master.startswith("SDFH"):
            master = "DFFHQNx1_ASAP7_75t_L"
        lines.append(f"  {master} {inst} ({', '.join(joined)});")
    # registers of the synthesis whose data pin the change moved onto a new net
    for inst, (master, pins, _, _) in eco.items():
        if inst in synth and "D" in pins and pins["D"] in new_nets:
            moved[inst] = pins["D"]
    if not moved:
        fail("no register of the synthesis reads a new net")

    text = synth_text
    for inst in sorted(moved, key=lambda name: synth[name][2], reverse=True):
        master, pins, start, end = synth[inst]
        statement = text[start:end]
        statement, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D({written(moved[inst])})", statement)
        if count != 1:
            fail(f"{inst}: {count} data pins")
        text = text[:start] + statement + text[end:]
    declarations = [f"  wire {written(net)};" for net in sorted(new_nets)]
    # nets are declared ahead of their first use, after the module's port list
    header = text.index(");", text.index("module ")) + 3
    text = text[:header] + "\n".join(declarations) + "\n" + text[header:]
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(out_file, "w") as handle:
        handle.write(text)
    print(f"eco_replay: {len(used)} spare cells, {len(new_nets)} new nets, data pins moved: "
          + ", ".join(sorted(moved)))


main()
