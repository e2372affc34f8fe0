#!/bin/bash
# cone_diff.sh [--rest] WORK LEVEL [SLICE_LIB]: WORK/golden.v against WORK/candidate.v
# register by register with scan_en held low, and the points whose next state differs, one
# a line, into WORK/points.txt. Each listed point comes with a witness, and the list is
# proved whole: with those points cut off both netlists, the rest is equivalent. With
# --rest, WORK/points.txt is given, and only the rest is proved equivalent. With --whole,
# WORK/golden.v and WORK/candidate.v are compared as they stand, and any point that differs
# is listed in WORK/differs.txt. CONE_CLOCK_GATES=as_enables reads a library clock gate as
# the enable of its flip-flops, for a netlist that gates where the other holds.
set -euo pipefail
rest=0
whole=0
if [ "$1" = --rest ]; then
    rest=1
    shift
elif [ "$1" = --whole ]; then
    whole=1
    shift
fi
work=$(realpath "$1")
level=$2
slice_lib=${3:-}
project=$(cd "$(dirname "$0")/.." && pwd)
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

lib_files=()
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        lib_files+=("$(ls "$libs"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1)")
    done
done
lib_files+=("$libs/fakeregfile_64x64.lib" "$libs/fakeregfile_128x64.lib")
if [ -n "$slice_lib" ]; then
    lib_files+=("$(realpath "$slice_lib")")
fi

# SOURCE RUN: the checker on SOURCE/golden.v and SOURCE/candidate.v in the folder RUN,
# which takes its inputs one folder below the one it runs in; its exit code as status
check() {
    local run=$2
    rm -rf "$run"
    mkdir -p "$run/in"
    cp "$1/golden.v" "$1/candidate.v" "$run/in/"
    {
        echo "input_paths: ['in/golden.v', 'in/candidate.v']"
        echo "verilog_design1_top: '$level'"
        echo "verilog_design2_top: '$level'"
        printf "liberty_files: [%s]\n" "$(printf "'%s', " "${lib_files[@]}" | sed 's/, $//')"
        echo "registers: paired"
        echo "clock: ['clk']"
        echo "constants: {scan_en: 0}"
        if [ -n "${CONE_CLOCK_GATES:-}" ]; then
            echo "clock_gates: $CONE_CLOCK_GATES"
        fi
        echo "threads: $threads"
        echo "budget_wall_s: 1800"
        echo "max_reported_differences: 100000"
        echo "report_json: 'report.json'"
        echo "log_file: 'equiv.log'"
    } > "$run/job.yaml"
    status=0
    (cd "$run" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep -h "Verdict" "$run/run.log" || tail -5 "$run/run.log"
}

# Exit 0 proves every point equal, and exit 1 lists points that differ, each with a
# witness. A list can come out short (1,001 of the c1 slice's points where another run of
# the same job gave 1,021, and neither was whole), so the points that differ with the list
# cut off join it, until the rest is proved equal.
list_points() {
    sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$/\1/p' "$1/equiv.log" | sed 's/:data$//'
}
if [ $whole = 1 ]; then
    check "$work" "$work/run"
    list_points "$work/run" | sort -u > "$work/differs.txt"
    case $status in
        0) echo "cone_diff: every point of $work is proved equal"
           exit 0 ;;
        1) echo "cone_diff: $(wc -l < "$work/differs.txt") points differ"
           sed 's/^/cone_diff: differs: /' "$work/differs.txt" | head -20
           exit 1 ;;
        *) echo "cone_diff: no answer for $work (exit $status)"
           exit "$status" ;;
    esac
fi
if [ $rest = 1 ]; then
    python3 "$project/scripts/c1_cone.py" cut "$work" "$work/points.txt"
    check "$work/cut" "$work/cut_run"
    if [ $status != 0 ]; then
        echo "cone_diff: points outside $work/points.txt differ"
        exit 1
    fi
    echo "cone_diff: every point outside the $(wc -l < "$work/points.txt") of the list is proved equal"
    exit 0
fi

check "$work" "$work/run"
case $status in
    0) : > "$work/points.txt"
       echo "cone_diff: no point differs"
       exit 0 ;;
    1) list_points "$work/run" | sort -u > "$work/points.txt" ;;
    *) exit "$status" ;;
esac
for round in $(seq 10); do
    python3 "$project/scripts/c1_cone.py" cut "$work" "$work/points.txt"
    check "$work/cut" "$work/cut_run"
    case $status in
        0) echo "cone_diff: $(wc -l < "$work/points.txt") points differ, and every other point is proved equal"
           exit 0 ;;
        1) echo "cone_diff: round $round, $(list_points "$work/cut_run" | wc -l) more points differ"
           list_points "$work/cut_run" | sort -u - "$work/points.txt" -o "$work/points.txt" ;;
        *) exit "$status" ;;
    esac
done
echo "cone_diff: the points that differ were not all found in ten rounds"
exit 1
