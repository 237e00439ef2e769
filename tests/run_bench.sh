#!/bin/bash
# Runs every run of the top-level testbench in the team's simulator (SIMULATE, from tools/), and in
# Verilator, as sign-off compiles and times the bench; four at a time. A run passes only in both.
#   tests/run_bench.sh [RUN ...]
set -u
cd "$(dirname "$0")/.."
ROOT=$PWD
OUT=${BENCH_OUT:-$ROOT/build/bench}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"

# SOURCES
# The file lists come from design.json, as sign-off reads them.
read_list() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print('\n'.join($1))"
}
RTL=$(read_list "d['files']")
BENCH=$(read_list "d['bench']['files']")
RUNS="${*:-workload burst partial mbist_jtag mbist_status ich scale cycles cycles_late}"

# Verilator needs a name on every instance of a user primitive, which the kit's
# cell models leave out, so the cells that the RTL uses are copied here with names.
CELLS=$(cat $RTL | grep -o '\bsg13g2_[a-z0-9_]*' | grep -v '^sg13g2_IOPad' | sort -u)
: > "$OUT/cells.v"
for cell in $CELLS; do
  awk -v name="$cell" '$0 ~ "^module " name " " {keep = 1} keep {print} /^endmodule/ {keep = 0}' \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" |
    awk '{ if (match($0, /^[ \t]*ihp_[a-z_0-9]+ \(/)) sub(/ \(/, " u_udp_" NR " ("); print }' >> "$OUT/cells.v"
done
MODELS="$KIT/sg13g2_io/verilog/sg13g2_io.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $OUT/cells.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

# The same sources as one file list, for other simulators.
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo $MODELS | tr ' ' '\n' | grep -v "$OUT/cells.v"
  echo $RTL $BENCH | tr ' ' '\n'
} > "$OUT/files.f"

# BUILD
echo "building the bench in $OUT"
# Compiled as sign-off compiles the bench, whose run times count against its limit.
if ! { verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
         --output-groups 4 --output-split-cfuncs 1000 --top-module alfonsino_tb --prefix Vbench --Mdir "$OUT/obj" \
         -o bench $MODELS $RTL $BENCH &&
       make -s -C "$OUT/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1; } > "$OUT/build.log" 2>&1; then
  grep -m 5 '%Error' "$OUT/build.log"
  echo "the bench does not build; see $OUT/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
run_one() {
  local name=$1
  local log=$OUT/$name.log
  local start=$(date +%s.%N)
  timeout 300 "$OUT/obj/bench" +verilator+seed+1 +test=$name +period_ns=11.764 > "$log" 2>&1
  local code=$?
  local wall=$(echo "$(date +%s.%N) - $start" | bc)
  # a run that stops on a fatal error prints no processor time, so its wall time stands in
  local cpu=$(grep -o 'cpu [0-9.]* s' "$log" | tail -1 | cut -d' ' -f2)
  cpu=${cpu:-$wall}
  local last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  local figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'PASS %-12s cpu %6.2f s  wall %6.2f s  %s\n' "$name" "$cpu" "$wall" "$figures" > "$OUT/$name.result"
  else
    local why=$(grep -m 1 'ERROR\|%Error\|BENCH FAIL' "$log")
    printf 'FAIL %-12s cpu %6.2f s  wall %6.2f s  %s\n' "$name" "$cpu" "$wall" "${why:-exit $code}" > "$OUT/$name.result"
  fi
}

# The same run in the team's simulator, from its own wrapper, in four states with the kit cells' own
# delays. At zero cell delay the resets, held from time zero, pass the kit's bypass mux before the
# registers wait for their edge, so the TAP's and the mergers' registers stay unknown until a clock.
run_simulator() {
  local name=$1
  local log=$OUT/$name.sim.log
  if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL $name: no simulator given (SIMULATE)" > "$OUT/$name.sim.result"
    return
  fi
  $SIMULATE --timed "$log" alfonsino_tb -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $RTL $BENCH \
    +test=$name +period_ns=11.764 > /dev/null 2>&1
  local code=$?
  local last=$(grep -v '^- \|^FIGURE ' "$log" 2>/dev/null | grep -v '^[[:space:]]*$' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS %-12s in the simulator  %s\n' "$name" "$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')" \
      > "$OUT/$name.sim.result"
  else
    printf 'FAIL %-12s in the simulator  %s\n' "$name" "$(grep -m 1 'ERROR\|BENCH FAIL' "$log" || echo "exit $code")" \
      > "$OUT/$name.sim.result"
  fi
}

for name in $RUNS; do
  rm -f "$OUT/$name.result" "$OUT/$name.sim.result"
  run_one "$name" &
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    wait -n
  done
done
wait
for name in $RUNS; do
  run_simulator "$name" &
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    wait -n
  done
done
wait

passed=0
failed=0
total=0
for name in $RUNS; do
  for result in "$OUT/$name.result" "$OUT/$name.sim.result"; do
    if [ -f "$result" ]; then
      cat "$result"
      grep -q '^PASS' "$result" && passed=$((passed + 1)) || failed=$((failed + 1))
    else
      echo "FAIL $name: no result in $result"
      failed=$((failed + 1))
    fi
  done
done
total=$(for name in $RUNS; do cat "$OUT/$name.result" 2>/dev/null; done | grep -o 'cpu *[0-9.]*' |
  awk '{s += $2} END {printf "%.1f", s}')
echo "bench cpu time of all runs: $total s (limit 40 s)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
