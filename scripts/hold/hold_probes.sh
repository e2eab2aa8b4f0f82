#!/bin/bash
# Hold probes of one layout's repairing stages, and the hold cells of its ECO stage traced
# usage: LAYOUT="<layout command of tools/tools.mk>" hold_probes.sh CLONE BUILD [STAGE...]
set -e
layout=${LAYOUT:?LAYOUT must hold the layout command, as tools/tools.mk sets it}
clone=$(realpath "$1")
build=$(realpath "$2")
shift 2
stages=${*:-cts global_route detail_route eco}
scripts=$(dirname "$(realpath "$0")")
declare -A input=([cts]=place [global_route]=cts [detail_route]=global_route [eco]=detail_route)
if [ -f "$build/flow/spares.odb" ]; then input[cts]=spares; fi

# Each stage from the flow's own input database, in a folder of its own
for stage in $stages; do
    probe=$build/probe_$stage
    mkdir -p "$probe"
    ln -sf "$build/flow/${input[$stage]}.odb" "$probe/${input[$stage]}.odb"
    (cd "$clone" && FLOW_RESULTS=$probe FLOW_SDC=constraints/func.sdc FLOW_HOOKS=tools/hooks \
        HOLD_STAGE=$stage HOLD_OUT=$probe/tables \
        $layout -log "$probe/$stage.log" "$scripts/hold_probe.tcl" > /dev/null 2>&1)
    grep "^Hold probe" "$probe/$stage.log"
    if cmp -s "$probe/$stage.v" "$build/flow/$stage.v"; then
        echo "$stage: netlist equal to the flow's"
    else
        echo "$stage: netlist differs from the flow's"
    fi
done

(cd "$clone" && FLOW_RESULTS=$build/flow HOLD_STAGE=eco HOLD_OUT=$build/cells \
    $layout -log "$build/cells.log" "$scripts/hold_cells.tcl" > /dev/null 2>&1)
grep "^Hold cells" "$build/cells.log"
