#!/bin/bash
# Four-state reset check of the control outputs, on the RTL or a netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:?usage: reset_x_check.sh rtl|NETLIST.v [WORK_FOLDER]}
work=${2:-$root/build/checks/reset_x}
models=${RESET_X_MODELS:-$root/models}
top=${RESET_X_TOP:-rme}
cells=$root/build/checks/cells

fail() {
  echo "RESET X CHECK FAIL $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
"$root/scripts/cell_models.sh" "$cells" || fail "cell models could not be built"

shopt -s nullglob
if [ "$design" = rtl ]; then
  sources=("$root"/rtl/*.v)
else
  [ -f "$design" ] || fail "no netlist at $design"
  sources=("$(realpath "$design")")
fi
[ ${#sources[@]} -gt 0 ] || fail "no sources"
libraries=("$cells/asap7_cells.v" "$cells/asap7_icg.v")
[ -d "$models" ] && libraries+=("$models"/*.v)

# Ports
# Yosys reads the memories' Liberty views as black boxes, because it does not
# parse the realtime bookkeeping of their models.
boxes="read_verilog -lib $cells/asap7_cells.v $cells/asap7_icg.v;"
for memory in "$FLOW_HOME"/platforms/asap7/lib/NLDM/fake*.lib; do
  boxes="$boxes read_liberty -lib $memory;"
done
yosys -q -p "$boxes read_verilog ${sources[*]}; hierarchy -top $top; tee -q -o $work/ports.txt portlist" \
  >"$work/ports.log" 2>&1 || { tail -5 "$work/ports.log"; fail "the design did not elaborate"; }
tclsh "$root/scripts/reset_x_check.tcl" "$work/ports.txt" "$work/reset_x_ports.vh" "$top" || fail "no testbench ports"

# Simulation
iverilog -g2005 -o "$work/sim.vvp" -I "$work" -s reset_x_check_tb "$root/scripts/reset_x_check_tb.v" \
  "${sources[@]}" "${libraries[@]}" >"$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "the design did not compile"; }
timeout 3600 vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
grep -v '\$finish called' "$work/sim.log"
grep -q '^SIMULATION PASS' "$work/sim.log" || fail "simulation"
echo "RESET X CHECK PASS"
