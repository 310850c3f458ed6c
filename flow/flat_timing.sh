#!/bin/sh
# Flat timing of the array at both corners and in both modes
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build}
STEPPING=${STEPPING:-a}
OUT=$BUILD/flat
if [ "$STEPPING" != a ]; then
    OUT=$BUILD/flat_$STEPPING
fi
export STEPPING
if [ "$STEPPING" = g900 ]; then
    export CORE_PERIOD_PS=1111
fi
PNR=${PNR:-$ROOT/tools/pnr}
JOBS=${JOBS:-4}
export BUILD
mkdir -p "$OUT"

# Run one session a view, corner and mode
run_session() {
    view=$1 corner=$2 mode=$3
    tag=${view}_${corner}_$mode
    rm -f "$OUT/$tag.figures"
    echo "flat_timing.sh: starting $tag"
    if VIEW=$view CORNER=$corner SIGNOFF_MODE=$mode THREADS=1 \
        "$PNR" "$ROOT/flow/flat_timing.tcl" > "$OUT/$tag.log" 2>&1 && [ -s "$OUT/$tag.figures" ]; then
        echo "flat_timing.sh: done $tag"
    else
        echo "flat_timing.sh: FAIL $tag, see $OUT/$tag.log"
        tail -5 "$OUT/$tag.log"
    fi
}

# Time each session, up to JOBS at once
running=0
for view in flat top; do
    for corner in SS FF; do
        for mode in func shift; do
            run_session $view $corner $mode &
            running=$((running + 1))
            if [ $running -ge "$JOBS" ]; then
                wait
                running=0
            fi
        done
    done
done
wait

# Tabulate flat against the top alone
exec python3 - "$OUT" "$STEPPING" <<'PYTHON'
import os
import sys

out = sys.argv[1]
stepping = sys.argv[2].upper()
failed = 0
rows = []
for corner in ("SS", "FF"):
    for mode in ("func", "shift"):
        figures = {}
        for view in ("flat", "top"):
            path = os.path.join(out, f"{view}_{corner}_{mode}.figures")
            try:
                words = open(path).read().split()
                figures[view] = dict(zip(words[::2], words[1::2]))
                float(figures[view]["setup_ps"])
            except (OSError, KeyError, ValueError):
                print(f"flat_timing.sh: FAIL no figures in {path}")
                failed += 1
                figures[view] = None
        rows.append((corner, mode, figures))

where = {"G900": "the 900 MHz grade", "COMPACT": "the compact derivative"}.get(stepping, f"the {stepping} stepping")
lines = [f"Flat timing of cabac_array at {where}, in ps (flat: every level's netlist and parasitics;",
         "top: the top alone on the partitions' timing views)",
         "",
         f"{'corner':6} {'mode':5} {'flat WNS':>9} {'flat TNS':>9} {'flat hold':>9} "
         f"{'top WNS':>9} {'top TNS':>9} {'top hold':>9}  verdict"]
for corner, mode, figures in rows:
    cells = []
    for view in ("flat", "top"):
        found = figures[view]
        for key in ("setup_ps", "tns_ps", "hold_ps"):
            cells.append(f"{float(found[key]):9.1f}" if found else f"{'-':>9}")
    flat = figures["flat"]
    good = bool(flat) and float(flat["setup_ps"]) >= 0 and float(flat["hold_ps"]) >= 0
    if not good:
        failed += 1
    lines.append(f"{corner:6} {mode:5} " + " ".join(cells) + ("  PASS" if good else "  FAIL"))
text = "\n".join(lines) + "\n"
print(text, end="")
with open(os.path.join(out, "flat_timing.txt"), "w") as handle:
    handle.write(text)
if failed:
    print(f"flat_timing.sh: FAIL, {failed} sessions missed or unread")
else:
    print(f"flat_timing.sh: PASS, {len(rows)} corner and mode pairs met")
sys.exit(1 if failed else 0)
PYTHON
