#!/bin/sh
# The C stepping's bench on release 1.0's row encoder RTL, which must fail
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COPY=$ROOT/build/c/src
WORK=$ROOT/build/c/release_rtl

# Keep the copy's own RTL with --keep-copy-rtl, a bad input on which the
# check must fail
keep_copy_rtl=0
if [ "${1:-}" = --keep-copy-rtl ]; then
    keep_copy_rtl=1
    WORK=$ROOT/build/c/copy_rtl
fi

# Take the patched copy with release 1.0's binarizer files
if [ ! -f "$COPY/.copy_stamp" ]; then
    echo "release_rtl: FAIL no patched copy in $COPY (make c-source)"
    exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"
cp -r "$COPY/." "$WORK/"
if [ $keep_copy_rtl -eq 0 ]; then
    for file in rtl/row_encoder/re_bz_levels.sv rtl/row_encoder/re_binarizer.sv; do
        cp "$ROOT/$file" "$WORK/$file"
    done
fi
if ! grep -q level_limit "$WORK/tb/cabac_array_tb.sv"; then
    echo "release_rtl: FAIL the copy's bench does not run the level_limit case"
    exit 1
fi

# Build the bench in Verilator and run the residual run
cd "$WORK"
echo "release_rtl: building the bench in $WORK"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique -j 4 --top-module cabac_array_tb -Mdir obj \
     -f tb/rtl.f -f tb/bench.f tb/cells/ICGx1_ASAP7_75t_L.sv rtl/macros/*.sv > build.log 2>&1; then
    echo "release_rtl: FAIL the bench did not build, see $WORK/build.log"
    exit 1
fi
obj/Vcabac_array_tb +test=residual +seed=4 +period_ns=1.25 > run.log 2>&1

# Expect the level_limit case, and no earlier one, to fail
last=$(grep -v '^- ' run.log | grep -v '^\s*$' | tail -n 1)
case_line=$(grep -n -m 1 'case level_limit:' run.log | cut -d: -f1)
error_line=$(grep -n -m 1 'ERROR' run.log | cut -d: -f1)
if [ "$last" = "BENCH FAIL" ] && [ -n "$case_line" ] && [ -n "$error_line" ] && [ "$error_line" -gt "$case_line" ]; then
    echo "release_rtl: PASS the level_limit case fails on release 1.0's RTL, and no case before it"
    sed -n "${error_line}p" run.log
    exit 0
fi
echo "release_rtl: FAIL the run did not fail in level_limit alone (last line: $last), see $WORK/run.log"
exit 1
