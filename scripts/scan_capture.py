#!/usr/bin/env python3
"""Load, reference and comparison of the scan capture check."""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict

from flat_netlist import read_netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")
TIE = re.compile(r"^TIE(LO|HI)")


def read_order(path):
    chains = defaultdict(list)
    parities = {}
    clocks = {}
    for line in open(path):
        chain, clock, parity, position, entry, name = line.split()
        chain = int(chain)
        if int(position) != len(chains[chain]):
            raise SystemExit(f"error: {path}: chain {chain} out of order at {name}")
        chains[chain].append((name, int(entry)))
        parities[chain] = int(parity)
        clocks[chain] = clock
    return chains, parities, clocks


def read_values(path):
    values = {}
    for line in open(path):
        name, value = line.split()
        values[name] = value
    return values


def read_renamed(path):
    """Spare flip-flops that a metal-only change put to use, with the register of the reference that each holds."""
    renamed = {}
    if path:
        for line in open(path):
            fields = line.split()
            if fields:
                renamed[fields[0]] = fields[1]
    return renamed


def reference_name(register, reference_flops):
    found = [name for name in reference_flops if name == register or name.startswith(register + "$")]
    return found[0] if len(found) == 1 else None


def drivers_of(instances):
    driver = {}
    for name, master, pins in instances:
        for pin, net in pins:
            if pin in {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}:
                driver[net] = (name, master)
    return driver


