#!/bin/sh
# runs each check of continuous integration for the revisions given, and fails if any fails
passed=0
failed=0
mkdir -p build/ci

step() {
  name=$1
  shift
  echo "== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 20 build/ci/$name.log
  fi
}

# both layouts go side by side, since each stage runs on eight threads
for rev in "$@"; do
  make REV=$rev final > build/ci/layout-$rev.log 2>&1 &
done

for rev in "$@"; do
  step bench-$rev make REV=$rev bench
done
step solve-bound make REVS="$*" solve-bound
wait

for rev in "$@"; do
  step layout-$rev make REV=$rev final
  step floorplan-$rev make REV=$rev check-floorplan
  step early-$rev make REV=$rev early
  step flow-$rev python3 scripts/check_flow.py $rev
  step exceptions-$rev make REV=$rev check-exceptions
  step equivalence-$rev make REV=$rev equivalence
  step scan-$rev make REV=$rev scan-shift
  step four-state-$rev make REV=$rev four-state
done
step outline python3 scripts/compare_outline.py build/base/final/tdcp.def build/final/final/tdcp.def

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
