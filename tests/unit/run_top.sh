#!/usr/bin/env bash
# Top-level smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top
cases=$root/tests/cases
kit_model=${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow directory}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the inputs
if [ ! -f "$kit_model" ]; then
  echo "run_top: FAIL, kit cell model $kit_model not found"
  exit 1
fi
for suffix in desc beats pred; do
  if [ ! -f "$cases/workload16.$suffix.hex" ]; then
    echo "run_top: FAIL, $cases/workload16.$suffix.hex not found"
    exit 1
  fi
done
mkdir -p "$build"

# Keep the kit's clock gate model out of the lint
cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$kit_model"
lint_off -rule SPECIFYIGN -file "$kit_model"
VLT

# Build with random initial values, so a missing reset shows, on THREADS jobs (4 unless set)
echo "run_top: building"
if ! verilator --binary --timing -j "${THREADS:-4}" --x-assign unique --x-initial unique \
    --top-module top_smoke_tb --Mdir "$build/obj" -o top_smoke \
    "$build/kit.vlt" "$kit_model" "$root"/rtl/*.sv "$root"/sim/*.sv "$root/tests/unit/top_smoke_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "run_top: FAIL, build"
  exit 1
fi

# Run the bench and require its pass line
run() {
  local label=$1
  shift
  echo "run_top: $label"
  if "$build/obj/top_smoke" +verilator+rand+reset+2 +verilator+seed+7 +cases="$cases" "$@" > "$build/$label.log" 2>&1 \
      && grep -q "top_smoke: PASS" "$build/$label.log"; then
    grep "top_smoke:" "$build/$label.log"
    return 0
  fi
  grep "top_smoke:" "$build/$label.log" || tail -20 "$build/$label.log"
  return 1
}

run one_block +blocks=1
run three_blocks +blocks=3

# Change one expected prediction; the bench must report it
bad=$build/bad.pred.hex
original=$(sed -n 100p "$cases/workload16.pred.hex")
changed=$(printf "%05x" $((16#$original ^ 1)))
sed "100s/.*/$changed/" "$cases/workload16.pred.hex" > "$bad"
if run bad_expectation +blocks=1 +pred="$bad"; then
  echo "run_top: FAIL, a wrong prediction went unnoticed"
  exit 1
fi
echo "run_top: wrong prediction detected as intended"

echo "run_top: PASS"
