#!/bin/sh
# eqcheck of a netlist against the synthesis reference of the RTL
# usage: tools/equivalence.sh NETLIST NAME THREADS RTL_FILES..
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
stages=$(readlink -f "${EQUIV_STAGES:-$build/synth/stages}")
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
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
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
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence $name exit $status"
exit $status
