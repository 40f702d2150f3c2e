#!/usr/bin/env bash
# Top-level testbench runs
#
# usage: tb/run_bench.sh [DEFINE ...]
# HERMON_CCP_RELEASE_1_0_1, as an argument or in BENCH_DEFINES, builds release 1.0.1 in place of 1.1.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=1.052
limit_seconds=40
cd "$root"

# Collect the defines
read -r -a defines <<< "${BENCH_DEFINES:-}"
defines+=("$@")
define_flags=()
label=""
for define in "${defines[@]}"; do
  define_flags+=("+define+$define")
  label="${label}_$define"
done
build=${BENCH_BUILD:-$root/build/bench}${label:+/${label#_}}
mkdir -p "$build"
echo "bench: defines ${defines[*]:-none}, build in $build"

# Model the clock gate cell by its function; the kit's Verilog relies on timing checks
cat > "$build/cells.sv" <<'SV'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
SV

# Build the bench around the RTL on THREADS jobs, 4 unless set
# Compile at -O1 with split functions as sign-off's bench check does, so that the time limit below holds
# for the build that its mutant runs repeat. The bench's main process then compiles in 68 s instead of 112 s.
echo "bench: building"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${define_flags[@]}" \
    --top-module hermon_ccp_tb -Itb --Mdir "$build/obj" -o bench \
    "$build/cells.sv" rtl/*.sv sim/*.sv tb/hermon_ccp_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log" || tail -20 "$build/build.log"
  echo "bench: FAIL, build (see $build/build.log)"
  exit 1
fi

# Run each line of runs.txt
failed=0
runs=0
total=0
while IFS= read -r line; do
  args=${line%%#*}
  read -r -a plusargs <<< "$args"
  [ ${#plusargs[@]} -eq 0 ] && continue
  name=$(IFS=,; echo "${plusargs[*]}" | tr -d '+')
  log=$build/run.$name.log
  runs=$((runs + 1))
  status=0
  "$build/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=$period_ns > "$log" 2>&1 || status=$?
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  seconds=${seconds:-0}
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf "bench: %-28s PASS %6.2f s %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "bench: %-28s FAIL %6.2f s: %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  fi
done < tb/runs.txt

# Summarize
echo "bench: $runs runs, $failed failed, $total s of simulation"
if awk -v t="$total" -v l="$limit_seconds" 'BEGIN { exit !(t > l) }'; then
  echo "bench: FAIL, runs take more than $limit_seconds s together"
  exit 1
fi
if [ $failed -ne 0 ] || [ $runs -eq 0 ]; then
  echo "bench: FAIL"
  exit 1
fi
echo "bench: PASS"
