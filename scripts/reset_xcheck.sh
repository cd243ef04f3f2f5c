#!/usr/bin/env bash
# Four-state reset check in Icarus: RTL by default, or a netlist given as NETLIST with its cell models as CELLS.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "reset_xcheck: iverilog is not installed" >&2; exit 2; }

if [ -n "${NETLIST:-}" ]; then
  sources=("$NETLIST" ${CELLS:?CELLS must name the cell models of the netlist} model/sram/*.sv)
else
  sources=(tests/xcheck/kit_cells.v rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv model/sram/*.sv)
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s bsm_reset_xcheck_tb "${sources[@]}" tests/xcheck/bsm_reset_xcheck_tb.v \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log" >&2; echo "reset_xcheck: compile failed" >&2; exit 2; }

timeout 600 vvp -n "$out/xcheck.vvp" "$@" >"$out/run.log" 2>&1 || true
grep "^XCHECK" "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
