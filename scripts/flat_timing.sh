#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
variant=base
modes="func shift"
corners="slow typical fast"
jobs=2
timeout_seconds=3600
no_spef=0
spef_given=0
levels=""
declare -A netlist spef

usage() {
  cat <<EOF
usage: $0 [options] REPORT_DIR
  --variant NAME          flow variant of the final results (default $variant)
  --netlist LEVEL=FILE    netlist of cdm_top, cdm_lane or cdm_cancel (default its 6_final.v)
  --spef LEVEL=FILE       parasitics of a level (default its 6_final.spef)
  --no-spef               read no parasitics; a development run, never a sign-off result
  --modes "LIST"          default "$modes"
  --corners "LIST"        default "$corners"
  --jobs N                sessions at a time, one thread each (default $jobs)
  --timeout SECONDS       limit of one session (default $timeout_seconds)
exit status: 0 met, 1 ran and missed, 2 could not run, 3 ran without parasitics
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --variant|--netlist|--spef|--modes|--corners|--jobs|--timeout) [ $# -ge 2 ] || usage ;;
  esac
  case "$1" in
    --variant) variant="$2"; shift 2 ;;
    --netlist) netlist[${2%%=*}]="${2#*=}"; levels+=" ${2%%=*}"; shift 2 ;;
    --spef) spef[${2%%=*}]="${2#*=}"; levels+=" ${2%%=*}"; spef_given=1; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --modes) modes="$2"; shift 2 ;;
    --corners) corners="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --timeout) timeout_seconds="$2"; shift 2 ;;
    -*) usage ;;
    *) [ -z "${out:-}" ] || usage; out="$1"; shift ;;
  esac
done
[ -n "${out:-}" ] || usage
mkdir -p "$out" && out="$(cd "$out" && pwd)" || exit 2

# Every run leaves a status word (pass, miss, error or development) and a
# summary, so that a caller never reads an old result. A fault of this script
# itself must never read as a timing miss.
rm -f "$out/summary.txt" "$out/status"
for mode in $modes; do
  rm -rf "${out:?}/$mode"
done
trap 'if [ -z "${verdict:-}" ]; then echo error > "$out/status"; exit 2; fi' EXIT
error() {
  echo "flat_timing: $*" | tee -a "$out/summary.txt"
  verdict=error
  echo error > "$out/status"
  exit 2
}

# INPUTS
for tool in sta timeout; do
  command -v "$tool" >/dev/null || error "missing tool $tool"
done
for level in $levels; do
  case "$level" in
    cdm_top|cdm_lane|cdm_cancel) ;;
    *) error "unknown level $level" ;;
  esac
done
[ "$no_spef" -eq 0 ] || [ "$spef_given" -eq 0 ] || error "--spef and --no-spef together"

missing=0
check_file() {
  if [ ! -r "$1" ]; then
    echo "flat_timing: missing $1" | tee -a "$out/summary.txt"
    missing=1
  fi
}
for level in cdm_top cdm_lane cdm_cancel; do
  results="$root/build/flow/$level/results/asap7/$level/$variant"
  netlist[$level]="${netlist[$level]:-$results/6_final.v}"
  check_file "${netlist[$level]}"
  if [ "$no_spef" -eq 0 ]; then
    spef[$level]="${spef[$level]:-$results/6_final.spef}"
    check_file "${spef[$level]}"
  else
    spef[$level]=""
  fi
done
for mode in $modes; do
  check_file "$root/constraints/cdm_top.$mode.sdc"
done
check_file "$root/scripts/flat_timing.tcl"
[ -d "$flow_home/platforms/asap7/lib/NLDM" ] || error "no ASAP7 Liberty under $flow_home"
[ "$missing" -eq 0 ] || error "inputs missing, nothing was timed"

