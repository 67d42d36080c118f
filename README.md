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

STATUS_TABLE

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | architecture, clocks, modes, test |
| `doc/interface.rst` | ports, stream and index formats, registers, TAP, resets |
| `doc/coding.rst` | prediction and coding rules |
| `doc/physical.rst` | floorplans, budgets and their derivations |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/model.rst` | the reference model and the generated cases |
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
--only lock,design,bench,mutants` at both levels, the flow of `wfc_lane` through
global placement with its checks, `signoff run --early` on both levels, and the
floorplan check.

## Building

`build/` holds every result and is not committed. `make place-lane`,
`make abstract-lane` and `make place-top` run the flow stage by stage; each
stage saves its database and starts again from the stage whose inputs changed.
`THREADS` sets the thread count (default 4).
