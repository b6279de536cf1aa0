#!/usr/bin/env python3
"""Proof that mbist's stage gate never shuts in a cycle in which a register of mbist would change.

usage: tests/proofs/mbist_gate.py WORK [--drop TERM] [--timeout S]

Every register of mbist sits behind its stage gate. The copy under proof holds the gate open: the
gate's instance is taken out and every register is clocked by clk, while the gate's enable is kept
as a signal. The property, asserted for every register that Yosys finds in that copy, is that in
each cycle in which the enable and the test enable are both low at the rising edge, the register
holds its value into the next cycle. The clock gate passes an edge exactly when its latched enable
is high at that edge, so with the property the unit as built and the copy with the gate open step
through the same states from any common state, from reset on. Registers without a reset start with
any value, and the reset input is low in the first cycle.

The proof runs SymbiYosys with ABC's property-directed reachability, which finds the invariants of
the reachable states by itself. --drop TERM takes one term out of the enable (for instance ~rst_n),
which must be found to break the property.

Exit 0: proved. 1: a cycle found in which a register changes with the gate shut. 2 or more: no
answer (a missing tool or file, a time-out, an error), which is never a pass.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ENABLE = re.compile(r"^  assign stage_enable = (.*);$", re.M)
GATE = re.compile(r"^  clock_gate u_stage_gate \(\n(?:    .*\n)+?  \);\n", re.M)


def fail(message, code=3):
    print(f"mbist gate proof: {message}")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--drop", help="a term of the enable to take out, as written in the RTL")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    source = open(os.path.join(ROOT, "rtl", "mbist.sv")).read()
    enables = ENABLE.findall(source)
    if len(enables) != 1:
        fail(f"the enable of the stage gate occurs {len(enables)} times in rtl/mbist.sv")
    terms = [term.strip() for term in enables[0].split("|")]
    if args.drop is not None:
        if args.drop not in terms:
            fail(f"the enable has no term {args.drop}; its terms are {', '.join(terms)}")
        kept = [term for term in terms if term != args.drop]
        source = ENABLE.sub(lambda _: f"  assign stage_enable = {' | '.join(kept)};", source)
        print(f"enable with {args.drop} dropped: {' | '.join(kept)}")

    # the gate held open
    gates = GATE.findall(source)
    if len(gates) != 1:
        fail(f"the stage gate's instance occurs {len(gates)} times in rtl/mbist.sv")
    source = GATE.sub("", source)
    clocked = source.count("@(posedge stage_clk)")
    if clocked == 0 or "@(posedge clk)" in source:
        fail("mbist's registers are not all behind the stage gate")
    source = source.replace("@(posedge stage_clk)", "@(posedge clk)")

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    shutil.copy(os.path.join(ROOT, "rtl", "llc_pkg.sv"), args.work)
    with open(os.path.join(args.work, "mbist_open.sv"), "w") as handle:
        handle.write(source)

    # every register of the copy, as Yosys finds it
    listing = subprocess.run(
        ["yosys", "-q", "-p",
         "read_slang llc_pkg.sv mbist_open.sv --top mbist; prep -top mbist; memory_map; opt_clean; "
         "tee -o registers.txt select -list t:*dff* %x:+[Q] t:*dff* %d w:* %i"],
        cwd=args.work, capture_output=True, text=True)
    if listing.returncode != 0:
        print(listing.stdout[-2000:], listing.stderr[-2000:])
        fail("Yosys could not read the copy")
    registers = []
    for line in open(os.path.join(args.work, "registers.txt")):
        line = line.strip()
        if not line:
            continue
        if not line.startswith("mbist/") or "$" in line:
            fail(f"unexpected register line: {line}")
        registers.append(line[len("mbist/"):])
    if not registers:
        fail("Yosys found no register")

    lines = [
        "  // proof: no register changes in a cycle in which the gate would be shut",
        "  logic proof_started = 1'b0;",
        "  logic proof_shut = 1'b0;",
        "  always_ff @(posedge clk) begin",
        "    proof_started <= 1'b1;",
        "    proof_shut <= ~(stage_enable | scan_en);",
        "  end",
        "  always_comb if (!proof_started) assume (!rst_n);",
    ]
    for index, register in enumerate(registers):
        lines += [
            f"  logic [$bits({register})-1:0] proof_last_{index};",
            f"  always_ff @(posedge clk) proof_last_{index} <= {register};",
            f"  always_comb if (proof_started && proof_shut) assert ({register} == proof_last_{index});",
        ]
    end = source.rindex("endmodule")
    with open(os.path.join(args.work, "mbist_proof.sv"), "w") as handle:
        handle.write(source[:end] + "\n".join(lines) + "\n" + source[end:])
    print(f"{len(registers)} registers or register rows of mbist asserted")

    with open(os.path.join(args.work, "gate.sby"), "w") as handle:
        handle.write(
            "[options]\nmode prove\naigsmt none\n\n[engines]\nabc pdr\n\n"
            "[script]\nread_slang llc_pkg.sv mbist_proof.sv --top mbist\nprep -top mbist\nasync2sync\n\n"
            "[files]\nllc_pkg.sv\nmbist_proof.sv\n")
    try:
        run = subprocess.run(["sby", "-f", "gate.sby"], cwd=args.work, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.timeout} s", 2)
    with open(os.path.join(args.work, "sby.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    done = [line for line in run.stdout.splitlines() if "DONE (" in line]
    print(done[-1] if done else "no status line from the prover")
    if run.returncode == 0 and done and "DONE (PASS" in done[-1]:
        print("mbist gate proof: PASS")
        return 0
    if run.returncode == 2 and done and "DONE (FAIL" in done[-1]:
        print("mbist gate proof: a register changes with the gate shut")
        return 1
    fail(f"no answer (prover exit {run.returncode})", 2)


if __name__ == "__main__":
    sys.exit(main())
