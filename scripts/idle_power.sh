#!/usr/bin/env bash
# Usage: scripts/idle_power.sh [TOP_NETLIST [LANE_NETLIST]], each a netlist or an .odb; OUT optional, REBUILD=0 reuses
# the simulation models already in OUT.
set -euo pipefail
cd "$(dirname "$0")/.."

export TOP_NETLIST=${1:-${TOP_NETLIST:-build/flow/bsm_top/6_final.v}}
export LANE_NETLIST=${2:-${LANE_NETLIST:-build/flow/bsm_lane/6_final.v}}
out=${OUT:-build/power/run}
mkdir -p "$out"

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 2
}
command -v sta >/dev/null || fail "sta is not installed"
percent=$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/targets.toml", "rb"))["bsm_top"]["idle_power_pct"])') ||
  fail "signoff/targets.toml gives no idle_power_pct for bsm_top"
limit=$(awk -v percent="$percent" 'BEGIN { printf "%.4f", percent / 100 }')

# SIMULATION MODELS
# Instances get plain names, because the SAIF reader splits flat names at their slashes. Yosys names most
# logic cells _N_, and Verilator traces such scopes only with --trace-underscore.
export PLAIN_NAMES=1
load_bench=(model/bsm_ref_pkg.sv tb/bsm_tb_pkg.sv tb/bsm_search_engine.sv tb/bsm_axi_memory.sv tb/bsm_axil_master.sv
            tb/bsm_port_monitor.sv tb/bsm_tb.sv tb/bsm_load_tb.sv)
idle_bench=(model/bsm_ref_pkg.sv tb/bsm_tb_pkg.sv tb/bsm_axil_master.sv tb/bsm_idle_tb.sv)
build() {
  local name=$1 top=$2
  shift 2
  if [ "${REBUILD:-1}" = 0 ] && [ -x "$out/$name/obj/bench" ]; then
    echo "idle_power: reusing the $name model in $out/$name"
    return
  fi
  scripts/gate_build.sh "$out/$name" "$top" "$@" -- --trace-saif --trace-underscore || fail "no model of the $name run"
}
build load bsm_load_tb "${load_bench[@]}"
build idle bsm_idle_tb "${idle_bench[@]}"

# PARASITICS
# A SPEF beside each netlist is taken as it is. For a database the wires are estimated from the placement.
# Either way the instance names are mapped to the renamed netlists.
parasitics="pin loads only"
spef_args=()
kinds=()
for level in bsm_top bsm_lane; do
  source=$TOP_NETLIST
  [ $level = bsm_lane ] && source=$LANE_NETLIST
  rm -f "$out/$level.spef"
  if [ -f "${source%.*}.spef" ]; then
    cp "${source%.*}.spef" "$out/$level.spef"
    kinds+=("${level#bsm_} extracted")
  elif [ "${source##*.}" = odb ]; then
    DB=$source SPEF=$out/$level.spef timeout 900 openroad -no_init -no_splash -exit scripts/estimate_spef.tcl \
      >"$out/$level.spef.log" 2>&1 || fail "cannot estimate the parasitics of $source"
    kinds+=("${level#bsm_} placement estimate")
  fi
done
if [ ${#kinds[@]} = 2 ]; then
  for level in bsm_top bsm_lane; do
    python3 scripts/plain_names.py --spef "$out/load/netlist/$level.v.names" "$out/$level.spef" "$out/$level.plain.spef" ||
      fail "cannot map the instance names of $out/$level.spef"
  done
  parasitics="${kinds[0]}, ${kinds[1]}"
  spef_args=(TOP_SPEF="$out/bsm_top.plain.spef" LANE_SPEF="$out/bsm_lane.plain.spef")
fi
echo "idle_power: parasitics $parasitics"

# ACTIVITY
# Both runs start from a random state and record a SAIF over their own window only.
run() {
  local name=$1 scope=$2
  shift 2
  local status=0
  timeout "${RUN_TIMEOUT:-3600}" "$out/$name/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 \
    +saif="$out/$name/raw.saif" "$@" >"$out/$name/run.log" 2>&1 || status=$?
  grep -E "^(POWER|IDLE|ERROR|test )" "$out/$name/run.log" | head -20 || true
  [ $status -eq 0 ] || fail "the $name run ended with status $status (124 is the time-out)"
  grep -qx "POWER RUN PASS" "$out/$name/run.log" || fail "the $name run did not pass"
  local start
  start=$(sed -n 's/^POWER window \([0-9.]*\) ns to.*/\1/p' "$out/$name/run.log")
  [ -n "$start" ] || fail "the $name run printed no window"
  python3 scripts/saif_window.py "$out/$name/raw.saif" "$out/$name/window.saif" "$start" || fail "cannot cut the $name SAIF"

  env TOP_NETLIST="$out/$name/netlist/bsm_top.v" LANE_NETLIST="$out/$name/netlist/bsm_lane.v" SAIF="$out/$name/window.saif" \
    SAIF_SCOPE="$scope" REPORT="$out/$name/power.txt" PARASITICS="$parasitics" "${spef_args[@]}" \
    timeout 1800 sta -no_splash -exit scripts/idle_power.tcl \
    >"$out/$name/sta.log" 2>&1 || { tail -5 "$out/$name/sta.log"; fail "power analysis of the $name run failed"; }
  grep -v "^Warning" "$out/$name/sta.log" | grep -E "^idle_power|annotat" || true
}
run load bsm_load_tb/u_bench/dut +test=workload +seed=1 +period_ns=0.8889
run idle bsm_idle_tb/dut

# RESULT
load_watts=$(sed -n 's/^standard_cells_w //p' "$out/load/power.txt")
idle_watts=$(sed -n 's/^standard_cells_w //p' "$out/idle/power.txt")
[ -n "$load_watts" ] && [ -n "$idle_watts" ] || fail "a power report has no standard-cell total"
for name in load idle; do
  echo "== $name ($(head -1 "$out/$name/power.txt"))"
  tail -n +2 "$out/$name/power.txt"
done
ratio=$(awk -v idle="$idle_watts" -v load="$load_watts" 'BEGIN { printf "%.4f", idle / load }')
echo "standard cells: full load $load_watts W, idle $idle_watts W, ratio $ratio (limit $limit)"
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "IDLE POWER PASS"
  exit 0
fi
echo "IDLE POWER FAIL"
exit 1
