#!/usr/bin/env python3
"""Tables of the power breakdown that scripts/power_breakdown.tcl wrote, as reStructuredText.

Reads FOLDER/breakdown.csv and FOLDER/flop_counts.txt (and FOLDER/PHASE.instances.txt for
--top) and prints list-tables for a run record, or the largest contributors of one phase.
"""

import argparse
import csv
import os
import sys

PHASES = ["full", "quarter", "idle", "open"]
FAMILIES = {
    "free.buf.root_path": "clk tree ahead of the root gate",
    "free.buf.other": "clk tree ahead of the root gate",
    "free.below": "free-clock tree below its ICGs",
    "root.buf": "root_clk tree",
    "below.buf": "tree below branch/leaf/inferred gates",
    "ring.buf": "ring_clk tree",
}
CLASSES = {
    "free": "free clk, no gate",
    "free_gated": "free clk, a gate on the free clock",
    "root": "root gate only",
    "gated": "root gate and a branch/leaf/inferred gate",
    "ring": "ring_clk",
    "unclocked": "no clock",
}
SUMMARY = ["free.buf.root_path", "free.buf.other", "free.root_gate", "free.icg", "free.below", "root.buf",
           "root.icg.branch", "root.icg.leaf", "root.icg.inferred", "below.buf", "ring.buf", "ring.icg",
           "flop.free", "flop.free_gated", "flop.root", "flop.gated", "flop.ring", "flop.unclocked", "comb",
           "leak.LVT", "leak.RVT", "leak.SLVT", "leak.other"]
GATES = {
    "free.root_gate": "root gate ICG",
    "free.icg": "ICGs on the free clock",
    "root.icg.branch": "RTL branch gate",
    "root.icg.leaf": "RTL leaf gates",
    "root.icg.inferred": "inferred ICGs below the root gate",
    "ring.icg": "ICGs on ring_clk",
}


def read(folder):
    rows = {}
    order = []
    with open(os.path.join(folder, "breakdown.csv"), newline="") as handle:
        for record in csv.DictReader(handle):
            key = (record["table"], record["row"])
            if key not in rows:
                rows[key] = {"cells": int(record["cells"]), "label": record["label"]}
                order.append(key)
            value = float(record["leakage_mw"] if record["row"].startswith("leak.") or record["table"] == "macro"
                          else record["dynamic_mw"])
            if record["table"] == "macro":
                value = float(record["internal_mw"]) + float(record["switching_mw"]) + float(record["leakage_mw"])
            rows[key][record["phase"]] = value
    return rows, order


def number(value):
    return f"{value:.3f}"


