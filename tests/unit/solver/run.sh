#!/bin/sh
# usage: tests/unit/solver/run.sh [base|final ...]
set -e
cd "$(dirname "$0")/../../.."
build=build/solver/unit
revisions=${*:-"base final"}
for revision in $revisions; do
  mkdir -p $build/$revision
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_solver --Mdir $build/$revision -o tb_solver \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
    rtl/tdcp_pkg.sv rtl/tdcp_rev_${revision}_pkg.sv rtl/solver_pkg.sv rtl/solver_program.sv \
    rtl/solver_csa.sv rtl/solver_mul.sv rtl/solver_norm.sv rtl/solver_fadd.sv rtl/solver_engine.sv \
    rtl/solver_sum_lane.sv rtl/solver_aid.sv rtl/solver_filter.sv rtl/solver.sv rtl/sram_256x32.sv \
    tests/unit/solver/tb_solver.sv > $build/$revision/build.log 2>&1 || { tail -30 $build/$revision/build.log; exit 1; }
  echo "== $revision"
  $build/$revision/tb_solver +cases=tests/cases/solver_$revision.txt
done
