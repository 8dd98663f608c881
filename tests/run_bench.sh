#!/bin/bash
# Build the testbench in Verilator and run every run of it; call from anywhere, results under build/bench.
# With --simulator CMD, each run is compiled and run by CMD instead, with results under build/bench_sim.
# With --design FILE, the runs of another level's description, with results under build/bench_LEVEL
# or build/bench_sim_LEVEL (build/bench_sim_c0 for designs/oder_btq_c0.json).
set -u

usage="usage: $0 [--design FILE] [--simulator COMMAND]"
design_file=design.json
simulator=
while [ $# -ne 0 ]; do
  if [ "$1" = "--design" ] && [ -n "${2:-}" ]; then
    design_file=$2
  elif [ "$1" = "--simulator" ] && [ -n "${2:-}" ]; then
    simulator=$2
  else
    echo "$usage"
    exit 2
  fi
  shift 2
done
design_file=$(realpath -m "$design_file")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

# Runs, sources, include folders and the clock period as the description gives them to the sign-off
# bench check
if ! design=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["top"])
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
print(" ".join(design.get("inc", []) + bench.get("inc", [])))
print(" ".join(bench["files"]))
for run in bench["plusargs"]:
    print(run)
' "$design_file"); then
  echo "$design_file cannot be read"
  echo "0 passed, 1 failed"
  exit 1
fi
top=$(sed -n 1p <<< "$design")
bench_top=$(sed -n 2p <<< "$design")
period_ns=$(sed -n 3p <<< "$design")
# Design files in name order, as rtl/*.sv lists them
read -r -a design_files <<< "$(sed -n 4p <<< "$design" | tr ' ' '\n' | sort | tr '\n' ' ')"
read -r -a includes <<< "$(sed -n 5p <<< "$design")"
read -r -a bench_files <<< "$(sed -n 6p <<< "$design")"
mapfile -t runs < <(sed -n '7,$p' <<< "$design")

# Results folder of the level
out=build/bench
[ -z "$simulator" ] || out=build/bench_sim
if [ "$design_file" != "$root/design.json" ]; then
  level=$(basename "$design_file" .json)
  out=${out}_${level#"${top}_"}
fi

# Sources
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the clock gate cell model cannot be found"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
missing=0
for file in "$cell_model" sim/models/fakeram_256x64.v sim/models/fakeram7_128x64.v sim/models/fakeregfile_128x64.v \
            "${design_files[@]}" "${bench_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file"
    missing=1
  fi
done
for folder in "${includes[@]}"; do
  if [ ! -d "$folder" ]; then
    echo "missing include folder: $folder"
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
sources=(-v "$cell_model" sim/models/*.v "${design_files[@]}" "${bench_files[@]}")

# The simulator looks an include up in its working folder before the include folders, where a path
# such as tb/tb_oder_btq_tests.svh would find the released file. With include folders it therefore
# runs in the results folder, on paths from the repository root. Verilator searches them first.
verilator_includes=()
simulator_includes=()
simulator_sources=("${sources[@]}")
run_folder=$root
if [ "${#includes[@]}" -ne 0 ]; then
  for folder in "${includes[@]}"; do
    verilator_includes+=("-I$folder")
    simulator_includes+=(-I "$root/$folder")
  done
  for index in "${!simulator_sources[@]}"; do
    case ${simulator_sources[$index]} in
      -*|/*) ;;
      *) simulator_sources[index]=$root/${simulator_sources[$index]} ;;
    esac
  done
  run_folder=$root/$out
fi

# Build
build_log=$out/build.log
jobs=2
start=$(date +%s.%N)
if [ -n "$simulator" ]; then
  echo "each run compiled by the simulator"
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
     --top-module "$bench_top" --Mdir "$out/obj_dir" -j "$jobs" -o tb_oder_btq \
     "${verilator_includes[@]}" "${sources[@]}" > "$build_log" 2>&1; then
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
    (cd "$run_folder" && timeout 300 $simulator "${simulator_includes[@]}" "${simulator_sources[@]}" $run \
      "+period_ns=$period_ns") > "$log" 2>&1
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
