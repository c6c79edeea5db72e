#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
block=${BLOCK:-unknown}

fail() {
  echo "FAIL reset x $block: $*"
  exit 1
}

# SETTINGS
# The make fragment sets these. PARTITION names the partition placed in the block, if any.
for name in BLOCK BUILD PROJECT_DIR OUT RTL STAGE ROUTE LIBERTY KIT_MODELS MACRO_MODELS TIMEOUT; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
[[ -n ${SIMULATE:-} ]] || fail "the tool settings give no simulator command (simulate_with_cells)"
partition=${PARTITION:-}
partitions=8
cycles=400
check_from=0

rm -rf "$OUT"
mkdir -p "$OUT"

# SYNTHESIZED NETLISTS
# The top takes the partition's synthesized netlist for every u_laneN.
netlists=()
for name in "$BLOCK" $partition; do
  [[ -s $BUILD/$name/synth.v ]] || fail "no synthesized netlist $BUILD/$name/synth.v"
  netlists+=("$BUILD/$name/synth.v")
done

# LAYOUT NETLISTS
# Each level's netlist is written from its own stage database, with the spare cells that the
# layout adds. The top takes the partition's for every u_laneN.
layout_netlists=()
for name in "$BLOCK" $partition; do
  database=$BUILD/$name/$STAGE.odb
  [[ -f $database ]] || fail "no database $database"
  STAGE_DB=$database NETLIST_OUT=$OUT/$name.$STAGE.v $ROUTE "$PROJECT_DIR/scripts/scan_shift/write_netlist.tcl" \
    > "$OUT/$name.$STAGE.netlist.log" 2>&1 \
    || fail "the router did not write the netlist of $name (see $OUT/$name.$STAGE.netlist.log)"
  [[ -s $OUT/$name.$STAGE.v ]] || fail "the netlist of $name is empty"
  layout_netlists+=("$OUT/$name.$STAGE.v")
done
spare_prefix=$(echo "source $PROJECT_DIR/flow/$BLOCK/settings.tcl
  puts [expr {[info exists spare_prefix] ? \$spare_prefix : {spare_}}]" | tclsh) || fail "cannot read the settings of $BLOCK"
spare_netlists=(--netlist "$OUT/$BLOCK.$STAGE.v")
[[ -z $partition ]] || spare_netlists+=(--netlist "$OUT/$partition.$STAGE.v:$partitions")

sources=()
for file in $KIT_MODELS $MACRO_MODELS; do
  sources+=(--source "$file")
done
libraries=()
for file in $LIBERTY; do
  libraries+=(--liberty "$file")
done
python3 "$PROJECT_DIR/scripts/scan_shift/cell_models.py" "${netlists[@]/#/--netlist=}" \
  "${layout_netlists[@]/#/--netlist=}" "${sources[@]}" \
  "${libraries[@]}" --output "$OUT/cell_models.v" || fail "no model for every cell"

# RUNS
# The RTL instantiates the kit's reset synchronizer and clock gate cells, so both levels take
# the kit's models.
run_levels() {
  local status=0
  for level in rtl netlist $STAGE; do
    spares=()
    if [[ $level == rtl ]]; then
      design=($RTL)
    elif [[ $level == netlist ]]; then
      design=("${netlists[@]}" "$OUT/cell_models.v")
    else
      design=("${layout_netlists[@]}" "$OUT/cell_models.v")
      spares=("${spare_netlists[@]}" --spare-prefix "$spare_prefix")
    fi
    start=$(date +%s)
    timeout "$TIMEOUT" $SIMULATE "$here/${BLOCK}_reset_tb.sv" "$here/reset_x_probe.sv" "${design[@]}" \
      $MACRO_MODELS $KIT_MODELS +log="$OUT/$level.log" +cycles=$cycles > "$OUT/$level.simulation.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    if [[ $code -eq 124 ]]; then
      echo "FAIL reset x $BLOCK $level: the simulation timed out after $TIMEOUT s"
      status=1
      continue
    elif [[ $code -ne 0 ]]; then
      echo "FAIL reset x $BLOCK $level: the simulator exited with $code after $seconds s (see $OUT/$level.simulation.log)"
      status=1
      continue
    fi
    echo "reset x $BLOCK $level: $cycles core cycles after release simulated in $seconds s"
    python3 "$here/check_reset.py" --block "$BLOCK" --level "$level" --log "$OUT/$level.log" \
      --from-cycle $check_from "${spares[@]}" || status=1
  done
  return $status
}

run_levels | tee "$OUT/result.txt"
exit "${PIPESTATUS[0]}"
