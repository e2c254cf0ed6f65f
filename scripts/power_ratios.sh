#!/usr/bin/env bash
# Standard-cell power at idle and during 4K30 against 8K60 full load, from gate-level activity
# usage: scripts/power_ratios.sh [--reuse-activity] [DATABASE.odb] [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
reuse=0
if [[ ${1:-} == --reuse-activity ]]; then
  reuse=1
  shift
fi
default=$root/build/flow/3_place.odb
[[ -f $root/build/flow/6_final.odb ]] && default=$root/build/flow/6_final.odb
database=$(realpath -m "${1:-$default}")
work=$(realpath -m "${2:-$root/build/power_ratios}")
threads=3
runs=(workload idle rec4k30)
scope=power_activity_tb/bench/dut
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "POWER RATIOS FAIL: $*"
  exit 1
}

for tool in openroad verilator jq awk; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -f $database ]] || fail "$database not found"
mkdir -p "$work"
cd "$root"
echo "database $database"

# Netlist
# The kit has RVT models only, which serve the other thresholds too.
if [[ $reuse -eq 0 ]]; then
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$work/netlist.v" > "$work/write_netlist.tcl"
  openroad -no_init -exit -threads 1 -log "$work/write_netlist.log" "$work/write_netlist.tcl" >/dev/null \
    || fail "openroad could not write the netlist (see $work/write_netlist.log)"
  sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$work/netlist.v" > "$work/netlist_sim.v"
  sha256sum < "$database" > "$work/database.sha256"
fi
sha256sum < "$database" | cmp -s - "$work/database.sha256" || fail "the activity in $work was not simulated on $database"

# Simulation build
# The kit's sequential models are replaced by ours, and nets and cells named with a leading
# underscore must be traced, or most of the netlist goes unannotated.
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
if [[ $reuse -eq 0 ]]; then
  start=$SECONDS
  verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
    --top-module power_activity_tb --Mdir "$work/sim" -j $threads --output-split 20000 --output-split-cfuncs 2000 \
    "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/empty.v tests/cases/power_cell_models.v \
    "${bench_files[@]}" tests/cases/power_activity_tb.sv "$work/netlist_sim.v" > "$work/build.log" 2>&1 \
    || { grep -E '%Error' "$work/build.log" | head -20; fail "the netlist simulation did not build (see $work/build.log)"; }
  echo "build $((SECONDS - start)) s"
fi

# Bench runs, one thread each
if [[ $reuse -eq 0 ]]; then
  for run in "${runs[@]}"; do
    rm -f "$work/$run.saif" "$work/$run.log"
    (
      start=$SECONDS
      "$work/sim/Vpower_activity_tb" +verilator+seed+1 +test=$run +period_ns=0.909 +activity="$work/$run.saif" \
        > "$work/$run.log" 2>&1 || echo "exit code $?" >> "$work/$run.log"
      echo "simulation $run $((SECONDS - start)) s" | tee "$work/$run.time"
    ) &
  done
  wait
fi

