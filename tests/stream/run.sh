#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

out=build/stream
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# the kit's cell models carry specify blocks that Icarus only warns about
iverilog -g2012 -o "$out/stream.vvp" -s wfc_stream_tb \
    tests/stream/wfc_stream_tb.v \
    rtl/wfc_reset_sync.v rtl/wfc_clock_gate.v rtl/wfc_sram_256x64.v rtl/wfc_sram_256x128.v \
    rtl/wfc_timebase.v rtl/wfc_merge.v rtl/wfc_out_buffer.v rtl/wfc_index.v \
    sim/fakeram_256x64.v sim/fakeram_256x128.v \
    "$cells" 2> "$out/compile.log" || { cat "$out/compile.log"; echo "FAIL: compile"; exit 1; }

run() {
    name=$1
    shift
    vvp -n "$out/stream.vvp" "$@" > "$out/$name.log" 2>&1
}

# name, expected verdict, and for a failing run the error it must report
check() {
    name=$1
    expect=$2
    reason=$3
    if grep -q '^PASS' "$out/$name.log"; then
        result=PASS
    else
        result=FAIL
    fi
    if [ "$result" = "$expect" ] && { [ -z "$reason" ] || grep -q "ERROR.*$reason" "$out/$name.log"; }; then
        echo "ok    $name ($result as expected)"
    else
        echo "WRONG $name ($result, expected $expect $reason)"
        tail -n 20 "$out/$name.log"
        failed=1
    fi
}

# four simulations at a time
run load    +load +cycles=40000 &
run random1 +seed=1 +cycles=40000 &
run random2 +seed=2 +cycles=40000 +ready=35 +flush=700 &
run noflush +seed=3 +cycles=40000 +ready=85 +flush=0 &
wait
run small1  +small +seed=4 +cycles=40000 &
run small2  +small +seed=5 +cycles=40000 +ready=40 +flush=300 &
run stall   +small +seed=6 +cycles=40000 +stall_index &
run corrupt +load +cycles=20000 +corrupt=3000 &
wait

failed=0
check load    PASS ""
check random1 PASS ""
check random2 PASS ""
check noflush PASS ""
check small1  PASS ""
check small2  PASS ""
check stall   PASS ""
check corrupt FAIL "payload word"

grep -h '^FIGURE' "$out/load.log"
if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
