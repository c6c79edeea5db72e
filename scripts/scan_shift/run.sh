#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
block=${BLOCK:-unknown}

fail() {
  echo "FAIL scan shift $block: $*"
  exit 1
}

# SETTINGS
# The make fragment sets these. PARTITION names the partition placed in the block, if any.
for name in BLOCK BUILD PROJECT_DIR OUT STAGE ROUTE LIBERTY KIT_MODELS MACRO_MODELS TIMEOUT; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
[[ -n ${SIMULATE:-} ]] || fail "the tool settings give no simulator command (simulate_with_cells)"
partition=${PARTITION:-}
partitions=8
blocks=("$BLOCK" $partition)

rm -rf "$OUT"
mkdir -p "$OUT"

# NETLISTS
# Each level's netlist is written from its own stage database, and the top takes the
# partition's netlist for every u_laneN.
netlists=()
for name in "${blocks[@]}"; do
  database=$BUILD/$name/$STAGE.odb
  [[ -f $database ]] || fail "no database $database"
  [[ -f $BUILD/$name/scan_chains.txt ]] || fail "no chain list $BUILD/$name/scan_chains.txt"
  STAGE_DB=$database NETLIST_OUT=$OUT/$name.v $ROUTE "$here/write_netlist.tcl" > "$OUT/$name.netlist.log" 2>&1 \
    || fail "the router did not write the netlist of $name (see $OUT/$name.netlist.log)"
  [[ -s $OUT/$name.v ]] || fail "the netlist of $name is empty"
  netlists+=("$OUT/$name.v")
done

# CELL MODELS
sources=()
for file in $KIT_MODELS $MACRO_MODELS; do
  sources+=(--source "$file")
done
libraries=()
for file in $LIBERTY; do
  libraries+=(--liberty "$file")
done
python3 "$here/cell_models.py" "${netlists[@]/#/--netlist=}" "${sources[@]}" "${libraries[@]}" \
  --output "$OUT/cell_models.v" || fail "no model for every cell"

# SHIFT
chain_lists=()
for name in "${blocks[@]}"; do
  chain_lists+=("$BUILD/$name/scan_chains.txt")
done
longest=$(awk '$1 == "chain" && $6 + 0 > longest {longest = $6 + 0} END {print longest + 0}' "${chain_lists[@]}")
[[ $longest -gt 0 ]] || fail "no chain length in ${chain_lists[*]}"
pattern_cycles=$((longest + 64))

start=$(date +%s)
timeout "$TIMEOUT" $SIMULATE "$PROJECT_DIR/tests/scan/${BLOCK}_scan_tb.sv" "$PROJECT_DIR/tests/scan/scan_shift_driver.sv" \
  "${netlists[@]}" "$OUT/cell_models.v" $MACRO_MODELS $KIT_MODELS \
  +log="$OUT/shift.log" +pattern_cycles=$pattern_cycles > "$OUT/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[[ $status -ne 124 ]] || fail "the simulation timed out after $TIMEOUT s"
[[ $status -eq 0 ]] || fail "the simulator exited with $status after $seconds s (see $OUT/simulation.log)"
echo "scan shift $BLOCK: $((2 * pattern_cycles)) shift cycles simulated in $seconds s"

# CHECK
# Spare flip-flops carry the spare prefix of the flow's settings and stay off the chains.
spare_prefix=$(echo "source $PROJECT_DIR/flow/$BLOCK/settings.tcl
  puts [expr {[info exists spare_prefix] ? \$spare_prefix : {spare_}}]" | tclsh) || fail "cannot read the settings of $BLOCK"
arguments=(--block "$BLOCK" --chains "$BUILD/$BLOCK/scan_chains.txt" --netlist "$OUT/$BLOCK.v" --log "$OUT/shift.log"
  --spare-prefix "$spare_prefix")
if [[ -n $partition ]]; then
  arguments+=(--partition-chains "$BUILD/$partition/scan_chains.txt" --partitions $partitions \
    --partition-netlist "$OUT/$partition.v")
fi
python3 "$here/check_shift.py" "${arguments[@]}" | tee "$OUT/result.txt"
