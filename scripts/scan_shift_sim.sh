#!/bin/bash
# Scan shift simulation of the flow's netlist through every chain (Verilator)
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RESULTS=${RESULTS:-build/iqm/results/asap7/iqm/base}
SCAN_NETLIST=${SCAN_NETLIST:-$RESULTS/6_final.v}
SCAN_CHAINS=${SCAN_CHAINS:-$RESULTS/scan_chains.txt}
SIM_BUILD=${SIM_BUILD:-build/sim}
build=$SIM_BUILD/scan
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "SCAN SIM FAIL: $*"
    exit 1
}

# inputs
for tool in verilator python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$SCAN_NETLIST" ] || fail "no netlist at $SCAN_NETLIST"
[ -f "$SCAN_CHAINS" ] || fail "no chain list at $SCAN_CHAINS"
cell_models=""
for group in AO OA SIMPLE INVBUF; do
    model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$model" ] || fail "no $group cell models in $cells"
    cell_models="$cell_models $model"
done
[ -f "$cells/empty.v" ] || fail "no physical cell models in $cells"
rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"

# The kit has Verilog models for RVT only, and the LVT and SLVT cells have the
# same functions, so every cell is read as its RVT twin.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$SCAN_NETLIST" > "$build/netlist.v" || fail "cannot copy the netlist"

python3 scripts/scan_shift_tb.py --chains "$SCAN_CHAINS" --netlist "$build/netlist.v" \
    --out "$build/iqm_scan_tb.sv" > "$build/generate.log" 2>&1
generated=$?
cat "$build/generate.log"
[ $generated -eq 0 ] || fail "no testbench, $(tail -1 "$build/generate.log" | sed 's/^scan_sim: //')"
lengths=$(sed -n 's/.*lengths //p' "$build/generate.log")
flops=$(awk '/scan flops/ { print $2 }' "$build/generate.log")

# build
# Verilator reads the kit's sequential models, but their UDP flops do not
# update like nonblocking assignments, so data races through several flops of
# a chain in one edge. The project's own models of the scan flops and clock
# gates replace them.
start=$(date +%s)
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --top-module iqm_scan_tb --Mdir "$build/obj" -o Viqm_scan_tb \
    "$build/iqm_scan_tb.sv" "$build/netlist.v" tb/asap7_scan_cells.v tb/macros/*.v \
    $cell_models "$cells/empty.v" > "$build/build.log" 2>&1
built=$?
build_seconds=$(( $(date +%s) - start ))
if [ $built -ne 0 ]; then
    grep -E "%Error" "$build/build.log" | head -10
    fail "Verilator build ended with status $built after ${build_seconds} s, log in $build/build.log"
fi

# run
start=$(date +%s)
timeout 600 "$build/obj/Viqm_scan_tb" > "$build/run.log" 2>&1
ran=$?
run_seconds=$(( $(date +%s) - start ))

# Name the flop of every reported position.
awk -v list="$SCAN_CHAINS" '
    BEGIN {
        while ((getline line < list) > 0) {
            if (line ~ /^#/ || line == "") continue
            split(line, field, " ")
            if (field[1] == "chain") { chain = field[2]; position = 0; continue }
            name[chain, position++] = line
        }
    }
    /^scan_sim: mismatch/ && $5 == "position" { print $0 " " name[$4, $6]; next }
    /^scan_sim:/ { print }
' "$build/run.log"

verdict=$(grep -E "^scan_sim: (PASS|FAIL)" "$build/run.log" | tail -1)
case "$verdict" in
    "scan_sim: PASS "*)
        [ $ran -eq 0 ] || fail "the simulation ended with status $ran after a pass line"
        echo "SCAN SIM PASS: $flops flops in 16 chains (lengths $lengths), ${verdict#scan_sim: PASS }, build ${build_seconds} s, run ${run_seconds} s"
        ;;
    "scan_sim: FAIL "*)
        fail "${verdict#scan_sim: FAIL }, chains of $flops flops (lengths $lengths), log in $build/run.log"
        ;;
    *)
        fail "the simulation ended with status $ran and no verdict, log in $build/run.log"
        ;;
esac
