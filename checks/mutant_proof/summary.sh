#!/usr/bin/env bash
# One line for each bad case and each mutant, then the verdict, from the
# exit files that checks/mutant_proof.mk leaves in its build folder

build=$1
failed=0

# step exit_expected
step_ok() {
  local file=$build/$1.exit
  [ -f "$file" ] && [ "$(cat "$file")" = "$2" ]
}

step_text() {
  if [ -f "$build/$1.exit" ]; then echo "exit $(cat "$build/$1.exit")"; else echo "did not run"; fi
}

# bad cases
if step_ok loaded_valid_reset_bad 0; then
  echo "bad case  loaded_valid reset to 1: caught, not equivalent"
else
  echo "bad case  loaded_valid reset to 1: NOT CAUGHT ($(step_text loaded_valid_reset_bad))"
  failed=1
fi
if step_ok row0_valid_stuck0_bad 1; then
  echo "bad case  row-0 valid stuck at 0 when not chained: caught, relation broken"
else
  echo "bad case  row-0 valid stuck at 0 when not chained: NOT CAUGHT ($(step_text row0_valid_stuck0_bad))"
  failed=1
fi

if step_ok operand_b_swapped_bad 1; then
  echo "bad case  operand B captured from operand A: caught, relation broken"
else
  echo "bad case  operand B captured from operand A: NOT CAUGHT ($(step_text operand_b_swapped_bad))"
  failed=1
fi

if step_ok slot_valid_reset_bad 0; then
  echo "bad case  slot_valid reset to 1: caught, not equivalent"
else
  echo "bad case  slot_valid reset to 1: NOT CAUGHT ($(step_text slot_valid_reset_bad))"
  failed=1
fi

if step_ok slot_class_dispatch_bad 0; then
  echo "bad case  class bit 1 dropped as a dispatch enters its slot: caught, not equivalent"
else
  echo "bad case  class bit 1 dropped as a dispatch enters its slot: NOT CAUGHT ($(step_text slot_class_dispatch_bad))"
  failed=1
fi

if step_ok row1_valid_reset_late_bad 1; then
  echo "bad case  row-1 valid released three edges after the reset: caught, relation broken"
else
  echo "bad case  row-1 valid released three edges after the reset: NOT CAUGHT ($(step_text row1_valid_reset_late_bad))"
  failed=1
fi

if step_ok row3_valid_stuck0_bad 1; then
  echo "bad case  row-3 valid stuck at 0: caught, relation broken"
else
  echo "bad case  row-3 valid stuck at 0: NOT CAUGHT ($(step_text row3_valid_stuck0_bad))"
  failed=1
fi

# The proof of mutant 3 rests on the context rule, so the mutant must show
# at the writeback where a latency of 3 reaches the schedule (every class
# at latency 3, with the rule dropped).
if step_ok slot_class_reset_head_latency_3 0; then
  echo "bad case  mutant 3 with a class of latency 3: caught, not equivalent"
else
  echo "bad case  mutant 3 with a class of latency 3: NOT CAUGHT ($(step_text slot_class_reset_head_latency_3))"
  failed=1
fi

passed=0

# mutant 1: every reset value of config_word, and the reset lost
missing=""
for name in config_word_reset_bit0 config_word_reset_bit1 config_word_reset_bit2 config_word_reset_bit3 config_word_reset_lost; do
  step_ok "$name" 0 || missing="$missing $name ($(step_text "$name"))"
done
if [ -z "$missing" ]; then
  echo "mutant 1  u_ctx_loader config_word reset value: PASS, equivalent from reset with each bit inverted and with the reset lost"
  passed=$((passed + 1))
else
  echo "mutant 1  u_ctx_loader config_word reset value: FAIL:$missing"
fi

# mutant 2: the changed tile, and an unchanged tile on a related chain input
missing=""
for name in row0_valid_stuck1 tile_unchanged; do
  step_ok "$name" 0 || missing="$missing $name ($(step_text "$name"))"
done
if [ -z "$missing" ]; then
  echo "mutant 2  u_tile2 row-0 valid when not chained: PASS, relation proved by k-induction on the changed and the unchanged tile"
  passed=$((passed + 1))
else
  echo "mutant 2  u_tile2 row-0 valid when not chained: FAIL:$missing"
fi

# mutant 3: the reset value of slot_class open, the mutant itself, every bit at 1
missing=""
for name in slot_class_reset_any slot_class_reset_head slot_class_reset_ones; do
  step_ok "$name" 0 || missing="$missing $name ($(step_text "$name"))"
done
if [ -z "$missing" ]; then
  echo "mutant 3  u_issue.u_schedule slot_class reset value: PASS, equivalent from reset with the value open, as the mutant sets it and with every bit at 1, under the context rule"
  passed=$((passed + 1))
else
  echo "mutant 3  u_issue.u_schedule slot_class reset value: FAIL:$missing"
fi

# the tile's survivors, each with the unchanged tile on a related chain input
# number step text
tile_mutant() {
  if step_ok "$2" 0 && step_ok tile_unchanged 0; then
    echo "tile $1  $3: PASS, relation proved by k-induction"
    passed=$((passed + 1))
  else
    echo "tile $1  $3: FAIL: $2 ($(step_text "$2")), tile_unchanged ($(step_text tile_unchanged))"
  fi
}

tile_mutant 90 issue_valid_stuck1 "issue_valid_q stuck at 1"
tile_mutant 91 row1_valid_never_reset "g_row[1].u_row.valid_out never reset"
tile_mutant 92 row0_valid_never_reset "g_row[0].u_row.valid_out never reset"
tile_mutant 109 row3_valid_stuck1 "g_row[3].u_row.valid_out stuck at 1"

echo "mutant-proof: $passed of 7 mutants proved, bad cases $([ $failed -eq 0 ] && echo caught || echo NOT caught)"
[ $passed -eq 7 ] && [ $failed -eq 0 ]
