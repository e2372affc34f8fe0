#!/bin/bash
# equiv.sh LEVEL STAGE [DATABASE]: the netlist of a layout stage against the RTL, or against
# the netlist of another database of the level, such as the frozen layout of an eco.
# SYNTH_STAGES names the synthesis folder that guides the proof against the RTL.
set -euo pipefail
level=$1
stage=$2
reference=${3:-}
project=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$project/build}
work=$(realpath -m "$build/$level/equiv${reference:+_netlist}")
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

rm -rf "$work"
mkdir -p "$work/in"
cd "$project"

# the layout's netlist, and the other database's in a session of its own
write_netlist() {
    cat > "$work/write_$2.tcl" <<TCL
source flow/libraries.tcl
read_db $1
write_verilog $work/in/$2.v
TCL
    LEVEL=$level BUILD_DIR=$build laypnr -exit -no_init -threads "$threads" "$work/write_$2.tcl" > "$work/write_$2.log" 2>&1
}
write_netlist "$build/$level/$stage.odb" layout
if [ -n "$reference" ]; then
    write_netlist "$reference" ref
fi

# slow-corner cells of both flavours, then the macros
lib_files=()
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        lib_files+=("$(ls "$libs"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1)")
    done
done
lib_files+=("$libs/fakeregfile_64x64.lib" "$libs/fakeregfile_128x64.lib")

# register by register against another netlist, scan included, and each slice a box by its view
if [ -n "$reference" ]; then
    if [ "$level" = monza_rb ]; then
        lib_files+=("$(realpath "$build/rb_slice/rb_slice_ss.lib")")
    fi
    {
        echo "input_paths: ['in/ref.v', 'in/layout.v']"
        echo "verilog_design1_top: '$level'"
        echo "verilog_design2_top: '$level'"
        printf "liberty_files: [%s]\n" "$(printf "'%s', " "${lib_files[@]}" | sed 's/, $//')"
        echo "registers: paired"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: 1200"
        echo "report_json: 'report.json'"
        echo "log_file: 'equiv.log'"
    } > "$work/job.yaml"
    cd "$work"
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    grep -h "Verdict" run.log || tail -5 run.log
    exit $status
fi

# the reference, without the scan outputs that only the layout drives; EQUIV_DESIGN names
# another design description, such as a metal change's patched RTL
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${EQUIV_DESIGN:-designs/$level.json}")
boxes=(--blackbox fakeregfile_64x64 --blackbox fakeregfile_128x64)
if [ "$level" = monza_rb ]; then
    boxes+=(--blackbox rb_slice)
fi
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${lib_files[@]}") "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# the same port taken off a copy of the layout's netlist. EQUIV_PAIRS names a file of
# 'INSTANCE REGISTER' lines, such as a metal change's spare flip-flops, each of which the
# copy renames to the register of the RTL that it holds.
python3 - "$work/in/layout.v" "$work/in/net.v" "${EQUIV_PAIRS:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(");")
head = re.sub(r"\n\s*scan_out,", "", head, count=1)
rest = re.sub(r"output (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
if sys.argv[3]:
    for number, line in enumerate(open(sys.argv[3]), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"equiv: {sys.argv[3]} line {number}: not 'INSTANCE REGISTER'")
        instance, register = words
        rest, count = re.subn(r"(?<=\s)" + re.escape(instance) + r"(?=\s*\()", lambda _: "\\" + register + " ", rest)
        if count != 1:
            sys.exit(f"equiv: {count} instances named {instance}, not one")
open(sys.argv[2], "w").write(head + sep + rest)
PY

# a synthesis that gated registers leaves hints that hold its stages too
stages=${SYNTH_STAGES:-$build/$level/synth_stages}
if [ -z "${SYNTH_STAGES:-}" ] && [ -d "$build/$level/synth_hints" ]; then
    stages=$build/$level/synth_hints
fi
cp -r "$stages" "$work/in/stages"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${lib_files[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$/\1: \2/p' "$work/in/stages/hints.lec"
    echo "threads: $threads"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
