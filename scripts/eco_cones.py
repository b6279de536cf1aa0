#!/usr/bin/env python3
"""Holds the input cones of named registers of a changed netlist to those of its base, cell by cell."""

import argparse
import re
import sys

from flat_netlist import read_netlist

OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def index(path):
    _, instances, _ = read_netlist(path)
    cells = {name: (master, dict(pins)) for name, master, pins in instances}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or master.startswith("fakeram") and pin.startswith("rd_out"):
                driver[net] = name
    return cells, driver


def cone(cells, driver, register):
    """Every cell between the register's data and clock-enable inputs and the flops, macros and ports before it."""
    master, pins = cells[register]
    seen = {register}
    todo = [net for pin, net in pins.items() if pin not in OUTPUTS]
    while todo:
        net = todo.pop()
        source = driver.get(net)
        if source is None or source in seen:
            continue
        seen.add(source)
        source_master, source_pins = cells[source]
        if FLOP.match(source_master) or source_master.startswith("fakeram"):
            continue
        todo.extend(net for pin, net in source_pins.items() if pin not in OUTPUTS)
    return {name: cells[name] for name in seen}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("registers", nargs="+", help="register names of the RTL, such as u_sector_check.c_valid")
    arguments = parser.parse_args()
    base_cells, base_driver = index(arguments.base)
    changed_cells, changed_driver = index(arguments.changed)

    failed = False
    for register in arguments.registers:
        found = [name for name in base_cells if FLOP.match(base_cells[name][0])
                 and re.sub(r"\\", "", name.split("$")[0]) == register]
        if len(found) != 1 or found[0] not in changed_cells:
            print(f"FAIL {register}: {len(found)} flops of that name in the base, or none in the changed netlist")
            failed = True
            continue
        before = cone(base_cells, base_driver, found[0])
        after = cone(changed_cells, changed_driver, found[0])
        differ = sorted(set(before) ^ set(after)) + sorted(name for name in set(before) & set(after)
                                                           if before[name] != after[name])
        if differ:
            print(f"FAIL {register}: {len(differ)} cells of its cone differ, first {differ[0]}")
            failed = True
        else:
            print(f"same {register}: {len(before)} cells, every pin on the same net")
    print("ECO CONES FAIL" if failed else "ECO CONES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
