#!/bin/sh
# Show that the spare mapping fails a gate left out of reach
set -u
cd "$(dirname "$0")/../.."
build=$(realpath -m "${1:-${BUILD:-build/compact}}")
trial=$build/cabac_array/spare_trial
scratch=$trial/bad_settle

for file in binding.json synth/patch.v; do
  if [ ! -s "$trial/$file" ]; then
    echo "FAIL no $trial/$file (run the spare trial first)"
    exit 1
  fi
done
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$trial/binding.json" "$scratch/binding.json"

# Take the trial's arguments from the flow, pointed at the scratch folder
# Only the variables are printed, so no stage of the flow runs.
args=$(make -s -f flow/Makefile print-TRIAL_ARGS BUILD="$build" TRIAL_DIR="$scratch")
map_args=$(make -s -f flow/Makefile print-TRIAL_MAP_ARGS BUILD="$build")
if [ -z "$args" ] || [ -z "$map_args" ]; then
  echo "FAIL the flow gave no trial arguments"
  exit 1
fi

# Map with no settling rounds, so that the gates stay where the joint
# assignment put them, at reaches from the trial's own down to 14 um. Which
# reaches leave a gate out depends on the top's spares, so the first that
# does is the bad input.
for reach in 20 19 18 17 16 15 14; do
  echo "mapping the D change onto the spares of $build with no settling rounds, reach $reach um"
  reach_args=$(echo "$map_args" | sed "s/--reach [0-9.]*/--reach $reach/")
  # shellcheck disable=SC2086
  python3 flow/spare_patch.py map $args $reach_args --settle-rounds 0 --patch-netlist "$trial/synth/patch.v" \
      --tcl "$scratch/patch.tcl" --report "$scratch/map.txt" > "$scratch/map_$reach.log" 2>&1
  status=$?
  grep -E "^spare_patch: (settle|miss|FAIL)" "$scratch/map_$reach.log" | head -n 4
  if grep -q "^spare_patch: settle: [1-9][0-9]* gates out of reach" "$scratch/map_$reach.log"; then
    if [ $status -ne 0 ]; then
      echo "PASS the mapping fails gates left out of reach at $reach um, as it must"
      exit 0
    fi
    echo "FAIL the mapping gave exit 0 with gates out of reach at $reach um"
    exit 1
  fi
done
echo "FAIL no reach from 20 to 14 um left a gate out of reach, so the check was not tried"
exit 1
