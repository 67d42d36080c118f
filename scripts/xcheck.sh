#!/bin/sh
# four-state run of wfc_top, failing on any X at a control output after reset
set -u
cd "$(dirname "$0")/.."

out=build/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out

iverilog -g2005 -s xcheck_tb -o $out/xcheck.vvp tests/ctrl/xcheck_tb.v rtl/*.v \
    sim/fakeram_256x64.v sim/fakeram_256x128.v $cells > $out/compile.log 2>&1 || {
    cat $out/compile.log
    echo "xcheck: compile failed"
    exit 1
}

vvp -n $out/xcheck.vvp > $out/xcheck.log 2>&1
grep -v '\$finish' $out/xcheck.log
grep -q '^XCHECK PASS$' $out/xcheck.log
