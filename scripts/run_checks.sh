#!/bin/bash
# Runs the integration checks in order, goes on past a failure, and ends with
# a count of passed and failed checks. Exits 1 if any check failed.
cd "$(dirname "$0")/.."
mkdir -p build/checks

passed=0
failed=0
failures=()

run_check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
}

run_check function_tile signoff run signoff/noc_tile.toml -j 8 --only "$FUNCTION_CHECKS" --out build/signoff_function_noc_tile
run_check function_row signoff run signoff/noc_row.toml -j 8 --only "$FUNCTION_CHECKS" --out build/signoff_function_noc_row
run_check flow_tile make place-tile abstract-tile
run_check flow_row make synth-row place-row
run_check equivalence make equivalence
run_check early make early
run_check floorplan make check-floorplan

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
