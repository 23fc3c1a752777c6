#!/usr/bin/env bash
# Relation between the frozen tile and a changed copy, by k-induction
#
# usage: prove_tile.sh WORK_DIR [PATCH]
# Exit 0 when the relation is proved, 1 when the solver finds a trace that
# breaks it, 2 for anything else (no answer, time-out, a tool error).

set -u

work=$1
patch_file=${2:-}
root=$(pwd)
here=$root/checks/mutant_proof
timeout_s=${PROVE_TILE_TIMEOUT:-900}
# The base case runs six cycles from reset, deep enough for a break in the
# first two rows to show as a trace. Induction needs four.
depth=${PROVE_TILE_DEPTH:-6}

case "$work" in
  ""|/) echo "usage: $0 WORK_DIR ..."; exit 2 ;;
esac
work=$(realpath -m "$work")

rm -rf "$work"
mkdir -p "$work/copy"

# candidate: a copy of the tile and its row with the patch, under names of
# their own, so that a patch of the row reaches the candidate's rows alone
cp -r rtl "$work/copy/"
if [ -n "$patch_file" ]; then
  touched=$(grep -E '^\+\+\+ ' "$patch_file" | awk '{print $2}' | sort -u)
  for name in $touched; do
    case "$name" in
      b/rtl/ixf_tile.sv|b/rtl/ixf_row.sv) ;;
      *) echo "prove_tile: $patch_file may change rtl/ixf_tile.sv and rtl/ixf_row.sv only"; exit 2 ;;
    esac
  done
  patch -s -p1 -d "$work/copy" < "$patch_file" || { echo "prove_tile: $patch_file does not apply"; exit 2; }
fi
sed -E -e 's/^module ixf_tile$/module ixf_tile_candidate/' -e 's/^( *)ixf_row( |$)/\1ixf_row_candidate\2/' \
  "$work/copy/rtl/ixf_tile.sv" > "$work/candidate.sv"
sed 's/^module ixf_row$/module ixf_row_candidate/' "$work/copy/rtl/ixf_row.sv" > "$work/candidate_row.sv"
grep -q '^module ixf_tile_candidate$' "$work/candidate.sv" || { echo "prove_tile: no module ixf_tile in the copy"; exit 2; }
grep -q '^module ixf_row_candidate$' "$work/candidate_row.sv" || { echo "prove_tile: no module ixf_row in the copy"; exit 2; }
[ "$(grep -c -E '^ *ixf_row_candidate( |$)' "$work/candidate.sv")" = 1 ] \
  || { echo "prove_tile: the copy of the tile must hold one instance of the row"; exit 2; }
grep -q -E '(^|[^_])ixf_row( |$)' "$work/candidate.sv" && { echo "prove_tile: the copy of the tile still names ixf_row"; exit 2; }

# The golden tile and every module below both tiles, but for the candidate's
# row, come from rtl/.
cat > "$work/read.ys" <<EOF
read_slang $root/rtl/ixf_pkg.sv $root/rtl/ixf_tile.sv $root/rtl/ixf_tile_config.sv $root/rtl/ixf_row.sv \
  $root/rtl/ixf_booth_mul.sv $root/rtl/ixf_carry_save_adder.sv $root/rtl/ixf_prefix_carry.sv \
  $root/rtl/ixf_slice_chain.sv $root/rtl/ixf_clock_gate.sv $work/candidate.sv $work/candidate_row.sv \
  $here/clock_gate_box.sv $here/tile_pair.sv --top tile_pair
read_verilog -formal $here/tile_pair_proof.v
hierarchy -top tile_pair_proof
proc
flatten
select -assert-count 40 w:*.u_chain0.result w:*.u_chain0.carry_out w:*.u_chain1.result w:*.u_chain1.carry_out
select -assert-count 20 w:*.u_multiplier.stage_d w:*.u_multiplier.product
cutpoint w:*.u_chain0.result w:*.u_chain0.carry_out w:*.u_chain1.result w:*.u_chain1.carry_out w:*.u_multiplier.stage_d w:*.u_multiplier.product
opt_clean
EOF

GATES_SCRIPT=$work/read.ys GATES_OUTPUT=$work/pair.il \
  yosys -q -l "$work/read.log" -y "$here/gates_to_enables.py" > /dev/null 2>&1
status=$?
grep -h "gates_to_enables" "$work/read.log"
if [ $status -ne 0 ] || [ ! -s "$work/pair.il" ]; then
  grep -h -E "ERROR|Error" "$work/read.log" | head -5
  echo "prove_tile: reading the pair failed (exit $status)"
  exit 2
fi

# $1 task, $2 mode, $3 depth: runs the solver, prints its summary and
# sets verdict (PASS, FAIL, or what the solver said) and seconds
run_solver() {
  cat > "$work/$1.sby" <<EOF
[options]
mode $2
depth $3
timeout $timeout_s

[engines]
smtbmc yices

[script]
read_rtlil $work/pair.il
prep -top tile_pair_proof
EOF
  local start
  start=$(date +%s)
  (cd "$work" && timeout $((timeout_s + 60)) sby -f "$1.sby" > "$1.log" 2>&1)
  solver_exit=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk '{print $1}' "$work/$1/status" 2>/dev/null)
  grep -h -E "summary: (engine|successful|Elapsed clock)" "$work/$1.log" | sed 's/^SBY [0-9:]* \[[a-z]*\] summary: /  /'
}

run_solver proof prove "$depth"
case "$verdict" in
  PASS)
    if [ $solver_exit -eq 0 ] && grep -q "successful proof by k-induction" "$work/proof.log"; then
      echo "prove_tile: proved by k-induction (depth $depth, $seconds s)"
      exit 0
    fi
    ;;
  FAIL)
    grep -h -E "Assert failed in" "$work/proof.log" | head -5
    echo "prove_tile: broken, trace in $work/proof/engine_0 ($seconds s)"
    exit 1
    ;;
esac
tail -n 5 "$work/proof.log"
echo "prove_tile: no answer (status ${verdict:-none}, exit $solver_exit, $seconds s)"
exit 2
