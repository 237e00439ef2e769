#!/bin/bash
# Builds and runs the unit benches of the merger, the GRAM arbiter and scan-out in Verilator and in the simulator.
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=build/gram
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR="verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL"
MODELS="$SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $CELLS/sg13g2_udp.v -v $CELLS/sg13g2_stdcell.v"
GRAM="rtl/merger.sv rtl/gram_arb.sv rtl/scanout.sv rtl/clock_gate.sv"
mkdir -p $OUT

passed=0
failed=0
run() {
  local name=$1
  local top=$2
  shift 2
  if $VERILATOR --top-module $top -Mdir $OUT/obj_$name -o sim "$@" $MODELS > $OUT/build_$name.log &&
     $OUT/obj_$name/sim | tee $OUT/run_$name.log | grep -E "FIGURE|slice|PASS|FAIL|Error" &&
     grep -q "^PASS" $OUT/run_$name.log; then
    echo "PASS $name in Verilator"
    passed=$((passed + 1))
  else
    echo "FAIL $name in Verilator: see $OUT/build_$name.log and $OUT/run_$name.log"
    failed=$((failed + 1))
  fi
}

run merger merger_tb tests/unit/merger_tb.sv rtl/merger.sv rtl/clock_gate.sv
run gram_arb gram_arb_tb tests/unit/gram_arb_tb.sv rtl/gram_arb.sv
run stall_lockstep merger_stall_tb tests/unit/merger_stall_tb.sv $GRAM
run stall_apart merger_stall_tb -GLOCKSTEP=0 tests/unit/merger_stall_tb.sv $GRAM
run scanout scanout_tb tests/unit/scanout_tb.sv $GRAM

# SAME CASES IN THE SIMULATOR
source tests/unit/simulator.sh
simulate merger "^PASS" merger_tb -DFUNCTIONAL tests/unit/merger_tb.sv rtl/merger.sv rtl/clock_gate.sv
simulate gram_arb "^PASS" gram_arb_tb -DFUNCTIONAL tests/unit/gram_arb_tb.sv rtl/gram_arb.sv
simulate stall_lockstep "^PASS" merger_stall_tb -DFUNCTIONAL tests/unit/merger_stall_tb.sv $GRAM
simulate stall_apart "^PASS" merger_stall_tb -DFUNCTIONAL -GLOCKSTEP=0 tests/unit/merger_stall_tb.sv $GRAM
simulate scanout "^PASS" scanout_tb -DFUNCTIONAL tests/unit/scanout_tb.sv $GRAM

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
