#!/bin/sh
# Bad inputs for the target checks
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
FIXTURES=$HERE/fixtures
WORK=$(mktemp -d "${TMPDIR:-/tmp}/targets_bad.XXXXXX")
trap 'rm -rf "$WORK"' EXIT
passed=0
failed=0

# Run the checks on a row encoder, with FILE=PATH overrides
encoder() {
    floorplan=$FIXTURES/row_encoder_floorplan.def
    final=$FIXTURES/row_encoder_final.def
    clock=$FIXTURES/row_encoder_clock.txt
    eco=
    c=
    grade=
    for override in "$@"; do
        eval "$override"
    done
    python3 "$ROOT/flow/targets.py" --level row_encoder --out "$WORK/out" \
        --floorplan-def "$floorplan" --floorplan-log "$FIXTURES/row_encoder_floorplan.log" \
        --final-def "$final" --clock-report "$clock" ${eco:+--eco-def "$eco"} ${c:+--c-def "$c"} \
        ${grade:+--grade-reference "$grade"} > "$WORK/log" 2>&1
}

# Run the checks on the top
top() {
    final=$FIXTURES/cabac_array_final.def
    eco=
    for override in "$@"; do
        eval "$override"
    done
    eco=${eco:-$final}
    python3 "$ROOT/flow/targets.py" --level cabac_array --out "$WORK/out" --final-def "$final" \
        --lef "$FIXTURES/partitions.lef" --clock-report "$FIXTURES/cabac_array_clock.txt" \
        --eco-def "$eco" > "$WORK/log" 2>&1
}

# Expect the run to end as wanted, with the named item alone failing
expect() {
    name=$1 status=$2 item=$3 level=$4
    verdict=$(python3 - "$WORK/out/$level.json" "$item" <<'PYTHON'
import json
import sys
try:
    items = json.load(open(sys.argv[1]))["items"]
except (OSError, ValueError, KeyError):
    print("no json")
    sys.exit()
failing = sorted(item["check"] for item in items if item["result"] == "FAIL")
wanted = sorted(sys.argv[2].split(",")) if sys.argv[2] != "-" else []
print("ok" if failing == wanted else "failing: " + ", ".join(failing or ["none"]))
PYTHON
)
    if [ "$status" = "$5" ] && [ "$verdict" = ok ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $5, wanted $status; $verdict)"
        sed 's/^/    /' "$WORK/log"
        failed=$((failed + 1))
    fi
    rm -rf "$WORK/out"
}

echo "run_bad_inputs: good inputs"
encoder; expect "good row encoder passes" 0 - row_encoder $?
top; expect "good top passes" 0 - cabac_array $?

echo "run_bad_inputs: one bad input at a time"
sed 's/ DO 100 / DO 150 /' "$FIXTURES/row_encoder_floorplan.def" > "$WORK/wide_rows.def"
encoder "floorplan=$WORK/wide_rows.def"; expect "rows half as wide again fail utilization" 1 utilization row_encoder $?

sed 's/INVx1_ASAP7_75t_L /INVx1_ASAP7_75t_SL /' "$FIXTURES/row_encoder_final.def" > "$WORK/slvt.def"
encoder "final=$WORK/slvt.def"; expect "SLVT-heavy cell list fails the Vt mix" 1 slvt_share row_encoder $?

sed 's/- buf_\([0-9]\) /- hold1\1 /' "$FIXTURES/row_encoder_final.def" > "$WORK/hold.def"
encoder "final=$WORK/hold.def"; expect "hold buffers over 8% fail at the A stepping" 1 hold_buffers_a_stepping row_encoder $?
sed 's/- buf_\([0-9]\) /- hold2\1 /' "$FIXTURES/cabac_array_final.def" > "$WORK/top_hold.def"
top "eco=$WORK/top_hold.def"; expect "hold buffers over 8% fail at the B stepping" 1 hold_buffers_b_stepping cabac_array $?

# Move the stream writer and the east edge 6.624 um east, which widens the
# channel from encoder 2 to the stream writer from 5.4 to 12.0 um.
sed -e 's/( 158976 4320 )/( 165600 4320 )/' -e 's/292032/298656/g' "$FIXTURES/cabac_array_final.def" > "$WORK/channel.def"
top "final=$WORK/channel.def"; expect "channel widened to 12 um fails" 1 channel_encoder_2_to_stream_writer cabac_array $?

sed 's/u_row_encoder_1 row_encoder + FIXED ( 91584 185760 ) FN/u_row_encoder_1 row_encoder + FIXED ( 91584 185760 ) N/' \
    "$FIXTURES/cabac_array_final.def" > "$WORK/turned.def"
