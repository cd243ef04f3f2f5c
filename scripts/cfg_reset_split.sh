#!/usr/bin/env bash
# Usage: scripts/cfg_reset_split.sh [COMMIT | FOLDER]; the RTL is taken from a commit of this repository or from a
# checkout folder that holds rtl/ (default: this checkout). OUT names the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "cfg_reset_split: $*" >&2
  echo "CFG RESET SPLIT FAIL (not run)"
  exit 2
}

for tool in git yosys sta iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform"
bench=tb/bsm_cfg_reset_tb.sv
[ -s $bench ] || fail "$bench is missing"

# RTL OF THE VERSION
version=${1:-.}
sources=(rtl/lib/bsm_reset_sync.sv rtl/lib/bsm_sync.sv rtl/top/bsm_cfg.sv rtl/top/bsm_top.sv)
if [ -d "$version" ]; then
  name=$(basename "$(cd "$version" && pwd)")
else
  git rev-parse --verify -q "$version^{commit}" >/dev/null || fail "$version is neither a folder nor a commit"
  name=$(git rev-parse --short "$version")
fi
out=${OUT:-build/cfg_reset_split}/$name
rm -rf "$out"
mkdir -p "$out/rtl" "$out/cells"
for file in "${sources[@]}"; do
  if [ -d "$version" ]; then
    [ -s "$version/$file" ] || fail "$version/$file is missing"
    cp "$version/$file" "$out/rtl/"
  else
    git show "$version:$file" >"$out/rtl/$(basename "$file")" 2>/dev/null || fail "$file is missing at $version"
  fi
done
echo "cfg_reset_split: RTL of $version in $out/rtl"

