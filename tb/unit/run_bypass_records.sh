#!/bin/sh
# Row encoder on long runs of bypass records, in the simulator hook and in
# Verilator. Usage: run_bypass_records.sh [seed ...]
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/re_bypass}
seeds=${*:-"1 2 3"}
trace=$out/trace/bypass_records
mkdir -p "$out"
status=0

# Write the row traces from the reference model
echo "case bypass_records: writing the row traces"
PYTHONPATH=model python3 -m cabac_model.trace bypass_records "$trace" > "$out/trace.log" 2>&1 || {
  cat "$out/trace.log"
  exit 1
}

# Build both testbenches in Verilator
echo "building the testbenches in Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module row_encoder_tb -Mdir "$out/obj_row_encoder" \
  -f tb/unit/row_encoder.f tb/unit/row_encoder_tb.sv > "$out/verilator_build.log" 2>&1 || {
  tail -20 "$out/verilator_build.log"
  exit 1
}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module re_front_tb -Mdir "$out/obj_front" -o re_front_tb \
  -f tb/unit/re_front.f > "$out/verilator_front_build.log" 2>&1 || {
  tail -20 "$out/verilator_front_build.log"
  exit 1
}

# Judge a log by its BENCH PASS line. A row that stops ends the run on the
# testbench's watchdog with BENCH FAIL.
judge() {
  if [ "$1" -eq 0 ] && grep -q "^BENCH PASS" "$2"; then
    grep -E "^BENCH PASS:|^pass 1: [0-9]" "$2"
  else
    grep -E "BENCH|ERROR|MISMATCH|Error" "$2" | head -5
    echo "BENCH FAIL: $3"
    status=1
  fi
}

# Whole partition: every row completes and its bytes match the model
for seed in $seeds; do
  echo "partition, seed $seed: simulator"
  log=$out/sim_$seed.log
  tools/sim -f tb/unit/row_encoder.f tb/unit/row_encoder_tb.sv --top row_encoder_tb --seed "$seed" \
    +case="$trace" +seed="$seed" > "$log" 2>&1
  judge $? "$log" "partition seed $seed in the simulator"

  echo "partition, seed $seed: Verilator"
  log=$out/verilator_$seed.log
  "$out/obj_row_encoder/Vrow_encoder_tb" +case="$trace" +seed="$seed" > "$log" 2>&1
  judge $? "$log" "partition seed $seed in Verilator"
done

# Front alone, bin by bin. Input gaps of 95% leave the bypass buffers full
# while a sub-block's greater-than flags are still to come, which catches a
# group sent ahead of them.
for info in "$trace"/rowinfo_s*.hex; do
  row=$(basename "$info" .hex)
  row=${row#rowinfo_s}
  for seed in $seeds; do
    echo "front, row $row, seed $seed: simulator"
    log=$out/front_sim_${row}_$seed.log
    tools/sim -f tb/unit/re_front.f --top re_front_tb --seed "$seed" \
      +dir="$trace" +row="$row" +gaps=95 > "$log" 2>&1
    judge $? "$log" "front row $row seed $seed in the simulator"

    echo "front, row $row, seed $seed: Verilator"
    log=$out/front_verilator_${row}_$seed.log
    "$out/obj_front/re_front_tb" +verilator+seed+"$seed" +dir="$trace" +row="$row" +gaps=95 > "$log" 2>&1
    judge $? "$log" "front row $row seed $seed in Verilator"
  done
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS: bypass_records"
else
  echo "BENCH FAIL: bypass_records"
fi
exit $status
