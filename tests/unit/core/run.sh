#!/usr/bin/env bash
# Core unit test in Verilator. The second run moves every expected cycle
# by one and must fail, which shows that the cycle checks bite.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/core}
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ixf_core_tb -Mdir "$out/verilator" -F "$here/core.f" > "$out/verilator_build.log" 2>&1 \
  || { tail -40 "$out/verilator_build.log"; exit 1; }

"$out/verilator/Vixf_core_tb" | tee "$out/verilator.log"
grep -q '^1 passed, 0 failed$' "$out/verilator.log"

if "$out/verilator/Vixf_core_tb" +shift=1 > "$out/verilator_shift.log" 2>&1; then
  echo "the shifted cycle checks passed, so they prove nothing"
  exit 1
fi
grep -q 'ERROR cycle' "$out/verilator_shift.log"
echo "shifted cycle checks fail as they must"