# Each run must pass, and its activity must span exactly its own simulated time.
for run in "${runs[@]}"; do
  log=$work/$run.log
  saif=$work/$run.saif
  [[ -f $log ]] || fail "$run: no simulation log"
  last=$(grep -v -E '^- |^exit code|^$' "$log" | tail -n 1)
  [[ $last == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|^exit code|%Error' "$log" \
    || fail "$run: the run did not end in BENCH PASS (see $log)"
  [[ -s $saif ]] || fail "$run: activity file $saif missing"
  finish_ps=$(sed -n -E 's/^- Verilator: \$finish at ([0-9.]+)(fs|ps|ns|us|ms)\b.*/\1 \2/p' "$log" \
    | awk '{print $1 * ($2 == "fs" ? 1e-3 : $2 == "ps" ? 1 : $2 == "ns" ? 1e3 : $2 == "us" ? 1e6 : 1e9)}')
  duration_ps=$(awk '/^\(DURATION /{print $2 + 0; exit}' "$saif")
  timescale=$(awk '/^\(TIMESCALE /{print $2; exit}' "$saif")
  [[ -n $finish_ps && -n $duration_ps && $timescale == "1ps)" ]] || fail "$run: no simulated time in $log or $saif"
  awk -v a="$finish_ps" -v b="$duration_ps" 'BEGIN{exit !(b > 0 && (a - b) / b < 0.01 && (b - a) / b < 0.01)}' \
    || fail "$run: $saif lasts $duration_ps ps but the run ended at $finish_ps ps"
done

# The SAIF reader takes one root instance, so the package scopes that Verilator adds beside it are dropped.
# It also stops on a hyphen in a name, escaped or not. Only the tree's always-on buffers and nets have one,
# and the clock network takes its activity from the clock, so their nets and cells are dropped and counted.
for run in "${runs[@]}"; do
  awk '/^ \(INSTANCE /{skip = ($2 != "power_activity_tb")} !skip{print} /^ \)$/{skip = 0}' "$work/$run.saif" \
    | awk -v list="$work/$run.dropped" '
        drop { if ($0 == closing) drop = 0; next }
        /^ *\(INSTANCE [^ ]*-/ { print $2 > list; closing = sprintf("%*s)", index($0, "(") - 1, ""); drop = 1; next }
        /^ *\([A-Za-z0-9_]+-/ { print substr($1, 2) > list; next }
        { print }' > "$work/$run.dut.saif"
  touch "$work/$run.dropped"
  echo "$run: $(wc -l < "$work/$run.dropped") hyphenated clock nets and cells left out of the activity"
  grep -v -q -E '^(clknet|clock|clkbuf)_' "$work/$run.dropped" && fail "$run: a hyphenated name outside the clock tree"
  grep -q -E '^ *\([A-Za-z0-9_]+-|INSTANCE [^ ]*-' "$work/$run.dut.saif" && fail "$run: a hyphenated name is left in the activity"
done

# Power, one OpenROAD per run
for run in "${runs[@]}"; do
  POWER_DATABASE=$database POWER_SCOPE=$scope POWER_ACTIVITY=$work/$run.dut.saif POWER_REPORT=$work/$run.power \
    RAMIE_ROOT=$root openroad -no_init -exit -threads 1 -log "$work/$run.power.log" scripts/power_ratios.tcl \
    > /dev/null 2>&1 &
done
wait
for run in "${runs[@]}"; do
  [[ -s $work/$run.power.json && -s $work/$run.power.annotation ]] || fail "$run: no power report (see $work/$run.power.log)"
done
grep -h '^POWER parasitics' "$work/workload.power.log"

# Figures
declare -A cell_mw
status=0
printf '%-10s %12s %12s %12s %12s\n' run cells_mw macros_mw total_mw unannotated
for run in "${runs[@]}"; do
  read -r total macro pad < <(jq -r '[.Total.total, .Macro.total, .Pad.total] | @tsv' "$work/$run.power.json")
  read -r annotated unannotated < <(awk '$1 == "unannotated" {u += $2; next} NF == 2 && $2 ~ /^[0-9]+$/ {a += $2} END {print a + 0, u + 0}' \
    "$work/$run.power.annotation")
  cell_mw[$run]=$(awk -v t="$total" -v m="$macro" -v p="$pad" 'BEGIN{printf "%.4f", (t - m - p) * 1e3}')
  share=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN{printf "%.2f", (a + u > 0) ? 100 * u / (a + u) : 100}')
  printf '%-10s %12s %12.4f %12.4f %11s%%\n' "$run" "${cell_mw[$run]}" "$(awk -v m="$macro" 'BEGIN{print m * 1e3}')" \
    "$(awk -v t="$total" 'BEGIN{print t * 1e3}')" "$share"
  if awk -v s="$share" 'BEGIN{exit !(s > 5)}'; then
    echo "FAIL $run: $share% of pins unannotated (list in $work/$run.power.unannotated)"
    status=1
  fi
done

awk -v w="${cell_mw[workload]}" 'BEGIN{exit !(w > 0)}' || fail "workload standard-cell power is not positive"
for limit in idle:15 rec4k30:35; do
  run=${limit%:*}
  percent=$(awk -v p="${cell_mw[$run]}" -v w="${cell_mw[workload]}" 'BEGIN{printf "%.2f", 100 * p / w}')
  if awk -v p="$percent" -v l="${limit#*:}" 'BEGIN{exit !(p <= l)}'; then
    echo "PASS $run at $percent% of full load (limit ${limit#*:}%)"
  else
    echo "FAIL $run at $percent% of full load (limit ${limit#*:}%)"
    status=1
  fi
done

[[ $status -eq 0 ]] || fail "see above"
echo "POWER RATIOS PASS"
