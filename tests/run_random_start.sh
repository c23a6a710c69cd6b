#!/bin/bash
# Runs testbench cases from random start states of the design.
#
# SIM_RANDOM is the simulator command up to the start-state seed, which this
# script appends; it comes from the tool layer (tools/tools.mk). The kit's SRAM
# and cell models are read from PDK_ROOT.
set -u
cd "$(dirname "$0")/.."

: "${SIM_RANDOM:?set SIM_RANDOM to the simulator command for a random start state}"
: "${PDK_ROOT:?}"
SEEDS=${SEEDS:-"1 2 3"}
CASES=${CASES:-"reset_trial resets one_stream loss"}
OUT=${OUT:-build/random_start}
mkdir -p "$OUT"

# FILE LIST
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in 1P_256x16 1P_256x32 1P_256x64 2P_256x32; do
    echo "$SRAM/RM_IHPSG13_${macro}_c2_bm_bist.v"
  done
  cat rtl/kit/ihp/files.f rtl/files.f
  for file in tga_frame tga_trial tga_model apb_driver mac_device tga_tb; do
    echo "tb/$file.sv"
  done
} > "$OUT/files.f"

# RUNS
failed=0
passed=0
for seed in $SEEDS; do
  for case_name in $CASES; do
    log=$OUT/$case_name.$seed.log
    $SIM_RANDOM$seed -f "$OUT/files.f" --top tga_tb +test=$case_name +seed=$seed +period_ns=7.5 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] &&
       ! grep -q -E '^ERROR|assertion failed' "$log"; then
      echo "PASS $case_name start state $seed"
      passed=$((passed + 1))
    else
      echo "FAIL $case_name start state $seed ($log)"
      grep -m 3 -E '^ERROR|assertion failed|error' "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
