#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus
#
# usage: scripts/scan_flush.sh NETLIST.v SCAN_CHAINS.txt
set -euo pipefail
cd "$(dirname "$0")/.."

NETLIST="${1:?usage: scripts/scan_flush.sh NETLIST.v SCAN_CHAINS.txt}"
CHAINS="${2:?usage: scripts/scan_flush.sh NETLIST.v SCAN_CHAINS.txt}"
OUT=build/scan_flush
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$OUT"

command -v iverilog >/dev/null || { echo "scan_flush: FAIL: iverilog not found"; exit 1; }
[ -f "$NETLIST" ] || { echo "scan_flush: FAIL: no netlist $NETLIST"; exit 1; }
[ -f "$CHAINS" ] || { echo "scan_flush: FAIL: no chain list $CHAINS"; exit 1; }

# Read the chain lengths the flow stitched
echo "scan_flush: chains from $CHAINS"
python3 - "$CHAINS" "$OUT/lengths.hex" <<'PY'
import re, sys
lengths = {}
for line in open(sys.argv[1]):
    found = re.match(r"chain (\d+) (\S+) (\d+)", line)
    if found:
        lengths[int(found.group(1))] = int(found.group(3))
if sorted(lengths) != list(range(16)):
    sys.exit("scan_flush: FAIL: chains %s, expected 0 to 15" % sorted(lengths))
with open(sys.argv[2], "w") as handle:
    handle.write("// Chain lengths by scripts/scan_flush.sh\n")
    handle.write("\n".join("%x" % lengths[chain] for chain in range(16)) + "\n")
print("scan_flush: lengths " + " ".join(str(lengths[chain]) for chain in range(16)))
PY

# Make models of every threshold flavour from the kit's RVT models
# Flip-flop outputs get 10 ps, since with zero-delay clock buffers a flip-flop deeper in the tree
# would otherwise take its neighbour's new value in the same time step.
for flavour in R L SL; do
    for model in "$CELLS"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e "s/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #(0.01) (\2);/" \
            "$model" > "$OUT/$(basename "$model" .v)_${flavour}.v"
    done
done

# Give the physical-only cells empty models
grep -o -E "^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" "$NETLIST" | sort -u | sed -e 's/^ *//' -e 's/.*/module &(); endmodule/' > "$OUT/physical_cells.v" || true

echo "scan_flush: compiling"
iverilog -g2012 -o "$OUT/scan_flush.vvp" -s scan_flush_tb \
    tb/scan_flush_tb.sv "$NETLIST" "$OUT/physical_cells.v" sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv \
    "$OUT"/asap7sc7p5t_*_R.v "$OUT"/asap7sc7p5t_*_L.v "$OUT"/asap7sc7p5t_*_SL.v \
    > "$OUT/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$OUT/compile.log" | tail -20; echo "scan_flush: FAIL: compile"; exit 1; }

echo "scan_flush: shifting"
timeout 3600 vvp -n "$OUT/scan_flush.vvp" | tee "$OUT/run.log"
if grep -q "^SCAN FAIL" "$OUT/run.log" || ! grep -q "^SCAN PASS" "$OUT/run.log"; then
    echo "scan_flush: FAIL"
    exit 1
fi
echo "scan_flush: PASS"
