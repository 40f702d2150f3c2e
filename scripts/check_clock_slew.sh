#!/bin/bash
# Clock-path slew at every corner and mode

set -u
cd "$(dirname "$0")/.."

# Take the inputs
odb=${CHECK_ODB:-build/flow/results/asap7/hermon_ccp/base/6_final.odb}
parasitics=${CHECK_PARASITICS:-build/signoff/hermon_ccp/parasitics}
limit_sdc=${CHECK_LIMIT_SDC:-constraints/flow.sdc}
modes=${CHECK_MODES:-func shift}
report=${CHECK_REPORT:-build/clock_slew.txt}
jobs=${CHECK_JOBS:-3}
corners="SS TT FF"
declare -A platform_corners=([SS]=WC [TT]=TC [FF]=BC)
if [ -z "${modes// }" ]; then
  echo "check_clock_slew: FAIL no mode given"
  exit 1
fi

# Clear the last run's sessions
work=$(dirname "$report")/$(basename "$report" .txt)_sessions
mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/*.part "$work"/*.tsv "$work"/*.log "$work"/*.rc

# List a corner's libraries from the flow's platform settings
# $1: the platform's name for the corner (WC, TC or BC). The calling make's flags are cleared, since
# they would carry its variables into the platform settings.
corner_libraries() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f - print <<EOF
include flow/config.mk
include \$(PLATFORM_DIR)/config.mk
print: ; @echo \$(${1}_NLDM_LIB_FILES) \$(ADDITIONAL_LIBS)
EOF
}

# Run one corner and mode in its own session
# $1: corner, $2: mode, $3: libraries, $4: parasitics
run_session() {
  local stem=$work/$1_$2
  local start=$SECONDS
  CHECK_CORNER=$1 CHECK_MODE=$2 CHECK_SDC=constraints/$2.sdc CHECK_LIMIT_SDC=$limit_sdc CHECK_LIBS=$3 \
    CHECK_ODB=$odb CHECK_SPEF=$4 CHECK_PART=$stem.part CHECK_PINS=$stem.tsv \
    openroad -no_init -no_splash -threads 1 -exit scripts/check_clock_slew.tcl > "$stem.log" 2>&1
  echo $? > "$stem.rc"
  local lines
  lines=$(grep '^check_clock_slew: ' "$stem.log" | grep -v ': reading \|: timing$')
  printf '%s\ncheck_clock_slew: %s %s: session took %d s\n' "$lines" "$1" "$2" $((SECONDS - start))
}

# Start every session, at most $jobs at once
echo "check_clock_slew: $odb, limit from $limit_sdc, corners $corners, modes $modes"
declare -A spefs
for corner in $corners; do
  spef_variable=CHECK_SPEF_$corner
  spefs[$corner]=${!spef_variable:-$parasitics/$corner.spef}
  if ! libraries=$(corner_libraries "${platform_corners[$corner]}") || [ -z "$libraries" ]; then
    for mode in $modes; do
      echo "check_clock_slew: $corner $mode: FAIL no library list from the platform settings" | tee "$work/${corner}_$mode.log"
    done
    continue
  fi
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "check_clock_slew: $corner $mode: started"
    run_session "$corner" "$mode" "$libraries" "${spefs[$corner]}" &
  done
done
wait

# Gather the report
failed=()
{
  echo "Clock-path slew"
  echo
  echo "Database: $odb"
  echo "Limit: set_max_transition -clock_path in $limit_sdc"
  for corner in $corners; do
    echo "Parasitics $corner: ${spefs[$corner]}"
  done
  echo
  for corner in $corners; do
    for mode in $modes; do
      stem=$work/${corner}_$mode
      if [ ! -s "$stem.part" ]; then
        reason=$(grep -h ': FAIL ' "$stem.log" 2>/dev/null | tail -n 1 | sed 's/^check_clock_slew: [^:]*: //')
        echo "$corner $mode: not read. ${reason:-The session ended without figures.}"
        echo
        failed+=("$corner $mode")
        continue
      fi
      cat "$stem.part"
      if [ "$(cat "$stem.rc")" != 0 ]; then
        failed+=("$corner $mode")
      fi
    done
  done
  if [ ${#failed[@]} -eq 0 ]; then
    echo "PASS"
  else
    echo "FAIL: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
  fi
} > "$report"

# Judge every corner and mode
if [ ${#failed[@]} -ne 0 ]; then
  echo "check_clock_slew: FAIL in $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g'), see $report"
  exit 1
fi
echo "check_clock_slew: PASS at every corner and mode, see $report"
