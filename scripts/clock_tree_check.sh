#!/bin/bash
# Insertion delay and skew of clk_core at the slow and fast corners, on the final database
set -u
results=${RESULTS:-build/iqm/results/asap7/iqm/base}
status=0
for corner in slow fast; do
    CORNER=$corner ODB=${ODB:-$results/6_final.odb} SPEF=${SPEF:-$results/6_final.spef} \
        SDC=${SDC:-constraints/func.sdc} INSERTION_PS=${INSERTION_PS:-350} SKEW_PS=${SKEW_PS:-80} \
        FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        timeout 1800 openroad -no_init -exit scripts/clock_tree_check.tcl > build/clock_tree_$corner.log 2>&1
    code=$?
    line=$(grep -E '^(PASS|FAIL) clock_tree' build/clock_tree_$corner.log)
    if [ -z "$line" ]; then
        echo "FAIL clock_tree $corner: no verdict (exit $code), see build/clock_tree_$corner.log"
        status=1
    else
        echo "$line"
        [ $code -eq 0 ] || status=1
    fi
done
exit $status
