#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
# usage: scripts/fourstate.sh [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/fourstate}")

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in jq iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"
cd "$root"

mapfile -t rtl < <(jq -r '.files[]' design.json)
mapfile -t macros < <(jq -r '.bench.files[] | select(startswith("tb/macros/"))' design.json)
clk_period=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' design.json)
reg_period=$(jq -r '.clocks[] | select(.port == "reg_clk") | .period_ns' design.json)
[[ ${#rtl[@]} -gt 0 && ${#macros[@]} -gt 0 ]] || fail "design.json names no RTL or no macro models"

iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
  -P "fourstate_tb.CLK_PERIOD=$clk_period" -P "fourstate_tb.REG_PERIOD=$reg_period" \
  "${rtl[@]}" "${macros[@]}" tests/cases/fourstate_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$work/compile.log" | head -20; fail "the RTL did not compile"; }

vvp -n "$work/fourstate.vvp" > "$work/simulation.log" 2>&1 || true
grep -v -E '\$finish called' "$work/simulation.log" || true
grep -q '^FOURSTATE PASS' "$work/simulation.log" && ! grep -q -E 'FAIL|ERROR' "$work/simulation.log" \
  || fail "see $work/simulation.log"
