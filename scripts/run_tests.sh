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

# run signoff and require its verdict line
signoff_only() {
  local out=$1
  shift
  signoff run signoff/ibcref.toml --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step function signoff_only build/test/function --only lock,design,bench,coverage,mutants
step model make model-test
step cells make check-cells-selftest
step slvt make slvt-share-selftest
step flow make ci-flow
step floorplan-check make check-floorplan-selftest CHECK_PLACED=build/flow/global_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
