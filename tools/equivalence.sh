#!/usr/bin/env bash
set -eu -o pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so EQ_WORK is a real path
# and the netlist, the reference and the synthesis stages lie in in/ below it
work=$EQ_WORK
top=$EQ_TOP
cd "$work"

# reference, without the ports that the netlist lacks
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
removed=()
for port in ${EQ_REMOVE_PORTS:-}; do removed+=(--remove-port "$port"); done
for box in ${EQ_BLACKBOXES:-}; do removed+=(--blackbox "$box"); done
(cd "$EQ_ROOT" && gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" --threads "$EQ_THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQ_FILES) > ref.log 2>&1

# x in the reference (reads past the end of an array) may take any value in the netlist
golden_x=free
if grep -q '^x ' in/ref.findings; then golden_x=dont_care; fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for lib in $EQ_LIBS; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${EQ_CLOCKS// /, }]"
    echo "constants: {${EQ_CONSTANTS}}"
    if [ -n "${EQ_RESET:-}" ]; then
        echo "reset: {${EQ_RESET}}"
        echo "reset_cycles: ${EQ_RESET_CYCLES:-4}"
    fi
    if [ -d in/stages ]; then echo "hints: ['in/stages']"; fi
    # several clocks: the two domains are related, so the clock-gating rule is left off
    if [ "${EQ_CLOCKS// /}" != "$EQ_CLOCKS" ]; then echo "control_rule: off"; fi
    echo "threads: $EQ_THREADS"
    echo "budget_wall_s: $EQ_WALL"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log | tail -1
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
