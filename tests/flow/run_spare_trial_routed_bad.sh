#!/bin/sh
# Show that the routed spare trial fails on a transition limit it cannot meet
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=$(realpath -m "${1:-${BUILD:-build/g900}}")
trial=$build/cabac_array/spare_trial
scratch=$trial/bad_input
limit=20

# Take the grade's settings as the flow does, the 900 MHz grade's by default
grade_settings=${GRADE_SETTINGS-$root/flow/settings/grade_900}
extra_sdc=${EXTRA_SDC-"$root/constraints/b_stepping.sdc $root/constraints/grade_900.sdc"}
core_period=${CORE_PERIOD_PS-1111}
extra_dont_use=${EXTRA_DONT_USE-"DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL"}

if [ ! -f "$trial/patch.tcl" ] || [ ! -f "$build/cabac_array/6_final.odb" ]; then
  echo "FAIL no routed top or trial mapping under $build (run make spare-trial first)"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

# Run the trial against a limit of 20 ps
echo "running the routed trial on $build with a limit of $limit ps"
if LEVEL=cabac_array LEVEL_BUILD=$build/cabac_array SDC_FILE=$root/constraints/cabac_array.sdc \
    EXTRA_SDC_FILE="$extra_sdc" GRADE_SETTINGS="$grade_settings" CORE_PERIOD_PS=$core_period \
    EXTRA_DONT_USE="$extra_dont_use" FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=${THREADS:-4} \
    BLOCK_LEF="$build/row_encoder/row_encoder.lef $build/stream_writer/stream_writer.lef" \
    BLOCK_LIB="$build/row_encoder/row_encoder_SS.lib $build/stream_writer/stream_writer_SS.lib" \
    SPARE_PATCH=$trial/patch.tcl TRIAL_DIR=$trial TRIAL_SLEW_LIMIT_PS=$limit \
    TRIAL_REPORT=$scratch/routed.txt TRIAL_ROUTED_DIR=$scratch/routed \
    tools/pnr flow/spare_trial_routed.tcl > "$scratch/routed.log" 2>&1; then
  echo "FAIL the trial passed a limit of $limit ps"
  exit 1
else
  echo "the trial exited with $?"
fi

# Check that it failed on the transition and named the nets
over=$(awk 'NF == 7 && $2 ~ /\// && $7 ~ /(^|,)over(,|$)/ {print $1}' "$scratch/routed.txt" 2>/dev/null | tr '\n' ' ')
grep "^spare_trial_routed: result:" "$scratch/routed.log"
if [ -n "$over" ] && grep -q "the trial failed:.* at [0-9.]* ps" "$scratch/routed.log"; then
  echo "nets over $limit ps: $over"
  echo "PASS the trial failed on the transition, as it must"
else
  echo "FAIL the trial failed without naming nets over $limit ps"
  tail -5 "$scratch/routed.log"
  exit 1
fi
