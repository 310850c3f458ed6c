#!/bin/sh
# Grade bench runner on a planted fault
set -u
cd "$(dirname "$0")/../.."

source=${1:-${BENCH_ROOT:-build/d/src}}
work=$(realpath -m "${2:-${BENCH_WORK:-build/grade/bench_900_bad}}")
copy=$work/src

# Copy the D copy without its build folder
echo "bad input: copying $source to $copy"
rm -rf "$copy" "$work/run" "$work/run.log"
mkdir -p "$copy"
if ! tar -C "$source" --exclude=./build -cf - . | tar -C "$copy" -xf -; then
  echo "bad input: FAIL $source could not be copied"
  echo "0 passed, 1 failed"
  exit 1
fi

# Plant the fault, a REVISION of 2 where the bench expects 3
file=$copy/rtl/top/cfg_regs.sv
if ! grep -q "REVISION_VALUE = 32'd3;" "$file"; then
  echo "bad input: FAIL $file has no REVISION_VALUE of 3 to change"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -i "s/REVISION_VALUE = 32'd3;/REVISION_VALUE = 32'd2;/" "$file"
echo "bad input: planted REVISION_VALUE = 32'd2 in rtl/top/cfg_regs.sv"

# Run the runner on the faulty copy
echo "bad input: running tests/grade/run_bench_900.sh on the copy"
tests/grade/run_bench_900.sh "$copy" "$work/run" > "$work/run.log" 2>&1
status=$?
grep -E '^(FAIL|PASS) (verilator|simulator) test=' "$work/run.log" | sed 's/ (.*//' | sed 's/^/  /'
tail -n 1 "$work/run.log" | sed 's/^/  runner: /'

# Accept only a failure that the bench runs themselves report
# The runner can also fail on the period check alone, which says nothing of the
# fault, so a non-zero exit is not enough. Each simulator must fail a run on REVISION.
caught=1
for simulator in verilator simulator; do
  runs=$(grep -c "^FAIL $simulator test=" "$work/run.log")
  revision=$(grep -l 'ERROR REVISION' "$work/run/logs/${simulator}"_*.log 2> /dev/null | wc -l)
  echo "bad input: $simulator failed $runs runs, $revision of them on REVISION"
  [ "$runs" -gt 0 ] && [ "$revision" -gt 0 ] || caught=0
done
if [ $status -ne 0 ] && [ $caught -eq 1 ] && grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log"; then
  echo "bad input: caught (runner exit $status)"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "bad input: FAIL the runner did not report the planted fault (exit $status, see $work/run.log)"
echo "0 passed, 1 failed"
exit 1
