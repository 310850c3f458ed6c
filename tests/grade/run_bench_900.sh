#!/bin/sh
# Testbench runs of the 900 MHz grade
set -u
cd "$(dirname "$0")/../.."
main=$(pwd -P)

# Take the copy, the work folder, the period and the CPUs
root=${1:-${BENCH_ROOT:-build/d/src}}
work=${2:-${BENCH_WORK:-build/grade/bench_900}}
# The bench's 1 ps step rounds a half period of 0.5555 ns to 0.556, so
# 1.111 would run at 1.112 ns. The grade runs at 1.110 ns, the nearest period
# at or under 1.111 that the step makes exactly.
period=${PERIOD_NS:-1.110}
cpus=${BENCH_CPUS:-0-3}

# Check the copy and keep the work folder out of it and out of build/tb
if [ ! -f "$root/tb/runs.txt" ] || [ ! -f "$root/tb/rtl.f" ] || [ ! -f "$root/tb/bench.f" ] || [ ! -x "$main/tools/bench_sim" ]; then
  echo "grade bench: FAIL $root has no tb/runs.txt, tb/rtl.f or tb/bench.f, or tools/bench_sim is missing"
  exit 1
fi
root=$(realpath "$root")
work=$(realpath -m "$work")
case "$work/" in
  "$root"/*|"$(realpath -m build/tb)"/*|"$main/tb/"*)
    echo "grade bench: FAIL work folder $work lies inside $root, build/tb or tb"
    exit 1 ;;
esac
if ! command -v taskset > /dev/null || ! taskset -c "$cpus" true; then
  echo "grade bench: FAIL cannot pin the runs to CPUs $cpus"
  exit 1
fi
echo "grade bench: copy $root, work folder $work, core period $period ns, CPUs $cpus"

# Clear the logs and the model of an earlier call, so that none of them can pass for this one
mkdir -p "$work/logs"
rm -rf "$work/verilator" "$work/logs"/*.log "$work/verilator_build.log" "$work/summary.txt"
touch "$work/start_stamp"

# Assemble the file list as the copy's tb/run_bench.sh does
cd "$root"
models=""
grep -q ICGx1_ASAP7_75t_L tb/bench.f || models="tb/cells/ICGx1_ASAP7_75t_L.sv"
grep -q rtl/macros/ tb/bench.f || models="$models $(ls rtl/macros/*.sv | tr '\n' ' ')"
files="-f tb/rtl.f -f tb/bench.f $models"
runs=$(grep -c -v '^\s*$' tb/runs.txt)
passed=0
failed=0

# Judge a log as the bench does: last line BENCH PASS, no failure words
judge() {
  last=$(grep -v '^- ' "$1" | grep -v '^\s*$' | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$1"
}

# Print the period that the bench read from its plusarg
reported_period() {
  sed -n 's/.*\[bench\] test .*, core period \([0-9.]*\) ns$/\1/p' "$1" | head -n 1
}

# Measure the period between progress notes of one case
# wait_complete prints a note every 20,000 core cycles, stamped in picoseconds
# (the bench's precision). A case note restarts the pairing. A pair that still
# spans two waits of one case gives an odd value, which fails the check below.
measured_periods() {
  awk '
    / \[bench\] case / { last = ""; next }
    /^\[[0-9]+\] \[bench\] [^ ]+: [0-9]+\/[0-9]+ beats, / {
      time = substr($1, 2, length($1) - 2)
      if ($3 == last)
        printf "%.4f\n", (time - then) / 20000 / 1000
      last = $3
      then = time
    }' "$1"
}

# Count a run and keep its periods for the table
record() {
  simulator=$1
  name=$2
  log=$3
  result=$4
  seconds=$5
  reported=$(reported_period "$log")
  measured=$(measured_periods "$log" | paste -s -d, -)
  shown=$(measured_periods "$log" | sort -u | paste -s -d, -)
  if [ "$result" -eq 0 ]; then
    passed=$((passed + 1))
    verdict=PASS
    echo "PASS $simulator $name (${seconds} s, period reported ${reported:-none}, measured ${shown:-none})"
  else
    failed=$((failed + 1))
    verdict=FAIL
    echo "FAIL $simulator $name (${seconds} s, see $log)"
    { grep -E 'ERROR|BENCH FAIL|%Error' "$log" || tail -n 3 "$log"; } | head -n 5
  fi
  echo "$simulator $name $verdict $seconds ${reported:-none} ${measured:-none}" >> "$work/summary.txt"
}

# Name a log after the run's plusargs
log_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# Build the bench in Verilator
start=$(date +%s)
echo "grade bench: building the bench in Verilator"
# shellcheck disable=SC2086
if taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique -j 2 \
     --top-module cabac_array_tb -Mdir "$work/verilator" $files > "$work/verilator_build.log" 2>&1; then
  built=1
else
  built=0
  echo "FAIL Verilator build, see $work/verilator_build.log"
  grep -E '%Error' "$work/verilator_build.log" | head -n 10
fi

# Run each listed run in Verilator
while read -r args; do
  [ -z "$args" ] && continue
  name=$(log_name "$args")
  log="$work/logs/verilator_$(echo "$name" | tr ',=+' '___').log"
  [ "$built" -eq 1 ] || { record verilator "$name" "$work/verilator_build.log" 1 0; continue; }
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  taskset -c "$cpus" "$work/verilator/Vcabac_array_tb" $args +period_ns="$period" < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) $run_start" | awk '{ printf "%.1f", $1 - $2 }')
  result=1
  judge "$log" && [ $status -eq 0 ] && result=0
  record verilator "$name" "$log" $result "$seconds"
done < tb/runs.txt

# Run each listed run in the simulator hook, one simulation thread each
while read -r args; do
  [ -z "$args" ] && continue
  name=$(log_name "$args")
  log="$work/logs/simulator_$(echo "$name" | tr ',=+' '___').log"
  random=""
  case "$args" in
    *rand+reset*) random=cabac_array ;;
  esac
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  SIM_THREADS=1 BENCH_TIMESCALE=1ns/1ps BENCH_CACHE="$work/sim_cache" BENCH_RANDOM_MODULE=$random \
    taskset -c "$cpus" "$main/tools/bench_sim" $files --top cabac_array_tb $args +period_ns="$period" \
    < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) $run_start" | awk '{ printf "%.1f", $1 - $2 }')
  result=1
  judge "$log" && [ $status -eq 0 ] && result=0
  record simulator "$name" "$log" $result "$seconds"
done < tb/runs.txt
cd "$main"

# Check that every run left a log
logs=$(find "$work/logs" -name '*.log' -size +0 | wc -l)
if [ "$logs" -eq $((2 * runs)) ] && [ "$runs" -gt 0 ]; then
  passed=$((passed + 1))
  echo "PASS logs: $logs of $((2 * runs))"
else
  failed=$((failed + 1))
  echo "FAIL logs: $logs of $((2 * runs)) runs left a log"
fi

# Print the workload figures of each simulator
workload=$(grep -m 1 -E '(^|\s)\+test=workload(\s|$)' "$root/tb/runs.txt")
for simulator in verilator simulator; do
  log="$work/logs/${simulator}_$(log_name "$workload" | tr ',=+' '___').log"
  if [ -n "$workload" ] && [ -f "$log" ] && grep -q '^FIGURE bins_per_cycle' "$log" && grep -q '^FIGURE handoff_cycles' "$log"; then
    passed=$((passed + 1))
    echo "PASS figures of $simulator $(log_name "$workload"):"
    grep -E '^FIGURE (bins_per_cycle|handoff_cycles)' "$log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    echo "FAIL figures of $simulator: no workload run in tb/runs.txt, or its log has no FIGURE lines"
  fi
done

# Confirm the core period in each simulator, as reported and as measured
# Every log must report the requested period and each simulator needs at least
# one measured pair, so the check cannot pass on no data. A measured pair must
# agree to 0.05 ps, well under the 1 ps step at which the bench places its edges.
for simulator in verilator simulator; do
  awk -v simulator="$simulator" -v period="$period" '
    $1 == simulator {
      runs++
      if ($5 != sprintf("%.3f", period)) bad_report++
      if ($6 == "none") next
      count = split($6, values, ",")
      for (i = 1; i <= count; i++) {
        measured++
        if (values[i] - period > 0.00005 || period - values[i] > 0.00005) bad_measure++
        if (!(values[i] in seen)) { seen[values[i]] = 1; list = list (list == "" ? "" : ", ") values[i] }
      }
    }
    END {
      if (runs == 0 || bad_report > 0 || measured == 0 || bad_measure > 0) {
        printf "FAIL %s core period: requested %s ns, %d of %d logs report it, %d pairs measure %s\n",
               simulator, period, runs - bad_report, runs, measured, (list == "" ? "nothing" : list " ns")
        exit 1
      }
      printf "PASS %s core period: %d logs report %s ns, %d pairs measure %s ns\n",
             simulator, runs, period, measured, list
    }' "$work/summary.txt"
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Check that the copy was left as it was
changed=$(find "$root" -newer "$work/start_stamp" | head -n 5)
if [ -z "$changed" ]; then
  passed=$((passed + 1))
  echo "PASS copy unchanged"
else
  failed=$((failed + 1))
  echo "FAIL the runs wrote into the copy:"
  echo "$changed"
fi

# Print the table
echo
printf '%-46s %-9s %-9s %-10s %s\n' run simulator result seconds "period reported / measured (ns)"
while read -r simulator name verdict seconds reported measured; do
  measured=$(echo "$measured" | tr ',' '\n' | sort -u | paste -s -d, -)
  printf '%-46s %-9s %-9s %-10s %s / %s\n' "$name" "$simulator" "$verdict" "$seconds" "$reported" "$measured"
done < "$work/summary.txt"
echo "grade bench: $(( $(date +%s) - start )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
