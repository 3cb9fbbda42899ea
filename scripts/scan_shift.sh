#!/bin/bash
# Scan shift through every chain of the scan-inserted netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:?usage: scan_shift.sh NETLIST.v|DATABASE.odb [WORK_FOLDER]}
work=${2:-$root/build/checks/scan_shift}
models=${SCAN_MODELS:-$root/models}
cells=$root/build/checks/cells

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

[ -f "$design" ] || fail "no design at $design"
design=$(realpath "$design")
rm -rf "$work"
mkdir -p "$work"
"$root/scripts/cell_models.sh" "$cells" || fail "cell models could not be built"

# Trace
SCAN_DESIGN=$design SCAN_OUT=$work timeout 1800 openroad -exit -no_init -threads 2 \
  "$root/scripts/scan_shift.tcl" >"$work/trace.log" 2>&1
trace=$?
grep -v -E '^\[(WARNING|INFO)|^OpenROAD|^Features|^This program|^Components' "$work/trace.log"
[ -f "$work/scan_shift_ports.vh" ] || fail "the trace did not finish (exit $trace), see $work/trace.log"

# Simulation
netlist=$design
[[ $design == *.odb ]] && netlist=$work/netlist.v
macro_models=()
shopt -s nullglob
if [ -d "$models" ]; then
  macro_models=("$models"/*.v)
fi
iverilog -g2005 -o "$work/sim.vvp" -I "$work" "$root/scripts/scan_shift_tb.v" "$netlist" \
  "$cells/asap7_cells.v" "$cells/asap7_icg.v" "${macro_models[@]}" >"$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "the netlist did not compile"; }
timeout 3600 vvp -n "$work/sim.vvp" $(cat "$work/chains.args") >"$work/sim.log" 2>&1
grep -v '\$finish called' "$work/sim.log"

if [ "$trace" -ne 0 ]; then
  fail "trace"
fi
grep -q '^SIMULATION PASS' "$work/sim.log" || fail "simulation"
echo "SCAN SHIFT PASS"
