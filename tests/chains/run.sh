#!/bin/sh
# The chain tracer of the scan-shift check (scripts/netlist_chains.py) on two small netlists: a chain whose shift
# path runs through six buffers must be traced with its two flops, and the same chain with one buffer's input
# left open must not be traced at all.
set -u
cd "$(dirname "$0")/../.."
status=0

traced=$(python3 scripts/netlist_chains.py tests/cases/chain_buffered.v) || { echo "chains: FAIL tracer crashed"; exit 1; }
if [ "$traced" = "scan_in[0] scan_out[0] 2 0" ]; then
    echo "chains: PASS buffered chain traced ($traced)"
else
    echo "chains: FAIL buffered chain: expected 'scan_in[0] scan_out[0] 2 0', got '$traced'"
    status=1
fi

traced=$(python3 scripts/netlist_chains.py tests/cases/chain_broken.v) || { echo "chains: FAIL tracer crashed"; exit 1; }
if [ -z "$traced" ]; then
    echo "chains: PASS broken chain not traced"
else
    echo "chains: FAIL broken chain: expected no chain, got '$traced'"
    status=1
fi
exit $status
