#!/usr/bin/env bash
# Simulator runs behind the measurement scripts
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: bench_runs.sh rtl TEST OUT | gate NETLIST TEST OUT | reset_x rtl|NETLIST OUT"
  exit 2
}
[ $# -ge 3 ] || usage
mode="$1"
shift

THREADS="${SIM_THREADS:-4}"
SIM="poppy sim --threads $THREADS --build-threads $THREADS"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell"

DESIGN_FILE="${DESIGN:-design.json}"
json() {
  python3 -c "import json; d = json.load(open('$DESIGN_FILE')); print(' '.join($1))"
}
RTL_FILES=$(json "d['files']")
BENCH_FILES=$(json "d['bench']['files']")
BENCH_TOP=$(json "[d['bench']['top']]")
PERIOD_NS=$(json "[str(d['clocks'][0]['period_ns'])]")
# The fault package must come before the macro models that import it
MACRO_MODELS="models/xsw_macro_fault_pkg.sv $(ls models/fakeram7_*.sv models/fakeregfile_*.sv)"

# Kit cell models, LVT and SLVT as shells around RVT, timing blocks off
cell_library() {
  python3 scripts/cell_models.py "$1/vt_wrappers.v" > /dev/null
  CELL_OPTIONS="-nospecify $(ls "$CELLS"/asap7sc7p5t_*_RVT_*.v) $1/vt_wrappers.v"
}

bench_ok() {
  if grep -qE "BENCH FAIL|error:|Error|failed assertion" "$1"; then
    echo "the bench failed, see $1"
    return 1
  fi
}

case "$mode" in
  rtl)
    [ $# -eq 2 ] || usage
    test_name="$1"
    out="$2"
    mkdir -p "$out"
    cell_library "$out"
    $SIM --top "$BENCH_TOP" $CELL_OPTIONS $MACRO_MODELS $RTL_FILES $BENCH_FILES \
      "+test=$test_name" "+period_ns=$PERIOD_NS" -vcd "$out/$test_name.vcd" \
      > "$out/$test_name.log" 2>&1 || { tail -5 "$out/$test_name.log"; exit 1; }
    bench_ok "$out/$test_name.log"
    grep -qx "BENCH PASS" "$out/$test_name.log" || { echo "no BENCH PASS in $out/$test_name.log"; exit 1; }
    echo "$test_name: $out/$test_name.vcd"
    ;;

  gate)
    [ $# -eq 3 ] || usage
    netlist="$1"
    test_name="$2"
    out="$3"
    test -s "$netlist" || { echo "no netlist $netlist"; exit 1; }
    mkdir -p "$out"
    cell_library "$out"

    # Window of the run, from the RTL
    $SIM --top "$BENCH_TOP" $CELL_OPTIONS $MACRO_MODELS $RTL_FILES $BENCH_FILES \
      "+test=$test_name" "+period_ns=$PERIOD_NS" \
      > "$out/$test_name.rtl.log" 2>&1 || { tail -5 "$out/$test_name.rtl.log"; exit 1; }
    bench_ok "$out/$test_name.rtl.log"
    start_ns=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" {print $3}' "$out/$test_name.rtl.log")
    end_ns=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" {print $3}' "$out/$test_name.rtl.log")
    if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
      echo "no FIGURE window_start_ns and window_end_ns in $out/$test_name.rtl.log"
      exit 1
    fi

    # The run stops at the end of the window, so poppy exits 1 with a timeout status
    set +e
    $SIM --top "$BENCH_TOP" $CELL_OPTIONS $MACRO_MODELS "$netlist" $BENCH_FILES \
      "+test=$test_name" "+period_ns=$PERIOD_NS" \
      --activity "$out/$test_name.saif" --activity-scope "$BENCH_TOP.dut" \
      --activity-from "${start_ns}000" -timeout "${end_ns}000" \
      --status "$out/$test_name.status" --status-ended > "$out/$test_name.log" 2>&1
    set -e
    # The status gives the last event before the stop time
    if ! grep -qE "^timeout [0-9]+$" "$out/$test_name.status"; then
      echo "the gate-level run did not reach the end of its window ($(tr '\n' ' ' < "$out/$test_name.status"))"
      tail -5 "$out/$test_name.log"
      exit 1
    fi
    bench_ok "$out/$test_name.log"
    grep -qx "FIGURE window_start_ns $start_ns" "$out/$test_name.log" \
      || { echo "the gate-level run does not open its window at $start_ns ns as the RTL does"; exit 1; }
    echo "$test_name: activity from $start_ns to $end_ns ns in $out/$test_name.saif"
    ;;

  reset_x)
    [ $# -eq 2 ] || usage
    design="$1"
    out="$2"
    mkdir -p "$out"
    cell_library "$out"
    if [ "$design" = rtl ]; then
      sources="$RTL_FILES"
    else
      test -s "$design" || { echo "no netlist $design"; exit 1; }
      sources="$design"
    fi
    $SIM --top xsw_reset_x_tb $CELL_OPTIONS $MACRO_MODELS $sources \
      tests/reset_x/xsw_reset_x_tb.sv "+period_ns=$PERIOD_NS" ${RESET_X_PLUSARGS:-} > "$out/reset_x.log" 2>&1 \
      || { tail -5 "$out/reset_x.log"; exit 1; }
    echo "$out/reset_x.log"
    ;;

  *)
    usage
    ;;
esac
