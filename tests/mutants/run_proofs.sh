#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants 18, 98 and 103 (numbered 19, 99 and 104 in sign-off's list
# since release 2.0's RTL)
# Usage: bash run_proofs.sh [repository root]; each proof and each sanity check must give its expected verdict
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$here/../..}" && pwd)
work=$root/build/mutant_proofs
rm -rf "$work"
mkdir -p "$work"
cd "$work"

# Derive the proof copies from the RTL as it stands
cp "$here/icg_model.sv" "$here/route_m98_check.sv" .
cp "$root/rtl/ccp_clock_gate.sv" .
python3 "$here/make_regress_props.py" "$root/rtl/ccp_regress.sv" regress_props.sv
python3 "$here/make_route_props.py" "$root/rtl/ccp_regress.sv" route_regress.sv

# Write one sby file; arguments: name, mode, depth, engine, defines, top, files
write_sby() {
  local name=$1 mode=$2 depth=$3 engine=$4 defines=$5 top=$6
  shift 6
  {
    echo "[options]"
    echo "mode $mode"
    [ "$depth" != "-" ] && echo "depth $depth"
    [ "$top" = "route_m98_check" ] && echo "multiclock on"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang $defines $* --top $top"
    echo "prep -top $top"
    echo "memory_map"
    echo "opt -fast"
    echo "techmap"
    echo "opt -fast"
    echo "setundef -zero"
    echo
    echo "[files]"
    for file in "$@"; do
      echo "$work/$file"
    done
  } > "$name.sby"
}

# Mutant 103: chroma_issue without !priming, unbounded from reset
write_sby m103 prove - "abc pdr" "-D CHECK_M103" ccp_regress regress_props.sv
write_sby m103_sanity prove - "abc pdr" "-D CHECK_M103 -D PROOF_SANITY" ccp_regress regress_props.sv

# Mutant 18: ahead_full[0] held at 1, over one whole block of any size from any state with no read in flight
write_sby m18 bmc 760 "abc bmc3" "-D CHECK_M18 -D PROOF_DEPTH=760" ccp_regress regress_props.sv
write_sby m18_open bmc 760 "abc bmc3" "-D CHECK_M18 -D PROOF_DEPTH=760 -D PROOF_OPEN" ccp_regress regress_props.sv
write_sby m18_sanity bmc 760 "abc bmc3" "-D CHECK_M18 -D PROOF_DEPTH=760 -D PROOF_SANITY" ccp_regress regress_props.sv
write_sby m18_short bmc 300 "abc bmc3" "-D CHECK_M18 -D PROOF_DEPTH=300" ccp_regress regress_props.sv

# Mutant 98: route register 0 without its reset, in front of the gated regressor builder
write_sby m98 prove - "abc pdr" "" route_m98_check icg_model.sv ccp_clock_gate.sv route_regress.sv route_m98_check.sv
write_sby m98_sanity prove - "abc pdr" "-D PROOF_SANITY" route_m98_check icg_model.sv ccp_clock_gate.sv route_regress.sv route_m98_check.sv

# Run each, four at a time, and compare with the expected verdict
expect="m103:PASS m103_sanity:FAIL m18:PASS m18_open:PASS m18_sanity:FAIL m18_short:FAIL m98:PASS m98_sanity:FAIL"
for item in $expect; do
  echo "${item%%:*}"
done | xargs -P 4 -I{} sh -c 'timeout 1800 sby -f {}.sby > {}.log 2>&1; true'
failed=0
for item in $expect; do
  name=${item%%:*}
  want=${item##*:}
  got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$name.log" | tail -1)
  seconds=$(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))/\1/p' "$name.log" | tail -1)
  if [ "$got" = "$want" ]; then
    echo "proof: $name $got as expected (${seconds:-?} s)"
  else
    echo "proof: $name ${got:-no verdict}, expected $want (see $work/$name.log)"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "proofs: FAIL"
  exit 1
fi
echo "proofs: PASS"
