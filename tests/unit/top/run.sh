#!/bin/sh
set -u

REPO=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$REPO/build/top/unit}
HERE=$REPO/tests/unit/top
RTL=$REPO/rtl
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
JOBS=${JOBS:-3}
STATUS=0

mkdir -p "$BUILD"

# LINT
LINT_FILES="fec_bank fec_payload_ram bank_array read_rotator write_rotator iteration_sequencer"
for unit in $LINT_FILES; do
  if ! verilator --lint-only -Wall --timescale-override 1ps/1ps "$HERE/waivers.vlt" \
      --top-module "$unit" "$RTL"/fec_bank.v "$RTL"/fec_payload_ram.v "$RTL"/bank_array.v \
      "$RTL"/read_rotator.v "$RTL"/write_rotator.v "$RTL"/iteration_sequencer.v \
      "$RTL"/fec_clock_gate.v "$RTL"/macros/fakeregfile_128x64.v "$RTL"/macros/fakeram7_128x64.v \
      "$CELLS" > "$BUILD/lint_$unit.log" 2>&1; then
    echo "FAIL lint $unit (see $BUILD/lint_$unit.log)"
    STATUS=1
  fi
done

# SIMULATION
run_test() {
  name=$1
  shift
  if ! verilator --binary --timing --timescale-override 1ps/1ps -j "$JOBS" "$HERE/waivers.vlt" \
      --top-module "$name" -Mdir "$BUILD/$name" "$HERE/$name.sv" "$@" > "$BUILD/$name.build.log" 2>&1; then
    echo "FAIL $name: build (see $BUILD/$name.build.log)"
    STATUS=1
    return
  fi
  "$BUILD/$name/V$name" > "$BUILD/$name.log" 2>&1
  code=$?
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$BUILD/$name.log" | tail -1)
  if [ $code -ne 0 ] || [ -z "$result" ] || ! echo "$result" | grep -q ' 0 failed'; then
    echo "FAIL $name: ${result:-no result} (exit $code)"
    STATUS=1
  else
    echo "PASS $name: $result"
  fi
}

BANK="$RTL/bank_array.v $RTL/fec_bank.v $RTL/macros/fakeregfile_128x64.v"
GATE="$RTL/fec_clock_gate.v $CELLS"

run_test tb_memories $RTL/fec_bank.v $RTL/fec_payload_ram.v $RTL/macros/fakeregfile_128x64.v $RTL/macros/fakeram7_128x64.v
run_test tb_read_path $BANK $RTL/read_rotator.v $GATE
run_test tb_write_path $BANK $RTL/write_rotator.v $GATE
run_test tb_iteration_sequencer $RTL/iteration_sequencer.v
run_test tb_loop $BANK $RTL/read_rotator.v $RTL/write_rotator.v $RTL/iteration_sequencer.v $GATE

# The bank model must stop the simulation on a read and a write of one address.
name=tb_bank_collision
if verilator --binary --timing --timescale-override 1ps/1ps "$HERE/waivers.vlt" --top-module $name \
    -Mdir "$BUILD/$name" "$HERE/$name.sv" $RTL/fec_bank.v $RTL/macros/fakeregfile_128x64.v > "$BUILD/$name.build.log" 2>&1; then
  "$BUILD/$name/V$name" > "$BUILD/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "read and write of address 33 at one edge" "$BUILD/$name.log"; then
    echo "PASS $name: 1 passed, 0 failed"
  else
    echo "FAIL $name: 0 passed, 1 failed (collision not reported)"
    STATUS=1
  fi
else
  echo "FAIL $name: build (see $BUILD/$name.build.log)"
  STATUS=1
fi

exit $STATUS
