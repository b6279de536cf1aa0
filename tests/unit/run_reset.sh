#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: run_reset.sh BUILD_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

# RTL_DIR takes another copy of the RTL, RESET_ARGS more plusargs (+test=NAME runs one test)
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
rtl_files="$rtl_dir/llc_pkg.sv"
for file in $(ls "$rtl_dir"/*.sv | LC_ALL=C sort); do
  if [ "$file" != "$rtl_dir/llc_pkg.sv" ]; then
    rtl_files="$rtl_files $file"
  fi
done

# the clock gate cell comes from the kit's models
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

status=0
SIM_THREADS=${SIM_THREADS:-4} "$root/tools/simulate.sh" "$build/run" llc_bank_reset_tb --library "$cell_models" -- \
  $rtl_files \
  $(ls "$root"/tb/models/*.sv | LC_ALL=C sort) \
  "$root/tb/llc_fault_pkg.sv" \
  "$root/tb/llc_bank_reset_tb.sv" \
  ${RESET_ARGS:-} || status=$?

grep -v '^ *Time:' "$build/run/sim.log"
if [ $status -ne 0 ] || ! grep -q '^RESET-TB PASS' "$build/run/sim.log"; then
  echo "reset testbench failed (exit $status), see $build/run/sim.log"
  exit 1
fi
