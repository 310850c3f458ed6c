#!/bin/sh
# The D stepping's register cases on the D and on the C cfg_regs
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COPY_C=${COPY_C:-$ROOT/build/c/src}
COPY_D=${COPY_D:-$ROOT/build/d/src}
WORK=${WORK:-$ROOT/build/d/d_cases}
CASES=$COPY_D/tests/cases/registers

# Check the copies and the files taken from them
for file in "$COPY_D/tb/unit/cfg_regs_tb.sv" "$COPY_D/rtl/top/cfg_regs.sv" "$COPY_C/rtl/top/cfg_regs.sv" \
            "$CASES/names.txt" "$CASES/stimulus.hex" "$CASES/expected.hex" "$CASES/count.hex"; do
    if [ ! -f "$file" ]; then
        echo "d_cases: FAIL missing $file (COPY_C=$COPY_C, COPY_D=$COPY_D)"
        exit 1
    fi
done
if cmp -s "$COPY_D/rtl/top/cfg_regs.sv" "$COPY_C/rtl/top/cfg_regs.sv"; then
    echo "d_cases: FAIL the two copies hold the same cfg_regs.sv"
    exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# Build the D unit bench on one cfg_regs, run it and leave its verdict in $verdict
run_bench() {
    label=$1
    rtl=$2
    echo "d_cases: building the unit bench on the $label cfg_regs ($rtl)"
    # Verilator 5.046's life pass drops the bench's counts, so it is off
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
         -fno-life -j 4 --top-module cfg_regs_tb -Mdir "$WORK/$label" -o cfg_regs_tb \
         "$rtl" "$COPY_D/tb/unit/cfg_regs_tb.sv" > "$WORK/$label.build.log" 2>&1; then
        echo "d_cases: FAIL the bench did not build on the $label cfg_regs, see $WORK/$label.build.log"
        exit 1
    fi
    echo "d_cases: running the $label cases"
    "$WORK/$label/cfg_regs_tb" +cases="$CASES" > "$WORK/$label.log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$WORK/$label.log" | tail -n 1)
    summary=$(grep -E '^\[bench\] [0-9]+ cycles' "$WORK/$label.log")
    if [ -z "$verdict" ] || [ -z "$summary" ]; then
        echo "d_cases: FAIL no verdict in the $label log, see $WORK/$label.log"
        exit 1
    fi
    echo "d_cases: $label: $verdict, ${summary#\[bench\] }"
}

# Expect the D cfg_regs to pass
run_bench d "$COPY_D/rtl/top/cfg_regs.sv"
if [ "$verdict" != "BENCH PASS" ]; then
    grep -E '^(ERROR|FAILED)' "$WORK/d.log" | head -n 10
    echo "d_cases: FAIL the D cfg_regs fails its cases, see $WORK/d.log"
    exit 1
fi

# Expect the C cfg_regs to fail in the new cases and in no unchanged one
run_bench c "$COPY_C/rtl/top/cfg_regs.sv"
if [ "$verdict" != "BENCH FAIL" ]; then
    echo "d_cases: FAIL the C cfg_regs passes the D cases, see $WORK/c.log"
    exit 1
fi
grep '^FAILED case ' "$WORK/c.log" | sed 's/^FAILED case \([^:]*\):.*/\1/' | sort > "$WORK/c_failed.txt"
grep -E '^clear_[a-z]+_errors_[a-z]+_events[1-4]$|^revision_and_unlisted$' "$CASES/names.txt" | sort > "$WORK/c_must_fail.txt"
grep -E '_events0$|^reset_|^handoff_|_clear_(before|after)$' "$CASES/names.txt" | sort > "$WORK/c_must_pass.txt"
passed=$(comm -23 "$WORK/c_must_fail.txt" "$WORK/c_failed.txt")
failed=$(comm -12 "$WORK/c_must_pass.txt" "$WORK/c_failed.txt")
must_fail=$(wc -l < "$WORK/c_must_fail.txt" | tr -d ' ')
must_pass=$(wc -l < "$WORK/c_must_pass.txt" | tr -d ' ')
if [ "$must_fail" -eq 0 ] || [ "$must_pass" -eq 0 ]; then
    echo "d_cases: FAIL $CASES/names.txt lacks the clear and revision cases"
    exit 1
fi
if [ -n "$passed" ]; then
    echo "d_cases: FAIL the C cfg_regs passes these new cases:" $passed
    exit 1
fi
if [ -n "$failed" ]; then
    echo "d_cases: FAIL the C cfg_regs fails these unchanged cases:" $failed
    exit 1
fi
grep -m 1 '^ERROR case clear_' "$WORK/c.log"
grep -m 1 '^ERROR case revision_and_unlisted' "$WORK/c.log"
echo "d_cases: PASS the D cfg_regs passes, the C cfg_regs fails $(wc -l < "$WORK/c_failed.txt" | tr -d ' ') cases," \
     "all $must_fail new clear and revision cases among them, and none of $must_pass unchanged ones"
exit 0
