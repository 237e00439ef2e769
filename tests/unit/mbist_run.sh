#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=build/mbist
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $OUT

# The kit's models are read as they are, so their own lint findings are waived.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > $OUT/kit.vlt

MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $KIT/sg13g2_io/verilog/sg13g2_io.v
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
VERILATOR="verilator --binary --timing -j 4 -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps $OUT/kit.vlt"

UNIT="tests/unit/mbist_tb.sv tests/unit/mbist_stuck_gram.sv tests/unit/mbist_stuck_ratebuf.sv
  rtl/mbist.sv rtl/mbist_collar.sv rtl/mbist_status.sv rtl/sram_gram.sv rtl/sram_ratebuf.sv rtl/sync_2ff.sv rtl/clock_gate.sv"
passed=0
failed=0

if $VERILATOR --top-module mbist_tb -Mdir $OUT/obj_mbist $UNIT $MODELS > $OUT/build_mbist.log 2>&1 &&
   $OUT/obj_mbist/Vmbist_tb | tee $OUT/mbist.log | grep -E "PASS|Error|error"; then
  echo "PASS mbist in Verilator"
  passed=$((passed + 1))
else
  echo "FAIL mbist in Verilator: see $OUT/build_mbist.log and $OUT/mbist.log"
  failed=$((failed + 1))
fi

if $VERILATOR --top-module mbist_chip_tb -Mdir $OUT/obj_chip tests/unit/mbist_chip_tb.sv rtl/*.sv $MODELS > $OUT/build_chip.log 2>&1 &&
   $OUT/obj_chip/Vmbist_chip_tb | tee $OUT/chip.log | grep -E "PASS|Error|error"; then
  echo "PASS mbist_chip in Verilator"
  passed=$((passed + 1))
else
  echo "FAIL mbist_chip in Verilator: see $OUT/build_chip.log and $OUT/chip.log"
  failed=$((failed + 1))
fi

# SAME CASES IN THE SIMULATOR
source tests/unit/simulator.sh
simulate mbist "^mbist_tb: PASS$" mbist_tb -DFUNCTIONAL --timescale 1ns/1ps $UNIT
simulate mbist_chip "^mbist_chip_tb: PASS$" mbist_chip_tb -DFUNCTIONAL --timescale 1ns/1ps tests/unit/mbist_chip_tb.sv rtl/*.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
