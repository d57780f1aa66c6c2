#!/bin/sh
# unit bench of host_if, for both revisions; run from anywhere
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/host_if/bench}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"
for revision in base final; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb -Mdir "$build/$revision" -o tb \
    rtl/tdcp_pkg.sv rtl/tdcp_rev_${revision}_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
    rtl/ahb_slave.sv rtl/host_regs.sv rtl/host_if.sv tests/unit/host_if/tb_host_if.sv \
    > "$build.$revision.log" 2>&1 || { cat "$build.$revision.log"; exit 1; }
  "$build/$revision/tb" +seed=$seed +vectors=tests/cases/host_if_$revision.txt

  # rst_ahb_n reaching the core side's reset synchronizer late against the queue's write pointer
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_reset_skew -Mdir "$build/$revision-skew" -o tb \
    rtl/tdcp_pkg.sv rtl/tdcp_rev_${revision}_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
    rtl/ahb_slave.sv rtl/host_regs.sv rtl/host_if.sv tests/unit/host_if/tb_reset_skew.sv \
    > "$build.$revision-skew.log" 2>&1 || { cat "$build.$revision-skew.log"; exit 1; }
  "$build/$revision-skew/tb"
done
