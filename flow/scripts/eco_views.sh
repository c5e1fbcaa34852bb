#!/usr/bin/env bash
# Timing of a routed database in both modes at both corners, one session each
set -euo pipefail
label=$1 db=$2 spef=$3 folder=$4
mkdir -p "$folder"

pids=()
for view in func:slow func:fast shift:slow shift:fast; do
    mode=${view%%:*}
    corner=${view#*:}
    CORNERS=$corner MODE=$mode SDC_FILE=$CONSTRAINTS_DIR/$mode.sdc INPUT_DB=$db SPEF_FILE=$spef \
        REPORT_FILE=$folder/${label}_${mode}_$corner THREADS=2 \
        openroad -no_init -no_splash -exit -threads 2 "$FLOW_SCRIPTS/eco_timing.tcl" \
        > "$folder/${label}_${mode}_$corner.log" 2>&1 &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
grep -h "ps, hold" "$folder"/${label}_*.log || true
if [ $status -ne 0 ]; then
    echo "timing of $db failed in at least one mode or corner, see $folder/${label}_*.log"
fi
exit $status
