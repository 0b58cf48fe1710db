#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob

root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
variant="${VARIANT:-base}"
helpers="$root/scripts/scan_shift"

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

usage() {
  echo "usage: scripts/scan_shift.sh [--break sim|trace] [--work DIR] [--seed N] LEVEL [NETLIST...]"
  echo "LEVEL is cdm_lane, cdm_cancel or cdm_top. A netlist that is not given is the level's 6_final.v."
  exit 2
}

# OPTIONS
broken=""
work=""
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --break) broken="${2:-}"; shift 2 ;;
    --work) work="${2:-}"; shift 2 ;;
    --seed) seed="${2:-}"; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
level="$1"
shift
case "$level" in
  cdm_lane|cdm_cancel) modules=("$level") ;;
  cdm_top) modules=(cdm_top cdm_lane cdm_cancel) ;;
  *) usage ;;
esac
case "$broken" in
  ""|sim|trace) ;;
  *) usage ;;
esac
work="$(mkdir -p "${work:-$root/build/scan_shift/$level}" && cd "${work:-$root/build/scan_shift/$level}" && pwd)"

for tool in python3 yosys verilator iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# NETLISTS
# Each module comes from the netlist that defines it, else from its level's
# final netlist. A module without a netlist fails the run.
netlists=()
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
  netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done
for module in "${modules[@]}"; do
  given=0
  for netlist in "${netlists[@]}"; do
    if grep -qE "^[[:space:]]*module[[:space:]]+$module[[:space:](;]" "$netlist"; then
      given=1
    fi
  done
  if [ "$given" -eq 0 ]; then
    final="$root/build/flow/$module/results/asap7/$module/$variant/6_final.v"
    [ -f "$final" ] || fail "no netlist of $module: $final does not exist and none was given"
    netlists+=("$final")
  fi
done

# KIT FILES
liberty=()
for group in SIMPLE AO OA INVBUF SEQ; do
  for flavour in RVT LVT SLVT; do
    files=("$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
    [ ${#files[@]} -eq 1 ] || fail "expected one $group $flavour TT Liberty file, found ${#files[@]}"
    liberty+=("${files[0]}")
  done
done
lefs=("$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef)
[ ${#lefs[@]} -eq 3 ] || fail "expected three cell LEF files, found ${#lefs[@]}"
kit_sequential="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_sequential" ] || fail "missing $kit_sequential"
macro_models=("$root"/tb/macros/*.v)
[ ${#macro_models[@]} -gt 0 ] || fail "no macro models in tb/macros"

start=$SECONDS
echo "scan_shift: $level from ${netlists[*]}"

# TRACE
python3 "$helpers/trace.py" --level "$level" --work "$work" --seed "$seed" ${broken:+--break "$broken"} \
  --liberty "${liberty[@]}" --lef "${lefs[@]}" --macro-models "${macro_models[@]}" \
  --kit-models "$kit_sequential" -- "${netlists[@]}" \
  || fail "the trace failed"
echo "scan_shift: trace done after $((SECONDS - start)) s"

# CELL MODELS
# Every cell comes from its Liberty function, except the clock gates (see
# clock_gate.v) and the cells without signal pins.
yosys_script=""
for file in "${liberty[@]}"; do
  yosys_script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/cells.log" -p "${yosys_script}write_verilog -noattr $work/cells.v" >/dev/null 2>&1 \
  || fail "yosys could not build the cell models, see $work/cells.log"

# The sequential cells against the kit's own behavioural models, which
# exist for the R flavour only and need a four-state simulator.
sed -E 's/^module ([A-Za-z0-9_]+)/module model_\1/' "$work/cells.v" "$work/extra_cells.v" > "$work/cell_check_models.v"
timeout 120 iverilog -g2012 -s cell_check_tb -o "$work/cell_check.vvp" "$work/cell_check_tb.v" \
  "$work/cell_check_models.v" "$helpers/clock_gate.v" "$kit_sequential" > "$work/cell_check.log" 2>&1 \
  || fail "iverilog could not build the cell check, see $work/cell_check.log"
timeout 120 vvp -n "$work/cell_check.vvp" >> "$work/cell_check.log" 2>&1 || fail "the cell check did not run"
grep -E '^cell check:' "$work/cell_check.log" | sed 's/^cell check: /scan_shift: cell check: /' || true
[ "$(grep -v 'finish called' "$work/cell_check.log" | tail -n 1)" = "CELL CHECK PASS" ] \
  || fail "the cell models differ from the kit's, see $work/cell_check.log"

# BUILD
# Verilator, because Icarus needed 90 s for the lane's cone alone. The
# partitions are hierarchical blocks, each converted once. The C++ is compiled
# without optimisation, which halves the build and costs little in a run of a
# few thousand cycles.
rm -rf "$work/obj"
status=0
timeout 900 verilator --binary --timing --hierarchical -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb -I"$work" --Mdir "$work/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/cells.v" "$work/extra_cells.v" "$helpers/clock_gate.v" "${macro_models[@]}" "$work/netlists.v" \
  "$helpers/scan_shift_tb.sv" > "$work/build.log" 2>&1 || status=$?
[ "$status" -eq 124 ] && fail "verilator timed out"
[ "$status" -eq 0 ] || fail "verilator failed with status $status, see $work/build.log"
echo "scan_shift: built after $((SECONDS - start)) s"

# RUN
# Registers and cut pins start from random values, so only what the pattern
# has flushed through is compared.
(cd "$work" && timeout 300 ./obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+"$seed") \
  > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true
[ "$status" -eq 124 ] && fail "the simulation timed out"
[ "$status" -eq 0 ] || fail "the simulation exited with status $status"
last="$(grep -v '^[[:space:]]*$' "$work/run.log" | grep -v '^- ' | tail -n 1)"
[ "$last" = "SCAN SHIFT PASS" ] || fail "the simulation did not end in SCAN SHIFT PASS"
echo "scan_shift: $level passed in $((SECONDS - start)) s"
