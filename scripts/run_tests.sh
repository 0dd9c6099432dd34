#!/usr/bin/env bash
# Project checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/test

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# run a step in the background, with its own log
declare -A background
step_beside() {
  local name=$1
  shift
  echo "=== $name: started beside the next steps, log in build/test/$name.out"
  ( failed=0; step "$name" "$@"; [ "$failed" -eq 0 ] ) > "build/test/$name.out" 2>&1 &
  background[$name]=$!
}

# wait for a background step, then count it and print its log
step_wait() {
  local name=$1
  echo "=== $name: waiting"
  if wait "${background[$name]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "build/test/$name.out"
}

# run signoff and require its verdict line
signoff_only() {
  local out=$1
  shift
  signoff run signoff/ibcref.toml --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# The function checks share no files with the flow, so they run beside it on
# 12 cores while synthesis and the first stages take the rest.
step_beside function signoff_only build/test/function -j 12 --only lock,design,bench,coverage,mutants

step model make model-test
step cells make check-cells-selftest
step slvt make slvt-share-selftest
step views make check-views-selftest
step run-figures make run-figures-selftest
# CI places without timing drive, which its checks do not need.
step flow make ci-flow PLACE_TIMING_DRIVEN=0
step floorplan-check make check-floorplan-selftest CHECK_PLACED=build/flow/global_place.odb
step pin-tables make check-pin-tables-selftest CHECK_PLACED=build/flow/global_place.odb
step proofs make --jobs=2 mutant-proofs
step proofs-selftest make mutant-proofs-selftest

step_wait function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
