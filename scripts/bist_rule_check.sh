#!/usr/bin/env bash
# The SRAM wrapper's BIST_EN assertion: silent on a good sequence (including a random start before reset and
# a reset that clears BIST_EN with an enable high), and firing on a bad one. Verilator, a few seconds.
set -euo pipefail
cd "$(dirname "$0")/.."
OUT=build/bist_rule
rm -rf "$OUT" && mkdir -p "$OUT"
verilator --binary --assert --timing -Wno-fatal -Wno-lint -Wno-style --top-module bist_rule_tb \
  --Mdir "$OUT/obj" -o bist_rule_tb rtl/line_buffer/line_buffer_sram.sv tests/bist_rule/bist_rule_tb.sv \
  > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; echo "bist rule check: build failed"; exit 1; }
status=0
"$OUT/obj/bist_rule_tb" +bad=0 > "$OUT/good.log" 2>&1 || true
if grep -q "BIST_EN changed" "$OUT/good.log" || ! grep -q "BIST RULE BENCH END" "$OUT/good.log"; then
  echo "bist rule check: FAIL, the good sequence did not run clean"; cat "$OUT/good.log"; status=1
else
  echo "bist rule check: good sequence clean"
fi
"$OUT/obj/bist_rule_tb" +bad=1 > "$OUT/bad.log" 2>&1 || true
if grep -q "BIST_EN changed" "$OUT/bad.log"; then
  echo "bist rule check: bad sequence caught: $(grep -m1 'BIST_EN changed' "$OUT/bad.log")"
else
  echo "bist rule check: FAIL, the bad sequence was not caught"; cat "$OUT/bad.log"; status=1
fi
exit $status
