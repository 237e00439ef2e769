#!/bin/bash
# Runs the unit benches of the configuration block and the slice decoder on their netlists as Yosys elaborates them,
# in Verilator and in the simulator.
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=${ELABORATED_OUT:-build/elaborated}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR="verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique"
DECODER="rtl/dsc_dec.sv rtl/dsc_vld.sv rtl/dsc_rc.sv rtl/dsc_inbuf.sv rtl/dsc_lineprev.sv rtl/dsc_pred.sv
  rtl/dsc_recon.sv rtl/dsc_bpsearch.sv rtl/dsc_out.sv rtl/clock_gate.sv"
mkdir -p $OUT

# ELABORATION
# The passes are those that the mutant reader of sign-off runs before it draws, so a construct
# that this reading takes apart differently from the simulator fails here first.
echo "module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE); endmodule" > $OUT/cells.v

elaborate() {
  local top=$1
  shift
  cat > $OUT/$top.ys <<EOF
read_verilog -lib $OUT/cells.v
read_slang --top $top --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 $*
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
pmuxtree
bwmuxmap
write_verilog -noattr $OUT/$top.v
EOF
  yosys -q -l $OUT/$top.yosys.log $OUT/$top.ys
}

elaborate cfg rtl/cfg.sv rtl/sync_2ff.sv
elaborate dsc_dec $DECODER

# The decoder bench sets COLUMN, which elaboration has folded in at its default of 0.
sed -i 's/^module dsc_dec(/module dsc_dec #(parameter int COLUMN = 0) (/' $OUT/dsc_dec.v

# BENCHES
python3 tests/unit/make_dsc_vectors.py --out $OUT/vec --quick > $OUT/vec.log

$VERILATOR --top-module cfg_tb -Mdir $OUT/obj_cfg tests/unit/cfg_tb.sv $OUT/cfg.v > $OUT/build_cfg.log
$VERILATOR --top-module tb -Mdir $OUT/obj_dec tests/unit/dsc_dec_tb.sv $OUT/dsc_dec.v \
  -v $CELLS/sg13g2_udp.v -v $CELLS/sg13g2_stdcell.v > $OUT/build_dec.log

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
    grep -E "FAIL|MISMATCH|Error" $OUT/last_run.log | head -10 || true
  fi
}

run cfg $OUT/obj_cfg/Vcfg_tb
run dsc_dec_ideal $OUT/obj_dec/Vtb +dir=$OUT/vec +ideal
run dsc_dec $OUT/obj_dec/Vtb +dir=$OUT/vec

# SAME CASES IN THE SIMULATOR
source tests/unit/simulator.sh
simulate cfg "^[0-9]+ passed, 0 failed$" cfg_tb -DFUNCTIONAL tests/unit/cfg_tb.sv $OUT/cfg.v
simulate dsc_dec_ideal "^PASS:" tb -DFUNCTIONAL tests/unit/dsc_dec_tb.sv $OUT/dsc_dec.v +dir=$OUT/vec +ideal
simulate dsc_dec "^PASS:" tb -DFUNCTIONAL tests/unit/dsc_dec_tb.sv $OUT/dsc_dec.v +dir=$OUT/vec

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
