#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: bank_regs_mutants.sh BUILD_DIR [MUTANT...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
shift
threads=${THREADS:-4}
optimize=${MUTANT_OPT:--O0}
run_timeout=${RUN_TIMEOUT:-900}

# Each mutant changes one new line of bank_regs in release 1.1: a name, the bench runs that check it,
# what it does, and the text replaced (\n for a line break).
names=()
mutant_runs=()
changes=()
olds=()
news=()
add_mutant() {
  names+=("$1")
  mutant_runs+=("$2")
  changes+=("$3")
  olds+=("$4")
  news+=("$5")
}

add_mutant none "basic ecc core_reset ring" "the RTL as it stands" "" ""
for bit in 0 1 2 3 4 5 6 7; do
  add_mutant id_bit$bit basic "ID bit $bit inverted" "8'h02};" "8'h$(printf '%02X' $((2 ^ (1 << bit))))};"
done
add_mutant saturated_ce ecc "CE_COUNT term of SATURATED stuck at 0" "(&counter[0]) |" "1'b0 |"
add_mutant saturated_ue ecc "UE_COUNT term of SATURATED stuck at 0" "(&counter[1]) |" "1'b0 |"
add_mutant saturated_tag_ce ecc "TAG_CE_COUNT term of SATURATED stuck at 0" "(&counter[2]) |" "1'b0 |"
add_mutant saturated_tag_ue ecc "TAG_UE_COUNT term of SATURATED stuck at 0" "(&counter[3]) |" "1'b0 |"
add_mutant saturated_replay ecc "REPLAY_COUNT term of SATURATED stuck at 0" "(&counter[4]);" "1'b0;"
add_mutant saturated_and ecc "OR of the five terms made an AND" \
  "(&counter[0]) | (&counter[1]) | (&counter[2]) | (&counter[3]) | (&counter[4])" \
  "(&counter[0]) & (&counter[1]) & (&counter[2]) & (&counter[3]) & (&counter[4])"
add_mutant set_stuck0 ring "set term of ue_pending stuck at 0" \
  "end else if (event_uncorrectable) begin" "end else if (1'b0) begin"
add_mutant set_stuck1 ring "set term of ue_pending stuck at 1" \
  "end else if (event_uncorrectable) begin" "end else if (1'b1) begin"
add_mutant clear_stuck0 ring "clear term stuck at 0" \
  "assign status_read = decode & ~request_write & (request_address == ADDRESS_STATUS);" "assign status_read = 1'b0;"
add_mutant clear_stuck1 ring "clear term stuck at 1" \
  "assign status_read = decode & ~request_write & (request_address == ADDRESS_STATUS);" "assign status_read = 1'b1;"
add_mutant clear_write ring "clear also by a write of STATUS" \
  "assign status_read = decode & ~request_write &" "assign status_read = decode &"
add_mutant clear_decode ring "clear outside the decode cycle" \
  "assign status_read = decode & ~request_write" "assign status_read = ~request_write"
add_mutant clear_address ring "clear by a read of any register" \
  " & (request_address == ADDRESS_STATUS);" ";"
add_mutant clear_first ring "clear wins over set" \
  "end else if (event_uncorrectable) begin\n      ue_pending <= 1'b1;\n    end else if (status_read) begin\n      ue_pending <= 1'b0;" \
  "end else if (status_read) begin\n      ue_pending <= 1'b0;\n    end else if (event_uncorrectable) begin\n      ue_pending <= 1'b1;"
add_mutant reset_lost core_reset "reset of ue_pending lost" \
  "if (!rst_n) begin\n      ue_pending <= 1'b0;\n    end else if (event_uncorrectable) begin" \
  "if (event_uncorrectable) begin"
add_mutant bits_swapped "ecc ring" "UE_PENDING and SATURATED swapped" \
  "{26'd0, ue_pending, saturated," "{26'd0, saturated, ue_pending,"
add_mutant saturated_at_3 ecc "SATURATED and LOST swapped" \
  "ue_pending, saturated, |lost_bits," "ue_pending, |lost_bits, saturated,"

# the plusargs of each run, as design.json lists them
declare -A plusargs=(
  [basic]="+test=basic"
  [ecc]="+test=ecc"
  [core_reset]="+test=core_reset +seed=3"
  [ring]="+test=ring +ring_period_ns=6.601"
)

# each mutant is made on a copy of the RTL and testbench
base=$build/original
rm -rf "$base"
mkdir -p "$base"
cp -r "$root/rtl" "$root/tb" "$base/"

# the kit's clock gate cell, as the simulator needs a model of its own for it
cat > "$build/clock_gate_cell.sv" <<'END'
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
END

rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# the bench of a tree in folder $1, built into $1/obj
build_bench() {
  local tree=$1
  local sources=""
  for file in $rtl_files; do
    sources="$sources $tree/$file"
  done
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --timescale 1ns/1ps --top-module llc_bank_tb --Mdir "$tree/obj" -o bench \
    "$tree/tb/llc_fault_pkg.sv" "$build/clock_gate_cell.sv" "$tree"/tb/models/*.sv $sources \
    "$tree/tb/llc_ref_pkg.sv" "$tree/tb/llc_bank_tb.sv" > "$tree/build.log" 2>&1
}

# a run passes when it prints BENCH PASS, and nothing of a failure, and exits 0
run_bench() {
  local tree=$1
  local run=$2
  local log=$tree/$run.log
  (cd "$root" && timeout "$run_timeout" "$tree/obj/bench" ${plusargs[$run]} +period_ns=0.943) > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"
}

# one mutation of bank_regs.sv, which must replace exactly one place
mutate() {
  python3 - "$1" "$2" "$3" <<'END'
import sys
path, old, new = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{old!r} is found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
END
}

results=$build/results.txt
: > "$results"
survivors=0
total=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  runs=${mutant_runs[$index]}
  change=${changes[$index]}
  old=${olds[$index]}
  new=${news[$index]}
  if [ $# -gt 0 ] && [ "$name" != none ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  tree=$build/mutants/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$base/rtl" "$base/tb" "$tree/"
  if [ -n "$old" ] && ! mutate "$tree/rtl/bank_regs.sv" "$old" "$new"; then
    echo "$name: mutation not applied" >&2
    exit 1
  fi

  if ! build_bench "$tree"; then
    echo "$name: the testbench does not build, see $tree/build.log" >&2
    exit 1
  fi
  bench="passed"
  for run in $runs; do
    if ! run_bench "$tree" "$run"; then
      bench=${bench/passed/caught by}
      bench="$bench $run"
    fi
  done

  unit="caught"
  if RTL_DIR=$tree/rtl "$root/tests/unit/run_bank_regs.sh" "$tree/unit" > "$tree/unit.log" 2>&1; then
    unit="passed"
  fi

  # each build takes about 250 MB, so only the logs and the mutated RTL are kept
  rm -rf "$tree/obj" "$tree/unit/obj"

  printf '%-18s %-44s %-26s %-26s %s\n' "$name" "$change" "$runs" "$bench" "$unit" | tee -a "$results"
  if [ "$name" = none ]; then
    if [ "$bench" != passed ] || [ "$unit" != passed ]; then
      echo "the unmutated RTL fails its own checks, see $tree" >&2
      exit 1
    fi
  else
    total=$((total + 1))
    if [ "$bench" = passed ] && [ "$unit" = passed ]; then
      survivors=$((survivors + 1))
    fi
  fi
done

echo
printf '%-18s %-44s %-26s %-26s %s\n' mutant change runs bench unit
cat "$results"
echo "$((total - survivors)) of $total mutants caught"
[ $survivors -eq 0 ]
