#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=build/tap
mkdir -p $OUT
passed=0
failed=0

if verilator --binary --timing -j 4 -Wall --timescale 1ns/1ps --top-module tap_tb -Mdir $OUT/obj_tap \
     tests/unit/tap_tb.sv rtl/tap.sv rtl/sync_2ff.sv > $OUT/build_tap.log 2>&1 &&
   $OUT/obj_tap/Vtap_tb | tee $OUT/tap.log | grep -E "PASS|Error|error"; then
  echo "PASS tap in Verilator"
  passed=$((passed + 1))
else
  echo "FAIL tap in Verilator: see $OUT/build_tap.log and $OUT/tap.log"
  failed=$((failed + 1))
fi

# SAME CASE IN THE SIMULATOR
source tests/unit/simulator.sh
simulate tap "^tap_tb: PASS$" tap_tb --timescale 1ns/1ps tests/unit/tap_tb.sv rtl/tap.sv rtl/sync_2ff.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
