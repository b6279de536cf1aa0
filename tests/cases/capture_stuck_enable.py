#!/usr/bin/env python3
"""A copy of a stitched netlist with the enable of one clock gate tied high, a gate that a capture pattern of
the good netlist found shut with a flip-flop behind it that would have changed, so that the stuck enable
must show in the unload of that pattern."""

import re
import sys

# gates of the RTL first, then the inferred ones
PREFERRED = [r"u_root_gate\.", r"u_bch_unit_gate\.", r"u_queue_gate\.", r"g_tile\[\d\]\.u_tile_gate\.", r"u_stage_gate\.",
             r"_gate\.u_icg$", r"."]


def main():
    source, target, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    candidates = {}
    for report in reports:
        index = re.search(r"gates_(\d+)\.txt$", report)
        if index is None:
            raise SystemExit(f"error: {report} is no gate report of a pattern")
        for line in open(report):
            fields = line.split()
            if len(fields) == 5 and fields[2:4] == ["shut", "observed"] and int(fields[4]) > 0:
                candidates.setdefault(fields[0], index.group(1))
    if not candidates:
        raise SystemExit("error: no report lists a shut gate with a flip-flop behind it that would change")
    gate = next(name for pattern in PREFERRED for name in candidates if re.search(pattern, name))

    text = open(source).read()
    escaped = "\\" + gate + " " if re.search(r"[^A-Za-z0-9_]", gate) else gate
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise SystemExit(f"error: gate {gate} not found in {source}")
    end = text.index(";", start)
    changed, count = re.subn(r"\.ENA\s*\(\s*[^()]*?\s*\)", ".ENA(stuck_case_high)", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"error: gate {gate} has no ENA pin")
    text = text[:start] + changed + text[end:]
    text = text.replace(" input scan_en;", " input scan_en;\n wire stuck_case_high;\n", 1)
    text = text.replace("endmodule", " TIEHIx1_ASAP7_75t_R stuck_case_tie_high (.H(stuck_case_high));\nendmodule", 1)
    open(target, "w").write(text)
    print(f"tied ENA of {gate} high, shut in pattern {candidates[gate]}")


if __name__ == "__main__":
    main()
