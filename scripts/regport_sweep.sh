#!/bin/bash
# Register port sweep across a core reset (Icarus)
set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
SIM_BUILD=${SIM_BUILD:-build/sim}
build=$SIM_BUILD/regport

fail() {
    echo "REGPORT SWEEP FAIL: $*"
    exit 1
}

# inputs
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
sources=""
for module in iqm_regport iqm_sync2 iqm_reset_sync; do
    [ -f "$RTL_DIR/$module.v" ] || fail "no $module.v in $RTL_DIR"
    sources="$sources $RTL_DIR/$module.v"
done
mkdir -p "$build" || fail "cannot make $build"

start=$(date +%s)
if ! iverilog -g2012 -s iqm_regport_tb -o "$build/iqm_regport_tb.vvp" \
        $sources tb/iqm_regport_tb.v > "$build/compile.log" 2>&1; then
    head -20 "$build/compile.log"
    fail "Icarus did not compile the testbench, log in $build/compile.log"
fi

# The clk_reg phases are shared out over four runs, one thread each, to keep
# the sweep near one minute.
shards=4
pids=()
for shard in $(seq 0 $((shards - 1))); do
    timeout 600 vvp -n "$build/iqm_regport_tb.vvp" +shard=$shard +shards=$shards \
        > "$build/shard_$shard.log" 2>&1 &
    pids+=($!)
done

failed=0
for shard in $(seq 0 $((shards - 1))); do
    log=$build/shard_$shard.log
    wait "${pids[$shard]}" || true
    grep -E "^(FAIL|regport_sweep:)" "$log" || true
    last=$(tail -n 1 "$log")
    if [ "$last" != "REGPORT SWEEP PASS" ]; then
        echo "regport_sweep: shard $shard ended with \"$last\", log in $log"
        failed=$((failed + 1))
    fi
done
seconds=$(( $(date +%s) - start ))

# totals
awk '/^regport_sweep: shard/ { cases += $6 }
     /^regport_sweep: failures/ { a += $4; ca += $6; b += $9; cb += $11; c += $14; cc += $16; d += $19; cd += $21 }
     END { printf "regport_sweep: %d cases in %s s, failures a %d of %d captures, b %d of %d reads, c %d of %d handshakes, d %d of %d writes\n", cases, seconds, a, ca, b, cb, c, cc, d, cd }' \
    seconds=$seconds "$build"/shard_*.log

if [ $failed -ne 0 ]; then
    echo "REGPORT SWEEP FAIL: $failed of $shards shards"
    exit 1
fi
echo "REGPORT SWEEP PASS"
