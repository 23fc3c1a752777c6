#!/usr/bin/env bash
# Every landing: sign-off's early groups, the flow at full size, the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# sign-off of the sources
step signoff-tile-function signoff run signoff/ixf_tile.toml --only lock,design,bench,mutants --out build/signoff-ci/ixf_tile
step signoff-top-function signoff run signoff/ixf_top.toml --only lock,design,bench,mutants --out build/signoff-ci/ixf_top

# own simulations
step reset-sim make reset-sim
step unit-model make -C tests/unit/model run
step unit-periph bash tests/unit/periph/run.sh

# the flow at full size
step tile-flow make tile-place
step tile-early signoff run signoff/ixf_tile.toml --early build/ixf_tile/placed.def
step top-flow make top-place
step top-early signoff run signoff/ixf_top.toml --early build/ixf_top/placed.def
step floorplan-rules make check-floorplan

# equivalence and structure
step equiv-tile make equiv-tile
step equiv-top make equiv-top
step sync-reset make check-sync-reset

echo
for name in "${failures[@]}"; do
  echo "failed: $name (log in $log_dir/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
