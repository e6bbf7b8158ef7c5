#!/bin/bash
# ============================================================================
# run.sh : build and run the Cholesky solver unit bench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
OUT=build/unit/chol
COUNT=${COUNT:-2000}
SEED=${SEED:-1}
mkdir -p $OUT

python3 tests/unit/chol/gen_vectors.py --out $OUT --count $COUNT --seed $SEED

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module chol_solver_tb -Mdir $OUT/obj -o chol_tb \
  rtl/waialeale_pkg.sv tests/unit/clock_gate_model.sv rtl/prefix_adder.sv rtl/sf_mul.sv rtl/sf_add.sv \
  rtl/chol_stream.sv rtl/chol_solver.sv tests/unit/chol/chol_solver_tb.sv > $OUT/build.log 2>&1

$OUT/obj/chol_tb +cases=$COUNT | tee $OUT/run.log
tail -n 20 $OUT/run.log | grep -q "^BENCH PASS"
