#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

target=${1:-build/dft/cases/rtl_bvalid_no_reset}
rm -rf "$target"
mkdir -p "$target"
cp -r rtl/lib rtl/lane rtl/top "$target"/

# The write response register of the AXI4-Lite slave loses its reset value.
perl -0pi -e 's/(commit_pending <= 1.b0;\n)\s*bvalid_q\s*<= 1.b0;\n/$1/ or die "bvalid_q reset not found\n"' \
  "$target/top/bsm_cfg.sv"
diff -u rtl/top/bsm_cfg.sv "$target/top/bsm_cfg.sv" || true
