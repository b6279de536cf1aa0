#!/usr/bin/env python3
"""Load, reference and comparison of the scan capture check."""

import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict

from flat_netlist import read_netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE_LOW = re.compile(r"^TIELO")
TIE = re.compile(r"^TIE(LO|HI)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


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
            if pin in OUTPUTS:
                driver[net] = (name, master)
    return driver


def clock_gates(instances, chained, problems):
    """Every clock gate of the netlist with its clock port, the gate ahead of it and what its output clocks."""
    masters = {name: master for name, master, _ in instances}
    pins_of = {name: dict(pins) for name, _, pins in instances}
    driver = drivers_of(instances)
    loads = defaultdict(list)
    for name, master, pins in instances:
        for pin, net in pins:
            if pin not in OUTPUTS and not pin.startswith("rd_out"):
                loads[net].append((name, pin))
    chained = set(chained)

    def source(net):
        while True:
            found = driver.get(net)
            if found is None:
                return None, net
            name, master = found
            if GATE.match(master):
                return name, None
            if not REPEATER.match(master):
                return None, f"{name} ({master})"
            net = pins_of[name]["A"]

    gates = {}
    for name, master in masters.items():
        if not GATE.match(master):
            continue
        parent, port = source(pins_of[name]["CLK"])
        flops, children, macros = [], [], []
        nets = [pins_of[name]["GCLK"]]
        while nets:
            for load, pin in loads[nets.pop()]:
                kind = masters[load]
                if REPEATER.match(kind) and pin == "A":
                    nets.append(pins_of[load]["Y"])
                elif GATE.match(kind) and pin == "CLK":
                    children.append(load)
                elif FLOP.match(kind) and pin == "CLK" and load in chained:
                    flops.append(load)
                elif MACRO.match(kind) and pin == "clk":
                    macros.append(load)
                else:
                    problems.append(f"the clock of gate {name} reaches {load}/{pin} ({kind})")
        gates[name] = {"parent": parent, "port": port, "flops": flops, "children": children, "macros": macros}

    for name, gate in gates.items():
        ancestor = gate
        while ancestor["parent"] is not None:
            ancestor = gates[ancestor["parent"]]
        gate["clock"] = ancestor["port"]
        if gate["clock"] not in ("clk", "ring_clk"):
            problems.append(f"gate {name} is clocked from {gate['clock']}, not from a clock port")
    return gates


def clocks_flops(gates, name):
    gate = gates[name]
    return bool(gate["flops"]) or any(clocks_flops(gates, child) for child in gate["children"])


def write_probe(path, gates, flops):
    """A top around the harness that writes every gate's test enable and enable and every flip-flop's data
    and output halfway to each capture edge, in the order of the gate list and the chains."""
    lines = [
        "module scan_capture_probe;",
        "  scan_capture_top harness ();",
        "  int channel;",
        "  string path;",
        "  initial begin",
        '    if (!$value$plusargs("samples=%s", path)) begin',
        '      $display("ERROR give +samples=FILE");',
        "    end",
        '    channel = $fopen(path, "w");',
        "  end",
        "  always @(scan_capture_pkg::sample) begin",
        '    $fdisplay(channel, "edge %s", scan_capture_pkg::sampled_clock);',
    ]
    for name in gates:
        lines.append(f'    $fdisplay(channel, "%b%b", harness.dut.\\{name} .SE, harness.dut.\\{name} .ENA);')
    for name in flops:
        lines.append(f'    $fdisplay(channel, "%b%b", harness.dut.\\{name} .D, harness.dut.\\{name} .QN);')
    lines += ["    $fflush(channel);", "  end", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def prepare(arguments):
    problems = []
    chains, _, _ = read_order(arguments.order)
    _, instances, _ = read_netlist(arguments.netlist)
    driver = drivers_of(instances)
    reference_ports, reference_instances, _ = read_netlist(arguments.reference)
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

    # clock gates of the netlist, sampled in its run with the flip-flops by a probe around the harness
    gates = clock_gates(instances, chained, problems)
    left_out = []
    for name in sorted(gates):
        gate = gates[name]
        if clocks_flops(gates, name):
            continue
        if gate["macros"] and not gate["children"]:
            left_out.append(f"{name}: clocks only {', '.join(gate['macros'])}, whose read at the capture edge "
                            "is not compared")
        else:
            problems.append(f"gate {name} clocks no flip-flop of a chain")
    with open(f"{arguments.out}/gates.json", "w") as listing:
        json.dump({"gates": gates, "flops": chained}, listing)
    write_probe(f"{arguments.out}/probe.sv", list(gates), chained)

    # patterns in pairs, a random state for every flip-flop and its complement, so that every flip-flop is
    # loaded with both values, and gates whose enable comes straight from a flip-flop are seen open and shut;
    # the spares take 1 in every pattern, so that their capture of 0 is seen
    if arguments.patterns < 2 or arguments.patterns % 2:
        raise SystemExit("error: the patterns come in pairs")
    generator = random.Random(arguments.seed)
    patterns = []
    for _ in range(arguments.patterns // 2):
        state = {name: generator.getrandbits(1) for name in chained}
        patterns += [state, {name: 1 - value for name, value in state.items()}]
    longest = max(len(flops) for flops in chains.values())
    for index, state in enumerate(patterns):
        for name in spares:
            state[name] = 1
        with open(f"{arguments.out}/load_{index}.txt", "w") as listing:
            for chain in sorted(chains):
                bits = [0] * longest
                for position, (name, entry) in enumerate(chains[chain]):
                    bits[longest - 1 - position] = state[name] ^ entry
                listing.write(f"{chain} {''.join(map(str, bits))}\n")
        with open(f"{arguments.out}/state_{index}.txt", "w") as listing:
            for name in chained:
                listing.write(f"{renamed.get(name, name)} {state[name]}\n")
    with open(f"{arguments.out}/spares.txt", "w") as listing:
        for name in spares:
            listing.write(f"{name}\n")

    # the inferred clock gates get scan_en, as the layout joins them
    reference_driver = drivers_of(reference_instances)
    tie_nets = {net for net, (name, master) in reference_driver.items() if TIE.match(master)}
    if "scan_en" not in reference_ports:
        raise SystemExit("error: the reference has no port scan_en")
    joined = 0

    def join(match):
        nonlocal joined
        statement = match.group(0)
        for net in tie_nets:
            pattern = rf"\.SE\(\s*\\?{re.escape(net)}\s*\)"
            if re.search(pattern, statement):
                joined += 1
                return re.sub(pattern, ".SE(scan_en)", statement)
        return statement

    text = open(arguments.reference).read()
    text = re.sub(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\([^;]*\);", join, text, flags=re.M)
    with open(f"{arguments.out}/reference.v", "w") as output:
        output.write(text)

    print(f"FIGURE capture_patterns {len(patterns)}")
    print(f"FIGURE capture_flops_loaded {len(chained)}")
    print(f"FIGURE capture_spare_flops {len(spares)}")
    for name in spares[:10]:
        print(f"spare {name}")
    print(f"FIGURE capture_reference_gates_joined {joined}")
    print(f"FIGURE capture_renamed_flops {len(renamed)}")
    for name, register in renamed.items():
        print(f"renamed {name} holds {register}")
    print(f"FIGURE capture_clock_gates {len(gates)}")
    print(f"FIGURE capture_gates_left_out {len(left_out)}")
    for line in left_out:
        print(f"left out {line}")
    for line in problems:
        print(f"FAIL {line}")
    return 1 if problems else 0


def read_samples(path, gates, flops, problems):
    samples = {}
    clock = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "edge":
            clock = fields[1]
            samples[clock] = []
        elif len(fields) == 1 and clock is not None:
            samples[clock].append(fields[0])
    for clock in ("clk", "ring_clk"):
        if len(samples.get(clock, [])) != gates + flops:
            problems.append(f"{len(samples.get(clock, []))} samples before the {clock} capture edge, "
                            f"{gates + flops} expected")
            samples[clock] = ["xx"] * (gates + flops)
    return {clock: (values[:gates], values[gates:]) for clock, values in samples.items()}


def observe_gates(arguments, problems):
    """Each gate whose test enable is low at its capture edge follows its enable, and the capture observes
    that enable when the gate's clock arrives and a flip-flop behind it would change if clocked, since a
    stuck enable then changes the unload. A gate held open by its test enable goes unobserved."""
    layout = json.load(open(arguments.gates))
    gates, flops = layout["gates"], layout["flops"]
    samples = read_samples(arguments.samples, len(gates), len(flops), problems)
    pins = {name: samples[gate["clock"]][0][index] for index, (name, gate) in enumerate(gates.items())
            if gate["clock"] in samples}
    clock_of = {flop: gate["clock"] for gate in gates.values() for flop in gate["flops"]}
    behind = {flop: name for name, gate in gates.items() for flop in gate["flops"]}
    data = {name: {clock: values[1][index] for clock, values in samples.items()} for index, name in enumerate(flops)}

    def opened(name):
        return "1" in pins.get(name, "xx")

    def reached(name):
        parent = gates[name]["parent"]
        return parent is None or (opened(parent) and reached(parent))

    def would_change(name):
        gate = gates[name]
        if any(data[flop].get(clock_of[flop], "xx") in ("00", "11") for flop in gate["flops"]):
            return True
        return any(opened(child) and would_change(child) for child in gate["children"])

    counts = Counter()
    held = []
    report = []
    for name, gate in gates.items():
        if not clocks_flops(gates, name):
            report.append(f"{name} {gate['clock']} left-out")
            continue
        test_enable, enable = pins.get(name, "xx")
        if test_enable == "1":
            held.append(name)
            report.append(f"{name} {gate['clock']} held-open")
        elif test_enable != "0" or enable not in "01":
            problems.append(f"gate {name} has test enable {test_enable} and enable {enable} at the capture edge")
            report.append(f"{name} {gate['clock']} unknown")
        else:
            counts["followed"] += 1
            state = "open" if enable == "1" else "shut"
            if not reached(name):
                outcome = "not-reached"
            elif would_change(name):
                outcome = "observed"
                counts[f"observed_{state}"] += 1
            else:
                outcome = "unchanged"
            counts[outcome] += 1
            direct = sum(data[flop].get(gate["clock"], "xx") in ("00", "11") for flop in gate["flops"])
            report.append(f"{name} {gate['clock']} {state} {outcome} {direct}")
    for name in held[:10]:
        problems.append(f"gate {name} is held open by its test enable in capture, so its enable is not observed")
    if len(held) > 10:
        problems.append(f"and {len(held) - 10} more gates held open in capture")
    with open(arguments.gate_report, "w") as listing:
        listing.write("\n".join(report) + "\n")

    print(f"FIGURE capture_gate_enables_followed {counts['followed']}")
    print(f"FIGURE capture_gate_enables_held_open {len(held)}")
    print(f"FIGURE capture_gate_enables_observed {counts['observed']}")
    print(f"FIGURE capture_gate_enables_observed_open {counts['observed_open']}")
    print(f"FIGURE capture_gate_enables_observed_shut {counts['observed_shut']}")
    print(f"FIGURE capture_gate_enables_not_reached {counts['not-reached']}")
    print(f"FIGURE capture_gate_enables_unchanged {counts['unchanged']}")
    return behind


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

    behind = observe_gates(arguments, problems)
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
                    gate = f", behind gate {behind[name]}" if name in behind else ""
                    problems.append(f"chain {chain}: {name} captured {value}, {want} expected{gate}")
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


def observed(arguments):
    """Enables observed over all patterns: an enable seen open is tested stuck at 0, one seen shut stuck at 1."""
    problems = []
    outcomes = defaultdict(list)
    for path in arguments.reports:
        for line in open(path):
            fields = line.split()
            if fields:
                outcomes[fields[0]].append(fields[2:4])
    gates = json.load(open(arguments.gates))["gates"]
    for name in sorted(set(gates) ^ set(outcomes)):
        problems.append(f"gate {name} is not in every report and the netlist alike")
    counts = Counter()
    never = []
    for name, seen in outcomes.items():
        if len(seen) != len(arguments.reports):
            problems.append(f"gate {name} is in {len(seen)} of {len(arguments.reports)} reports")
            continue
        if any(fields[0] in ("left-out", "held-open", "unknown") for fields in seen):
            continue
        counts["followed"] += 1
        open_seen = ["open", "observed"] in seen
        shut_seen = ["shut", "observed"] in seen
        counts["stuck_at_0"] += open_seen
        counts["stuck_at_1"] += shut_seen
        counts["both"] += open_seen and shut_seen
        if open_seen or shut_seen:
            counts["observed"] += 1
        else:
            never.append(name)
        if "clockgate$" not in name:
            states = ", ".join(f"pattern {index} {' '.join(fields)}" for index, fields in enumerate(seen))
            print(f"gate {name}: {states}")

    print(f"FIGURE capture_gate_enables_followed {counts['followed']}")
    print(f"FIGURE capture_gate_enables_observed {counts['observed']}")
    print(f"FIGURE capture_gate_enables_observed_both {counts['both']}")
    print(f"FIGURE capture_gate_enables_stuck_at_0_seen {counts['stuck_at_0']}")
    print(f"FIGURE capture_gate_enables_stuck_at_1_seen {counts['stuck_at_1']}")
    print(f"FIGURE capture_gate_enables_never_observed {len(never)}")
    for name in never[:10]:
        print(f"never observed {name}")
    for line in problems:
        print(f"FAIL {line}")
    if problems or not counts["observed"]:
        print("CAPTURE GATES FAIL")
        return 1
    print("CAPTURE GATES PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("order")
    preparing.add_argument("netlist")
    preparing.add_argument("reference")
    preparing.add_argument("--out", required=True)
    preparing.add_argument("--seed", type=int, default=1)
    preparing.add_argument("--patterns", type=int, default=4, help="patterns to load, an even number")
    preparing.add_argument("--renamed", help="spare flip-flops in use and the registers that they hold")
    comparing = commands.add_parser("compare")
    comparing.add_argument("order")
    comparing.add_argument("state")
    comparing.add_argument("captured")
    comparing.add_argument("spares")
    comparing.add_argument("unload")
    comparing.add_argument("gates", help="clock gates of the netlist, as prepare wrote them")
    comparing.add_argument("samples", help="gate and flip-flop pins before each capture edge of the netlist run")
    comparing.add_argument("--gate-report", required=True, help="each gate's state and whether its enable was observed")
    comparing.add_argument("--chains", type=int, default=16)
    comparing.add_argument("--renamed", help="spare flip-flops in use and the registers that they hold")
    observing = commands.add_parser("observed")
    observing.add_argument("gates", help="clock gates of the netlist, as prepare wrote them")
    observing.add_argument("reports", nargs="+", help="gate reports of compare, one a pattern")
    arguments = parser.parse_args()
    return {"prepare": prepare, "compare": compare, "observed": observed}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
