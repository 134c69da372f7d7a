#!/bin/bash
# Four-state reset simulation of the RTL (Icarus)
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RTL_DIR=${RTL_DIR:-rtl}
SIM_BUILD=${SIM_BUILD:-build/sim}
build=$SIM_BUILD/reset
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "RESET SIM FAIL: $*"
    exit 1
}

# inputs
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
[ -f "$cell_models" ] || fail "no clock gate model at $cell_models"
sources=$(ls "$RTL_DIR"/*.v 2>/dev/null)
[ -n "$sources" ] || fail "no RTL in $RTL_DIR"
mkdir -p "$build" || fail "cannot make $build"

# The kit's cell file sets its own timescale, so it goes last to leave the
# RTL files on the testbench's.
start=$(date +%s)
if ! iverilog -g2005 -s iqm_reset_tb -o "$build/iqm_reset_tb.vvp" \
        $sources tb/macros/*.v tb/iqm_reset_tb.v "$cell_models" > "$build/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$build/compile.log" | head -20
    fail "Icarus did not compile the RTL, log in $build/compile.log"
fi

# runs
status=0
summary=""
for first in both core reg; do
    log=$build/first_$first.log
    timeout 600 vvp -n "$build/iqm_reset_tb.vvp" +first=$first > "$log" 2>&1
    grep "^reset_sim:" "$log"
    verdict=$(grep -E "^reset_sim: (PASS|FAIL) first=$first," "$log" | tail -1)
    case "$verdict" in
        "reset_sim: PASS "*)
            summary="$summary ${verdict#reset_sim: };"
            ;;
        "reset_sim: FAIL "*)
            summary="$summary ${verdict#reset_sim: };"
            status=1
            ;;
        *)
            summary="$summary first=$first did not finish;"
            echo "reset_sim: first=$first ended without a verdict, log in $log"
            status=1
            ;;
    esac
done
seconds=$(( $(date +%s) - start ))

if [ $status -ne 0 ]; then
    echo "RESET SIM FAIL:${summary%;} (${seconds} s)"
    exit 1
fi
echo "RESET SIM PASS:${summary%;} (${seconds} s)"
