#!/usr/bin/env bash
# Equivalence of a later stepping's netlist against an earlier one

set -euo pipefail

TOOLS_DIR=$(cd "$(dirname "$0")" && pwd -P)
ROOT=$(dirname "$TOOLS_DIR")
usage() {
    cat <<EOF
usage: tools/equiv_eco.sh LEVEL [--from STEP] [--to STEP] [--reference FILE] [--b-netlist FILE] [--work DIR]
  --from STEP       stepping of the start database, a (default), b or c
  --to STEP         stepping of the database checked, b (default), c or d
  --reference FILE  compare with this synthesized netlist instead of the
                    start database; the scan outputs leave both sides
  --b-netlist FILE  check this netlist instead of the database's
  --b-database FILE check this layout database instead of the stepping's
EOF
    exit 3
}
[ $# -ge 1 ] || usage
LEVEL=$1
shift
B_NETLIST=
B_DATABASE=
REFERENCE=
FROM=a
TO=b
WORK=
while [ $# -gt 0 ]; do
    case $1 in
        --from) FROM=$2; shift 2 ;;
        --to) TO=$2; shift 2 ;;
        --reference) REFERENCE=$(realpath "$2"); shift 2 ;;
        --b-netlist) B_NETLIST=$(realpath "$2"); shift 2 ;;
        --b-database) B_DATABASE=$(realpath "$2"); shift 2 ;;
        --work) WORK=$2; shift 2 ;;
        *) usage ;;
    esac
done
step_folder() {
    case $1 in
        a) echo "" ;;
        b|c|d) echo "$1/" ;;
        *) usage ;;
    esac
}
PNR=${PNR:-laypnr}
EQUIV=${EQUIV:-eqcheck}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_BUDGET_S=${EQUIV_BUDGET_S:-1800}
LIB_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Resolve the databases
# The checker refuses any path through a symbolic link, and build/ is one.
BUILD=$(realpath "$ROOT/build")
A_ODB=$BUILD/$LEVEL/$(step_folder "$FROM")6_final.odb
B_ODB=$BUILD/$LEVEL/$(step_folder "$TO")6_final.odb
[ -n "$B_DATABASE" ] && B_ODB=$B_DATABASE
FROM_NAME="the $(echo "$FROM" | tr a-d A-D) netlist"
TO_NAME=$(echo "$TO" | tr a-d A-D)
WORK=${WORK:-$BUILD/$LEVEL/$(step_folder "$TO")equiv}
rm -rf "$WORK"
mkdir -p "$WORK/in" "$WORK/logs"
WORK=$(realpath "$WORK")
SCAN_OUTPUTS=
if [ -n "$REFERENCE" ]; then
    A_ODB=$REFERENCE
    FROM_NAME="the synthesized netlist $REFERENCE"
    SCAN_OUTPUTS=scan_out
fi
echo "equiv_eco: $LEVEL, $TO_NAME against $FROM_NAME in $WORK"
for odb in "$A_ODB" "$B_ODB"; do
    if [ ! -f "$odb" ]; then
        echo "equiv_eco: FAIL $LEVEL: no database or netlist $odb"
        exit 3
    fi
done

# Write both netlists
# Cells without signal pins are dropped. The scan ports stay, so the chains
# are compared too, except against a synthesized netlist, which has none.
for side in a b; do
    odb=$A_ODB
    [ $side = b ] && odb=$B_ODB
    if [ $side = b ] && [ -n "$B_NETLIST" ]; then
        echo "equiv_eco: b netlist $B_NETLIST as given"
        cp "$B_NETLIST" "$WORK/in/net_b.v"
        continue
    fi
    verilog=
    if [ $side = a ] && [ -n "$REFERENCE" ]; then
        verilog=$REFERENCE
    fi
    BLOCK_LEF=
    if [ "$LEVEL" = cabac_array ]; then
        BLOCK_LEF="$BUILD/row_encoder/row_encoder.lef $BUILD/stream_writer/stream_writer.lef"
    fi
    BLOCK_LEF=$BLOCK_LEF ODB_FILE=$odb VERILOG_FILE=$verilog TOP=$LEVEL NETLIST_FILE=$WORK/in/net_$side.v SCAN_OUTPUTS=$SCAN_OUTPUTS \
        $PNR -exit "$TOOLS_DIR/equiv_netlist.tcl" > "$WORK/logs/netlist_$side.log" 2>&1 || {
        tail -20 "$WORK/logs/netlist_$side.log"
        echo "equiv_eco: FAIL $LEVEL: the $side netlist could not be written"
        exit 3
    }
    grep "^equiv netlist:" "$WORK/logs/netlist_$side.log" | sed "s/^equiv netlist/equiv_eco: $side netlist/"
done

# Gather the libraries, with the partitions' A views at the top
LIBERTY=()
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        LIBERTY+=("$(ls "$LIB_DIR"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
    done
    LIBERTY+=("$LIB_DIR/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28; do
    LIBERTY+=("$LIB_DIR/$macro.lib")
done
if [ "$LEVEL" = cabac_array ]; then
    for partition in row_encoder stream_writer; do
        LIBERTY+=("$BUILD/$partition/${partition}_SS.lib")
    done
fi
quoted_list() {
    local item list=
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    echo "[$list]"
}
CLOCKS=$(sed -n 's/^ *create_clock .*\[get_ports  *\([A-Za-z0-9_]*\)\].*/\1/p' "$ROOT/constraints/$LEVEL.sdc" | sort -u)
if [ -z "$CLOCKS" ]; then
    echo "equiv_eco: FAIL $LEVEL: no clock in the constraints"
    exit 3
fi

# Write the job
# The functional mode holds scan and test mode off.
{
    echo "input_paths:"
    echo "  - ['in/net_a.v']"
    echo "  - ['in/net_b.v']"
    echo "verilog_design1_top: '$LEVEL'"
    echo "verilog_design2_top: '$LEVEL'"
    echo "liberty_files: $(quoted_list "${LIBERTY[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list $CLOCKS)"
    if [ "$(echo "$CLOCKS" | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
    echo "threads: $EQUIV_THREADS"
    echo "report_json: report.json"
    echo "log_file: logs/equiv.log"
} > "$WORK/job.yaml"

# Run the proof in the real folder
echo "equiv_eco: proving $LEVEL $TO_NAME against $FROM_NAME, clocks $(echo $CLOCKS)"
START=$(date +%s)
set +e
(cd "$WORK" && $EQUIV --config job.yaml) > "$WORK/logs/run.log" 2>&1
STATUS=$?
set -e
grep -h "Verdict:" "$WORK/logs/run.log" | sed 's/^.*Verdict: /equiv_eco: checker: /' | cut -c1-400 || true
case $STATUS in
    0) VERDICT="PASS $LEVEL: the $TO_NAME netlist is equivalent to $FROM_NAME" ;;
    1) VERDICT="FAIL $LEVEL: the $TO_NAME netlist is not equivalent to $FROM_NAME" ;;
    2) VERDICT="FAIL $LEVEL: no answer within the budget" ;;
    *) VERDICT="FAIL $LEVEL: the check could not run (exit $STATUS)" ;;
esac
echo "equiv_eco: $VERDICT in $(( $(date +%s) - START )) s, log $WORK/logs/run.log"
exit $STATUS
