#!/bin/bash
# Build the testbench in Verilator and run every run of it; call from anywhere, results under build/bench.
# With --simulator CMD, each run is compiled and run by CMD instead, with results under build/bench_sim.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=build/bench
jobs=2
simulator=
if [ "${1:-}" = "--simulator" ] && [ -n "${2:-}" ]; then
  simulator=$2
  out=build/bench_sim
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--simulator COMMAND]"
  exit 2
fi

# Runs, bench files and the clock period as design.json gives them to the sign-off bench check
if ! design=$(python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
print(" ".join(design["bench"]["files"]))
for run in design["bench"]["plusargs"]:
    print(run)
'); then
  echo "design.json cannot be read"
  echo "0 passed, 1 failed"
  exit 1
fi
period_ns=$(sed -n 1p <<< "$design")
read -r -a bench_files <<< "$(sed -n 2p <<< "$design")"
mapfile -t runs < <(sed -n '3,$p' <<< "$design")

# Sources
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the clock gate cell model cannot be found"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
missing=0
for file in "$cell_model" sim/models/fakeram_256x64.v sim/models/fakeram7_128x64.v sim/models/fakeregfile_128x64.v \
            rtl/oder_btq.sv "${bench_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file"
    missing=1
  fi
done
if [ -z "$simulator" ] && ! command -v verilator > /dev/null; then
  echo "verilator is not on PATH"
  missing=1
fi
if [ -n "$simulator" ] && ! command -v "${simulator%% *}" > /dev/null; then
  echo "${simulator%% *} is not on PATH"
  missing=1
fi
if [ "$missing" -ne 0 ]; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
mkdir -p "$out"
sources=(-v "$cell_model" sim/models/*.v rtl/*.sv "${bench_files[@]}")

# Build
build_log=$out/build.log
start=$(date +%s.%N)
if [ -n "$simulator" ]; then
  echo "each run compiled by the simulator"
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
     --top-module tb_oder_btq --Mdir "$out/obj_dir" -j "$jobs" -o tb_oder_btq \
     "${sources[@]}" > "$build_log" 2>&1; then
  grep -E "%Error" "$build_log" | head -20
  echo "build failed, see $build_log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
[ -n "$simulator" ] || printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  log=$out/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ -n "$simulator" ]; then
    timeout 300 $simulator "${sources[@]}" $run "+period_ns=$period_ns" > "$log" 2>&1
  else
    timeout 300 "$out/obj_dir/tb_oder_btq" $run "+period_ns=$period_ns" > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | grep -v "^\s*$" | tail -n 1)
  figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-22s %6.2f s  %s\n" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf "FAIL %-22s %6.2f s  exit %d, last line: %s (see %s)\n" "$name" "$seconds" "$status" "$last" "$log"
  fi
done
printf "runs %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
