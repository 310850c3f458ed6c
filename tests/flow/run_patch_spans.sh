#!/bin/sh
# Check the wire spans of the D change's spare mapping
set -u
cd "$(dirname "$0")/../.."
build=$(realpath -m "${1:-${BUILD:-build}}")
patch=${2:-$build/cabac_array/d/spares/patch.tcl}
start=${3:-$build/cabac_array/c/6_final.def}

for file in "$patch" "$start"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no $file (run the D mapping first)"
    exit 1
  fi
done

# Take the cells' sizes from the flow's spare LEF
lef=$(make -s -f flow/Makefile print-SPARE_LEF BUILD="$build")
if [ -z "$lef" ]; then
  echo "FAIL the flow gave no spare LEF"
  exit 1
fi

echo "checking the spans of $patch on $start"
python3 tests/flow/check_patch_spans.py --patch "$patch" --def "$start" --lef $lef
