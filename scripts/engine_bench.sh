#!/bin/bash
# Engine unit bench: every pattern of every case set against the reference model, then the winners
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/engine-bench
mkdir -p $out
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

# expected results per engine run
for set in converge ties never cap1 cap2 cap3 saturate clean workload; do
  python3 model/gen_engine_runs.py $out/runs_$set.hex --set $set
done
python3 model/gen_engine_runs.py $out/runs_random.hex --random 24 --seed 11

# build
verilator --binary --timing --assert -j ${NUM_THREADS:-3} --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -Irtl -Itb/models --timescale 1ns/1ps --top-module engine_tb -Mdir $out/obj \
  rtl/crd_pkg.sv rtl/crd_engine.sv rtl/crd_engine_sequencer.sv rtl/crd_engine_check_control.sv \
  rtl/crd_engine_syndrome.sv rtl/crd_engine_flip.sv rtl/crd_lane.sv rtl/crd_rotator.sv \
  rtl/crd_sram_64x64.sv rtl/crd_sram_128x64.sv rtl/crd_clock_gate.sv \
  tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/engine_tb.sv > $out/build.log

# runs with random aborts and losing decisions, BIST mid-traffic, then the case files' winners
fail=0
for set in converge ties never cap1 cap2 cap3 saturate clean workload random; do
  args="+abort=15 +lose=15 +seed=7"
  [ $set = workload ] && args="+seed=7 +bist=1"
  [ $set = random ] && args="+abort=30 +seed=11 +bist_at=2500"
  line=$(timeout 600 $out/obj/Vengine_tb +runs=$out/runs_$set.hex $args 2>&1 | grep -E "^runs|^PASS|^FAIL|Assertion" | tr '\n' ' ' || true)
  echo "runs $set: $line"
  echo "$line" | grep -q "PASS" || fail=1
done
for set in converge ties never cap1 cap2 cap3 saturate clean workload; do
  line=$(timeout 600 $out/obj/Vengine_tb +cases=$set 2>&1 | grep -E "^runs|^PASS|^FAIL|Assertion" | tr '\n' ' ' || true)
  echo "cases $set: $line"
  echo "$line" | grep -q "PASS" || fail=1
done
exit $fail
