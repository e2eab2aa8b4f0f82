#!/bin/sh
# Equivalence of a gate netlist with the RTL: tools/equivalence.sh TOP NETLIST STAGES WORK_DIR RTL_FILES...
# STAGES is the stage folder of the synthesis run behind NETLIST, which guides the search.
set -eu
top=$1
netlist=$2
stages=$3
work=$4
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-900}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in/lib"
for vt in LVT SLVT RVT; do
    for lib in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
        case $lib in *DFFHQN*) continue ;; esac
        name=$(basename "$lib" .gz)
        case $lib in *.gz) gzip -dc "$lib" > "$work/in/lib/$name" ;; *) cp "$lib" "$work/in/lib/$name" ;; esac
    done
done
for macro in fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64; do
    cp "$lib_dir/$macro.lib" "$work/in/lib/"
done
libs=$(cd "$work" && ls in/lib/*.lib)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$work/$lib"; done)

gatesyn ref --top "$top" $lib_args --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 2; }
# scan_out comes off both sides, since only the stitched netlist drives it
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text, count=1)
text, found = re.subn(r',\s*scan_out(?=[\s,)])', '', text, count=1)
if not found:
    text = re.sub(r'\(\s*scan_out\s*,\s*', '(', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

care=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then care=dont_care; fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: $care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
