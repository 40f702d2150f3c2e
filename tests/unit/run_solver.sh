#!/usr/bin/env bash
# Solver unit bench
#
# usage: tests/unit/run_solver.sh [CASES]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$(cd "${1:-$root/tests/cases}" && pwd)
out=$root/build/solver
mkdir -p "$out"

# Refuse to pass without vectors
for folder in "$cases" "$cases/release_1_0_1"; do
  if [ ! -f "$folder/cases.txt" ]; then
    echo "FAIL run_solver: no $folder/cases.txt"
    exit 1
  fi
done

# Walk the program on every block of release 1.1 and check the ROM against the schedule
# The result register's trace does not depend on the release, which only changes the set handed over.
echo "run_solver: program walk"
python3 "$root/model/solver_program.py" --cases "$cases" --out "$out" | tee "$out/program.log"
length=$(awk '$1 == "P" { print $2 }' "$out/program.log")
if [ -z "$length" ]; then
  echo "FAIL run_solver: program walk"
  exit 1
fi

# Build the block in which only the last converted coefficient clamps, and its twin, from the current program
# A register stage that delays the clamp flag and not finish hands that block the clamped set.
clamp=$out/clamp_case
rm -rf "$clamp"
echo "run_solver: last-conversion clamp case in $clamp"
if ! python3 "$root/model/solver_clamp_case.py" --out "$clamp"; then
  echo "FAIL run_solver: clamp case"
  exit 1
fi

# Walk the program on the clamp case for its trace
echo "run_solver: program walk of the clamp case"
if ! python3 "$root/model/solver_program.py" --cases "$clamp" --out "$clamp" > "$clamp/program.log" 2>&1 \
    || ! grep -q "^solver_program: walk matches" "$clamp/program.log"; then
  cat "$clamp/program.log"
  echo "FAIL run_solver: program walk of the clamp case"
  exit 1
fi
grep "^solver_program: walk matches" "$clamp/program.log"

# Lint the unit in both releases, upper bank bits and low rounding bits are dropped by design
sources=("$root/rtl/ccp_solver.sv" "$root/rtl/ccp_solver_seq.sv" "$root/rtl/ccp_solver_prog.sv" "$root/rtl/ccp_recip_rom.sv")
for define in "" "+define+HERMON_CCP_RELEASE_1_0_1"; do
  echo "run_solver: lint ${define:-release 1.1}"
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL $define --top-module ccp_solver "${sources[@]}" || {
    echo "FAIL run_solver: lint"
    exit 1
  }
done

# Build and run one release; arguments: name, define
run_release() {
  local name=$1 define=$2
  local area=$out/$name
  rm -rf "$area"
  mkdir -p "$area"

  # Build the bench on THREADS jobs, 4 unless set
  echo "run_solver: release $name, building in $area/obj"
  if ! verilator --binary --timing -j "${THREADS:-4}" $define \
      --top-module solver_tb -I"$root/tb" --Mdir "$area/obj" -o solver_tb \
      "${sources[@]}" "$root/tests/unit/solver_tb.sv" > "$area/build.log" 2>&1; then
    tail -20 "$area/build.log"
    echo "FAIL run_solver: release $name, build"
    return 1
  fi

  # Run the vectors, then the clamp case, each to its verdict
  local failed=0 set folder traces log
  for set in vectors clamp_case; do
    folder=$cases
    traces=$out
    if [ "$set" = clamp_case ]; then
      folder=$clamp
      traces=$clamp
    fi
    log=$area/$set.log
    echo "run_solver: release $name, $set, run with P = $length, log $log"
    "$area/obj/solver_tb" +cases="$folder" +traces="$traces" +length="$length" +seed=${SEED:-1} > "$log" 2>&1 || true
    grep -E "^(ERROR|FIGURE|PASS|FAIL)|saturated" "$log" | head -40 || true
    if grep -q "^PASS solver_tb" "$log"; then
      echo "run_solver: release $name, $set PASS"
    else
      echo "run_solver: release $name, $set FAIL"
      failed=1
    fi
  done
  if [ $failed -ne 0 ]; then
    echo "FAIL run_solver: release $name"
    return 1
  fi
  echo "run_solver: release $name PASS"
}

# Run both releases, each to its end
failed=0
run_release 1.1 "" || failed=1
run_release 1.0.1 "+define+HERMON_CCP_RELEASE_1_0_1" || failed=1
if [ $failed -ne 0 ]; then
  echo "FAIL run_solver"
  exit 1
fi
echo "PASS run_solver"
