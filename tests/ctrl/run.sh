#!/bin/sh
# control testbench on the whole top
set -u
cd "$(dirname "$0")/../.."

out=build/tests/ctrl
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out

# the stuck build swaps in a 256x64 model with one bad bit
iverilog -g2005 -s ctrl_tb -o $out/clean.vvp tests/ctrl/ctrl_tb.v rtl/*.v \
    sim/fakeram_256x64.v sim/fakeram_256x128.v $cells > $out/clean.compile.log 2>&1 || {
    cat $out/clean.compile.log
    echo "ctrl: compile failed"
    exit 1
}
iverilog -g2005 -s ctrl_tb -o $out/stuck.vvp tests/ctrl/ctrl_tb.v rtl/*.v \
    sim/fakeram_256x64_stuck.v sim/fakeram_256x128.v $cells > $out/stuck.compile.log 2>&1 || {
    cat $out/stuck.compile.log
    echo "ctrl: compile failed"
    exit 1
}

failed=0

run() {
    name=$1
    expect=$2
    shift 2
    vvp -n "$@" > $out/$name.log 2>&1
    if grep -q "^CTRL $expect" $out/$name.log; then
        echo "$name: CTRL $expect as expected"
    else
        grep "^ERROR\|^CTRL" $out/$name.log
        echo "$name: expected CTRL $expect, see $out/$name.log"
        failed=1
    fi
}

run seed1 PASS $out/clean.vvp +seed=1
run seed2 PASS $out/clean.vvp +seed=2
run stuck PASS $out/stuck.vvp +seed=3 +stuck

# a faulty macro under a clean expectation must be caught
run stuck_unexpected FAIL $out/stuck.vvp +seed=4

if [ $failed -ne 0 ]; then
    echo "ctrl: FAIL"
    exit 1
fi
echo "ctrl: PASS"
