#!/bin/sh
# The D top bench's clear in a stream of discards, on the D and the C RTL
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COPY_C=${COPY_C:-$ROOT/build/c/src}
COPY_D=${COPY_D:-$ROOT/build/d/src}
WORK=${WORK:-$ROOT/build/d/port_clear}
SEEDS=${SEEDS:-6 1 9}
BENCH=$COPY_D/tb/cabac_array_tb.sv

# Check the copies and the bench taken from the D copy
for file in "$BENCH" "$COPY_D/tb/rtl.f" "$COPY_C/tb/rtl.f" "$COPY_D/rtl/top/cfg_regs.sv" "$COPY_C/rtl/top/cfg_regs.sv"; do
    if [ ! -f "$file" ]; then
        echo "d_port_clear: FAIL missing $file (COPY_C=$COPY_C, COPY_D=$COPY_D)"
        exit 1
    fi
done
if ! grep -q 'run_clear_in_discards();' "$BENCH"; then
    echo "d_port_clear: FAIL $BENCH has no clear in a stream of discards"
    exit 1
fi
if cmp -s "$COPY_D/rtl/top/cfg_regs.sv" "$COPY_C/rtl/top/cfg_regs.sv"; then
    echo "d_port_clear: FAIL the two copies hold the same cfg_regs.sv"
    exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# Write the file list of one copy's RTL with the D bench
write_list() {
    copy=$1
    list=$2
    sed "s|^|$copy/|" "$copy/tb/rtl.f" > "$list"
    echo "$copy/tb/cells/ICGx1_ASAP7_75t_L.sv" >> "$list"
    ls "$copy"/rtl/macros/*.sv >> "$list"
    echo "$BENCH" >> "$list"
}

# Sort a log into pass, fail on the clear alone, or other, as $outcome
judge() {
    log=$1
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    others=$(grep -E 'ERROR|%Error|Assertion failed' "$log" \
             | grep -v -e 'read of register 30 answered' -e 'REVISION' \
                       -e 'clear in discards: ORDER_ERRORS is .* so the clear lost the discard of its own cycle')
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|ERROR|%Error' "$log" \
       && grep -q 'clear in discards: [0-9]* discards between reads' "$log"; then
        outcome=pass
    elif [ "$last" = "BENCH FAIL" ] && [ -z "$others" ] \
         && grep -q 'ERROR clear in discards: ORDER_ERRORS is' "$log"; then
        outcome=lost
    else
        outcome=other
    fi
}

passed=0
lost=0
for label in d c; do
    if [ "$label" = d ]; then copy=$COPY_D; want=pass; else copy=$COPY_C; want=lost; fi
    write_list "$copy" "$WORK/$label.f"

    # Build the bench in Verilator
    echo "d_port_clear: building the D bench on the $label RTL ($copy)"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --x-initial unique --x-assign unique -j 4 --top-module cabac_array_tb \
         -Mdir "$WORK/$label" -f "$WORK/$label.f" > "$WORK/$label.build.log" 2>&1; then
        echo "d_port_clear: FAIL the bench did not build on the $label RTL, see $WORK/$label.build.log"
        exit 1
    fi

    # Run the order run at each ring phase in both simulators
    for seed in $SEEDS; do
        for simulator in verilator hook; do
            log=$WORK/${label}_${simulator}_seed$seed.log
            if [ "$simulator" = verilator ]; then
                (cd "$COPY_D" && "$WORK/$label/Vcabac_array_tb" +test=order +seed="$seed" +period_ns=1.25) > "$log" 2>&1
            else
                (cd "$COPY_D" && BENCH_CACHE="$WORK/${label}_cache" "$ROOT/tools/bench_sim" -f "$WORK/$label.f" \
                    --top cabac_array_tb +test=order +seed="$seed" +period_ns=1.25) > "$log" 2>&1
            fi
            judge "$log"
            result=$(grep -m 1 'clear in discards' "$log" | sed 's/.*clear in discards: //')
            echo "d_port_clear: $label RTL, $simulator, seed $seed: $outcome: $result"
            if [ "$outcome" != "$want" ]; then
                grep -E 'ERROR|BENCH' "$log" | head -n 10
                echo "d_port_clear: FAIL the $label RTL gave '$outcome' where '$want' was expected, see $log"
                exit 1
            fi
            if [ "$outcome" = pass ]; then passed=$((passed + 1)); else lost=$((lost + 1)); fi
        done
    done
done

echo "d_port_clear: PASS the D RTL passes the clear in a stream of discards in $passed runs," \
     "the C RTL fails it in $lost runs, one discard short each time"
exit 0
