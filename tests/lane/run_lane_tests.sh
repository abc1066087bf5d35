#!/usr/bin/env bash
# =============================================================================
# run_lane_tests.sh : lane testbenches on Icarus and Verilator
# =============================================================================
#
# Usage: tests/lane/run_lane_tests.sh [icarus|verilator|all] [SBOX_COUNT ...]
# Output goes to build/lane/tests, or to LANE_TEST_OUT if set. Exits non-zero
# on any failed, missing or timed-out run.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LANE_TEST_OUT:-$root/build/lane/tests}
which_sim=${1:-all}
shift $(( $# > 0 ? 1 : 0 ))
counts=${*:-16 32}
mkdir -p "$out"

rtl="$root/rtl/common/aes_sbox.sv
     $root/rtl/common/rxdec_sram_256x128.sv
     $root/sim/sram/fakeram_256x128.sv
     $root/rtl/lane/lane_aes.sv
     $root/rtl/lane/lane_ghash.sv
     $root/rtl/lane/lane_stage.sv
     $root/rtl/lane/lane_ctl.sv
     $root/rtl/lane/rxdec_lane.sv"

failures=0

fail() {
  echo "run_lane_tests: FAIL $*"
  failures=$((failures + 1))
}

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

for run in kat mixed duty; do
  python3 "$root/tests/lane/gen_lane_vectors.py" --run "$run" --out "$out/$run.hex" \
    || fail "vector generation $run"
done

# Run name, vector file, plusargs. The duty floor is set per SBOX_COUNT
# below, since two round units leave more idle cycles at packet ends.
runs=(
  "kat        kat    +credit_gap=0"
  "mixed_slow mixed  +credit_gap=7 +need_overlap=1"
  "mixed_fast mixed  +credit_gap=0"
  "duty       duty   +credit_gap=0 +min_duty_ppm=@duty_floor@"
  "reset      kat    +credit_gap=0 +reset_trials=10"
)

duty_floor() {
  if [ "$1" = 32 ]; then
    echo 990000
  else
    echo 996000
  fi
}

check_log() {
  local log=$1 pattern=$2
  if grep -q "$pattern" "$log"; then
    grep -E "PASS|aes_duty|overlap" "$log" | sed 's/^/  /'
  else
    fail "$log"
    grep -E "ERROR|FAIL" "$log" | head -5 | sed 's/^/  /'
  fi
}

# -----------------------------------------------------------------------------
# Icarus
# -----------------------------------------------------------------------------

if [ "$which_sim" = all ] || [ "$which_sim" = icarus ]; then
  if iverilog -g2012 -o "$out/tb_lane_aes.vvp" "$root/rtl/common/aes_sbox.sv" \
       "$root/rtl/lane/lane_aes.sv" "$root/tests/lane/tb_lane_aes.sv" 2> "$out/icarus_build.log"; then
    timeout 20 vvp -n "$out/tb_lane_aes.vvp" > "$out/icarus_aes.log" 2>&1
    check_log "$out/icarus_aes.log" "lane_aes_tb: PASS"
  else
    fail "icarus build, see $out/icarus_build.log"
  fi
  for count in $counts; do
    echo "run_lane_tests: icarus, SBOX_COUNT $count"
    if iverilog -g2012 -Ptb_lane.SBOX_COUNT="$count" -o "$out/tb_lane_$count.vvp" $rtl \
         "$root/tests/lane/tb_lane.sv" 2>> "$out/icarus_build.log"; then
      for entry in "${runs[@]}"; do
        read -r name vectors args <<< "$entry"
        args=${args//@duty_floor@/$(duty_floor "$count")}
        log="$out/icarus_${count}_$name.log"
        timeout 20 vvp -n "$out/tb_lane_$count.vvp" +vectors="$out/$vectors.hex" +run="$name" $args \
          > "$log" 2>&1
        check_log "$log" "lane_tb: PASS run=$name"
      done
    else
      fail "icarus build at SBOX_COUNT $count, see $out/icarus_build.log"
    fi
  done
fi

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

if [ "$which_sim" = all ] || [ "$which_sim" = verilator ]; then
  vflags="--binary --timing -j 4 --timescale 1ns/1ps -Wno-INITIALDLY"
  if verilator $vflags --top-module tb_lane_aes -Mdir "$out/vl_aes" "$root/rtl/common/aes_sbox.sv" \
       "$root/rtl/lane/lane_aes.sv" "$root/tests/lane/tb_lane_aes.sv" > "$out/verilator_build.log" 2>&1; then
    timeout 20 "$out/vl_aes/Vtb_lane_aes" > "$out/verilator_aes.log" 2>&1
    check_log "$out/verilator_aes.log" "lane_aes_tb: PASS"
  else
    fail "verilator build, see $out/verilator_build.log"
  fi
  for count in $counts; do
    echo "run_lane_tests: verilator, SBOX_COUNT $count"
    if verilator $vflags -GSBOX_COUNT="$count" --top-module tb_lane -Mdir "$out/vl_lane_$count" $rtl \
         "$root/tests/lane/tb_lane.sv" >> "$out/verilator_build.log" 2>&1; then
      for entry in "${runs[@]}"; do
        read -r name vectors args <<< "$entry"
        args=${args//@duty_floor@/$(duty_floor "$count")}
        log="$out/verilator_${count}_$name.log"
        timeout 20 "$out/vl_lane_$count/Vtb_lane" +vectors="$out/$vectors.hex" +run="$name" $args \
          > "$log" 2>&1
        check_log "$log" "lane_tb: PASS run=$name"
      done
    else
      fail "verilator build at SBOX_COUNT $count, see $out/verilator_build.log"
    fi
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "run_lane_tests: FAIL ($failures)"
  exit 1
fi
echo "run_lane_tests: PASS"
