#!/bin/bash
set -u

if [ $# -ne 7 ]; then
    echo "usage: $0 NETLIST SPEF SDC_FOLDER ORIGIN VIEWS TOP JOBS"
    echo "ORIGIN names the source of each hand-off SDC, with MODE for the mode"
    exit 2
fi
netlist=$1 spef=$2 sdc_folder=$3 origin=$4 views=$5 top=$6 jobs=$7
logs=$views/logs
mkdir -p "$logs"

# CLOCK ARRIVALS
# One session for each corner, as sign-off times them, at most JOBS at once. The tree's delays are the same in
# every mode, so the arrivals under the functional constraints serve both modes.
pids=()
corners=(SS TT FF)
for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    rm -f "$logs/arrivals_$corner.txt"
    ARRIVAL_CORNER=$corner ARRIVAL_TABLE=$logs/arrivals_$corner.txt ARRIVAL_NETLIST=$netlist ARRIVAL_SPEF=$spef \
        ARRIVAL_SDC=$sdc_folder/func.sdc timeout 1800 openroad -no_init -threads 1 -exit scripts/clock_arrivals.tcl \
        > "$logs/arrivals_$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for index in "${!corners[@]}"; do
    corner=${corners[$index]}
    wait "${pids[$index]}"
    code=$?
    if [ "$code" -ne 0 ] || ! grep -q "^wrote " "$logs/arrivals_$corner.log"; then
        echo "FAIL clock arrivals at $corner (exit $code):"
        grep -E 'Error|error' "$logs/arrivals_$corner.log" | head -5
        status=1
    fi
done
[ "$status" -eq 0 ] || exit 1

# PLAIN CONSTRAINTS
# The slack under the source constraints goes beside them, for the read-back to compare.
for mode in func shift; do
    slack=()
    [ "$mode" = func ] && slack=(--slack "$logs/source_slack_func.txt")
    python3 scripts/handoff_sdc.py --sdc "$sdc_folder/$mode.sdc" \
        --arrivals "$logs/arrivals_SS.txt" "$logs/arrivals_TT.txt" "$logs/arrivals_FF.txt" \
        --origin "${origin//MODE/$mode}" --out "$views/${top}_$mode.sdc" "${slack[@]}" || status=1
done
[ "$status" -eq 0 ] || exit 1
python3 scripts/check_plain_sdc.py "$views/${top}_func.sdc" "$views/${top}_shift.sdc"
