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

# The status bench times its own wires and jtag_tck phases with delays that Verilator
# cannot see as constants.
if verilator --binary --timing -j 4 -Wall -Wno-ZERODLY --timescale 1ns/1ps --top-module tap_status_tb \
     -Mdir $OUT/obj_status tests/unit/tap_status_tb.sv rtl/mbist_status.sv rtl/tap.sv rtl/sync_2ff.sv > $OUT/build_status.log 2>&1 &&
   $OUT/obj_status/Vtap_status_tb | tee $OUT/status.log | grep -E "PASS|ERROR|Error|error"; then
  echo "PASS tap_status in Verilator"
  passed=$((passed + 1))
else
  echo "FAIL tap_status in Verilator: see $OUT/build_status.log and $OUT/status.log"
  failed=$((failed + 1))
fi

# SAME CASES IN THE SIMULATOR
source tests/unit/simulator.sh
simulate tap "^tap_tb: PASS$" tap_tb --timescale 1ns/1ps tests/unit/tap_tb.sv rtl/tap.sv rtl/sync_2ff.sv
simulate tap_status "^tap_status_tb: PASS$" tap_status_tb --timescale 1ns/1ps tests/unit/tap_status_tb.sv \
  rtl/mbist_status.sv rtl/tap.sv rtl/sync_2ff.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
