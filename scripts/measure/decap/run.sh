#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL decap capacitance: $*"
  exit 1
}

# SETTINGS
[[ -n ${OUT:-} ]] || fail "OUT is not set"
kit=${ASAP7_KIT:-/opt/pdk/asap7}
lef_dir=${LEF_DIR:-/opt/orfs/flow/platforms/asap7/lef}
lib_dir=${LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
ngspice=${NGSPICE:-/usr/local/bin/ngspice}
cells=${CELLS:-DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
flavors=${FLAVORS:-R L}
reference=INVx1
osdi=$kit/models/osdi/bsimcmg.osdi
export OMP_NUM_THREADS=1

command -v "$ngspice" > /dev/null || fail "no circuit simulator at $ngspice"
[[ -f $osdi ]] || fail "no compiled model $osdi"

# LIBERTY VIEWS
# The decoupling cells are expected to have no Liberty view, so their figures come from the
# transistor netlist alone.
shopt -s nullglob
views=("$lib_dir"/*.lib "$lib_dir"/*.lib.gz)
[[ ${#views[@]} -gt 0 ]] || fail "no Liberty view under $lib_dir"
with_decap=$(zgrep -l -E 'cell *\( *"?DECAP' "${views[@]}")
[[ $? -le 1 ]] || fail "cannot search the Liberty views"
echo "Liberty views searched for a DECAP cell: ${#views[@]} under $lib_dir, found in: ${with_decap:-none}"
echo

rm -rf "$OUT"
mkdir -p "$OUT"
out=$(cd "$OUT" && pwd)
manifest=$out/manifest

# RUNS
# Corners are the model cards' TT at 0.7 V and 25 C and SS at 0.63 V and 100 C.
simulate() {
  local kind=$1 cell=$2 flavor=$3 corner=$4 supply=$5 temperature=$6 template=$7
  local folder=$out/$flavor/$corner/$cell
  mkdir -p "$folder"
  echo "$kind $cell $flavor $corner $supply $temperature $folder" >> "$manifest"
  if ! python3 "$here/deck.py" --netlist "$kit/netlist/asap7sc7p5t_28_$flavor.sp" --cell "$cell" \
    --template "$here/$template" --models "$kit/models/ngspice/7nm_$corner.pm" --osdi "$osdi" \
    --supply "$supply" --temperature "$temperature" --out "$folder" 2> "$folder/deck.log"; then
    echo deck > "$folder/status"
    return
  fi
  (cd "$folder" && timeout 120 "$ngspice" -b deck.sp > ngspice.log 2>&1)
  echo $? > "$folder/status"
}

for corner in "TT 0.7 25" "SS 0.63 100"; do
  set -- $corner
  for flavor in $flavors; do
    for cell in $cells; do
      simulate decap "${cell}_ASAP7_75t_$flavor" "$flavor" "$@" decap.sp
    done
  done
  simulate input "${reference}_ASAP7_75t_R" R "$@" input_pin.sp
done

python3 "$here/report.py" --manifest "$manifest" --lef-dir "$lef_dir" --lib-dir "$lib_dir" | tee "$out/table.txt"
exit "${PIPESTATUS[0]}"
