#!/usr/bin/env bash
# Four-state reset simulation in Icarus
#
# usage: scripts/fourstate.sh rtl
#        scripts/fourstate.sh NETLIST.v
# FOURSTATE_OUT names the output folder (default build/fourstate).
set -euo pipefail
cd "$(dirname "$0")/.."

TARGET="${1:?usage: scripts/fourstate.sh rtl|NETLIST.v}"
OUT="${FOURSTATE_OUT:-build/fourstate}"
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$OUT"

command -v iverilog >/dev/null || { echo "fourstate: FAIL: iverilog not found"; exit 1; }
[ -d "$CELLS" ] || { echo "fourstate: FAIL: no cell models in $CELLS"; exit 1; }

# Make models of every threshold flavour from the kit's RVT models
echo "fourstate: preparing cell models"
for flavour in L SL; do
    for model in "$CELLS"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$OUT/$(basename "$model" .v)_${flavour}.v"
    done
done
MODELS=("$CELLS"/asap7sc7p5t_*_RVT_TT_*.v "$OUT"/asap7sc7p5t_*_L.v "$OUT"/asap7sc7p5t_*_SL.v)

# Take the design's own files, or the netlist
if [ "$TARGET" = rtl ]; then
    mapfile -t SOURCES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    [ -f "$TARGET" ] || { echo "fourstate: FAIL: no netlist $TARGET"; exit 1; }
    SOURCES=("$TARGET")
fi

echo "fourstate: compiling ${#SOURCES[@]} design files"
iverilog -g2012 -o "$OUT/fourstate.vvp" -s fourstate_tb \
    tb/fourstate_tb.sv "${SOURCES[@]}" sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv "${MODELS[@]}" \
    > "$OUT/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$OUT/compile.log" | tail -20; echo "fourstate: FAIL: compile"; exit 1; }

echo "fourstate: simulating"
timeout 1800 vvp -n "$OUT/fourstate.vvp" | tee "$OUT/run.log"
if grep -q "^FOURSTATE FAIL" "$OUT/run.log" || ! grep -q "^FOURSTATE PASS" "$OUT/run.log"; then echo "fourstate: FAIL"; exit 1; fi
echo "fourstate: PASS"
