#!/bin/sh
# Show that the connection-list check refuses bad lists
set -u
cd "$(dirname "$0")/../.."
build=$(realpath -m "${1:-${BUILD:-build}}")
scratch=$build/cabac_array/d/hand_patch_bad

for file in cabac_array/c/6_final.v cabac_array/c/6_final.def cabac_array/d/1_synth.v; do
  if [ ! -s "$build/$file" ]; then
    echo "FAIL no $build/$file (build the D stepping first)"
    exit 1
  fi
done
rm -rf "$scratch"
mkdir -p "$scratch"

# Take the attempts' arguments from the flow
# Only the variable is printed, so no stage of the flow runs.
args=$(make -s -f flow/Makefile print-D_ATTEMPT_ARGS BUILD="$build")
if [ -z "$args" ]; then
  echo "FAIL the flow gave no arguments for the attempts"
  exit 1
fi

# Write one bad list from a good one
# Each case names the list it starts from, a Python edit of its cells and
# the refusal it must draw.
status=0
run_case() {
  label=$1 source=$2 edit=$3 expected=$4
  python3 - "$source" "$scratch/$label.json" "$edit" <<'PYTHON'
import json, sys
patch = json.load(open(sys.argv[1]))
cells = patch['cells']
exec(sys.argv[3])
json.dump(patch, open(sys.argv[2], 'w'), indent=1)
PYTHON
  echo "checking $label"
  python3 flow/hand_patch.py $args --patch "$scratch/$label.json" --tcl "$scratch/$label.tcl" \
      --report "$scratch/$label.txt" > "$scratch/$label.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q "$expected" "$scratch/$label.log"; then
    echo "PASS $label is refused: $(grep -m1 "$expected" "$scratch/$label.log")"
  else
    echo "FAIL $label gave exit $result without '$expected', see $scratch/$label.log"
    status=1
  fi
}

run_case other_group flow/settings/d_attempt3.json \
    "cells['_14954_']['pins'] = {'B1': '@revision_read'}" \
    "refused: _14954_/B1 is not a redundant input"
run_case open_input flow/settings/d_attempt3.json \
    "del cells['spare_15_xor20']['pins']['B']" \
    "refused: spare spare_15_xor20 leaves input B on its tie"
run_case not_spare flow/settings/d_attempt3.json \
    "cells['_14955_'] = {'kind': 'spare', 'pins': {'A': '_09153_'}}" \
    "refused: _14955_ is no spare"
run_case untied flow/settings/d_attempt2.json \
    "cells['_14955_']['pins']['A'] = '_09153_'" \
    "refused: dead cell _14955_/A is not tied low"
run_case wrong_decode flow/settings/d_attempt3.json \
    "cells['spare_11_nand21']['pins']['B'] = 'net5310'" \
    "still differs: register u_ring_crossing.held_rdata"

if [ $status -eq 0 ]; then
  echo "PASS the connection-list check refuses every bad list"
fi
exit $status
