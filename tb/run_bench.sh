#!/usr/bin/env bash
# usage: tb/run_bench.sh [TEST ...]
set -euo pipefail
cd "$(dirname "$0")/.."

# The skew runs reach the design's internal nets, so they run in a bench of
# their own that wraps the top-level one (tb/prach_skew_tb.sv).
skew_tests=(reset_core_skew reset_host_capture commit_reset)
tests=(workload detect reps12 params flags overflow bursty backpressure reset_core reset_host reset_tap mbist
  "${skew_tests[@]}")
if [ $# -gt 0 ]; then
  tests=("$@")
fi

build=build/bench/verilator
mkdir -p "$build"

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  tb/sram_2p_256x32.sv
)
rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# the kit's clock-gate model needs its timing checks, so the cell is modelled from its Liberty function
cat > "$build/cells.sv" <<'END'
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END

# build
# build_bench FOLDER TOP FILE...
build_bench() {
  local folder=$1 top=$2
  shift 2
  local start
  start=$(date +%s.%N)
  mkdir -p "$folder"
  verilator --cc --main --exe --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module "$top" --prefix Vbench -o bench --Mdir "$folder/obj" \
    "${models[@]}" "$build/cells.sv" "${rtl[@]}" "$@" > "$folder/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }
  make -s -C "$folder/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$folder/compile.log" 2>&1 \
    || { tail -20 "$folder/compile.log"; exit 1; }
  printf 'build of %s %.0f s\n' "$top" "$(echo "$(date +%s.%N) - $start" | bc)"
}

is_skew() {
  local name
  for name in "${skew_tests[@]}"; do
    [ "$name" = "$1" ] && return 0
  done
  return 1
}

need_main=0
need_skew=0
for test in "${tests[@]}"; do
  if is_skew "$test"; then need_skew=1; else need_main=1; fi
done
if [ $need_main = 1 ]; then build_bench "$build" prach_tb tb/prach_tb.sv; fi
if [ $need_skew = 1 ]; then build_bench "$build/skew" prach_skew_tb tb/prach_tb.sv tb/prach_skew_tb.sv; fi

# runs
status=0
total=0
printf '%-18s %-6s %10s %8s\n' test result cycles seconds
for test in "${tests[@]}"; do
  log=$build/run.$test.log
  binary=$build/obj/bench
  if is_skew "$test"; then binary=$build/skew/obj/bench; fi
  start=$(date +%s.%N)
  "$binary" +verilator+seed+1 "+test=$test" +period_ns=6.51 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
  last=$(grep -v -E '^(FIGURE |SIGNOFF |- |$)' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-18s %-6s %10s %8.1f\n' "$test" "$result" "${cycles:--}" "$seconds"
done
printf '%-18s %-6s %10s %8.1f\n' total "" "" "$total"
exit $status
