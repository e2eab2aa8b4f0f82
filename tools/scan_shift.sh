#!/usr/bin/env bash
# Simulator run behind scripts/scan_shift_sim.py: scan_shift.sh NETLIST BENCH LOG
set -euo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 3 ] || { echo "usage: scan_shift.sh NETLIST BENCH LOG"; exit 2; }
netlist="$1"
bench="$2"
log="$3"

THREADS="${SIM_THREADS:-4}"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell"
out=$(dirname "$log")
python3 scripts/cell_models.py "$out/vt_wrappers.v" > /dev/null
MACRO_MODELS="models/xsw_macro_fault_pkg.sv $(ls models/fakeram7_*.sv models/fakeregfile_*.sv)"

poppy sim --threads "$THREADS" --build-threads "$THREADS" --top xsw_scan_shift_tb \
  -nospecify $(ls "$CELLS"/asap7sc7p5t_*_RVT_*.v) "$out/vt_wrappers.v" $MACRO_MODELS \
  "$netlist" "$bench" > "$log" 2>&1 || { tail -5 "$log"; exit 1; }
