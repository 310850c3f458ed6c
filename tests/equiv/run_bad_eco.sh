#!/usr/bin/env bash
# B-against-A equivalence on planted faults

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd -P)
LEVEL=${LEVEL:-stream_writer}
SCRATCH=$ROOT/build/equiv/bad_eco
mkdir -p "$SCRATCH"
SCRATCH=$(realpath "$SCRATCH")

# Write the B netlist once through a passing run
echo "bad eco: proving the B netlist of $LEVEL as built"
if ! "$ROOT/tools/equiv_eco.sh" "$LEVEL" --work "$SCRATCH/source" > "$SCRATCH/source.log" 2>&1; then
    tail -5 "$SCRATCH/source.log"
    echo "bad eco: the built B netlist does not pass, so the faults would prove nothing"
    exit 1
fi
NETLIST=$SCRATCH/source/in/net_b.v

# Plant each fault in a copy and expect a difference
passed=0
failed=0
while read -r name fault flop; do
    echo "bad eco: $name ($fault on $flop)"
    mkdir -p "$SCRATCH/$name"
    python3 "$ROOT/tests/equiv/mutate.py" --fault "$fault" --flop "$flop" \
        "$NETLIST" "$SCRATCH/$name/faulty.v" || { failed=$((failed + 1)); continue; }
    "$ROOT/tools/equiv_eco.sh" "$LEVEL" --b-netlist "$SCRATCH/$name/faulty.v" --work "$SCRATCH/$name/check" \
        > "$SCRATCH/$name/check.log" 2>&1
    status=$?
    tail -1 "$SCRATCH/$name/check.log"
    if [ $status -eq 1 ]; then
        echo "bad eco: $name caught (exit 1)"
        passed=$((passed + 1))
    else
        echo "bad eco: $name NOT caught (exit $status, 1 expected)"
        failed=$((failed + 1))
    fi
done <<'FAULTS'
inverted_d invert-d u_completion.last_offer[0]$_SDFFE_PP1P_
FAULTS

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
