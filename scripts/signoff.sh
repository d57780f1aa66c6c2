#!/bin/sh
# rebuilds the revisions given from RTL to GDS, then runs the whole sign-off command and the own
# checks of the targets that it does not measure, and fails if any of them fails
passed=0
failed=0
mkdir -p build/release
flags=${SIGNOFF_FLAGS:-}

step() {
  name=$1
  shift
  echo "== $name $(date -u +%H:%M)"
  if "$@" > build/release/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 20 build/release/$name.log
  fi
}

# every layout from scratch, the revisions side by side
for rev in "$@"; do
  rm -rf build/$rev build/verify/$rev build/views/$rev
  make REV=$rev final > build/release/layout-$rev.log 2>&1 &
done
wait

step solve-bound make REVS="$*" solve-bound

for rev in "$@"; do
  step layout-$rev make REV=$rev final
  step outline-$rev make REV=$rev outline-report
  step clocks-$rev make REV=$rev clock-report
  step exceptions-$rev make REV=$rev check-exceptions
  step scan-$rev make REV=$rev scan-shift
  step four-state-$rev make REV=$rev four-state
  step views-$rev make REV=$rev views
  step model-check-$rev make -j4 REV=$rev model-check
done
step pins python3 scripts/compare_outline.py build/base/final/tdcp.def build/final/final/tdcp.def
step abstract make abstract-check
step pin-table make pin-table
step scan-table make scan-table

# one whole sign-off run at a time, since each takes most of the memory
for rev in "$@"; do
  step signoff-$rev signoff run signoff/tdcp.toml -D rev=$rev $flags
  grep '^SIGNOFF' build/release/signoff-$rev.log
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
