#!/usr/bin/env python3
"""A copy of a stitched netlist with capture faults that the scan capture check must report, and two
well-formed spare flip-flops that it must accept."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from flat_netlist import read_netlist

GATES_ON_TEST_MODE = 20


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise SystemExit(f"error: instance {name} not found")
    return start, text.index(";", start)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    changed, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"error: {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    _, instances, _ = read_netlist(source)
    pins_of = {name: dict(pins) for name, _, pins in instances}
    master_of = {name: master for name, master, _ in instances}
    flops = sorted(name for name, master in master_of.items() if master.startswith("SDF"))
    gates = sorted(name for name, master in master_of.items() if master.startswith("ICG"))

    # inferred gates opened by test_mode, so that they are held open in capture
    inferred = [name for name in gates if name.startswith("clockgate$")][:GATES_ON_TEST_MODE]
    if len(inferred) < GATES_ON_TEST_MODE:
        raise SystemExit("error: too few inferred clock gates")
    for gate in inferred:
        text = reconnect(text, gate, "SE", "test_mode")

    # a flip-flop with its data input left open, so that it captures X
    floating = "u_rsp_queue.rsp_status[0]$_SDFFE_PP0P_"
    if floating not in pins_of:
        raise SystemExit(f"error: no flip-flop {floating}")
    text = reconnect(text, floating, "D", "")

    # three flip-flops spliced into a chain behind the first flop whose output feeds the next scan input
    # directly: two spares as the flow builds them, and one whose data input is no tie
    loads = {}
    for name, master, pins in instances:
        for pin, net in pins:
            loads.setdefault(net, []).append((name, pin))
    before = after = None
    for flop in flops:
        followers = [name for name, pin in loads.get(pins_of[flop]["QN"], []) if pin == "SI" and name in pins_of]
        if followers and followers[0] != flop:
            before, after = flop, followers[0]
            break
    if before is None:
        raise SystemExit("error: no flip-flop feeds the next scan input directly")
    spliced = [" TIELOx1_ASAP7_75t_R spare_case_tie_low (.L(spare_case_low));"]
    scan_input = pins_of[before]["QN"]
    for index, data in enumerate(["spare_case_low", "spare_case_low", pins_of[before]["D"]]):
        spliced.append(f" SDFHx1_ASAP7_75t_R spare_case_flop_{index} (.CLK(clk), .D({data}),"
                       f" .SE(scan_en), .SI({scan_input}), .QN(spare_case_flop_{index}_out));")
        scan_input = f"spare_case_flop_{index}_out"
    text = reconnect(text, after, "SI", scan_input)
    wires = ["spare_case_low"] + [f"spare_case_flop_{index}_out" for index in range(3)]
    text = text.replace(" input scan_en;", " input scan_en;\n" + "".join(f" wire {wire};\n" for wire in wires), 1)
    text = text.replace("endmodule", "\n".join(spliced) + "\nendmodule", 1)

    open(target, "w").write(text)
    print(f"put SE of {len(inferred)} inferred clock gates on test_mode, left D of {floating} open, "
          f"spliced spare_case_flop_0 to 2 between {before} and {after}")


if __name__ == "__main__":
    main()
