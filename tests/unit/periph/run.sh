#!/usr/bin/env bash
# Periphery unit test in Verilator (the four-state run is in tools/unit.mk).
# The second Verilator run shifts the load timing checks by one edge and
# must fail, which shows that the checks bite.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/periph}
mkdir -p "$out"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_periph -Mdir "$out/verilator" -F "$here/files.f" > "$out/verilator_build.log" 2>&1 \
  || { tail -40 "$out/verilator_build.log"; exit 1; }

"$out/verilator/Vtb_periph" | tee "$out/verilator.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/verilator.log"

if "$out/verilator/Vtb_periph" +skew=1 > "$out/verilator_skew.log" 2>&1; then
  echo "the shifted timing checks passed, so the load checks prove nothing"
  exit 1
fi
grep -q 'check failed' "$out/verilator_skew.log"
echo "shifted timing checks fail as they must"

