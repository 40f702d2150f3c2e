#!/usr/bin/env bash
# Sign-off timing with another scan_en budget

# usage: scripts/scan_en_budget.sh MAX_PS MIN_PS OUT
# Writes a copy of the shift constraints in which scan_en's input delay from each clock is MAX_PS
# (-max) and MIN_PS (-min), and a copy of the sign-off configuration that reads it, under OUT, then
# runs sign-off's timing group with them on the routed layout that the configuration names.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 MAX_PS MIN_PS OUT" >&2
  exit 2
fi
max=$1
min=$2
out=$3
mkdir -p "$out"

# Write the constraints
sdc=$out/shift.sdc
sed -E \
  -e '/\[get_ports scan_en\]/ s/-max \$budget/-max '"$max"'/' \
  -e '/\[get_ports scan_en\]/ s/-min 0/-min '"$min"'/' \
  constraints/shift.sdc > "$sdc"
changed=$(diff constraints/shift.sdc "$sdc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
  echo "scan_en_budget: FAIL, $changed lines of scan_en's input delay changed, expected 4"
  exit 1
fi
echo "scan_en_budget: $sdc gives scan_en -max $max -min $min ps from each clock"
grep -n 'get_ports scan_en\]' "$sdc"

# Write the configuration
config=$out/hermon_ccp.toml
sed -e "s|\"constraints/shift.sdc\"|\"$sdc\"|" signoff/hermon_ccp.toml > "$config"
if ! grep -q "\"$sdc\"" "$config"; then
  echo "scan_en_budget: FAIL, the shift mode's constraints not replaced in $config"
  exit 1
fi

# Run the timing group
echo "scan_en_budget: signoff run $config --only timing"
signoff run "$config" --only timing -j "${THREADS:-8}" --out "$out/signoff" -v
