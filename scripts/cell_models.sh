#!/bin/bash
# Simulation models of the ASAP7 cells, written to the folder given
set -euo pipefail

out=${1:?usage: cell_models.sh OUTPUT_FOLDER}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
lib=$platform/lib/NLDM
mkdir -p "$out"
[ -s "$out/asap7_cells.v" ] && [ -s "$out/asap7_icg.v" ] && exit 0

# Logic and registers from Liberty
# Yosys leaves out the clock gates, whose function is a statetable.
reads=""
for vt in RVT LVT SLVT; do
  for file in "$lib"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_${vt}_SS_nldm_*.lib.gz "$lib"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [ -f "$file" ] || { echo "cell_models: missing $file" >&2; exit 1; }
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/asap7_cells.body" >"$out/yosys.log" 2>&1
{ echo '`timescale 1ns/1ps'; cat "$out/asap7_cells.body"; } >"$out/asap7_cells.tmp"
rm "$out/asap7_cells.body"
mv "$out/asap7_cells.tmp" "$out/asap7_cells.v"

# Clock gates and cells without logic
{
  echo '`timescale 1ns/1ps'
  for suffix in R L SL; do
    for name in $(grep -h '^MACRO ICG' "$platform"/lef/asap7sc7p5t_28_${suffix}_1x_*.lef | awk '{print $2}'); do
      cat <<EOF
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
    done
    for name in $(grep -h -E '^MACRO (TAPCELL|FILLER|DECAP)' "$platform"/lef/asap7sc7p5t_28_${suffix}_1x_*.lef | awk '{print $2}'); do
      echo "module $name;"
      echo "endmodule"
    done
  done
} >"$out/asap7_icg.tmp"
mv "$out/asap7_icg.tmp" "$out/asap7_icg.v"
