#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/lane/unit}     # BUILD_DIR, JOBS, SEED and VERILATOR_FLAGS may be set
jobs=${JOBS:-3}
seed=${SEED:-1}
cells=${ASAP7_SEQ_MODEL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
rtl=$repo/rtl
mkdir -p "$build"

# The kit's cell models carry specify blocks that Verilator ignores.
common=(${VERILATOR_FLAGS:-} --timescale 1ns/1ps -Wno-SPECIFYIGN -y "$rtl" -v "$cells")
results=()
status=0

record() {
  results+=("$1: $2")
  if [[ $2 != PASS* && $2 != KNOWN* ]]; then
    status=1
  fi
}

# Verilator lets the second of two chained kit flip-flops take the first one's new value at
# the same edge, so the reset synchronizer releases one edge early and a reset pulsed with the
# clock stopped is lost. These two benches are therefore judged in the four-state simulator
# (FOUR_STATE_SIM), and their Verilator results are printed as known misses.
known_miss="tb_fec_wrappers tb_fec_lane.lane_reset_stopped"

# LINT
for top in fec_clock_gate fec_reset_sync fec_sync lane_framer lane_elastic_buffer lane_clamp decision_buffer fec_lane; do
  lint_log=$build/lint.$top.log
  if verilator --lint-only -Wall "${common[@]}" --top-module "$top" "$here/lint.vlt" "$rtl/$top.v" > "$lint_log" 2>&1; then
    record "lint $top" "PASS"
  else
    record "lint $top" "FAIL (see $lint_log)"
  fi
done

# BENCHES
build_bench() {
  local top=$1
  shift
  verilator --binary --timing -j "$jobs" -Wno-ZERODLY --x-assign unique --x-initial unique \
    "${common[@]}" --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1
}

run_bench() {
  local name=$1
  local binary=$2
  shift 2
  local log=$build/$name.log
  "$binary" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1
  local code=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [[ $code -eq 0 && $summary == *", 0 failed" ]]; then
    record "$name" "PASS ($summary)"
  elif [[ " $known_miss " == *" $name "* ]]; then
    record "$name" "KNOWN MISS in Verilator (${summary:-no summary}, exit $code, see $log)"
  else
    record "$name" "FAIL (${summary:-no summary}, exit $code, see $log)"
  fi
}

declare -A sources=(
  [tb_fec_wrappers]="$here/tb_fec_wrappers.sv"
  [tb_lane_framer]="$here/lane_stream_pkg.sv $here/tb_lane_framer.sv"
  [tb_lane_clamp]="$here/tb_lane_clamp.sv"
  [tb_decision_buffer]="$here/tb_decision_buffer.sv"
  [tb_fec_lane]="$here/lane_stream_pkg.sv $here/tb_fec_lane.sv"
)

for top in tb_fec_wrappers tb_lane_framer tb_lane_clamp tb_decision_buffer tb_fec_lane; do
  # shellcheck disable=SC2086
  if ! build_bench "$top" ${sources[$top]}; then
    record "$top" "FAIL (build, see $build/$top.build.log)"
    continue
  fi
  if [[ $top == tb_fec_lane ]]; then
    for scenario in ppm_fast ppm_slow overflow underflow clock_stop core_reset lane_reset \
                    lane_reset_stopped both_resets clamp realign alternate; do
      run_bench "$top.$scenario" "$build/$top/V$top" +scenario="$scenario"
    done
  else
    run_bench "$top" "$build/$top/V$top"
  fi
done

# FOUR-STATE RUNS
if [[ -z ${FOUR_STATE_SIM:-} ]]; then
  record "four-state runs" "FAIL (FOUR_STATE_SIM is not set)"
else
  cd "$repo"
  four_state() {
    local name=$1
    shift
    local log=$build/$name.four_state.log
    $FOUR_STATE_SIM "${cells#$repo/}" "$@" > "$log" 2>&1
    local code=$?
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [[ $code -eq 0 && $summary == *", 0 failed" ]]; then
      record "$name (four-state)" "PASS ($summary)"
    else
      record "$name (four-state)" "FAIL (${summary:-no summary}, exit $code, see $log)"
    fi
  }
  four_state tb_fec_wrappers rtl/fec_reset_sync.v rtl/fec_clock_gate.v rtl/fec_sync.v \
    tests/unit/lane/tb_fec_wrappers.sv --top tb_fec_wrappers --seed "$seed"
  four_state tb_fec_lane.lane_reset_stopped -y rtl +libext+.v tests/unit/lane/lane_stream_pkg.sv \
    tests/unit/lane/tb_fec_lane.sv --top tb_fec_lane --seed "$seed" +scenario=lane_reset_stopped
fi

printf '%s\n' "${results[@]}"
passed=$(printf '%s\n' "${results[@]}" | grep -c ': PASS' || true)
failed=$(printf '%s\n' "${results[@]}" | grep -c ': FAIL' || true)
echo "$passed passed, $failed failed"
exit $status
