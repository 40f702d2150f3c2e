#!/usr/bin/env bash
# Solver unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases}
out=$root/build/solver
mkdir -p "$out"

# Refuse to pass without vectors
if [ ! -f "$cases/cases.txt" ]; then
  echo "FAIL run_solver: no $cases/cases.txt"
  exit 1
fi

# Walk the program on every block and check the ROM against the schedule
echo "run_solver: program walk"
python3 "$root/model/solver_program.py" --cases "$cases" --out "$out" | tee "$out/program.log"
length=$(awk '$1 == "P" { print $2 }' "$out/program.log")
if [ -z "$length" ]; then
  echo "FAIL run_solver: program walk"
  exit 1
fi

# Lint the unit, upper bank bits and low rounding bits are dropped by design
sources=("$root/rtl/ccp_solver.sv" "$root/rtl/ccp_solver_seq.sv" "$root/rtl/ccp_solver_prog.sv" "$root/rtl/ccp_recip_rom.sv")
echo "run_solver: lint"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module ccp_solver "${sources[@]}" || {
  echo "FAIL run_solver: lint"
  exit 1
}

# Build the bench on THREADS jobs, 4 unless set
echo "run_solver: building in $out/obj"
verilator --binary --timing -j "${THREADS:-4}" \
  --top-module solver_tb --Mdir "$out/obj" -o solver_tb \
  "${sources[@]}" "$root/tests/unit/solver_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "FAIL run_solver: build"
  exit 1
}

# Run every case
log=$out/run.log
echo "run_solver: run with P = $length, log $log"
"$out/obj/solver_tb" +cases="$cases" +traces="$out" +length="$length" +seed=${SEED:-1} > "$log" 2>&1 || true
grep -E "^(ERROR|FIGURE|PASS|FAIL)" "$log" | head -40 || true
if ! grep -q "^PASS solver_tb" "$log"; then
  echo "FAIL run_solver"
  exit 1
fi
echo "PASS run_solver"