# SESSIONS
# One session a mode and corner, each in its own folder, because a session
# with several corners gives generated clocks and views mixed latencies.
run_session() {
  local mode="$1" corner="$2" folder="$out/$1/$2"
  mkdir -p "$folder"
  local start=$SECONDS status=0
  FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$folder" \
  FLAT_SDC="$root/constraints/cdm_top.$mode.sdc" \
  FLAT_TOP_NETLIST="${netlist[cdm_top]}" FLAT_LANE_NETLIST="${netlist[cdm_lane]}" \
  FLAT_CANCEL_NETLIST="${netlist[cdm_cancel]}" FLAT_TOP_SPEF="${spef[cdm_top]}" \
  FLAT_LANE_SPEF="${spef[cdm_lane]}" FLAT_CANCEL_SPEF="${spef[cdm_cancel]}" \
  PLATFORM_DIR="$flow_home/platforms/asap7" \
    timeout "$timeout_seconds" sta -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
    > "$folder/session.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$folder/exit"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    echo "flat_timing: $mode $corner started"
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# SUMMARY
figure() {
  sed -n "s/^$1 //p" "$2" 2>/dev/null | head -n 1
}

failed=0
missed=0
table="$out/summary.txt"
{
  if [ "$no_spef" -eq 1 ]; then
    echo "NOT A SIGN-OFF RESULT: no parasitics were read (--no-spef), so every wire counts as zero."
    echo
  fi
  echo "Flat timing of cdm_top with cdm_lane (u_lane0 to u_lane3) and cdm_cancel (u_cancel). Slack and TNS in ps."
  echo
  printf '%-6s %-8s %9s %11s %6s %9s %11s %6s %8s %8s  %s\n' mode corner "setup" "setup TNS" count \
    "hold" "hold TNS" count unconstr seconds result
} > "$table"

for mode in $modes; do
  for corner in $corners; do
    folder="$out/$mode/$corner"
    figures="$folder/figures.txt"
    read -r status seconds < "$folder/exit" || { status=255; seconds=0; }
    if [ "$status" -eq 124 ]; then
      result="timed out after ${timeout_seconds} s"
    elif [ "$status" -ne 0 ]; then
      result="failed with status $status, see $mode/$corner/notes.txt and session.log"
    elif [ "$(figure complete "$figures")" != 1 ]; then
      result="ended without figures"
    else
      result=ok
    fi

    if [ "$result" != ok ]; then
      failed=1
      printf '%-6s %-8s %9s %11s %6s %9s %11s %6s %8s %8s  %s\n' "$mode" "$corner" - - - - - - - \
        "$seconds" "$result" >> "$table"
      continue
    fi

    setup=$(figure setup_wns_ps "$figures")
    hold=$(figure hold_wns_ps "$figures")
    unconstrained=$(figure unconstrained_endpoints "$figures")
    warnings=$(figure check_setup_warnings "$figures")
    result=met
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !((s != "none" && s < 0) || (h != "none" && h < 0)) }'; then
      result=missed
    fi
    if [ "$warnings" != 0 ]; then
      result="$result, check_setup not clean"
    fi
    [ "$result" = met ] || missed=1
    printf '%-6s %-8s %9s %11s %6s %9s %11s %6s %8s %8s  %s\n' "$mode" "$corner" "$setup" \
      "$(figure setup_tns_ps "$figures")" "$(figure setup_violations "$figures")" "$hold" \
      "$(figure hold_tns_ps "$figures")" "$(figure hold_violations "$figures")" "$unconstrained" \
      "$seconds" "$result" >> "$table"
  done
done

if [ "$failed" -eq 1 ]; then
  verdict=error
  code=2
elif [ "$no_spef" -eq 1 ]; then
  verdict=development
  code=3
elif [ "$missed" -eq 1 ]; then
  verdict=miss
  code=1
else
  verdict=pass
  code=0
fi
echo "$verdict" > "$out/status"
{
  echo
  echo "Result: $verdict"
} >> "$table"
cat "$table"
exit "$code"
