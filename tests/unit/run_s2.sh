#!/usr/bin/env bash
# Build and run the S2 unit testbench at 14 and 21 lanes

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/s2"
cases="$root/tests/cases"
sources=("$root/rtl/ccp_regress.sv" "$root/rtl/ccp_accum.sv" "$root/rtl/ccp_accum_lane.sv" "$root/tests/unit/s2_tb.sv")
status=0

mkdir -p "$out"

# List the cases
if [ ! -s "$cases/cases.txt" ]; then
  echo "FAIL: $cases/cases.txt is missing"
  exit 1
fi
names=$(grep -v '^//' "$cases/cases.txt" | awk 'NF { print $1 }')
if [ -z "$names" ]; then
  echo "FAIL: no cases listed in $cases/cases.txt"
  exit 1
fi

for lanes in 14 21; do

  # Build the bench on THREADS jobs, 4 unless set
  echo "Building the S2 bench with LANES=$lanes"
  if ! verilator --binary --timing -j "${THREADS:-4}" -Wno-INITIALDLY -GLANES="$lanes" --top-module s2_tb \
      -Mdir "$out/obj_$lanes" "${sources[@]}" > "$out/build_$lanes.log" 2>&1; then
    echo "FAIL: build with LANES=$lanes, see $out/build_$lanes.log"
    exit 1
  fi

  # Run every case
  for name in $names; do
    log="$out/run_${lanes}_$name.log"
    "$out/obj_$lanes/Vs2_tb" +case="$cases/$name" > "$log" 2>&1
    result=$?
    if [ "$result" -eq 0 ] && grep -q '^PASS' "$log"; then
      echo "PASS $name LANES=$lanes ($(grep -c 'cycles from start' "$log") blocks)"
    else
      echo "FAIL $name LANES=$lanes, see $log"
      grep -m 5 '^ERROR' "$log"
      status=1
    fi
  done
done

# Corrupt one sum of the first case and expect the bench to reject it
first=$(echo "$names" | head -n 1)
negative="$out/negative"
mkdir -p "$negative"
for kind in desc beats luma; do
  cp "$cases/$first.$kind.hex" "$negative/$first.$kind.hex"
done
awk '!/^\/\// && !done { $0 = substr($0, 1, 15) (substr($0, 16, 1) == "0" ? "1" : "0"); done = 1 } { print }' \
  "$cases/$first.sums.hex" > "$negative/$first.sums.hex"
if "$out/obj_14/Vs2_tb" +case="$negative/$first" > "$negative/run.log" 2>&1; then
  echo "FAIL: the bench passed a corrupted sum"
  status=1
else
  echo "PASS: the bench rejects a corrupted sum"
fi

if [ "$status" -ne 0 ]; then
  echo "S2 unit tests FAILED"
else
  echo "S2 unit tests passed"
fi
exit "$status"