def prepare(arguments):
    problems = []
    chains, _, _ = read_order(arguments.order)
    _, instances, _ = read_netlist(arguments.netlist)
    driver = drivers_of(instances)
    _, reference_instances, _ = read_netlist(arguments.reference)
    reference_flops = {name for name, master, _ in reference_instances if FLOP.match(master)}

    # spares are flip-flops that the reference lacks and whose data input a tie-low cell drives
    pins_of = {name: dict(pins) for name, master, pins in instances}
    chained = [name for chain in sorted(chains) for name, _ in chains[chain]]
    renamed = {}
    for name, register in read_renamed(arguments.renamed).items():
        found = reference_name(register, reference_flops)
        if name not in chained:
            problems.append(f"renamed flip-flop {name} is on no chain")
        elif found is None:
            problems.append(f"renamed flip-flop {name} holds {register}, which is no single reference flip-flop")
        else:
            renamed[name] = found
    spares = []
    for name in chained:
        if name in reference_flops or name in renamed:
            continue
        source = driver.get(pins_of[name].get("D"))
        if source and TIE_LOW.match(source[1]):
            spares.append(name)
        else:
            problems.append(f"{name} is in no reference and its D pin is not tied low, so it is no spare")
    absent = sorted(reference_flops - set(chained) - set(renamed.values()))
    for name in absent[:5]:
        problems.append(f"reference flip-flop {name} is on no chain of the netlist")
    if len(absent) > 5:
        problems.append(f"and {len(absent) - 5} more reference flip-flops on no chain")

    # a random state for every flip-flop, with 1 in the spares so that their capture of 0 is seen
    generator = random.Random(arguments.seed)
    state = {name: generator.getrandbits(1) for name in chained}
    for name in spares:
        state[name] = 1
    longest = max(len(flops) for flops in chains.values())
    with open(f"{arguments.out}/load.txt", "w") as listing:
        for chain in sorted(chains):
            bits = [0] * longest
            for position, (name, entry) in enumerate(chains[chain]):
                bits[longest - 1 - position] = state[name] ^ entry
            listing.write(f"{chain} {''.join(map(str, bits))}\n")
    with open(f"{arguments.out}/state.txt", "w") as listing:
        for name in chained:
            listing.write(f"{renamed.get(name, name)} {state[name]}\n")
    with open(f"{arguments.out}/spares.txt", "w") as listing:
        for name in spares:
            listing.write(f"{name}\n")

    # the inferred clock gates get the root gate's test enable, as the layout joins them
    reference_driver = drivers_of(reference_instances)
    tie_nets = {net for net, (name, master) in reference_driver.items() if TIE.match(master)}
    root_gates = [dict(pins).get("SE") for name, master, pins in reference_instances
                  if GATE.match(master) and name.lstrip("\\") == "u_root_gate.u_icg"]
    if len(root_gates) != 1 or root_gates[0] is None or root_gates[0] in tie_nets:
        raise SystemExit("error: the reference has no root clock gate u_root_gate.u_icg with a test enable")
    test_enable = root_gates[0]

    # a spare flip-flop has no clock gate, so the reference register that it holds keeps its gate's own
    # enable, and captures its next state as the spare does
    kept = set()
    reference_pins = {name: dict(pins) for name, master, pins in reference_instances}
    clock_loads = Counter(dict(pins).get("CLK") for name, master, pins in reference_instances if FLOP.match(master))
    for name, register in renamed.items():
        clock = reference_pins[register].get("CLK")
        source = reference_driver.get(clock)
        if source and GATE.match(source[1]):
            if clock_loads[clock] != 1:
                problems.append(f"the clock gate {source[0]} of {register} clocks {clock_loads[clock]} flip-flops")
            kept.add(source[0])
    joined = 0

    def join(match):
        nonlocal joined
        statement = match.group(0)
        if any(re.match(rf"\s*ICG\w+\s+\\?{re.escape(name)}\s", statement) for name in kept):
            return statement
        for net in tie_nets:
            pattern = rf"\.SE\(\s*\\?{re.escape(net)}\s*\)"
            if re.search(pattern, statement):
                joined += 1
                return re.sub(pattern, f".SE({test_enable})", statement)
        return statement

    text = open(arguments.reference).read()
    text = re.sub(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\([^;]*\);", join, text, flags=re.M)
    with open(f"{arguments.out}/reference.v", "w") as output:
        output.write(text)

    print(f"FIGURE capture_flops_loaded {len(chained)}")
    print(f"FIGURE capture_spare_flops {len(spares)}")
    for name in spares[:10]:
        print(f"spare {name}")
    print(f"FIGURE capture_reference_gates_joined {joined}")
    print(f"FIGURE capture_renamed_flops {len(renamed)}")
    for name, register in renamed.items():
        print(f"renamed {name} holds {register}")
    source = reference_driver.get(test_enable, ('nothing', 'no cell'))
    print(f"reference test enable {test_enable}, driven by {source[0]} ({source[1]})")
    for line in problems:
        print(f"FAIL {line}")
    return 1 if problems else 0


def compare(arguments):
    problems = []
    chains, parities, _ = read_order(arguments.order)
    loaded = read_values(arguments.state)
    expected = read_values(arguments.captured)
    spares = {line.strip() for line in open(arguments.spares) if line.strip()}
    renamed = {name: reference_name(register, expected) for name, register in read_renamed(arguments.renamed).items()}
    unloaded = {}
    for line in open(arguments.unload):
        fields = line.split()
        if len(fields) == 2:
            unloaded[int(fields[0])] = fields[1]

    compared = 0
    changed = 0
    unknown = 0
    wrong = 0
    for chain in sorted(chains):
        flops = chains[chain]
        bits = unloaded.get(chain, "")
        if len(bits) < len(flops):
            problems.append(f"chain {chain}: {len(bits)} bits unloaded for {len(flops)} flip-flops")
            continue
        for position, (name, entry) in enumerate(flops):
            seen = bits[len(flops) - 1 - position]
            if name in spares:
                want = "0"
            else:
                want = expected.get(renamed.get(name) or name)
                if want is None:
                    problems.append(f"chain {chain}: {name} has no reference state")
                    continue
            if want not in "01":
                problems.append(f"chain {chain}: {name} is {want} in the reference")
                unknown += 1
                continue
            if seen not in "01":
                unknown += 1
                if unknown <= 10:
                    problems.append(f"chain {chain}: {name} unloaded as {seen}")
                continue
            value = int(seen) ^ parities[chain] ^ entry
            compared += 1
            changed += str(value) != loaded.get(renamed.get(name) or name)
            if str(value) != want:
                wrong += 1
                if wrong <= 10:
                    problems.append(f"chain {chain}: {name} captured {value}, {want} expected")
    for chain in sorted(set(range(arguments.chains)) - set(chains)):
        problems.append(f"chain {chain}: not traced, so not read")
    stray = set(expected) - {name for flops in chains.values() for name, _ in flops} - set(renamed.values())
    for name in sorted(stray)[:5]:
        problems.append(f"reference flip-flop {name} was not unloaded")
    if unknown > 10:
        problems.append(f"and {unknown - 10} more unknown bits")
    if wrong > 10:
        problems.append(f"and {wrong - 10} more wrong bits")

    print(f"FIGURE capture_chains_read {len(chains)}")
    print(f"FIGURE capture_flops_compared {compared}")
    print(f"FIGURE capture_flops_changed {changed}")
    print(f"FIGURE capture_spare_flops {len(spares)}")
    print(f"FIGURE capture_unknown_bits {unknown}")
    print(f"FIGURE capture_wrong_bits {wrong}")
    for line in problems:
        print(f"FAIL {line}")
    if not problems and compared and changed:
        print("SCAN-CAPTURE PASS")
        return 0
    if not changed:
        print("FAIL no flip-flop changed its state at the capture edge")
    print("SCAN-CAPTURE FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("order")
    preparing.add_argument("netlist")
    preparing.add_argument("reference")
    preparing.add_argument("--out", required=True)
    preparing.add_argument("--seed", type=int, default=1)
    preparing.add_argument("--renamed", help="spare flip-flops in use and the registers that they hold")
    comparing = commands.add_parser("compare")
    comparing.add_argument("order")
    comparing.add_argument("state")
    comparing.add_argument("captured")
    comparing.add_argument("spares")
    comparing.add_argument("unload")
    comparing.add_argument("--chains", type=int, default=16)
    comparing.add_argument("--renamed", help="spare flip-flops in use and the registers that they hold")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
