#!/usr/bin/env bash
# Sequential equivalence from reset of the context loader and the tiles'
# configuration registers (checks/mutant_proof/config_path.sv), the frozen
# RTL against a patched copy
#
# usage: prove_reset.sh WORK_DIR PATCH EXPECTED_EXIT
# The reference of the frozen RTL is written by gatesyn ref, the patched
# copy is written the same way and lowered to Yosys gate cells, and eqcheck
# compares them. Exit 0 when eqcheck exits with EXPECTED_EXIT (0 for
# EQUIVALENT, 1 for NOT-EQUIVALENT), 2 for anything else.

set -u

work=$1
patch_file=$2
expected=$3
root=$(pwd)
threads=${PROVE_RESET_THREADS:-4}
wall_s=${PROVE_RESET_WALL_S:-300}
cell_lib=${SLOW_LIB:?SLOW_LIB names the slow Liberty file}

sources="rtl/ixf_pkg.sv rtl/ixf_ctx_loader.sv rtl/ixf_tile_config.sv rtl/ixf_clock_gate.sv"
harness=$root/checks/mutant_proof/config_path.sv

case "$work" in
  ""|/) echo "usage: $0 WORK_DIR ..."; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work/copy" "$work/job/input"

# the patched copy
cp -r rtl "$work/copy/"
patch -s -p1 -d "$work/copy" < "$patch_file" || { echo "prove_reset: $patch_file does not apply"; exit 2; }

# references of both
gatesyn ref --top config_path --lib "$cell_lib" --findings "$work/golden.findings" \
  -o "$work/job/input/golden.v" $sources "$harness" > "$work/golden.log" 2>&1 \
  || { tail -5 "$work/golden.log"; echo "prove_reset: no reference of the frozen RTL"; exit 2; }
(cd "$work/copy" && gatesyn ref --top config_path --lib "$cell_lib" --findings "$work/candidate.findings" \
  -o "$work/candidate.v" $sources "$harness") > "$work/candidate.log" 2>&1 \
  || { tail -5 "$work/candidate.log"; echo "prove_reset: no reference of the patched copy"; exit 2; }

# eqcheck takes a netlist of gates as its candidate, with no x in it
yosys -q -l "$work/lower.log" -p "read_liberty -lib $cell_lib; read_verilog -lib $work/candidate.v.boxes; \
  read_verilog -icells $work/candidate.v; hierarchy -top config_path; techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr $work/job/input/candidate.v" > /dev/null 2>&1 \
  || { tail -5 "$work/lower.log"; echo "prove_reset: lowering the patched copy failed"; exit 2; }

sed -e "s|@CELL_LIB@|$cell_lib|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" \
  "$root/tools/mutant_proof/config_path.yaml" > "$work/job/job.yaml"

# eqcheck refuses a path through a symbolic link
cd "$(realpath "$work/job")" || exit 2
start=$(date +%s)
timeout $((wall_s + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/^.*Verdict: //')
echo "  ${verdict:-no verdict}" | cut -c1-160
if [ $status -eq "$expected" ]; then
  if [ "$expected" -eq 0 ] && ! grep -q "Verdict: EQUIVALENT" eqcheck.out; then
    echo "prove_reset: exit 0 without an EQUIVALENT verdict"
    exit 2
  fi
  if [ "$expected" -eq 1 ] && ! grep -q "Verdict: NOT-EQUIVALENT" eqcheck.out; then
    echo "prove_reset: exit 1 without a NOT-EQUIVALENT verdict"
    exit 2
  fi
  echo "prove_reset: eqcheck exit $status as expected ($seconds s)"
  exit 0
fi
tail -5 eqcheck.out
echo "prove_reset: eqcheck exit $status, expected $expected ($seconds s)"
exit 2
