#!/usr/bin/env bash
# Top-level testbench on a gate netlist
#
# usage: scripts/bench_netlist.sh NETLIST.v [HERMON_CCP_RELEASE_1_0_1]
set -euo pipefail
cd "$(dirname "$0")/.."

NETLIST="${1:?usage: scripts/bench_netlist.sh NETLIST.v [DEFINE ...]}"
shift
LIBERTY="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
OUT=${BENCH_BUILD:-build/bench_netlist}
PERIOD_NS=1.052
RUN_SECONDS=3600
mkdir -p "$OUT"

command -v verilator >/dev/null || { echo "bench_netlist: FAIL: verilator not found"; exit 1; }
[ -f "$NETLIST" ] || { echo "bench_netlist: FAIL: no netlist $NETLIST"; exit 1; }
[ -d "$LIBERTY" ] || { echo "bench_netlist: FAIL: no Liberty folder $LIBERTY"; exit 1; }

# Collect the defines; the scan inputs stay at 0, since the netlist's chains would really shift
DEFINE_FLAGS=(+define+HERMON_CCP_BENCH_SCAN_HELD)
for define in "$@"; do
    DEFINE_FLAGS+=("+define+$define")
done
echo "bench_netlist: $NETLIST, defines ${*:-none}, build in $OUT"

# Write a model of every kit cell that the netlist uses, from the function in the kit's TT Liberty
# The kit's own Verilog clocks its flip-flops through timing-check notifiers, which Verilator drops.
echo "bench_netlist: writing cell models"
python3 - "$NETLIST" "$LIBERTY" "$OUT/cells.sv" <<'PY'
import glob, gzip, re, sys

netlist, liberty, target = sys.argv[1:4]
used = sorted(set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", open(netlist).read(), re.M)))
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;'
                   r'|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?|(\}))', re.S)

# Parse one Liberty group into (kind, name, attributes, subgroups)
def parse_group(text, position, kind, name):
    attributes = {}
    groups = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            sys.exit("bench_netlist: FAIL: cannot read Liberty near %r" % text[position:position + 60])
        position = match.end()
        if match.group(3):
            group, position = parse_group(text, position, match.group(3), match.group(4).strip().strip('"'))
            groups.append(group)
        elif match.group(6):
            attributes[match.group(6)] = match.group(7).strip().strip('"')
        elif match.group(8):
            return (kind, name, attributes, groups), position

