#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
block=${BLOCK:-unknown}

fail() {
  echo "FAIL handed-over constraints of $block: $*" >&2
  exit 1
}

# SETTINGS
# The make fragment sets these. LIBERTY_<corner> holds each corner's Liberty, and HANDOFF the
# folder of the handed-over constraints, named BLOCK.MODE.CORNER.sdc.
for name in BLOCK PROJECT_DIR FLOW_DIR HANDOFF OUT REPORT ROUTE MODES CORNERS; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
database=$FLOW_DIR/final.odb
parasitics=$FLOW_DIR/final.spef
[[ -f $database ]] || fail "no database $database"
[[ -f $parasitics ]] || fail "no parasitics $parasitics"

rm -rf "$OUT"
mkdir -p "$OUT"

# Reads one set of constraints in a session of its own and writes its figures.
read_constraints() {
  local corner=$1 sdc=$2 figures=$3
  local libraries=LIBERTY_$corner
  [[ -n ${!libraries:-} ]] || fail "$libraries is not set"
  LIBERTY=${!libraries} DATABASE=$database PARASITICS=$parasitics SDC=$sdc FIGURES=$figures \
    $ROUTE "$here/slacks.tcl" > "${figures%.txt}.log" 2>&1
}

note_text() {
  [[ $# -gt 0 ]] || return 0
  local text=$1
  shift
  for note in "$@"; do
    text+=", $note"
  done
  echo " ($text)"
}

figure() {
  awk -v key="$1" '$1 == key {print $2}' "$2"
}

# COMPARISON
# The handed-over file must read without a message and give every slack that the project's
# own constraints give, to the femtosecond.
{
  printf '%-6s %-6s %12s %12s %12s %12s %8s %9s  %s\n' mode corner setup_project setup_handed \
    hold_project hold_handed messages endpoints result
  for mode in $MODES; do
    for corner in $CORNERS; do
      project=$PROJECT_DIR/constraints/$block.$mode.sdc
      handed=$HANDOFF/$block.$mode.$corner.sdc
      reference=$OUT/$mode.$corner.project.txt
      candidate=$OUT/$mode.$corner.handed.txt
      result=PASS
      notes=()
      if [[ ! -s $handed ]]; then
        result=FAIL
        notes+=("no file $handed")
      elif grep -q '^source\|/opt/' "$handed"; then
        result=FAIL
        notes+=("the file reads a file outside itself")
      fi
      read_constraints "$corner" "$project" "$reference" || { result=FAIL; notes+=("the project's constraints did not read"); }
      if [[ -s $handed ]]; then
        read_constraints "$corner" "$handed" "$candidate" || { result=FAIL; notes+=("the handed-over file did not read"); }
      fi
      [[ -s $reference ]] || touch "$reference"
      [[ -s $candidate ]] || touch "$candidate"
      messages=$(grep -c '^message' "$candidate")
      [[ $messages -eq 0 ]] || { result=FAIL; notes+=("messages while reading"); }
      differing=$(diff <(grep -v '^message' "$reference") <(grep -v '^message' "$candidate") | grep -c '^>')
      [[ $differing -eq 0 ]] || { result=FAIL; notes+=("$differing figures differ"); }
      endpoints=$(grep -c '^pin' "$reference")
      [[ $endpoints -gt 0 ]] || { result=FAIL; notes+=("no endpoint timed"); }
      printf '%-6s %-6s %12s %12s %12s %12s %8s %9s  %s\n' "$mode" "$corner" \
        "$(figure setup "$reference")" "$(figure setup "$candidate")" \
        "$(figure hold "$reference")" "$(figure hold "$candidate")" "$messages" "$endpoints" \
        "$result$(note_text "${notes[@]}")"
    done
  done
} > "$REPORT"

cat "$REPORT"
if grep -q 'FAIL' "$REPORT"; then
  echo "handed-over constraints of $block: FAIL (figures and logs in $OUT)"
  exit 1
fi
echo "handed-over constraints of $block: PASS"
