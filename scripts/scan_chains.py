#!/usr/bin/env python3
"""Scan chains of a stitched flat netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

from flat_netlist import read_netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--order", help="file for each chain's flip-flops in shift order, with the parity at each scan input")
    arguments = parser.parse_args()

    ports, instances, aliases = read_netlist(arguments.netlist)
    master_of = {}
    pins_of = {}
    loads = defaultdict(list)
    driver = {}
    for name, master, pins in instances:
        master_of[name] = master
        pins_of[name] = dict(pins)
        for pin, net in pins:
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    alias_loads = defaultdict(list)
    for target, source in aliases:
        alias_loads[source].append(target)
        driver.setdefault(target, ("assign", source))
    port_set = set(ports)

    # scan sinks of a net through repeaters: (kind, name, inversions)
    def sinks(net, inversions=0, depth=0):
        found = []
        if depth > 32:
            return [("loop", net, inversions)]
        if net in port_set and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for target in alias_loads.get(net, []):
            found.extend(sinks(target, inversions, depth + 1))
        for name, pin in loads.get(net, []):
            master = master_of[name]
            if REPEATER.match(master) and pin == "A":
                output = pins_of[name].get("Y")
                if output:
                    found.extend(sinks(output, inversions + (1 if INVERTER.match(master) else 0), depth + 1))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
        return found

    # clock port of a flip-flop, through clock gates and repeaters
    clock_cache = {}

    def clock_port(net):
        start = net
        seen = []
        while net not in port_set:
            if net in clock_cache:
                return clock_cache[net]
            seen.append(net)
            source = driver.get(net)
            if source is None or len(seen) > 64:
                return None
            name, pin = source
            if name == "assign":
                net = pin
                continue
            master = master_of[name]
            if GATE.match(master):
                net = pins_of[name].get("CLK")
            elif REPEATER.match(master):
                net = pins_of[name].get("A")
            else:
                return None
        for visited in seen:
            clock_cache[visited] = net
        clock_cache[start] = net
        return net

    problems = []
    chained = set()
    orders = []
    for chain in range(arguments.chains):
        start = f"scan_in[{chain}]"
        if start not in port_set:
            problems.append(f"chain {chain}: no port {start}")
            continue
        flops = []
        entry_parity = []
        parity = 0
        net = start
        while True:
            found = sinks(net)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
                problems.append(f"chain {chain}: {net} reaches {what} after {len(flops)} flip-flops")
                flops = None
                break
            kind, name, inversions = found[0]
            parity ^= inversions & 1
            if kind == "loop":
                problems.append(f"chain {chain}: repeaters loop at {name}")
                flops = None
                break
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends on {name}")
                    flops = None
                break
            if name in chained:
                problems.append(f"chain {chain}: {name} is reached twice")
                flops = None
                break
            chained.add(name)
            flops.append(name)
            entry_parity.append(parity)
            parity ^= 1 if "QN" in pins_of[name] else 0
            net = pins_of[name].get("QN", pins_of[name].get("Q"))
        if flops is None:
            continue
        if not flops:
            problems.append(f"chain {chain}: no flip-flop between {start} and scan_out[{chain}]")
            continue
        clocks = defaultdict(int)
        for flop in flops:
            clocks[clock_port(pins_of[flop].get("CLK"))] += 1
        if len(clocks) != 1 or None in clocks:
            listed = ", ".join(f"{count} on {port}" for port, count in clocks.items())
            problems.append(f"chain {chain}: mixes clocks ({listed})")
            continue
        clock = next(iter(clocks))
        print(f"chain {chain} {clock} {len(flops)} {parity} {flops[0]} {flops[-1]}")
        orders.append((chain, clock, parity, flops, entry_parity))

    flops_total = [name for name, master, _ in instances if FLOP.match(master)]
    outside = [name for name in flops_total if name not in chained]
    print(f"FIGURE scan_flops {len(flops_total)}")
    print(f"FIGURE scan_flops_outside_chains {len(outside)}")
    for name in outside[:5]:
        problems.append(f"flip-flop {name} ({master_of[name]}) is on no chain")
    if len(outside) > 5:
        problems.append(f"and {len(outside) - 5} more flip-flops on no chain")
    for line in problems:
        print(f"FAIL {line}")
    if arguments.order:
        with open(arguments.order, "w") as listing:
            for chain, clock, parity, flops, entry_parity in orders:
                for position, (flop, inversions) in enumerate(zip(flops, entry_parity)):
                    listing.write(f"{chain} {clock} {parity} {position} {inversions} {flop}\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
