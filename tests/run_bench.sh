#!/bin/bash
# Top-level testbench runs of chebec_cbf

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench/sim}
period_ns=0.9009

# The plusargs sets of design.json
runs=(
  "+test=breadth_a"
  "+test=breadth_b"
  "+test=bandwidth"
  "+test=malformed"
  "+test=reset"
  "+test=reset_min"
  "+test=gaps"
  "+test=ring"
  "+test=directed"
  "+test=degenerate"
  "+test=workload"
  "+test=accuracy"
)

# Build once
mkdir -p "$build"
echo "run_bench: building in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    -I"$root/rtl" -I"$root/tb" \
    "$root"/rtl/*.v "$root"/tb/models/*.v \
    "$root/tb/cbf_mac_receiver.sv" "$root/tb/chebec_cbf_tb.sv" \
    --top-module chebec_cbf_tb -Mdir "$build/obj" -o chebec_cbf_tb > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

# Pick the runs named on the command line, or all
selected=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    found=0
    for args in "${runs[@]}"; do
      if [ "${args%% *}" = "+test=$name" ]; then
        selected+=("$args")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "run_bench: no run named $name"
      exit 1
    fi
  done
else
  selected=("${runs[@]}")
fi

# Run each plusargs set from the repository root
cd "$root"
passed=0
failed=0
start=$(date +%s.%N)
for args in "${selected[@]}"; do
  name=${args%% *}
  name=${name#+test=}
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  # Start every run but the workload from a random state, so that a register
  # left out of the reset shows in the RTL too. Sign-off's netlist runs pick
  # their own starts, so these options stay out of design.json.
  start_state=""
  if [ "$name" != "workload" ]; then
    start_state="+verilator+rand+reset+2 +verilator+seed+$((passed + failed + 11))"
  fi
  # shellcheck disable=SC2086
  "$build/obj/chebec_cbf_tb" $args $start_state +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "run_bench: %-14s PASS  %6.2f s  %s\n" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf "run_bench: %-14s FAIL  %6.2f s  see %s\n" "$name" "$seconds" "$log"
    grep -m 3 "ERROR" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "run_bench: %d passed, %d failed, %.1f s of simulation\n" "$passed" "$failed" "$total"
[ $failed -eq 0 ]
