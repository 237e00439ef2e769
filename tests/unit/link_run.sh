#!/bin/bash
# Builds and runs the unit benches of link, ratebuf, cmdfifo and cfg in Verilator and in the simulator.
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=build/link
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR="verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -DFUNCTIONAL"
mkdir -p $OUT

python3 tests/unit/make_link_vectors.py $OUT

$VERILATOR --top-module link_tb -Mdir $OUT/obj_link \
  tests/unit/link_tb.sv rtl/link.sv rtl/ratebuf.sv rtl/cmdfifo.sv rtl/cfg.sv \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_ratebuf.sv \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $CELLS/sg13g2_udp.v -v $CELLS/sg13g2_stdcell.v > $OUT/build_link.log
$VERILATOR --top-module ratebuf_tb -Mdir $OUT/obj_ratebuf \
  tests/unit/ratebuf_tb.sv rtl/ratebuf.sv rtl/sync_2ff.sv rtl/sram_ratebuf.sv \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > $OUT/build_ratebuf.log
$VERILATOR --top-module cmdfifo_tb -Mdir $OUT/obj_cmdfifo \
  tests/unit/cmdfifo_tb.sv rtl/cmdfifo.sv rtl/sync_2ff.sv > $OUT/build_cmdfifo.log
$VERILATOR --top-module cfg_tb -Mdir $OUT/obj_cfg \
  tests/unit/cfg_tb.sv rtl/cfg.sv rtl/sync_2ff.sv > $OUT/build_cfg.log

passed=0
failed=0
run() {
  local name=$1
  shift
  if "$@" > $OUT/last_run.log 2>&1; then
    echo "PASS $name in Verilator"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name in Verilator: $*"
    grep -E "FAIL|  " $OUT/last_run.log | head -20 || true
  fi
}

for name in basic ecc crc truncated window pps soft resets; do
  run link_$name $OUT/obj_link/Vlink_tb +case=$name +dir=$OUT
done
for seed in 1 2 3; do
  run ratebuf_seed$seed $OUT/obj_ratebuf/Vratebuf_tb +seed=$seed
  run cmdfifo_seed$seed $OUT/obj_cmdfifo/Vcmdfifo_tb +seed=$seed
done
run cfg $OUT/obj_cfg/Vcfg_tb

# SAME CASES IN THE SIMULATOR
source tests/unit/simulator.sh
LINK="tests/unit/link_tb.sv rtl/link.sv rtl/ratebuf.sv rtl/cmdfifo.sv rtl/cfg.sv rtl/sync_2ff.sv rtl/reset_sync.sv
  rtl/clock_gate.sv rtl/sram_ratebuf.sv"
TALLY="^[0-9]+ passed, 0 failed$"

for name in basic ecc crc truncated window pps soft resets; do
  simulate link_$name "$TALLY" link_tb -DFUNCTIONAL $LINK +case=$name +dir=$OUT
done
for seed in 1 2 3; do
  simulate ratebuf_seed$seed "$TALLY" ratebuf_tb -DFUNCTIONAL \
    tests/unit/ratebuf_tb.sv rtl/ratebuf.sv rtl/sync_2ff.sv rtl/sram_ratebuf.sv +seed=$seed
  simulate cmdfifo_seed$seed "$TALLY" cmdfifo_tb -DFUNCTIONAL tests/unit/cmdfifo_tb.sv rtl/cmdfifo.sv rtl/sync_2ff.sv +seed=$seed
done
simulate cfg "$TALLY" cfg_tb -DFUNCTIONAL tests/unit/cfg_tb.sv rtl/cfg.sv rtl/sync_2ff.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
