#!/bin/bash
# ============================================================================
# prove.sh : carry-tree adder proven equal to addition
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
OUT=build/unit/adder
WIDTHS=${WIDTHS:-"14 26 32 36 40"}
REFERENCE=${REFERENCE:-tests/unit/adder/reference_adder.sv}
mkdir -p $OUT

# The widths in use: the solver multiplier's 14-bit sums, the MAC lane's
# 26-bit residual and 32-bit sum, the 36-bit sum across the lanes and the
# 40-bit accumulator sum. A width passes only when the SAT solver proves the
# miter.
failed=0
for width in $WIDTHS; do
  yosys -q -l $OUT/prove$width.log -p "
    read_slang -G WIDTH=$width --top prefix_adder rtl/prefix_adder.sv
    rename prefix_adder gate
    read_slang -G WIDTH=$width --top reference_adder $REFERENCE
    rename reference_adder gold
    proc; opt_clean
    miter -equiv -flatten -make_outputs gold gate miter
    hierarchy -top miter
    sat -verify -prove trigger 0 -show-inputs miter
  " > /dev/null 2>&1 && grep -q "SUCCESS" $OUT/prove$width.log \
    && echo "PROVEN  width $width" || { echo "FAILED  width $width (see $OUT/prove$width.log)"; failed=1; }
done
exit $failed
