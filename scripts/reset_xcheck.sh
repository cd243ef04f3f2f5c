#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset_xcheck: $*" >&2
  echo "XCHECK FAIL (not run)" >&2
  exit 2
}

rtl=${RTL_DIR:-rtl}
out=${XCHECK_OUT:-build/dft/xcheck}

for tool in yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
sources=()
for group in lib lane top; do
  files=("$rtl/$group"/*.sv)
  [ -f "${files[0]}" ] || fail "no RTL in $rtl/$group"
  sources+=("${files[@]}")
done
models=(tests/xcheck/kit_cells.v model/sram/fakeram7_128x64.sv model/sram/fakeram7_256x256.sv)
bench=tests/xcheck/bsm_reset_xcheck_tb.v
for file in "${models[@]}" "$bench"; do
  [ -s "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"

# ELABORATION
# Icarus stops on parts of the RTL (an unpacked-array assignment in
# bsm_grant), so Yosys elaborates it and writes plain Verilog. After proc,
# every register is an always block and all logic is Verilog expressions, so
# the simulation stays four-state. An if on an unknown condition becomes a
# mux, which gives X where the RTL would take the else branch, so this form
# can only be more pessimistic than the RTL.
timeout 300 yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib ${models[0]};
  read_verilog -lib -sv ${models[1]} ${models[2]};
  read_slang --ignore-assertions --top bsm_top ${sources[*]};
  hierarchy -top bsm_top;
  proc;
  bwmuxmap;
  write_verilog -noattr $out/bsm_top_elaborated.v" >/dev/null \
  || fail "Yosys could not elaborate the RTL in $rtl, see $out/elaborate.log"

# BUILD
iverilog -g2012 -o "$out/xcheck.vvp" -s bsm_reset_xcheck_tb "${models[@]}" "$out/bsm_top_elaborated.v" "$bench" \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log" >&2; fail "Icarus could not compile the bench"; }

# RUNS
# Two start phases of the cfg clock divider with all resets released
# together, and one power-up where the domains leave reset one at a time.
runs=(
  "together_phase0 +divider_start=0"
  "together_phase1 +divider_start=1"
  "staggered +divider_start=0 +core_release_ns=64 +cfg_release_ns=300 +fab_release_ns=536"
)
for entry in "${runs[@]}"; do
  read -r name plusargs <<<"$entry"
  status=0
  # shellcheck disable=SC2086
  timeout 600 vvp -n "$out/xcheck.vvp" $plusargs >"$out/$name.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "run $name stopped with status $status, see $out/$name.log"
  grep -qE "^XCHECK (PASS|FAIL)$" "$out/$name.log" || fail "run $name gave no result, see $out/$name.log"
  echo "run $name ($plusargs)"
  grep "^XCHECK" "$out/$name.log"
done | tee "$out/runs.txt"

# RESULT
failed=$(grep -c "^XCHECK FAIL$" "$out/runs.txt" || true)
{
  echo "design bsm_top from $rtl, elaborated by Yosys $(yosys -V | cut -d' ' -f2) (read_slang, proc, bwmuxmap, write_verilog)"
  echo "cells ${models[0]}, SRAM models ${models[1]} ${models[2]}"
  echo "simulator Icarus $(iverilog -V 2>/dev/null | head -1 | cut -d' ' -f4), four-state, bench $bench"
  cat "$out/runs.txt"
} >"$out/report.txt"

if [ "$failed" -ne 0 ]; then
  echo "reset_xcheck: FAIL in $failed of ${#runs[@]} runs, report in $out/report.txt"
  exit 1
fi
echo "reset_xcheck: PASS, report in $out/report.txt"
