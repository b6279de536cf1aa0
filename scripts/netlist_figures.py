#!/usr/bin/env python3
"""Flip-flops behind clock gates and the SLVT share of a flat ASAP7 netlist.

Exits 1 when a share misses its limit or the netlist cannot be read.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise SystemExit(f"error: {path} holds {len(modules)} modules, a flat netlist is expected")
    body = modules[0]
    body = re.sub(r"//.*", "", body)
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(module|input|output|inout|wire|assign|endmodule|reg)\b", statement):
            continue
        match = re.match(r"^(\\?\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"error: statement not understood: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name, connections))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=92.0)
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    driver = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = (master, name, connections)

    # trace each flip-flop clock back through buffers and inverters
    flops = 0
    gated = 0
    for master, name, connections in instances:
        if not SEQUENTIAL.match(master):
            continue
        flops += 1
        net = connections.get("CLK")
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            if GATE.match(source[0]):
                gated += 1
                break
            if not PASS_THROUGH.match(source[0]):
                break
            net = source[2].get("A")

    cells = [master for master, _, _ in instances if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    slvt = [master for master in cells if master.endswith("_SL")]
    if flops == 0 or not cells:
        raise SystemExit("error: no flip-flops or no standard cells found")

    gated_pct = 100.0 * gated / flops
    slvt_pct = 100.0 * len(slvt) / len(cells)
    print(f"FIGURE flops {flops}")
    print(f"FIGURE gated_flops {gated}")
    print(f"FIGURE gated_flops_pct {gated_pct:.2f}")
    print(f"FIGURE standard_cells {len(cells)}")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    failed = []
    if gated_pct < arguments.min_gated_pct:
        failed.append(f"gated flip-flops {gated_pct:.2f}% < {arguments.min_gated_pct}%")
    if slvt_pct > arguments.max_slvt_pct:
        failed.append(f"SLVT cells {slvt_pct:.2f}% > {arguments.max_slvt_pct}%")
    for line in failed:
        print(f"FAIL {line}")
    print("PASS" if not failed else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
