#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/tb/xcheck}
source_root=${XCHECK_SOURCE:-.}
models=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"
rm -f "$out/lps_rtl.v" "$out/lps_xcheck.vvp"

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$source_root") || exit 1

# ELABORATE
# Icarus cannot read the RTL's SystemVerilog, so yosys elaborates it to plain
# Verilog first. The two kit cells stand as black boxes there and are
# simulated from the kit's own models below.
cat > "$out/kit_cells.v" <<'CELLS'
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
CELLS
taskset -c "${XCHECK_CPUS:-0,1}" yosys -q -l "$out/yosys.log" -p "read_verilog -lib $out/kit_cells.v; read_slang $files --top lps; \
  hierarchy -top lps; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/lps_rtl.v" > /dev/null 2>&1
if [ ! -s "$out/lps_rtl.v" ]; then
  tail -20 "$out/yosys.log"
  echo "FAIL xcheck: yosys did not elaborate the RTL"
  exit 1
fi

# COMPILE
# Icarus cannot parse the edge-sensitive path in the SRAM model's specify
# block, so the model is read through a filter that drops the block.
iverilog -g2012 -o "$out/lps_xcheck.vvp" -s lps_xcheck_tb \
  "$out/lps_rtl.v" tb/lps_xcheck_tb.sv \
  <(sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$models/fakeram_256x128.v") \
  "$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1
if [ ! -s "$out/lps_xcheck.vvp" ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "FAIL xcheck: Icarus did not compile"
  exit 1
fi

# RUN
status=0
vvp -n "$out/lps_xcheck.vvp" +reset_cycles=4 > "$out/reset.log" 2>&1
grep "^PASS\|^FAIL\|^unknown" "$out/reset.log" | head -6
grep -q "^PASS" "$out/reset.log" || status=1

# The negative case drives rst_n unknown for a cycle after the reset and
# must fail, which shows that the check sees unknown outputs.
vvp -n "$out/lps_xcheck.vvp" +reset_cycles=4 +unknown_reset > "$out/unknown_reset.log" 2>&1
if grep -q "^FAIL" "$out/unknown_reset.log"; then
  echo "negative case: $(grep '^FAIL' "$out/unknown_reset.log")"
else
  echo "negative case with an unknown rst_n was not caught"
  status=1
fi

if [ $status -eq 0 ]; then echo "PASS xcheck"; else echo "FAIL xcheck"; fi
exit $status
