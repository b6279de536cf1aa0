#!/usr/bin/env python3
"""A copy of a stitched netlist with four scan faults that the scan shift check must report."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from flat_netlist import read_netlist


def instance_text(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise SystemExit(f"error: instance {name} not found")
    end = text.index(";", start)
    return start, end


def reconnect(text, name, pin, net):
    start, end = instance_text(text, name)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        raise SystemExit(f"error: {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    _, instances, _ = read_netlist(source)
    pins_of = {name: dict(pins) for name, _, pins in instances}
    master_of = {name: master for name, master, _ in instances}
    loads = {}
    driver = {}
    for name, master, pins in instances:
        for pin, net in pins:
            if pin in ("Y", "QN", "Q", "GCLK"):
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def next_flop(net):
        for name, pin in loads.get(net, []):
            if master_of[name].startswith("SDF") and pin == "SI":
                return name
            if re.match(r"^(BUF|HB|INV)", master_of[name]) and pin == "A":
                found = next_flop(pins_of[name]["Y"])
                if found:
                    return found
        return None

    def chain_flops(chain, count):
        flops = []
        net = f"scan_in[{chain}]"
        while len(flops) < count:
            flop = next_flop(net)
            if flop is None:
                raise SystemExit(f"error: chain {chain} ends after {len(flops)} flip-flops")
            flops.append(flop)
            net = pins_of[flop]["QN"]
        return flops

    # chain 3 broken at its tenth flip-flop
    tenth = chain_flops(3, 10)[-1]
    text = reconnect(text, tenth, "SI", "1'b0")

    # chain 9 missing, its last cell driving a net of its own
    last = driver.get("scan_out[9]")
    if last is None:
        raise SystemExit("error: nothing drives scan_out[9]")
    output = "QN" if "QN" in pins_of[last] else "Y"
    text = reconnect(text, last, output, "scan_out_9_cut")
    text = text.replace("endmodule", " wire scan_out_9_cut;\nendmodule", 1)

    # a flip-flop of the ring_clk chain clocked from clk
    ring_flop = chain_flops(15, 20)[-1]
    text = reconnect(text, ring_flop, "CLK", "clk")

    # a clock gate left closed in shift, the first in front of chain 5
    gate = None
    for flop in chain_flops(5, 200):
        cell = driver.get(pins_of[flop]["CLK"])
        while cell and re.match(r"^(BUF|HB|INV)", master_of[cell]):
            cell = driver.get(pins_of[cell]["A"])
        if cell and master_of[cell].startswith("ICG"):
            gate = cell
            break
    if gate is None:
        raise SystemExit("error: no clock gate found in front of chain 5")
    text = reconnect(text, gate, "SE", "1'b0")

    open(target, "w").write(text)
    print(f"tied SI of {tenth} low, cut scan_out[9] from {last}, clocked {ring_flop} from clk, tied SE of {gate} low")


if __name__ == "__main__":
    main()
