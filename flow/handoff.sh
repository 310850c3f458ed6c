#!/bin/sh
# Hand-off views of one level and stepping
set -eu
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build}
PNR=${PNR:-$ROOT/tools/pnr}
STEPPING=$1
LEVEL=$2
SOURCE=$BUILD/$LEVEL
# A grade's and the compact derivative's databases lie where the A
# stepping's do, in their own BUILD
own_build=no
case $STEPPING in a|g900|compact) own_build=yes ;; esac
if [ $own_build = no ]; then
    SOURCE=$BUILD/$LEVEL/$STEPPING
fi
if [ "$STEPPING" = g900 ]; then
    export CORE_PERIOD_PS=1111
fi
OUT=$BUILD/handoff/$STEPPING/$LEVEL
rm -rf "$OUT"
mkdir -p "$OUT"
echo "handoff: $LEVEL, $STEPPING stepping, from $SOURCE"

# Read the partitions' views of the same stepping at the top
if [ "$LEVEL" = cabac_array ]; then
    folder=
    [ $own_build = no ] && folder=$STEPPING/
    # The D stepping changes the top alone, so the C partitions serve it
    [ "$STEPPING" = d ] && folder=c/
    BLOCK_LEF="$BUILD/row_encoder/${folder}row_encoder.lef $BUILD/stream_writer/${folder}stream_writer.lef"
    BLOCK_LIB="$BUILD/row_encoder/${folder}row_encoder_SS.lib $BUILD/stream_writer/${folder}stream_writer_SS.lib"
    export BLOCK_LEF BLOCK_LIB
fi

# Copy the layout, netlist and views
# The kit has one set of extraction rules, so the SPEF of every corner is
# the same extraction.
need() {
    if [ ! -s "$1" ]; then
        echo "handoff: FAIL missing $1"
        exit 1
    fi
}
for file in 6_final.gds 6_final.v 6_final.spef $LEVEL.lef ${LEVEL}_SS.lib ${LEVEL}_TT.lib ${LEVEL}_FF.lib; do
    need "$SOURCE/$file"
done
cp "$SOURCE/6_final.gds" "$OUT/$LEVEL.gds"
cp "$SOURCE/6_final.v" "$OUT/$LEVEL.v"
cp "$SOURCE/$LEVEL.lef" "$OUT/$LEVEL.lef"
for corner in SS TT FF; do
    cp "$SOURCE/${LEVEL}_$corner.lib" "$OUT/${LEVEL}_$corner.lib"
    cp "$SOURCE/6_final.spef" "$OUT/${LEVEL}_$corner.spef"
done

# Write the constraints of each mode
SDC_FILES=$ROOT/constraints/$LEVEL.sdc
if [ "$STEPPING" != a ]; then
    SDC_FILES="$SDC_FILES $ROOT/constraints/b_stepping.sdc"
fi
if [ "$STEPPING" = g900 ] || [ "$STEPPING" = compact ]; then
    SDC_FILES="$SDC_FILES $ROOT/constraints/grade_900.sdc"
fi
for mode in func shift; do
    LEVEL=$LEVEL LEVEL_BUILD=$SOURCE SDC_FILES=$SDC_FILES SIGNOFF_MODE=$mode \
        OUT_FILE=$OUT/${LEVEL}_$mode.sdc THREADS=${THREADS:-4} \
        "$PNR" "$ROOT/flow/handoff_sdc.tcl" > "$OUT/${LEVEL}_$mode.sdc.log" 2>&1 || {
        tail -20 "$OUT/${LEVEL}_$mode.sdc.log"
        echo "handoff: FAIL constraints of $LEVEL in $mode mode"
        exit 1
    }
    need "$OUT/${LEVEL}_$mode.sdc"
    rm "$OUT/${LEVEL}_$mode.sdc.log"
done

# List what was written
(cd "$OUT" && sha256sum * > MANIFEST)
echo "handoff: $(wc -l < "$OUT/MANIFEST") files in $OUT"
