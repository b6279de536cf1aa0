#!/bin/sh
# usage: tests/proofs/strobe_enable.sh stuck|dropped WORK THREADS
set -eu
variant=$1
work=$2
threads=$3
files="llc_pkg.sv clock_gate.sv sram_tag.sv tag_ecc.sv plru.sv tag_lookup.sv"

# enable of the BIST disable strobes in tag_lookup: one term stuck at 1, as the mutant check draws
# it, or a term dropped, which must not prove
enable='end else if (disable_clear_q | disable_write_q | bist_disable_clear_all | bist_disable_write) begin'
case $variant in
  stuck) changed="end else if (disable_clear_q | 1'b1 | bist_disable_clear_all | bist_disable_write) begin" ;;
  dropped) changed='end else if (disable_write_q | bist_disable_clear_all | bist_disable_write) begin' ;;
  *) echo "unknown variant $variant"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work/rtl"
for file in $files; do
  cp "rtl/$file" "$work/rtl/$file"
done

# the line must be found exactly once, or the copy would be compared with itself
count=$(grep -cF "$enable" rtl/tag_lookup.sv || true)
if [ "$count" != 1 ]; then
  echo "the strobe enable occurs $count times in rtl/tag_lookup.sv"
  exit 3
fi
awk -v from="$enable" -v to="$changed" 'index($0, from) { sub(/[^ ].*$/, to) } { print }' \
  rtl/tag_lookup.sv > "$work/rtl/tag_lookup.sv"
diff rtl/tag_lookup.sv "$work/rtl/tag_lookup.sv" || true

tools/module_equivalence.sh "$work/proof" tag_lookup "clk free_clk" rst_n "$threads" rtl "$work/rtl" $files
