#!/usr/bin/env bash
# Mutant check of the saturated-block select
#
# usage: tests/mutants/run_select_mutant.sh [MUTANT_LIST]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
list=${1:-$here/select_mutants.txt}
work=$root/build/bench_r11/select_mutants

if [ ! -f "$list" ]; then
  echo "select-mutants: FAIL, no mutant list $list"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Make a scratch tree with the RTL, models and bench, and the vectors linked in
make_tree() {
  local tree=$1
  mkdir -p "$tree/tests"
  cp -r "$root/rtl" "$root/sim" "$root/tb" "$tree/"
  ln -s "$root/tests/cases" "$tree/tests/cases"
}

# Replace a text once in the hand-over condition of the tree's solver
plant() {
  python3 - "$1/rtl/ccp_solver.sv" "$2" "$3" <<'PY'
import re, sys
path, find, replacement = sys.argv[1:]
lines = open(path).read().split("\n")
pattern = re.compile(r"\s*if \(finish && \(.*\bclamp_seen_q\b.*\)\) begin")
handover = [number for number, line in enumerate(lines) if pattern.match(line)]
if len(handover) != 1:
    sys.exit("select-mutants: %d hand-over conditions with clamp_seen_q in %s" % (len(handover), path))
line = lines[handover[0]]
text = re.compile(r"(?<!\w)%s(?!\w)" % re.escape(find))
if len(text.findall(line)) != 1:
    sys.exit("select-mutants: '%s' is not found exactly once in '%s'" % (find, line.strip()))
lines[handover[0]] = text.sub(lambda match: replacement, line)
print("select-mutants: line %d reads '%s'" % (handover[0] + 1, lines[handover[0]].strip()))
open(path, "w").write("\n".join(lines))
PY
}

# Build and run the bench in a tree; prints BUILD_FAIL, PASS or the failing runs
bench_verdict() {
  local tree=$1 log=$2
  local failing
  env -u BENCH_BUILD -u BENCH_DEFINES bash "$tree/tb/run_bench.sh" < /dev/null > "$log" 2>&1
  if grep -q "bench: FAIL, build" "$log"; then
    echo BUILD_FAIL
    return
  fi
  failing=$(awk '$1 == "bench:" && $3 == "FAIL" { print $2 }' "$log" | paste -s -d ' ')
  if [ -n "$failing" ]; then
    echo "$failing"
  elif grep -q "^bench: PASS" "$log"; then
    echo PASS
  else
    echo NO_VERDICT
  fi
}

# Check that the unmutated copy passes
failed=0
echo "select-mutants: sanity run of the unmutated RTL"
make_tree "$work/original"
verdict=$(bench_verdict "$work/original" "$work/original.log")
if [ "$verdict" = PASS ]; then
  echo "select-mutants: original           PASS (as required)"
else
  echo "select-mutants: original           $verdict (must PASS, see $work/original.log)"
  failed=1
fi

# Plant each mutant and require a failing run
mutants=0
while read -r name change; do
  case "$name" in ''|'#'*) continue ;; esac
  mutants=$((mutants + 1))
  if [[ "$change" != *" => "* ]]; then
    echo "select-mutants: $(printf '%-18s' "$name") NOT PLANTED (no ' => ' in '$change')"
    failed=1
    continue
  fi
  find=${change%% => *}
  replacement=${change#* => }
  tree=$work/$name
  make_tree "$tree"
  if ! plant "$tree" "$find" "$replacement"; then
    echo "select-mutants: $(printf '%-18s' "$name") NOT PLANTED"
    failed=1
    continue
  fi
  if cmp -s "$root/rtl/ccp_solver.sv" "$tree/rtl/ccp_solver.sv"; then
    echo "select-mutants: $(printf '%-18s' "$name") NOT PLANTED (no change)"
    failed=1
    continue
  fi
  verdict=$(bench_verdict "$tree" "$work/$name.log")
  case "$verdict" in
    PASS)
      echo "select-mutants: $(printf '%-18s' "$name") SURVIVED ($find -> $replacement)"
      failed=1 ;;
    BUILD_FAIL|NO_VERDICT)
      echo "select-mutants: $(printf '%-18s' "$name") $verdict (see $work/$name.log)"
      failed=1 ;;
    *)
      echo "select-mutants: $(printf '%-18s' "$name") KILLED by $verdict" ;;
  esac
done < "$list"

# Summarize
if [ $mutants -eq 0 ]; then
  echo "select-mutants: no mutant in $list"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "select-mutants: FAIL"
  exit 1
fi
echo "select-mutants: PASS"
