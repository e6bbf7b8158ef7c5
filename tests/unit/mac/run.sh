#!/bin/bash
# ============================================================================
# run.sh : build and run the MAC array and estimation-pass unit benches
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
OUT=build/unit/mac
COUNT=${COUNT:-60}
SEED=${SEED:-1}
LANE_COUNTS=${LANE_COUNTS:-"6 7 8 9 10"}
mkdir -p $OUT

python3 tests/unit/mac/gen_vectors.py --out $OUT --count $COUNT --seed $SEED

failed=0
for lanes in $LANE_COUNTS; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
    --top-module mac_array_tb -Mdir $OUT/mac$lanes -o mac_tb \
    rtl/waialeale_pkg.sv tests/unit/clock_gate_model.sv rtl/prefix_adder.sv rtl/mac_lane.sv rtl/mac_array.sv \
    tests/unit/mac/mac_array_tb.sv > $OUT/mac$lanes.build.log 2>&1
  $OUT/mac$lanes/mac_tb +cases=$COUNT | tee $OUT/mac$lanes.log
  tail -n 20 $OUT/mac$lanes.log | grep -q "^BENCH PASS" || failed=1

  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
    --top-module estimate_pass_tb -Mdir $OUT/pass$lanes -o pass_tb \
    rtl/waialeale_pkg.sv tests/unit/clock_gate_model.sv rtl/prefix_adder.sv rtl/mac_lane.sv rtl/mac_array.sv \
    rtl/sf_mul.sv rtl/sf_add.sv rtl/chol_stream.sv rtl/chol_solver.sv \
    tests/unit/mac/estimate_pass_tb.sv > $OUT/pass$lanes.build.log 2>&1
  $OUT/pass$lanes/pass_tb +cases=$COUNT | tee $OUT/pass$lanes.log
  tail -n 20 $OUT/pass$lanes.log | grep -q "^BENCH PASS" || failed=1
done
exit $failed
