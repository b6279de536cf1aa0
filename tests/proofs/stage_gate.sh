#!/bin/sh
# usage: tests/proofs/stage_gate.sh UNIT GATE open|dropped|dropped-N WORK THREADS
# The unit with the gate held open must equal the unit as built, from reset. With the last term of the
# gate's enable dropped, or term N counted from 1, it must not.
set -eu
unit=$1
gate=$2
variant=$3
work=$4
threads=$5

case $unit in
  tag_lookup) files="llc_pkg.sv clock_gate.sv sram_tag.sv tag_ecc.sv plru.sv tag_lookup.sv"; clocks="clk free_clk" ;;
  mbist) files="llc_pkg.sv clock_gate.sv mbist.sv"; clocks="clk" ;;
  issue_control) files="llc_pkg.sv clock_gate.sv issue_control.sv"; clocks="clk" ;;
  sector_check) files="llc_pkg.sv clock_gate.sv secded_dec.sv sector_check.sv"; clocks="clk" ;;
  rmw_merge) files="llc_pkg.sv clock_gate.sv secded_enc.sv bch_enc.sv rmw_merge.sv"; clocks="clk" ;;
  *) echo "no stage gate in unit $unit"; exit 2 ;;
esac

# the enable must be one line, found exactly once, or the copy would be compared with itself
source_file=rtl/$unit.sv
pattern="^  assign ${gate}_enable = .*;\$"
count=$(grep -c "$pattern" "$source_file" || true)
if [ "$count" != 1 ]; then
  echo "the enable of gate $gate occurs $count times in $source_file"
  exit 3
fi
enable=$(grep "$pattern" "$source_file")
terms=$(echo "$enable" | sed -E 's/^[^=]*= //; s/;$//')
case $variant in
  open) changed="  assign ${gate}_enable = 1'b1;" ;;
  dropped) changed=$(echo "$enable" | sed -E 's/ \| [^|;]+;$/;/') ;;
  dropped-*)
    index=${variant#dropped-}
    kept=$(echo "$terms" | awk -v drop="$index" -F ' \\| ' '{ out = ""; for (i = 1; i <= NF; i++) if (i != drop) out = out (out == "" ? "" : " | ") $i; print out }')
    changed="  assign ${gate}_enable = $kept;" ;;
  *) echo "unknown variant $variant"; exit 2 ;;
esac
if [ "$changed" = "$enable" ]; then
  echo "the enable has no term to drop"
  exit 3
fi

rm -rf "$work"
mkdir -p "$work/rtl"
for file in $files; do
  cp "rtl/$file" "$work/rtl/$file"
done
awk -v from="$enable" -v to="$changed" '$0 == from { $0 = to } { print }' "$source_file" > "$work/rtl/$unit.sv"
diff "$source_file" "$work/rtl/$unit.sv" || true

tools/module_equivalence.sh "$work/proof" "$unit" "$clocks" rst_n "$threads" rtl "$work/rtl" $files
