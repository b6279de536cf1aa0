#!/bin/sh
# eqcheck of a netlist against the synthesis reference of the RTL
# usage: tools/equivalence.sh NETLIST NAME THREADS RTL_FILES..
# In two jobs, with EQUIV_SYNTH naming a synthesized netlist (the joined netlist of the synthesis, or for
# a metal-only change the base's with the change replayed on it): the RTL's reference against that
# netlist with the hints of the bank part's stages, then that netlist against NETLIST. The stages hold the
# register bank as a box, which a layout netlist lacks, so a single job could read no stage.
set -eu
netlist=$(readlink -f "$1")
name=$2
threads=$3
shift 3
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses paths through a link and inputs in its working folder
build=$(readlink -f build)
mkdir -p "${EQUIV_DIR:-$build/equiv}"
root=$(readlink -f "${EQUIV_DIR:-$build/equiv}")
stages=$(readlink -f "${EQUIV_STAGES:-$build/synth/top/stages}")
test -d "$stages" || { echo "no synthesis stages in $stages"; exit 1; }
budget=${EQUIV_BUDGET:-900}
work=$root/$name
rm -rf "$work"
mkdir -p "$work/in"

lib_flags=""
libraries=""
for vt in L R SL; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    case $vt in L) tag=LVT ;; R) tag=RVT ;; SL) tag=SLVT ;; esac
    for file in $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*; do
      libraries="$libraries, '$file'"
      lib_flags="$lib_flags --lib $file"
    done
  done
done
for macro in fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256; do
  libraries="$libraries, '$platform/lib/NLDM/$macro.lib'"
  lib_flags="$lib_flags --lib $platform/lib/NLDM/$macro.lib"
done

# scan outputs exist only once the chains are stitched, so they come off both sides
gatesyn ref --top llc_bank $lib_flags --remove-port scan_out -o "$work/in/reference.v" \
  "$@" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
strip_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
}
strip_scan_out "$netlist" "$work/in/netlist.v"

cp -r "$stages" "$work/in/stages"

# job GOLDEN CANDIDATE NAME HINTS [EXTRA]: writes NAME.yaml, with the lines of EXTRA added
job() {
  cat > "$work/$3.yaml" <<JOB
input_paths:
  - ['$1', 'in/reference.v.boxes']
  - ['$2', 'in/reference.v.boxes']
verilog_design1_top: 'llc_bank'
verilog_design2_top: 'llc_bank'
liberty_files: [${libraries#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: [$4]
threads: $threads
budget_wall_s: $budget
report_json: '$3.json'
log_file: '$3.log'
${5:-}
JOB
}

# run NAME: the job's exit status, with the end of its log
run() {
  status=0
  (cd "$work" && eqcheck --config "$1.yaml" > "$1.run.log" 2>&1) || status=$?
  tail -5 "$work/$1.run.log"
  echo "equivalence $name ($1) exit $status"
  return $status
}

test -s "${EQUIV_SYNTH:-}" || { echo "no synthesized netlist in EQUIV_SYNTH"; exit 1; }
strip_scan_out "$(readlink -f "$EQUIV_SYNTH")" "$work/in/synth.v"
job in/reference.v in/synth.v rtl_synth "'in/stages'"
# netlist against netlist: without the stages the checker finds no relation between the registers from
# any power-up, so both run from the resets, held for four cycles; registers that no reset sets may start
# at any value that the golden can take after the reset
job in/synth.v in/netlist.v synth_netlist "" "reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset"
first=0
run rtl_synth || first=$?
second=0
run synth_netlist || second=$?
# not equivalent (1) wins over no answer (2 and above)
[ $first -eq 1 ] || [ $second -eq 1 ] && exit 1
exit $(( first > second ? first : second ))
