#!/usr/bin/env bash
# The RTL's own assertions (the SRAM wrapper's BIST_EN rule, the response buffer's empty and full checks): silent on
# a good sequence, which includes a random start before reset and a reset that clears BIST_EN with an enable high,
# and firing on each bad one. Verilator, a few seconds.
set -euo pipefail
cd "$(dirname "$0")/.."
OUT=build/assertions
rm -rf "$OUT" && mkdir -p "$OUT"
verilator --binary --assert --timing -Wno-fatal -Wno-lint -Wno-style --top-module assertions_tb \
  --Mdir "$OUT/obj" -o assertions_tb rtl/common/clock_gate.sv rtl/line_buffer/line_buffer_sram.sv \
  rtl/line_buffer/line_buffer_response_queue.sv tests/assertions/assertions_tb.sv \
  > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; echo "assertion check: build failed"; exit 1; }
status=0
"$OUT/obj/assertions_tb" +case=good > "$OUT/good.log" 2>&1 || true
if grep -q "%Error" "$OUT/good.log" || ! grep -q "ASSERTION BENCH END" "$OUT/good.log"; then
  echo "assertion check: FAIL, the good sequence did not run clean"; cat "$OUT/good.log"; status=1
else
  echo "assertion check: good sequence clean"
fi
for bad in bist:"BIST_EN changed" response:"taken from an empty buffer"; do
  name=${bad%%:*}; message=${bad#*:}
  "$OUT/obj/assertions_tb" +case=$name > "$OUT/$name.log" 2>&1 || true
  if grep -q "$message" "$OUT/$name.log"; then
    echo "assertion check: bad case $name caught: $(grep -m1 "$message" "$OUT/$name.log")"
  else
    echo "assertion check: FAIL, bad case $name was not caught"; cat "$OUT/$name.log"; status=1
  fi
done
exit $status
