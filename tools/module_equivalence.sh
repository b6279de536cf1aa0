#!/bin/sh
# eqcheck of one module's changed copy against the RTL, from reset
# usage: tools/module_equivalence.sh WORK TOP "CLOCKS" RESET THREADS GOLDEN_DIR CANDIDATE_DIR FILES..
# exit 0 equivalent, 1 not equivalent, 2 or more no answer
set -eu
work=$1
top=$2
clocks=$3
reset=$4
threads=$5
golden_dir=$(readlink -f "$6")
candidate_dir=$(readlink -f "$7")
shift 7
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(readlink -f "$work")
mkdir -p "$work/in"

golden=""
candidate=""
for file in "$@"; do
  golden="$golden $golden_dir/$file"
  candidate="$candidate $candidate_dir/$file"
done

lib_flags=""
libraries=""
for group in SEQ INVBUF SIMPLE AO OA; do
  for file in $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*; do
    libraries="$libraries, '$file'"
    lib_flags="$lib_flags --lib $file"
  done
done
for file in $platform/lib/NLDM/fakeram*.lib; do
  libraries="$libraries, '$file'"
  lib_flags="$lib_flags --lib $file"
done

# references of both copies, and a netlist of the changed one
gatesyn ref --top "$top" $lib_flags -o "$work/in/golden.v" $golden > "$work/golden_ref.log" 2>&1 \
  || { tail -20 "$work/golden_ref.log"; exit 4; }
gatesyn ref --top "$top" $lib_flags -o "$work/in/candidate.v" $candidate > "$work/candidate_ref.log" 2>&1 \
  || { tail -20 "$work/candidate_ref.log"; exit 4; }
gatesyn --top "$top" $lib_flags --registers keep --same-polarity --stages "$work/in/stages" \
  -o "$work/in/netlist.v" $candidate > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 4; }

clock_list=""
for clock in $clocks; do
  clock_list="$clock_list, '$clock'"
done

# the netlist against its own RTL, then against the unchanged RTL
status=0
for side in candidate golden; do
  cat > "$work/$side.yaml" <<JOB
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/netlist.v', 'in/$side.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries#, }]
mode: reset
reset: {$reset: 0}
reset_cycles: 2
coarse_cells: true
golden_x: free
clock: [${clock_list#, }]
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: ${MODULE_BUDGET:-600}
${MODULE_UNSET:+unset_registers: $MODULE_UNSET}
report_json: '$side.json'
log_file: '$side.log'
JOB
  status=0
  (cd "$work" && eqcheck --config $side.yaml > $side.run.log 2>&1) || status=$?
  grep 'Verdict' "$work/$side.run.log" | sed "s/^.*Verdict/$side: Verdict/"
  if [ $side = candidate ] && [ $status -ne 0 ]; then
    echo "the netlist of the changed copy is not proved against its own RTL (exit $status)"
    exit $(( status == 1 ? 5 : status ))
  fi
done
exit $status