# CUT
# The slave's ctx_ack and core_ready are connected exactly as this version's bsm_top connects them.
instance=$(sed -n '/^ *bsm_cfg u_cfg (/,/);/p' "$out/rtl/bsm_top.sv")
ctx_ack=$(sed -n 's/^ *\.ctx_ack *(\(.*\)),\{0,1\}$/\1/p' <<<"$instance")
core_ready=$(sed -n 's/^ *\.core_ready *(\(.*\)),\{0,1\}$/\1/p' <<<"$instance")
[ -n "$ctx_ack" ] && [ -n "$core_ready" ] || fail "cannot find the ctx_ack and core_ready inputs of u_cfg in bsm_top"
echo "cfg_reset_split: u_cfg takes ctx_ack ($ctx_ack) and core_ready ($core_ready)"
cat >"$out/rtl/bsm_cfg_cut.sv" <<EOF
// Configuration slave with the core and cfg reset synchronizers in front of it.
module bsm_cfg_cut (
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic        ctx_req,
  output logic        ctx_req_write,
  output logic [5:0]  ctx_req_channel,
  output logic [63:0] ctx_valid,
  input  logic        ctx_ack,
  input  logic        core_ready
);

  logic core_rst_async_n;
  logic cfg_rst_async_n;
  logic cfg_rst_sync_n;

  bsm_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_async_n)
  );

  bsm_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_async_n)
  );

  bsm_sync u_cfg_rst_hold (
    .clk (cfg_clk),
    .d   (cfg_rst_async_n),
    .q   (cfg_rst_sync_n)
  );

  bsm_cfg u_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .cfg_rst_async_n (cfg_rst_async_n),
    .core_rst_n      (core_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (4'hF),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (),
    .clk_sel_ack     (1'b0),
    .ctx_req         (ctx_req),
    .ctx_req_write   (ctx_req_write),
    .ctx_req_channel (ctx_req_channel),
    .ctx_req_word0   (),
    .ctx_req_word1   (),
    .ctx_req_clear   (),
    .ctx_valid       (ctx_valid),
    .ctx_ack         ($ctx_ack),
    .ctx_rd_word0    (64'd0),
    .ctx_rd_word1    (64'd0),
    .core_ready      ($core_ready),
    .cnt_zero_tiles  (32'd0),
    .cnt_fill_errors (32'd0),
    .cnt_malformed   (32'd0),
    .cnt_hits        (32'd0),
    .cnt_misses      (32'd0)
  );

endmodule
EOF

# LIBERTY
# Run-time copies of the LVT cells at SS, since ABC reads no compressed Liberty.
libraries=()
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_LVT_SS_nldm_2*.lib*; do
  [ -f "$lib" ] || fail "no Liberty matches $lib"
  copy=$out/cells/$(basename "$lib" .gz)
  case "$lib" in
    *.gz) zcat "$lib" >"$copy" ;;
    *) cp "$lib" "$copy" ;;
  esac
  libraries+=("$copy")
done
[ ${#libraries[@]} -eq 5 ] || fail "found ${#libraries[@]} LVT Liberty files at SS, expected 5"

# SYNTHESIS
# The weak cells and the four-drive flop are left out, so that the cells are those that the flow picks. The
# registers that take the acknowledge or a transfer keep their RTL names, so that the bench can read them.
probes="ctx_req_q bvalid_q commit_pending ctx_valid_q arready_q aw_held w_held ar_held"
keep=""
for probe in $probes; do
  keep+="setattr -set keep 1 w:u_cfg.$probe; "
done
liberty_options=""
for lib in "${libraries[@]}"; do
  liberty_options+=" -liberty $lib"
done
dont_use="-dont_use DFFHQx4* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
timeout 600 yosys -q -l "$out/synth.log" -p "
  read_slang --top bsm_cfg_cut $out/rtl/bsm_reset_sync.sv $out/rtl/bsm_sync.sv $out/rtl/bsm_cfg.sv $out/rtl/bsm_cfg_cut.sv;
  hierarchy -top bsm_cfg_cut;
  proc;
  flatten;
  $keep
  synth -top bsm_cfg_cut;
  dfflibmap -liberty ${libraries[4]} $dont_use;
  abc -D 1778 $liberty_options $dont_use;
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L;
  opt_clean -purge;
  rename -enumerate;
  stat $liberty_options;
  write_verilog -noattr -noexpr $out/bsm_cfg_cut.v" >/dev/null || fail "synthesis failed (see $out/synth.log)"
for probe in $probes; do
  grep -q "u_cfg\.$probe\b" "$out/bsm_cfg_cut.v" || fail "the netlist lost register $probe"
done

# DELAYS
# Cell delays only, at SS. Data inputs get the drive that the constraints give them, and the clocks are ideal
# because the cut has no clock tree. The kit's reset to QN arcs are preset and clear arcs, which OpenSTA writes
# as zero unless they are enabled.
python3 scripts/delay_cells.py "$platform/verilog/stdcell" "$out/cells/asap7_delay_cells.v" >/dev/null ||
  fail "no cell models"
missing=$(grep -hoE '^ *[A-Za-z0-9_]+_ASAP7_75t_L ' "$out/bsm_cfg_cut.v" | sort -u | while read -r cell; do
  grep -q "^module $cell\b" "$out/cells/asap7_delay_cells.v" || echo "$cell"
done)
[ -z "$missing" ] || fail "no model for: $missing"
cat >"$out/write_sdf.tcl" <<EOF
set sta_preset_clear_arcs_enabled 1
foreach lib {${libraries[*]}} {
  read_liberty \$lib
}
read_verilog $out/bsm_cfg_cut.v
link_design bsm_cfg_cut
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {s_axil_* ctx_ack core_ready cfg_rst_n core_rst_n}]
set_load 5.0 [all_outputs]
write_sdf -include_typ -digits 4 -no_timestamp $out/bsm_cfg_cut.sta.sdf
EOF
timeout 300 sta -no_init -no_splash -exit "$out/write_sdf.tcl" >"$out/write_sdf.log" 2>&1 ||
  fail "cannot write the SDF (see $out/write_sdf.log)"
[ -s "$out/bsm_cfg_cut.sta.sdf" ] || fail "sta wrote no SDF (see $out/write_sdf.log)"

# Icarus 13 rejects COND, empty triples and the header's empty typical values, reads values in the unit of the
# cell models and ignores TIMESCALE. Every cell keeps its unconditional IOPATH of each pin pair, else its first
# conditional one, and every triple takes its maximum, the slow end of the corner.
python3 - "$out/bsm_cfg_cut.sta.sdf" "$out/bsm_cfg_cut.sdf" <<'PYEOF' || fail "cannot convert the SDF for Icarus"
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
unit = re.search(r"\(TIMESCALE\s+1\s*(ps|ns)\)", text)
if not unit:
    sys.exit(f"no TIMESCALE of 1 ps or 1 ns in {source}")
scale = 0.001 if unit.group(1) == "ps" else 1.0


def value(triple):
    numbers = [float(item) for item in triple.strip("()").split(":") if item != ""]
    return f"({max(numbers) * scale:.6f})" if numbers else "()"


def cell(block):
    block = re.sub(r"\n\s*\(TIMINGCHECK.*?\n  \)", "", block, flags=re.S)
    paths = {}
    for match in re.finditer(r"(\(COND [^\n]*\n\s*)?\(IOPATH (\S+) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)", block):
        conditional, start, end, rise, fall = match.groups()
        rise, fall = value(rise), value(fall or rise)
        rise, fall = (fall if rise == "()" else rise), (rise if fall == "()" else fall)
        if (start, end) not in paths or (paths[start, end][0] and not conditional):
            paths[start, end] = (conditional, f"(IOPATH {start} {end} {rise} {fall})")
    lines = "\n".join("    " + path for _, path in paths.values())
    return re.sub(r"\(ABSOLUTE\n.*?\n   \)", "(ABSOLUTE\n" + lines + "\n   )", block, count=1, flags=re.S)


header, *cells = re.split(r"\n (?=\(CELL\n)", text)
header = re.sub(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE) [^)]*\)", "", header)
header = re.sub(r"\(TIMESCALE [^)]*\)", "(TIMESCALE 1ns)", header)
output = [header]
for block in cells:
    if "(INSTANCE)" in block:
        block = re.sub(r"\((-?[\d.]*:-?[\d.]*:-?[\d.]*)\)", lambda match: value(match.group(0)), block)
    else:
        block = cell(block)
    output.append(block)
open(target, "w").write("\n ".join(output))
PYEOF

# RUNS
# Icarus applies the IOPATH and INTERCONNECT delays and skips timing checks, so a flop takes the value at its
# D pin at the clock edge and is never metastable.
iverilog -g2012 -gspecify -ginterconnect -o "$out/cfg_reset.vvp" -s bsm_cfg_reset_tb $bench "$out/bsm_cfg_cut.v" \
  "$out/cells/asap7_delay_cells.v" >"$out/iverilog.log" 2>&1 || fail "iverilog failed (see $out/iverilog.log)"
sweeps=("ack -400 100 1" "transfer -1300 100 2")
pids=()
for sweep in "${sweeps[@]}"; do
  read -r test from to step <<<"$sweep"
  timeout 900 vvp -n "$out/cfg_reset.vvp" +sdf="$out/bsm_cfg_cut.sdf" +test=$test +from_ps=$from +to_ps=$to \
    +step_ps=$step >"$out/$test.log" 2>&1 &
  pids+=($!)
done
failed=0
for index in "${!sweeps[@]}"; do
  read -r test _ <<<"${sweeps[$index]}"
  status=0
  wait "${pids[$index]}" || status=$?
  echo "== $test"
  grep -E "^(SPLIT|SUMMARY|ERROR|SDF ERROR)" "$out/$test.log" || true
  if [ $status -ne 0 ] || grep -q "^SDF ERROR" "$out/$test.log" || ! grep -qx "CFG RESET SPLIT PASS" "$out/$test.log"; then
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "CFG RESET SPLIT PASS ($version)"
  exit 0
fi
echo "CFG RESET SPLIT FAIL ($version)"
exit 1
