#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/lane_tb
mkdir -p "$build"

python3 tests/lane/lane_cases.py

iverilog -g2005 -Wall -Wno-timescale -o "$build/lane_tb.vvp" -s lane_tb \
    tests/lane/lane_tb.v \
    rtl/wfc_lane.v rtl/wfc_lane_input.v rtl/wfc_predictor.v rtl/wfc_coder.v \
    rtl/wfc_packer.v rtl/wfc_page_buffer.v rtl/wfc_lane_bist.v rtl/wfc_sram_256x64.v \
    sim/fakeram_256x64.v

status=0
for run in "waves" "gaps +grant_delay=5" "stop +grant_delay=2" "backpressure +drops=1 +grant_delay=3 +grant_lag=2" "bist"; do
    set -- $run
    name=$1
    shift
    vvp -n "$build/lane_tb.vvp" +case="$name" "$@" > "$build/$name.log" 2>&1 || true
    grep "^LANE" "$build/$name.log" || echo "LANE FAIL $name: no verdict"
    grep -q "^LANE PASS" "$build/$name.log" || status=1
done

if [ $status -ne 0 ]; then
    echo "lane testbench failed, logs in $build"
fi
exit $status
