#!/usr/bin/env bash
# Sequential equivalence from reset of a harness in checks/mutant_proof/,
# the frozen RTL against a patched copy
#
# usage: prove_reset.sh TOP WORK_DIR PATCH EXPECTED [golden]
# TOP is config_path (the context loader and the tiles' configuration
# registers), retire_path (the issue unit with the tiles' result row
# registers and the writeback register) or retire_path_latency_3 (the
# same without the context rule and with every class at latency 3). The
# reference of the frozen RTL is written by gatesyn ref, the patched copy
# is written the same way and lowered to Yosys gate cells, and eqcheck
# compares them. With 'golden' the patched copy is the reference and the
# frozen RTL the candidate, so that an x in the patch is a value that the
# frozen RTL has to match whatever it holds (golden_x: free). Exit 0 when
# eqcheck exits with EXPECTED (0 for EQUIVALENT, 1 for NOT-EQUIVALENT), 2
# for anything else.

set -u

top=$1
work=$2
patch_file=$3
expected=$4
patched_side=${5:-candidate}
root=$(pwd)
threads=${PROVE_RESET_THREADS:-4}
wall_s=${PROVE_RESET_WALL_S:-300}
cell_lib=${SLOW_LIB:?SLOW_LIB names the slow Liberty file}

case "$top" in
  config_path)
    harness=config_path
    sources="rtl/ixf_pkg.sv rtl/ixf_ctx_loader.sv rtl/ixf_tile_config.sv rtl/ixf_clock_gate.sv"
    ;;
  retire_path|retire_path_latency_3)
    harness=retire_path
    sources="rtl/ixf_pkg.sv rtl/ixf_schedule.sv rtl/ixf_issue.sv rtl/ixf_writeback.sv"
    ;;
  *)
    echo "prove_reset: no harness for $top"
    exit 2
    ;;
esac

case "$work" in
  ""|/) echo "usage: $0 TOP WORK_DIR PATCH EXPECTED [golden]"; exit 2 ;;
esac
work=$(realpath -m "$work")

case "$patched_side" in
  candidate) golden_dir=$root; candidate_dir=$work/copy ;;
  golden) golden_dir=$work/copy; candidate_dir=$root ;;
  *) echo "prove_reset: the patch goes into the candidate or the golden, not '$patched_side'"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work/copy" "$work/job/input"

# the patched copy
cp -r rtl "$work/copy/"
patch -s -p1 -d "$work/copy" < "$patch_file" || { echo "prove_reset: $patch_file does not apply"; exit 2; }

# references of both
(cd "$golden_dir" && gatesyn ref --top "$top" --lib "$cell_lib" --findings "$work/golden.findings" \
  -o "$work/job/input/golden.v" $sources "$root/checks/mutant_proof/$harness.sv") > "$work/golden.log" 2>&1 \
  || { tail -5 "$work/golden.log"; echo "prove_reset: no reference of the golden"; exit 2; }
(cd "$candidate_dir" && gatesyn ref --top "$top" --lib "$cell_lib" --findings "$work/candidate.findings" \
  -o "$work/candidate.v" $sources "$root/checks/mutant_proof/$harness.sv") > "$work/candidate.log" 2>&1 \
  || { tail -5 "$work/candidate.log"; echo "prove_reset: no reference of the candidate"; exit 2; }

# The lowering below sets every x of the candidate to 0. A patched candidate
# may hold no x or undriven net beyond those of the frozen RTL, because a 0
# there would stand in for the open value that the patch meant.
open_values() {
  grep -h -E "^(x|undriven) " "$1" | sort
}
if [ "$patched_side" = candidate ] \
   && [ "$(open_values "$work/candidate.findings")" != "$(open_values "$work/golden.findings")" ]; then
  diff <(open_values "$work/golden.findings") <(open_values "$work/candidate.findings") | head -5
  echo "prove_reset: the patch adds an x or an undriven net to the candidate; give it as the golden"
  exit 2
fi

# eqcheck takes a netlist of gates as its candidate, with no x in it
yosys -q -l "$work/lower.log" -p "read_liberty -lib $cell_lib; read_verilog -lib $work/candidate.v.boxes; \
  read_verilog -icells $work/candidate.v; hierarchy -top $top; techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr $work/job/input/candidate.v" > /dev/null 2>&1 \
  || { tail -5 "$work/lower.log"; echo "prove_reset: lowering the candidate failed"; exit 2; }

sed -e "s|@TOP@|$top|" -e "s|@CELL_LIB@|$cell_lib|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" \
  "$root/tools/mutant_proof/$harness.yaml" > "$work/job/job.yaml"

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