def list_table(header, lines, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for line in [header] + lines:
        out.append("   * - " + str(line[0]))
        for cell in line[1:]:
            out.append("     - " + str(cell))
    return "\n".join(out) + "\n"


def summary(rows, order):
    lines = []
    totals = {phase: 0.0 for phase in PHASES}
    for row in SUMMARY:
        key = ("summary", row)
        if key not in rows:
            continue
        entry = rows[key]
        lines.append([entry["label"], entry["cells"]] + [number(entry.get(phase, 0.0)) for phase in PHASES])
        for phase in PHASES:
            totals[phase] += entry.get(phase, 0.0)
    lines.append(["**standard cells, total**", sum(rows[key]["cells"] for key in order if key[0] == "summary"
                                                   and key[1].startswith("leak."))]
                 + [f"**{number(totals[phase])}**" for phase in PHASES])
    macro = rows.get(("macro", "macros"))
    if macro:
        lines.append(["macros, apart (internal + switching + leakage)", macro["cells"]]
                     + [number(macro.get(phase, 0.0)) for phase in PHASES])
    return lines, totals


def describe(table, row):
    if table == "flops":
        unit, cls = row.split(" ")
        return f"flops of {unit}, {CLASSES.get(cls, cls)}"
    if table == "gates":
        gate, unit = row.split(" ", 1)
        return f"{GATES.get(gate, gate)} of {unit}"
    if table == "comb":
        return f"logic of {row}"
    if table == "feeds":
        section, sink = row.split("|", 1)
        words = sink.split(" ")
        if words[0] == "flops":
            what = f"clock pins of {words[2]} flops ({CLASSES.get(words[1], words[1])})"
        elif words[0] == "gate":
            what = f"clock pins of {GATES.get(words[1], words[1])} of {words[2]}"
        else:
            what = sink
        return f"{FAMILIES.get(section, section)} feeding the {what}"
    return row


def groups(rows, phase):
    """Disjoint groups that together make the phase's standard-cell total."""
    merged = {}
    for (table, row), entry in rows.items():
        if table in ("flops", "gates", "comb"):
            key = (table, row)
        elif table == "feeds":
            section, sink = row.split("|", 1)
            key = ("feeds", FAMILIES.get(section, section) + "|" + sink)
            section_label = FAMILIES.get(section, section)
        elif table == "summary" and row.startswith("leak."):
            key = ("leak", entry["label"])
        else:
            continue
        if key not in merged:
            if table == "feeds":
                label = describe("feeds", row)
            elif key[0] == "leak":
                label = entry["label"]
            else:
                label = describe(table, row)
            merged[key] = {"label": label, "value": 0.0, "cells": 0}
        merged[key]["value"] += entry.get(phase, 0.0)
        merged[key]["cells"] = max(merged[key]["cells"], entry["cells"])
    return sorted(merged.values(), key=lambda item: -item["value"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="POWER_BREAKDOWN_DIR of scripts/power_breakdown.tcl")
    parser.add_argument("--top", metavar="PHASE", help="list the largest contributors of this phase")
    parser.add_argument("--count", type=int, default=15)
    args = parser.parse_args()
    rows, order = read(args.folder)

    if args.top:
        found = groups(rows, args.top)
        total = sum(item["value"] for item in found)
        lines = []
        for rank, item in enumerate(found[: args.count], 1):
            lines.append([rank, item["label"], item["cells"], number(item["value"]),
                          f"{100.0 * item['value'] / total:.1f}%"])
        print(f"Groups, of {len(found)} that add to {total:.4f} mW in phase {args.top}:\n")
        print(list_table(["rank", "group", "cells", "mW", "share"], lines, [3, 60, 8, 8, 8]))
        path = os.path.join(args.folder, f"{args.top}.instances.txt")
        if os.path.exists(path):
            lines = []
            with open(path) as handle:
                for text in handle:
                    if text.startswith("#"):
                        continue
                    name, cell, row, unit, value, _ = text.split()
                    lines.append([len(lines) + 1, f"``{name}``", cell, row, number(float(value))])
                    if len(lines) == args.count:
                        break
            print(f"Single cells in phase {args.top} (internal + switching + leakage):\n")
            print(list_table(["rank", "instance", "cell", "row", "mW"], lines, [3, 40, 20, 16, 8]))
        return 0

    header = ["row (mW at TT)", "cells"] + PHASES
    lines, totals = summary(rows, order)
    print("Summary\n")
    print(list_table(header, lines, [50, 8, 8, 8, 8, 8]))

    for table, title in (("flops", "Flops by unit and clocking (internal + output switching)"),
                         ("comb", "Logic by unit (internal + switching)"),
                         ("gates", "Clock gates by kind and unit of the registers below (internal + switching)"),
                         ("feeds", "Clock buffers and wires shared out to the sinks they feed, by clock-pin capacitance")):
        lines = []
        merged = {}
        for key in order:
            if key[0] != table:
                continue
            entry = rows[key]
            label = describe(table, key[1])
            if table == "feeds":
                # both parts of the free tree as one, and no rows without power
                if label not in merged:
                    merged[label] = {"cells": 0, **{phase: 0.0 for phase in PHASES}}
                    lines.append(label)
                merged[label]["cells"] = max(merged[label]["cells"], entry["cells"])
                for phase in PHASES:
                    merged[label][phase] += entry.get(phase, 0.0)
                continue
            lines.append([label, entry["cells"]] + [number(entry.get(phase, 0.0)) for phase in PHASES])
        if table == "feeds":
            lines = [[label, merged[label]["cells"]] + [number(merged[label][phase]) for phase in PHASES]
                     for label in lines if max(merged[label][phase] for phase in PHASES) >= 0.0005]
        print(f"{title}\n")
        print(list_table(header, lines, [50, 8, 8, 8, 8, 8]))

    counts = []
    with open(os.path.join(args.folder, "flop_counts.txt")) as handle:
        for text in handle:
            if text.startswith("#"):
                continue
            counts.append(text.split())
    names = {"free": "free clk, no gate (a)", "root": "root gate only (b)",
             "gated": "root gate and a branch, leaf or inferred gate (c)",
             "free_gated": "a gate on the free clock (c)", "ring": "ring_clk"}
    print("Flop clocking counts\n")
    print(list_table([names.get(word, word) for word in counts[0]], counts[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
