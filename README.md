# Trencin-WFC

Trencin-WFC is a lossless compressor for the sixteen 14-bit channels of a
digitizer. Four AXI4-Stream sample lanes, each carrying four interleaved channels
at one sample per cycle, are coded by adaptive linear prediction and an adaptive
Golomb coder in blocks of 256 samples. Each lane is coded by the partition
`wfc_lane`, hardened once and placed four times. The top `wfc_top` stamps each
block with its start time, merges the blocks into one 128-bit AXI4-Stream with a
seekable block index, and holds the register port, the IEEE 1149.1 TAP and the
memory BIST. The block is built in ASAP7 at 1.0625 GHz (941 ps), so it takes
4.25 GS/s, with eleven SRAMs.

![wfc_top placed](doc/images/wfc_top_placed.png)

## Status

The specification, the reference model, the RTL of both levels, the self-checking
testbench, the constraints of every mode and the flow through placement are done,
and both levels are placed at 941 ps within their timing targets. The partition
`wfc_lane` has had its first full pass: scan chains, clock tree, routing, GDS and
a full `signoff run` (run lane-11), in which timing, clocks, routing, DRC and LVS
passed and IR drop, gate simulation, electrical and record failed. The top has
no clock tree, chains or routing yet. Nothing is signed off, and RTL freeze is not
declared. The figures below come from commit 4c155aa and the runs named; open
items stand in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples per cycle, 4.25 GS/s | 4.0 samples per cycle, 4.25 GS/s, no block dropped | bench `workload`, `signoff run --only bench` |
| Setup, `wfc_lane`, routed | no negative slack, every mode, SS and FF, 5% OCV | +54.9 ps | runs/lane-11, full `signoff run` |
| Hold, `wfc_lane`, routed | no negative slack, every mode, SS and FF | +3.6 ps | runs/lane-11, full `signoff run` |
| Setup, `wfc_top`, placed | worst slack at least -47 ps at SS with OCV | +5.2 ps (ideal clocks, no extraction) | runs/top-07 |
| Setup and hold, `wfc_top`, routed | no negative slack | not run | |
| Partition utilisation | 54% | 54.07% placed, 56.07% routed (miss) | runs/lane-08, lane-11 |
| Channel between partitions | at most 12 um | 10.8 um | runs/top-07 |
| SLVT share | at most 35% of instances | 21.7% (`wfc_lane`), 14.6% (`wfc_top`), placed | runs/lane-08, top-07 |
| Cells, `wfc_lane` | planned 25,000 | 24,102 synthesised (`TAPS` = 6) | runs/taps |
| Cells, `wfc_top` own | planned 13,000, ceiling 26,000 | 30,190 synthesised, over the ceiling | runs/top-07 |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | `wfc_lane` passes; `wfc_top` 24 of 30 and 18 of 20 | `signoff run --only mutants` |
| Clock skew | 100 ps across the hierarchy | 40.0 ps inside the partition; hierarchy not measured | runs/lane-11 |
| Static IR drop | 2.0% top, 0.4% partition | 1.84% in the partition (miss); top not run | runs/lane-11 |
| Scan | six chains per partition, within 5%, stitches at most 25 um | partition: six chains of 599, longest stitch 18.85 um; top not stitched | runs/lane-11, lane-12 |
| Routing, DRC, LVS | partition M1 to M6, top to M7 | partition: no router violation, DRC and LVS pass; top not routed | runs/lane-11 |
| Power | | 27.4 mW per partition on the workload (typical corner) | runs/lane-11 |

All SRAM timing rests on the kit's typical-only views, so every figure that
involves an SRAM is an estimate.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | architecture, clocks, modes, test |
| `doc/interface.rst` | ports, stream and index formats, registers, TAP, resets |
| `doc/coding.rst` | prediction and coding rules |
| `doc/physical.rst` | floorplans, budgets and their derivations |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/model.rst` | the reference model and the generated cases |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Tools

The project needs the tools of the machine image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the sign-off
command `signoff`. `signoff` is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the model tests, the unit benches, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the flow of `wfc_lane` through
global placement with its checks, `signoff run --early` on both levels, and the
floorplan check. `make own-checks` runs the project's own checks beside
`signoff`: scan shift, gate-level BIST and TAP, flat timing and the targets that
`signoff` does not measure.

## Building

`build/` holds every result and is not committed. `make place-lane`,
`make final-lane`, `make abstract-lane` and `make place-top` run the flow stage by stage; each
stage saves its database and starts again from the stage whose inputs changed.
`THREADS` sets the thread count (default 4).
