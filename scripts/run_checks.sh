#!/bin/bash
# Runs the integration checks, goes on past a failure, and ends with a count
# of passed and failed checks. Exits 1 if any check failed.
cd "$(dirname "$0")/.."
mkdir -p build/checks
rm -f build/checks/*.status

# $1 name, then the command. Writes build/checks/NAME.log and NAME.status.
run_check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/checks/$name.status"
    echo "    $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "build/checks/$name.status"
    echo "    $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed "s/^/    $name | /"
  fi
}

# FUNCTION CHECKS
# Simulation only, so they run beside the layout flow, which uses four threads.
(
  run_check function_tile signoff run signoff/noc_tile.toml -j 8 --only "$FUNCTION_CHECKS" --out build/signoff_function_noc_tile
  run_check function_row signoff run signoff/noc_row.toml -j 8 --only "$FUNCTION_CHECKS" --out build/signoff_function_noc_row
) &
function_group=$!

# FLOW
run_check flow_tile make $FLOW_TILE_TARGETS
run_check flow_row make $FLOW_ROW_TARGETS
run_check equivalence make equivalence
run_check early make early
run_check floorplan make check-floorplan

wait "$function_group"

# SUMMARY
passed=0
failed=0
failures=()
for name in function_tile function_row flow_tile flow_row equivalence early floorplan; do
  status=build/checks/$name.status
  if [ -f "$status" ] && [ "$(cut -d' ' -f1 "$status")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