top "eco=$WORK/turned.def"; expect "a partition turned at the B stepping fails" 1 macros_frozen_b_stepping cabac_array $?

encoder "clock=$WORK/missing_clock.txt"; expect "missing clock report fails" 1 clock_report row_encoder $?

sed 's/^core_clk   ss .*/core_clk   ss   4905   157.9   n\/a/' "$FIXTURES/row_encoder_clock.txt" > "$WORK/clock.txt"
encoder "clock=$WORK/clock.txt"; expect "unparsed clock line fails" 1 clock_report row_encoder $?

encoder "final=$WORK/missing_final.def"; expect "missing routed DEF fails" 1 final_layout row_encoder $?

# Write a C-stepping row encoder: inverters every 2 um over 60 x 150 um,
# an SRAM, and spare inverters on a 20 um grid, which come to about 1% of
# the area. The second argument drops the spares at or above that height,
# the third sets the spares in each cluster.
spares_def() {
    python3 - "$1" "$2" "$3" "${4:-5000}" <<'PYTHON'
import sys
out, keep_below, per_cluster, pin_y = sys.argv[1], float(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
cells = ["- u_sram fakeram7_256x32 + FIXED ( 0 150000 ) N"]
for i in range(30):
    for j in range(75):
        cells.append(f"- inv_{i}_{j} INVx1_ASAP7_75t_L + PLACED ( {i * 2000} {j * 2000} ) N")
for i in range(3):
    for j in range(8):
        for k in range(per_cluster if j * 20 + 10 < keep_below else 0):
            cells.append(f"- spare_{i}_{j}_inv{k} INVx1_ASAP7_75t_L + FIRM ( {i * 20000 + 10000 + k * 500} {j * 20000 + 10000} ) N")
with open(out, "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN row_encoder ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write("DIEAREA ( 0 0 ) ( 62000 160000 ) ;\n")
    handle.write("PINS 2 ;\n")
    for name, y in (("bs_valid", pin_y), ("bs_last", 5096)):
        handle.write(f"    - {name} + NET {name} + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 61950 {y} ) N ;\n")
    handle.write("END PINS\n")
    handle.write(f"COMPONENTS {len(cells)} ;\n")
    handle.write("".join(f"    {cell} ;\n" for cell in cells))
    handle.write("END COMPONENTS\nEND DESIGN\n")
PYTHON
}
spares_def "$WORK/c_good.def" 1000 1
spares_def "$WORK/c_south.def" 60 3
spares_def "$WORK/c_start.def" 0 0
encoder "final=$WORK/c_start.def" "c=$WORK/c_good.def"; expect "spares on a 20 um grid pass" 0 - row_encoder $?
encoder "final=$WORK/c_start.def" "c=$WORK/c_south.def"; expect "spares only in the south fail the reach" 1 spare_reach row_encoder $?
encoder "final=$WORK/c_start.def" "c=$WORK/c_start.def"; expect "no spares fail" 1 spares row_encoder $?

# A grade's outline, pins and macros against the 800 MHz part's, where the
# C-stepping layout above stands in for both
mkdir -p "$WORK/reference/row_encoder"
cp "$WORK/c_good.def" "$WORK/reference/row_encoder/6_final.def"
spares_def "$WORK/grade_pin.def" 1000 1 5192
sed 's/( 0 150000 ) N/( 0 149000 ) N/' "$WORK/c_good.def" > "$WORK/grade_sram.def"
sed 's/DIEAREA ( 0 0 ) ( 62000 160000 )/DIEAREA ( 0 0 ) ( 62000 161000 )/' "$WORK/c_good.def" > "$WORK/grade_die.def"
encoder "final=$WORK/c_good.def" "grade=$WORK/reference"; expect "a grade equal to its reference passes" 0 - row_encoder $?
encoder "final=$WORK/grade_pin.def" "grade=$WORK/reference"; expect "a grade pin moved one track fails" 1 grade_pins row_encoder $?
encoder "final=$WORK/grade_sram.def" "grade=$WORK/reference"; expect "a grade SRAM moved 1 um fails" 1 macros_frozen_grade row_encoder $?
encoder "final=$WORK/grade_die.def" "grade=$WORK/reference"; expect "a grade die 1 um taller fails" 1 grade_die row_encoder $?
encoder "final=$WORK/c_start.def" "grade=$WORK/reference"; expect "a grade without spares fails" 1 spares row_encoder $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
