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
# Only the variable is printed, so no stage of the flow runs.
args=$(make -s -f flow/Makefile print-TRIAL_ARGS BUILD="$build" TRIAL_DIR="$scratch")
if [ -z "$args" ]; then
  echo "FAIL the flow gave no trial arguments"
  exit 1
fi

# Map with no settling rounds, so that the gates stay where the joint
# assignment put them, which on the compact top leaves some out of reach
echo "mapping the D change onto the spares of $build with no settling rounds"
python3 flow/spare_patch.py map $args --reach 20 --buffer BUFx4_ASAP7_75t_L --buffer-length 15 \
    --substitute-cost 2 --settle --settle-rounds 0 --patch-netlist "$trial/synth/patch.v" \
    --tcl "$scratch/patch.tcl" --report "$scratch/map.txt" > "$scratch/map.log" 2>&1
status=$?
grep -E "^spare_patch: (settle|miss|FAIL)" "$scratch/map.log" | head -n 6
if [ $status -ne 0 ] && grep -q "^spare_patch: settle: [1-9][0-9]* gates out of reach" "$scratch/map.log"; then
  echo "PASS the mapping fails gates left out of reach, as it must"
  exit 0
fi
echo "FAIL the mapping gave exit $status with gates left as the joint assignment put them"
exit 1
