#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  --  flat timing of the top in every mode and corner
# ============================================================================
# usage: scripts/checks/flat_timing.sh OUTPUT_DIR
#   reads TILE_NETLIST, TOP_NETLIST, TILE_SPEF, TOP_SPEF and the optional
#   settings below from the environment
set -uo pipefail

output=${1:?usage: flat_timing.sh OUTPUT_DIR}
modes=${FLAT_MODES:-func iso shift}
corners=${FLAT_CORNERS:-SS FF}
jobs=${FLAT_JOBS:-3}
threads=${FLAT_THREADS:-1}
time_limit=${FLAT_TIME_LIMIT:-2400}
script=$(dirname "$0")/flat_timing.tcl

fail() {
  echo "FAIL flat_timing: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v sta > /dev/null || fail "no sta on the path"
for setting in TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF; do
  file=${!setting:-}
  [ -n "$file" ] || fail "$setting is not set"
  [ -f "$file" ] || fail "missing $setting $file"
done
for mode in $modes; do
  [ -f "constraints/hiz_top_$mode.sdc" ] || fail "missing constraints/hiz_top_$mode.sdc"
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "FLAT_JOBS is $jobs, at most 4"
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "FLAT_THREADS is $threads, at most 4"

rm -rf "$output"
mkdir -p "$output/netlist"

# Fill and tap cells have no pins and no Liberty view, so the copies that
# sta reads leave out every instance without connections. Any other cell
# that the Liberty lacks still fails the link.
for level in tile top; do
  setting=${level^^}_NETLIST
  grep -Ev '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "${!setting}" > "$output/netlist/hiz_$level.v"
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run() {
  local mode=$1 corner=$2
  local log=$output/${mode}_$corner.log
  local start=$(date +%s)
  env MODE="$mode" CORNER="$corner" REPORT_DIR="$output" \
    SDC_FILE="constraints/hiz_top_$mode.sdc" \
    TILE_NETLIST="$output/netlist/hiz_tile.v" TOP_NETLIST="$output/netlist/hiz_top.v" \
    TILE_SPEF="$TILE_SPEF" TOP_SPEF="$TOP_SPEF" \
    TILE_INSTANCES="${TILE_INSTANCES:-u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}" \
    UNANNOTATED_LIMIT="${UNANNOTATED_LIMIT:-10}" \
    PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" \
    CASE_SCRIPT="${CASE_SCRIPT:-}" \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$output/${mode}_$corner.status"
}

for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$mode" "$corner" &
  done
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Each run is judged by its last line. A run without a verdict stopped on
# a Tcl error or at the time limit.
failed=0
runs=0
summary=$output/summary.rpt
printf "%-6s %-6s %-6s %10s %12s %6s  %s\n" mode corner check "wns ps" violations time verdict > "$summary"
for mode in $modes; do
  for corner in $corners; do
    runs=$((runs + 1))
    log=$output/${mode}_$corner.log
    read -r status seconds < "$output/${mode}_$corner.status"
    verdict=$(sed -e '/^$/d' "$log" | tail -1)
    grep -E "^ERROR" "$log"
    case $verdict in
      PASS*) [ "$status" -eq 0 ] || verdict="FAIL exit $status after PASS" ;;
      FAIL*) ;;
      *)     [ "$status" -eq 124 ] && verdict="FAIL timed out after $time_limit s" \
                                   || verdict="FAIL no verdict, sta stopped with $status (see $log)"
             echo "ERROR flat_timing $mode $corner: ${verdict#FAIL }" ;;
    esac
    case $verdict in PASS*) ;; *) failed=$((failed + 1)) ;; esac

    report=$output/${mode}_${corner}_summary.rpt
    check=- wns=- violations=-
    if grep -q " wns " "$report" 2> /dev/null; then
      check=$(awk '/ wns /{print $1}' "$report")
      wns=$(awk '/ wns /{print $3}' "$report")
      violations=$(awk '/ violations /{print $3 "/" $5}' "$report")
    fi
    printf "%-6s %-6s %-6s %10s %12s %5ss  %s\n" "$mode" "$corner" "$check" "$wns" "$violations" \
      "$seconds" "${verdict%%:*}" >> "$summary"
  done
done
cat "$summary"

if [ $failed -gt 0 ]; then
  fail "$failed of $runs runs failed"
fi
echo "PASS flat_timing: $runs runs, setup at SS and hold at FF met in every mode"
