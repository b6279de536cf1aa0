#!/usr/bin/env python3
"""Clock rate, held inputs and macro enables of a run's activity, with the macros' stated power at those enables."""

import argparse
import sys
import tomllib

from flat_netlist import read_netlist
from saif_pins import read_activity



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF file of the simulator, one entry for each net")
    parser.add_argument("--scope", required=True, help="path of the design in the activity file, parts joined by /")
    parser.add_argument("--name", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the macros' stated power")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--held", action="append", default=[], help="PORT=LEVEL, held for the whole window")
    parser.add_argument("--max-enabled-pct", type=float, help="most share of the window for which any macro may be enabled")
    arguments = parser.parse_args()

    # the stated figures hold for a macro enabled in every cycle of the configuration's core clock
    stated = {}
    stated_period_ns = None
    configs = [arguments.config]
    while configs:
        config = tomllib.load(open(configs.pop(), "rb"))
        stated.update(config.get("power", {}).get("macro_mw", {}))
        for clock in config.get("timing", {}).get("clock", []):
            if clock.get("name") == arguments.clock and "func" in clock.get("modes", []):
                stated_period_ns = clock["period_ns"]
        includes = config.get("include", [])
        configs.extend([includes] if isinstance(includes, str) else includes)
    if not stated:
        print(f"FAIL no macro_mw entries in {arguments.config}")
        return 1
    if stated_period_ns is None:
        print(f"FAIL no functional period of {arguments.clock} in {arguments.config}")
        return 1
    duration, timescale, nets = read_activity(arguments.activity, arguments.scope.split("/"))
    unit_ns = {"ps": 1e-3, "ns": 1.0, "fs": 1e-6}[timescale.split()[1]] * float(timescale.split()[0])
    window_ns = duration * unit_ns
    failed = False

    clock = nets.get(arguments.clock)
    if clock is None:
        print(f"FAIL no activity for clock {arguments.clock}")
        return 1
    rate_period_ns = 2.0 * window_ns / clock["TC"] if clock["TC"] else float("inf")
    print(f"FIGURE {arguments.name}_clock_period_ns {rate_period_ns:.4f}")
    if abs(rate_period_ns - arguments.period_ns) > 0.01 * arguments.period_ns:
        print(f"FAIL {arguments.clock} toggles at a period of {rate_period_ns:.4f} ns, {arguments.period_ns} ns expected")
        failed = True

    for held in arguments.held:
        port, level = held.split("=")
        values = nets.get(port)
        if values is None or values["T" + level] != duration:
            print(f"FAIL {port} is not held at {level} for the whole window: {values}")
            failed = True

    # energy of one enabled cycle from the stated figure, times the cycles that this run enables
    _, instances, _ = read_netlist(arguments.netlist)
    total_mw = 0.0
    macros = 0
    enabled = 0
    for name, master, connections in instances:
        if master not in stated:
            continue
        macros += 1
        enable = dict(connections).get("ce_in")
        if enable in ("1'b1", "1'h1"):
            nets[enable] = {"T1": duration}
        if enable not in nets:
            print(f"FAIL no activity for the enable of {name}")
            failed = True
            continue
        duty = nets[enable]["T1"] / duration
        power_mw = stated[master] * stated_period_ns * (duty / arguments.period_ns)
        total_mw += power_mw
        print(f"macro {name} {master} enabled {100.0 * duty:.2f}% of the time, {power_mw:.3f} mW")
        if arguments.max_enabled_pct is not None and 100.0 * duty > arguments.max_enabled_pct:
            print(f"FAIL macro {name} is enabled {100.0 * duty:.2f}% of the time, above {arguments.max_enabled_pct:g}%")
            failed = True
            enabled += 1
    if macros == 0:
        print(f"FAIL no macro of {', '.join(stated)} in {arguments.netlist}")
        failed = True
    print(f"FIGURE stated_macro_power_{arguments.name}_mw {total_mw:.3f}")
    if arguments.max_enabled_pct is not None:
        print(f"FIGURE macros_over_enable_limit_{arguments.name} {enabled}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
