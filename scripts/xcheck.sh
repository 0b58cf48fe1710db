#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob

root="$(cd "${1:-$(dirname "$0")/..}" && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cells_dir="$flow_home/platforms/asap7/verilog/stdcell"
bench=tests/xcheck/cdm_xcheck_tb.sv
cd "$root"

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# SOURCES
files=()
for pattern in rtl/common/cdm_twiddle_pkg.sv 'rtl/common/cdm_[a-s]*.sv' 'rtl/lane/*.sv' \
  'rtl/cancel/*.sv' 'rtl/top/*.sv' 'tb/macros/*.v'; do
  matches=($pattern)
  [ ${#matches[@]} -gt 0 ] && [ -f "${matches[0]}" ] || fail "no file for $pattern"
  files+=("${matches[@]}")
done

# CELL MODELS
# The kit's models are read where they lie. Only a file that defines a cell the
# RTL instantiates is read, because the folder defines some cells twice.
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[RLS]\b' rtl/*/*.sv | sort -u || true)
kit_models=("$cells_dir"/*.v)
[ ${#kit_models[@]} -gt 0 ] || fail "no cell models in $cells_dir"
models=()
for cell in $cells; do
  model=$(grep -lE "^module $cell\b" "${kit_models[@]}" | head -n 1 || true)
  [ -n "$model" ] || fail "no model of $cell in $cells_dir"
  models+=("$model")
done
models=($(printf '%s\n' "${models[@]}" | sort -u | grep . || true))

[ -f "$bench" ] || fail "missing $bench"

# BUILD
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Icarus does not support concurrent assertions, so the RTL's SVA is left out.
echo "xcheck: iverilog on ${#files[@]} sources, ${models[*]} and $bench"
status=0
timeout 50 iverilog -g2012 -gno-assertions -s cdm_xcheck_tb -o "$work/xcheck.vvp" \
  "${files[@]}" "${models[@]}" "$bench" >"$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  cat "$work/compile.log"
  [ "$status" -eq 124 ] && fail "iverilog timed out"
  fail "iverilog failed with status $status"
fi

# Icarus's notes on unsupported but harmless details, counted by kind
sed -E "s/^[^ ]*:[0-9]+: //; s/'[^']*'/NAME/g" "$work/compile.log" | sort | uniq -c \
  | sed 's/^/xcheck: iverilog note: /'

# RUN
status=0
timeout 50 vvp -n "$work/xcheck.vvp" >"$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ "$status" -eq 124 ] && fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | tail -n 1)
[ "$last" = "XCHECK PASS" ] || fail "the simulation did not end in XCHECK PASS"
