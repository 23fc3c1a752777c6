#!/usr/bin/env bash
# Tile unit test in Verilator. The second run expects every row one cycle
# late and must fail, which shows that the checks bite.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/tile}
seed=${SEED:-1}
mkdir -p "$out"

cd "$root"
verilator --binary --timing -j 2 -CFLAGS -O0 --top-module tb_tile \
  -Mdir "$out/verilator" -o tb_tile -f "$here/tile.f" > "$out/verilator_build.log" 2>&1 \
  || { tail -40 "$out/verilator_build.log"; exit 1; }

"$out/verilator/tb_tile" +seed="$seed" | tee "$out/verilator.log"
grep -q '^tile: [0-9]* passed, 0 failed$' "$out/verilator.log"

if "$out/verilator/tb_tile" +seed="$seed" +shift=1 > "$out/verilator_shift.log" 2>&1; then
  echo "the shifted checks passed, so they prove nothing"
  exit 1
fi
grep -q 'MISMATCH' "$out/verilator_shift.log"
echo "shifted checks fail as they must"
