#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: run_bank_regs.sh BUILD_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
seed=${SEED:-1}

# RTL_DIR takes another copy of the RTL
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd)

verilator --binary --timing -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --top-module bank_regs_tb \
  --Mdir "$build/obj" \
  -o bank_regs_tb \
  "$rtl_dir/llc_pkg.sv" \
  "$rtl_dir/bank_regs.sv" \
  "$root/tests/unit/bank_regs_tb.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/bank_regs_tb" +verilator+seed+"$seed" | tee "$build/run.log"
