#!/usr/bin/env bash
# The tools that the flow and the checks call, each on PATH
status=0
for tool in signoff verilator gatesyn laypnr poppy eqcheck openroad sta klayout magic netgen yosys sby; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing: $tool"
    status=1
  fi
done
exit $status
