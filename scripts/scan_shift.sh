#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN FAIL (not run)" >&2
  exit 2
}

level=${1:-}
lane_netlist=${LANE_NETLIST:-build/flow/bsm_lane/6_final.v}
top_netlist=${TOP_NETLIST:-build/flow/bsm_top/6_final.v}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
seed=${SEED:-1}
simulator=${SIMULATOR:-verilator}

case "$level" in
  bsm_lane)
    netlists=("$lane_netlist")
    chains=2
    scan_clock=clk
    ;;
  bsm_top)
    netlists=("$top_netlist" "$lane_netlist")
    chains=16
    scan_clock=scan_clk
    ;;
  *)
    fail "usage: [LANE_NETLIST=file] [TOP_NETLIST=file] scripts/scan_shift.sh bsm_lane|bsm_top"
    ;;
esac

case "$simulator" in
  verilator) tools=(yosys verilator python3 timeout) ;;
  icarus) tools=(iverilog vvp python3 timeout) ;;
  *) fail "SIMULATOR must be verilator or icarus, not '$simulator'" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done

out=${SCAN_OUT:-build/dft/scan_$level}
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Verilator gets functional models that Yosys writes from the slow-corner
# Liberty of every threshold flavour. Icarus gets the kit's own behavioural
# models, which are four-state. Clock gates and physical-only cells that a
# set lacks are added by the trace step.
macros=(model/sram/fakeram7_128x64.sv model/sram/fakeram7_256x256.sv)
for file in "${macros[@]}"; do
  [ -s "$file" ] || fail "macro model $file is missing"
done
models=()
for file in "${macros[@]}"; do
  models+=(--models "$file")
done

if [ "$simulator" = verilator ]; then
  liberty=()
  for vt in LVT SLVT RVT; do
    for group in AO OA INVBUF SIMPLE SEQ; do
      files=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
      [ -f "${files[0]}" ] || fail "no $group $vt Liberty in $platform/lib/NLDM"
      liberty+=("${files[@]}")
    done
  done
  commands=""
  for file in "${liberty[@]}"; do
    commands+="read_liberty -ignore_miss_func $file; "
  done
  timeout 300 yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" >/dev/null \
    || fail "Yosys could not write the cell models, see $out/cells.log"
  models+=(--models "$out/cells.v")
  cells=("$out/cells.v" "$out/extra_cells.v")
else
  models+=(--kit-verilog "$platform/verilog/stdcell")
  cells=("$out/kit_cells.v" "$out/extra_cells.v")
fi

# CHAIN TRACE
# The glitch-free mux's two gates lie ahead of the test mux, which puts
# scan_clk in place of their output in scan mode, so their SE is tied low.
trace_status=0
timeout 600 python3 scripts/scan_shift.py --top "$level" --chains "$chains" --scan-clock "$scan_clock" \
  --gate-exempt 'u_clocking/u_clock_mux/*' "${models[@]}" --out "$out" "${netlists[@]}" >"$out/trace.log" 2>&1 \
  || trace_status=$?
cat "$out/trace.log"
[ "$trace_status" -le 1 ] || fail "chain trace could not run"

# BUILD
copies=()
for number in "${!netlists[@]}"; do
  copies+=("$out/netlist_$number.v")
done
sources=("${cells[@]}" "${macros[@]}" "${copies[@]}" scripts/scan_shift.sv "$out/bench.sv")
if [ "$simulator" = verilator ]; then
  timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_bench --x-initial unique --x-assign unique \
    -Mdir "$out/obj" -o sim -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" "${sources[@]}" \
    >"$out/build.log" 2>&1 || fail "Verilator build failed, see $out/build.log"
  run=("$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+"$seed")
  limit=600
  method="Verilator $(verilator --version | cut -d' ' -f2), two-state, zero delay, random start state (seed $seed)"
else
  timeout 600 iverilog -g2012 -s scan_shift_bench -o "$out/sim.vvp" "${sources[@]}" \
    >"$out/build.log" 2>&1 || fail "Icarus build failed, see $out/build.log"
  run=(vvp -n "$out/sim.vvp")
  limit=7200
  method="Icarus $(iverilog -V 2>/dev/null | head -1 | cut -d' ' -f4) with the kit's cell models, four-state, zero delay, unknown start state"
fi

# SHIFT
# Verilator starts every flop from a random value, seeded so that a run
# repeats. Icarus starts them unknown.
sim_status=0
timeout "$limit" "${run[@]}" >"$out/run.log" 2>&1 || sim_status=$?
[ "$sim_status" -eq 0 ] || fail "simulation stopped with status $sim_status, see $out/run.log"
grep "^SCAN" "$out/run.log" || true
grep -qE "^SCAN (PASS|FAIL)$" "$out/run.log" || fail "simulation gave no result, see $out/run.log"

# RESULT
{
  echo "level $level"
  for netlist in "${netlists[@]}"; do
    echo "netlist $netlist $(md5sum <"$netlist" | cut -c1-12) $(date -u -r "$netlist" +%FT%TZ)"
  done
  echo "simulator $method"
  cat "$out/trace.log"
  grep "^SCAN" "$out/run.log"
} >"$out/report.txt"

if [ "$trace_status" -ne 0 ] || ! grep -qx "SCAN PASS" "$out/run.log"; then
  echo "scan_shift: $level FAIL, report in $out/report.txt"
  exit 1
fi
echo "scan_shift: $level PASS, report in $out/report.txt"
