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

# sign-off of the sources, with coverage
step signoff-tile-function signoff run signoff/ixf_tile.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff-ci/ixf_tile
step signoff-top-function signoff run signoff/ixf_top.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff-ci/ixf_top

# own simulations
step reset-sim make reset-sim
step unit-model make -C tests/unit/model run
step unit-tile bash tests/unit/tile/run.sh
step unit-core bash tests/unit/core/run.sh
step unit-periph bash tests/unit/periph/run.sh

# the tile at full size through detailed routing
step tile-flow make tile-final tile-views
step tile-flow-results make check-tile-flow
step tile-early signoff run signoff/ixf_tile.toml --early build/ixf_tile/placed.def
step tile-layout signoff run signoff/ixf_tile.toml --only placement,grid,routing,sdc,constrained -j 8 \
  --out build/signoff-ci/ixf_tile_layout

# the top at full size through detailed routing and its ECO
step top-flow make top-final
step top-flow-results make check-top-flow
step top-early signoff run signoff/ixf_top.toml --early build/ixf_top/placed.def
step top-layout signoff run signoff/ixf_top.toml --only placement,macros,grid,routing,sdc,constrained -j 8 \
  --out build/signoff-ci/ixf_top_layout
step floorplan-rules make check-floorplan
step keepout-final make check-keepout-final
step utilization-final make check-utilization-final

# scan chains, equivalence and structure
step scan-shift-tile make scan-shift-tile
step scan-shift-top make scan-shift-top
step equiv-tile make equiv-tile EQUIV_TILE_NETLIST=build/ixf_tile/final.v
step equiv-top make equiv-top EQUIV_TOP_NETLIST=build/ixf_top/final.v
step sync-reset make check-sync-reset

# The flat timing's bad cases read each level's netlist and extraction as
# a sign-off run leaves them, and here the flow's own stand in.
stage_flat_inputs() {
  local dir=build/ci/flat
  local top=$PWD/build/ixf_top/orfs/results/sky130hd/ixf_top/base
  rm -rf "$dir"
  mkdir -p "$dir"/tile/layout "$dir"/tile/parasitics "$dir"/top/layout "$dir"/top/parasitics
  ln -s "$PWD"/build/ixf_tile/final.v "$dir"/tile/layout/final.v
  ln -s "$top"/5_route.v "$dir"/top/layout/final.v
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    ln -s "$PWD"/build/ixf_tile/routed.spef "$dir"/tile/parasitics/$corner.spef
    ln -s "$top"/5_route.spef "$dir"/top/parasitics/$corner.spef
  done
  ls -l "$dir"/*/layout/final.v "$dir"/*/parasitics/*.spef
}
flat_inputs="FLAT_TILE_OUT=build/ci/flat/tile FLAT_TOP_OUT=build/ci/flat/top FLAT_BUILD=build/ci/flat/check"

# the own checks fail on their bad inputs
step equiv-selftest make equiv-selftest
step sync-reset-selftest make check-sync-reset-selftest
step flow-results-selftest make check-flow-gate-selftest
step scan-shift-selftest make scan-shift-selftest
step ir-drop-selftest make check-ir-drop-selftest
step flat-inputs stage_flat_inputs
step flat-timing-selftest make check-flat-timing-selftest $flat_inputs
step tile-budgets-selftest make check-tile-budgets-selftest $flat_inputs

echo
for name in "${failures[@]}"; do
  echo "failed: $name (log in $log_dir/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
