# SIMULATOR CASES
# Sourced by the unit scripts, which keep their own OUT, passed and failed. A case passes only when
# the simulator exits 0 and its log holds the bench's pass line. The simulator runs in four states
# with the kit cells' delays, and takes the cell and SRAM models from CELL_MODELS, so the file
# lists name only RTL and benches.
simulate() {
  local name=$1
  local pass_line=$2
  shift 2
  local log=$OUT/$name.sim.log
  rm -f "$log"

  if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL $name in the simulator: no simulator given (SIMULATE)"
    failed=$((failed + 1))
    return 0
  fi

  local status=0
  local output
  output=$(timeout 600 $SIMULATE --timed "$log" "$@" 2>&1) || status=$?
  if [ $status -eq 0 ] && grep -Eq "$pass_line" "$log"; then
    echo "PASS $name in the simulator"
    passed=$((passed + 1))
  else
    local why=$(grep -m 1 -i 'error\|fatal\|fail' "$log" 2> /dev/null || true)
    echo "FAIL $name in the simulator: ${why:-exit $status, $(echo "$output" | tail -n 1)}"
    failed=$((failed + 1))
  fi
}
