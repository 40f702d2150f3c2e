#!/usr/bin/env bash
# Filter unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases}
out=$root/build/filter
mkdir -p "$out"

# Refuse to pass without vectors
if [ ! -f "$cases/cases.txt" ]; then
  echo "FAIL run_filter: no $cases/cases.txt"
  exit 1
fi

# Lint the unit, low square bits are dropped by design
echo "run_filter: lint"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL "$root/rtl/ccp_filter.sv" || {
  echo "FAIL run_filter: lint"
  exit 1
}

# Build the bench on THREADS jobs, 4 unless set
echo "run_filter: building in $out/obj"
verilator --binary --timing -j "${THREADS:-4}" \
  --top-module filter_tb --Mdir "$out/obj" -o filter_tb \
  "$root/rtl/ccp_filter.sv" "$root/tests/unit/filter_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "FAIL run_filter: build"
  exit 1
}

# Run without and with back-pressure
status=0
for stall in 0 1; do
  log=$out/run_stall$stall.log
  echo "run_filter: run with stall mode $stall, log $log"
  "$out/obj/filter_tb" +cases="$cases" +stall=$stall +seed=${SEED:-1} > "$log" 2>&1 || true
  grep -E "^(ERROR|FIGURE|PASS|FAIL)" "$log" | head -40 || true
  if ! grep -q "^PASS filter_tb" "$log"; then
    echo "FAIL run_filter: stall mode $stall"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS run_filter"
fi
exit $status
