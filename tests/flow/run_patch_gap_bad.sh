#!/bin/sh
# Show that the D mapping fails a tap stranded in a gap of the spares
set -u
cd "$(dirname "$0")/../.."
build=$(realpath -m "${1:-${BUILD:-build}}")
port=${2:-address_3210_low}
spares=$build/cabac_array/d/spares
scratch=$spares/bad_gap

for file in "$spares/binding.json" "$spares/synth/patch.v" "$build/cabac_array/c/6_final.def" \
    "$build/cabac_array/c/6_final.v"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no $file (run the D mapping first)"
    exit 1
  fi
done
rm -rf "$scratch"
mkdir -p "$scratch"

# Take the mapping's arguments from the flow
# Only the variables are printed, so no stage of the flow runs.
lef=$(make -s -f flow/Makefile print-SPARE_LEF BUILD="$build")
args=$(make -s -f flow/Makefile print-SPARE_ARGS BUILD="$build")
options=$(make -s -f flow/Makefile print-D_MAP_ARGS BUILD="$build")
if [ -z "$lef" ] || [ -z "$args" ] || [ -z "$options" ]; then
  echo "FAIL the flow gave no mapping arguments"
  exit 1
fi

# Move the input's drivers, every copy included, onto the cell farthest
# from every spare
python3 tests/flow/move_drivers.py --def "$build/cabac_array/c/6_final.def" --netlist "$build/cabac_array/c/6_final.v" \
    --binding "$spares/binding.json" --port "$port" --lef $lef --out "$scratch/c_moved.def" || exit 1

# Map the change onto the moved top, which leaves the input's taps with
# no spare buffer within reach of any driver of it
echo "mapping the D change with the drivers of $port in a gap of the spares"
args=$(echo "$args" | sed "s|--def [^ ]*|--def $scratch/c_moved.def|")
python3 flow/spare_patch.py map $args $options --patch-netlist "$spares/synth/patch.v" \
    --tcl "$scratch/patch.tcl" --report "$scratch/map.txt" > "$scratch/map.log" 2>&1
status=$?
grep -E "^spare_patch: (no free spare buffer|copy|FAIL|mapped)" "$scratch/map.log" | head -n 6
if [ $status -ne 0 ] && grep -q "^spare_patch: FAIL [0-9]* nets need a spare buffer" "$scratch/map.log"; then
  echo "PASS the mapping fails a tap that finds no spare buffer, as it must"
  exit 0
fi
echo "FAIL the mapping gave exit $status with the drivers of $port in a gap of the spares"
exit 1
