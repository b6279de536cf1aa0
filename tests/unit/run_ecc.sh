#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build=$root/build/unit_ecc
seed=${SEED:-1}

mkdir -p "$build"

verilator --binary --timing -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --top-module ecc_tb \
  --Mdir "$build/obj" \
  -o ecc_tb \
  "$root/rtl/llc_pkg.sv" \
  "$rtl_dir/secded_enc.sv" \
  "$rtl_dir/secded_dec.sv" \
  "$rtl_dir/tag_ecc.sv" \
  "$rtl_dir/bch_enc.sv" \
  "$rtl_dir/bch_lane.sv" \
  "$root/tests/unit/ecc_tb.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/ecc_tb" +verilator+seed+"$seed" | tee "$build/run.log"
