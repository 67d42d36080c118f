#!/bin/sh
# memory BIST and TAP simulation of a wfc_top netlist with the partition's netlist in its four places
set -u
cd "$(dirname "$0")/.."

top=${1:-build/wfc_top/synth.v}
lane=${2:-build/wfc_lane/synth.v}
out=build/scripts/gate_bist_tap
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "gate_bist_tap: FAIL $*"
    exit 1
}

for file in "$top" "$lane"; do
    [ -s "$file" ] || fail "no netlist $file"
done
mkdir -p $out

# The kit has Verilog models of its RVT cells only, so LVT and SLVT cells are simulated as their RVT
# twins, which have the same function. The two levels may both hold a module (a wrapper kept by
# hierarchical synthesis), so the partition's copy is renamed.
sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$top" > $out/top.v
sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$lane" > $out/lane.v
grep -ohE '^module +[^ (]+' $out/top.v | awk '{print $2}' | sort > $out/top_modules.txt
grep -ohE '^module +[^ (]+' $out/lane.v | awk '{print $2}' | sort > $out/lane_modules.txt
for name in $(comm -12 $out/top_modules.txt $out/lane_modules.txt | grep -vx wfc_lane); do
    NAME=$name perl -pi -e 's/^(module\s+|\s+)\Q$ENV{NAME}\E(?=[\s(])/$1lane_$ENV{NAME}/' $out/lane.v
done
grep -qE '^module +wfc_lane\b' $out/lane.v || fail "$lane holds no module wfc_lane"

# the kit's dff.v repeats flops of the SEQ file, so only empty.v is taken beside the five cell files
iverilog -g2005 -s wfc_gate_tb -o $out/gate.vvp tests/gate/wfc_gate_tb.v $out/top.v $out/lane.v \
    sim/fakeram_256x64.v sim/fakeram_256x128.v $kit/asap7sc7p5t_*_RVT_*.v $kit/empty.v \
    > $out/compile.log 2>&1 || {
    grep -i error $out/compile.log | head -20
    fail "compile, see $out/compile.log"
}

# a clean run, and one with bit 63 of word 42 of lane 2's u_sram0 (macro 4) stuck at 0, which March C-
# first reads wrong in up (r1, w0), where it expects 1
vvp -n $out/gate.vvp > $out/clean.log 2>&1 &
vvp -n $out/gate.vvp +sram_fault=u_lane2.u_page_buffer.u_sram0:42:63:0 +expect_macro=4 +expect_addr=42 \
    > $out/fault.log 2>&1 &
wait

failed=""
for run in clean fault; do
    grep -E '^(ERROR|MBIST|macro|GATE)' $out/$run.log | sed "s/^/$run: /"
    grep -q '^GATE PASS' $out/$run.log || failed="$failed $run"
done
[ -z "$failed" ] || fail "runs$failed, logs in $out"
echo "gate_bist_tap: PASS on $top with $lane"