# Read the cells of one flavour
def read_cells(flavour, names):
    found = {}
    for path in sorted(glob.glob("%s/asap7sc7p5t_*_%s_TT_nldm_*.lib*" % (liberty, flavours[flavour]))):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for start in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{", text):
            name = start.group(1)
            if name in names and name not in found:
                found[name] = parse_group(text, start.end(), "cell", name)[0]
    return found

# Turn a Liberty expression into SystemVerilog
def expression(function, names):
    out = []
    for token in re.findall(r"\w+|[!*&+|^()']|\S", function):
        if token == "!":
            out.append("~")
        elif token in "*&":
            out.append(" & ")
        elif token in "+|":
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "()":
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in names:
            if out and (out[-1] in names or out[-1] == ")"):
                sys.exit("bench_netlist: FAIL: implicit AND in %r" % function)
            out.append(token)
        else:
            sys.exit("bench_netlist: FAIL: cannot model %r" % function)
    return "".join(out)

# Write one cell model
def model(cell):
    kind, name, attributes, groups = cell
    pins = [group for group in groups if group[0] == "pin" and group[2].get("direction") in ("input", "output")]
    inputs = [pin[1] for pin in pins if pin[2]["direction"] == "input"]
    outputs = [pin for pin in pins if pin[2]["direction"] == "output"]
    known = set(inputs)
    lines = ["module %s (%s);" % (name, ", ".join(pin[1] for pin in pins))]
    lines += ["  input wire %s;" % pin for pin in inputs]
    lines += ["  output wire %s;" % pin[1] for pin in outputs]
    for group in groups:
        if group[0] == "ff":
            state, inverse = [part.strip() for part in group[1].split(",")]
            if "clear" in group[2] or "preset" in group[2]:
                sys.exit("bench_netlist: FAIL: %s has an asynchronous clear or preset" % name)
            clock = group[2]["clocked_on"].strip()
            edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
            lines.append("  logic %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            lines.append("  always @(%s) %s <= %s;" % (edge, state, expression(group[2]["next_state"], known)))
            known |= {state, inverse}
        elif group[0] == "latch":
            state, inverse = [part.strip() for part in group[1].split(",")]
            lines.append("  logic %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            lines.append("  always_latch if (%s) %s = %s;" % (expression(group[2]["enable"], known), state,
                                                              expression(group[2]["data_in"], known)))
            known |= {state, inverse}
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            sys.exit("bench_netlist: FAIL: %s is a %s clock gate" % (name, gating))
        role = {key: pin[1] for pin in pins for key in pin[2] if key.startswith("clock_gate_")}
        lines.append("  logic IQ;")
        lines.append("  always_latch if (!%s) IQ = %s | %s;" % (role["clock_gate_clock_pin"],
                                                              role["clock_gate_enable_pin"], role["clock_gate_test_pin"]))
        lines.append("  assign %s = %s & IQ;" % (role["clock_gate_out_pin"], role["clock_gate_clock_pin"]))
        known.add("IQ")
    for pin in outputs:
        if gating and "clock_gate_out_pin" in pin[2]:
            continue
        function = pin[2].get("function") or pin[2].get("state_function")
        if not function:
            sys.exit("bench_netlist: FAIL: %s pin %s has no function" % (name, pin[1]))
        lines.append("  assign %s = %s;" % (pin[1], expression(function, known)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"

# Model every used cell, by flavour
models = []
for flavour in flavours:
    names = [name for name in used if name.endswith("_ASAP7_75t_" + flavour)]
    cells = read_cells(flavour, names)
    missing = sorted(set(names) - set(cells))
    if missing:
        sys.exit("bench_netlist: FAIL: no Liberty cell for %s" % " ".join(missing))
    models += [model(cells[name]) for name in names]
with open(target, "w") as handle:
    handle.write("// Kit cell functions from the TT Liberty, written by scripts/bench_netlist.sh\n\n")
    handle.write("\n".join(models))
print("bench_netlist: %d cell models" % len(models))
PY

# Build the bench around the netlist on THREADS jobs, 4 unless set, with the flags of the RTL bench
echo "bench_netlist: building"
BUILD_START=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${DEFINE_FLAGS[@]}" \
    --top-module hermon_ccp_tb -Itb --Mdir "$OUT/obj" -o bench \
    "$OUT/cells.sv" "$NETLIST" sim/*.sv tb/hermon_ccp_tb.sv > "$OUT/build.log" 2>&1; then
    grep -m 5 "%Error" "$OUT/build.log" || tail -20 "$OUT/build.log"
    echo "bench_netlist: FAIL: build (see $OUT/build.log)"
    exit 1
fi
echo "bench_netlist: built in $((SECONDS - BUILD_START)) s"

# Run every line of runs.txt, THREADS at a time; a run lists every block that it finds wrong
run_one() {
    local line=$1
    local -a plusargs
    local name
    read -r -a plusargs <<< "$line"
    name=$(IFS=,; echo "${plusargs[*]}" | tr -d '+')
    timeout "$RUN_SECONDS" "$OUT/obj/bench" +verilator+seed+1 "${plusargs[@]}" +error_limit=60 \
        +period_ns=$PERIOD_NS > "$OUT/run.$name.log" 2>&1 || echo "exit status $?" >> "$OUT/run.$name.log"
}
export -f run_one
export OUT RUN_SECONDS PERIOD_NS
echo "bench_netlist: running"
sed -e 's/#.*//' -e '/^\s*$/d' -e 's/\s*$//' tb/runs.txt > "$OUT/runs.list"
xargs -d '\n' -P "${THREADS:-4}" -I {} bash -c 'run_one "$@"' _ {} < "$OUT/runs.list"

# Report each run's verdict and the blocks with wrong predictions
failed=0
runs=0
while IFS= read -r line; do
    read -r -a plusargs <<< "$line"
    name=$(IFS=,; echo "${plusargs[*]}" | tr -d '+')
    log=$OUT/run.$name.log
    runs=$((runs + 1))
    verdict=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|exit status' "$log"; then
        printf "bench_netlist: %-28s PASS\n" "$name"
    else
        failed=$((failed + 1))
        printf "bench_netlist: %-28s FAIL: %s\n" "$name" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
        grep -E 'mismatch summary|BENCH FAIL: .*errors' "$log" | sed 's/^/    /' || true
    fi
done < "$OUT/runs.list"

# Summarize
echo "bench_netlist: $runs runs, $failed failed"
if [ $failed -ne 0 ] || [ $runs -eq 0 ]; then
    echo "bench_netlist: FAIL"
    exit 1
fi
echo "bench_netlist: PASS"
