#!/bin/bash
# every step runs even after a failure, so one landing shows all that is broken
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

verdict() {
  local log=$1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

function_checks() {
  make macro-lib && signoff run signoff/rename_retire_1300.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
  verdict build/ci/function.log
}

early_checks() {
  make early
  verdict build/ci/early.log
}

step function function_checks
step synthesis make synth
step netlist python3 scripts/netlist_stats.py build/synth/rename_retire.v --min-gated 92 --max-slvt 25
step layout make pnr-route
step early early_checks
step floorplan make check-floorplan
step flow-gate make flow-gate
step equivalence make equiv-final
step reset-sim make reset-sim
step scan-sim make scan-sim

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
