#!/bin/sh
# Run the stream writer unit bench in the simulator and in Verilator
set -u
cd "$(dirname "$0")/../.."
build=build/sw
seeds="${SEEDS:-1 2 3}"
mkdir -p "$build"
status=0

echo "lint: verilator -Wall"
if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common tb/unit/stream_writer_lint.vlt \
    $(grep -v '^tb/' tb/unit/stream_writer_tb.f) --top-module stream_writer > "$build/lint.log" 2>&1; then
  echo "lint: clean"
else
  echo "lint: FAIL (see $build/lint.log)"
  status=1
fi

for seed in $seeds; do
  echo "simulator: seed $seed, random register start"
  tools/sim -f tb/unit/stream_writer_tb.f --top stream_writer_tb --seed "$seed" +seed="$seed" \
    -initreg random:"$seed" > "$build/sim_$seed.log" 2>&1
  grep -E "BENCH (PASS|FAIL)" "$build/sim_$seed.log" || { echo "BENCH FAIL (no verdict)"; status=1; }
  grep -q "BENCH PASS" "$build/sim_$seed.log" || status=1
done

echo "verilator: build"
# The RTL is linted above, so the bench build skips the width lints
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-INITIALDLY --x-assign unique --x-initial unique \
  -Mdir "$build/obj" --top-module stream_writer_tb -f tb/unit/stream_writer_tb.f -o stream_writer_tb \
  > "$build/verilate.log" 2>&1 || { echo "verilator: build FAIL (see $build/verilate.log)"; exit 1; }
for seed in $seeds; do
  echo "verilator: seed $seed, random register start"
  "$build/obj/stream_writer_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/vl_$seed.log" 2>&1
  grep -E "BENCH (PASS|FAIL)" "$build/vl_$seed.log" || { echo "BENCH FAIL (no verdict)"; status=1; }
  grep -q "BENCH PASS" "$build/vl_$seed.log" || status=1
done

exit $status
