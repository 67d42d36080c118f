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

![wfc_top, final layout of run signoff-11 (release 1.2, commit b9e716e), drawn by make images](doc/images/wfc_top_final.png)

## Status

**The block is not signed off.** The register port of the top was repaired at commit
da45f15 (`doc/design_review.rst`, R16). Run signoff-14 (`runs/signoff-14.rst`), `make
signoff` of commit f077321, laid out the repaired top with a threshold ECO on the lane
clock feeds (`make eco-clock-top`): the partition gives SIGNOFF PASS; the top gives
SIGNOFF OPEN with only its two pending rows (mutants 25 of 30; DRC, a `tool:` row, 1,025
markers of M4.W.3 at the partitions' SRAMs, the stand-in `scripts/drc_sram_pins.sh`
finding none); every own check passes, flat timing of both levels included (setup
+22.0 ps, hold +2.0 ps, skew across the hierarchy 85.3 ps at SS and 74.2 ps at FF).
Without that ECO (run signoff-13) flat timing read 102.7 ps of skew at SS, over the
100 ps target. `make handoff` and `signoff run --release` have not been run on these
databases, so no release 1.3 exists, and the Targets table and the integration notes
below still give release 1.2's figures (run signoff-11, commit b9e716e), of the RTL
before the repair. The last clean-clone CI, of ed5608d, passed 8 of 8 parts.

## Releases

A release is the design, constraints and flow of one commit, built and checked by one
`make signoff` run from a clean clone, and is known by that commit and run. No tag marks
it. Every release so far is released not signed off: the partition passes sign-off with
the release bars, and the top fails them only on its two pending rows.

| Version | Commit of design and flow | Run | `wfc_lane` | `wfc_top` |
|---|---|---|---|---|
| 1.0 | b2b2eee | signoff-06 | SIGNOFF PASS, also with `--release` | SIGNOFF OPEN; SIGNOFF FAIL with `--release` on its two pending rows (mutants, DRC) |
| 1.1 | cb8d88a (run from a96e65f, which adds a record) | signoff-07 | SIGNOFF PASS, also with `--release` | the same |
| 1.2 | b9e716e | signoff-11 | SIGNOFF PASS, also with `--release` | the same |

Release 1.2 changes the top's flow and not its function. The top's flow, sign-off and the
hand-off now read one model of the partition, its rewritten views
(`doc/integration.rst`, One model of the partition), where release 1.1 was built on the
model writer's views. A buffer stands beside every partition pin, so the views' lumped
port loads hold; the clock stage counts each partition from its lane gate's clock input,
each gate fed by buffers of its own; the hold ECO times the clock gates that the test
modes hold open as flat timing does; the ECO's threshold swaps keep their wires, and
each ECO routing ran in one start; the notch-edge pins keep clear of the supply straps'
ends. Against release 1.1: skew across the hierarchy 88.2 ps at SS (94.3) and 66.6 ps
at FF (71.4), hold at FF +2.5 ps at sign-off (+2.7) and +2.5 ps flat (+1.2), setup at SS
+5.5 ps (+11.6), top cell area 4,840.4 um2 (4,759.0), power 141.80 mW (141.47).
`make handoff` on the release's databases passed every read-back, the views the top was built with reading every partition pin within 1.3 ps of flat timing (release 1.1's views read boundary hold up to 22.3 ps better than flat timing). `runs/signoff-11.rst` has the full table, and `runs/history.md` the
accounts of the earlier releases and runs.

## Targets

The figures come from run signoff-11 where the source names it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples per cycle, 4.25 GS/s | 4.0 samples per cycle, 4.25 GS/s, no block dropped | bench `workload`, `signoff run --only bench` |
| Setup, `wfc_lane`, routed | no negative slack, every mode, SS and FF, 5% OCV | +86.7 ps | signoff-11, `signoff run` and `--release` |
| Hold, `wfc_lane`, routed | no negative slack, every mode, SS and FF | +5.6 ps | signoff-11, `signoff run` and `--release` |
| Setup, `wfc_top`, routed | no negative slack | +5.5 ps in `func` and `mbist` at SS; flat timing of both levels +5.5 ps | signoff-11, `signoff run` and `scripts/flat_timing.tcl` |
| Hold, `wfc_top`, routed | no negative slack | +2.5 ps at FF in every mode; flat timing +2.5 ps (`func`) and +3.6 ps (other modes), +17.4 ps across the partition boundaries | signoff-11, `signoff run` and `scripts/flat_timing.tcl` |
| Clock skew | 100 ps across the hierarchy, every mode | 88.2 ps at SS and 66.6 ps at FF in every mode (earliest arrival with the early derate to the latest with the late one) | signoff-11, `scripts/flat_timing.tcl` |
| Partition utilisation | 54% | 53.40% routed | signoff-11, `make own-targets` |
| Channel between partitions | at most 12 um | 10.82 um | signoff-11, `make own-targets` |
| SLVT share | at most 35% of instances | 19.1% (`wfc_lane`), 10.1% (`wfc_top`), 15.9% over the chip, with filler cells | signoff-11, `make own-targets` |
| Cells, `wfc_lane` / `wfc_top` own | planned 25,000 and 30,000, at most 1.5 times | 24,100 and 30,394 synthesised | `signoff run` (size) |
| Outline | partition at most 9,900 um2, top at most 95,250 um2 | 9,870 um2 and 95,242 um2 | `signoff run` (goals) |
| Coverage | 90% of lines and branches | passes at both levels | `.ci/run` |
| Mutants | 26 of 30 and 14 of 20 | `wfc_lane` passes; `wfc_top` 25 of 30 and 18 of 20 (miss) | signoff-11 (the same since signoff-03) |
| Static IR drop | 2.0% top, 0.4% partition | 0.26% in the partition, 1.63% at the top | signoff-11 (`ir`) |
| Scan | chains within 5% of the mean, stitches at most 25 um | 33 chains, 24 of 599 in the partitions and nine at the top | signoff-11, `make own-targets` |
| Routing, DRC, LVS | partition M1 to M6, top to M7 | partition: DRC and LVS pass; top: routing (no marker, open or short) and LVS pass, DRC open (tool row, above) | signoff-11 |
| Power | | 27.3 mW per partition; 141.8 mW for the whole block (workload, typical corner) | signoff-11 |

All SRAM timing rests on the kit's typical-only views, so every figure that involves an
SRAM (slack on SRAM paths, power, IR drop) is an estimate.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | architecture, clocks, modes, test |
| `doc/interface.rst` | ports, stream and index formats, registers, TAP, resets |
| `doc/coding.rst` | prediction and coding rules |
| `doc/physical.rst` | floorplans, budgets and their derivations, clock tree, ECOs |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/model.rst` | the reference model and the generated cases |
| `doc/integration.rst` | notes for chip integration, the partition model and the hand-off views (`make handoff`) |
| `doc/test.rst` | scan chains, the shift and capture procedure, BIST and TAP use |
| `runs/` | the table of flow runs (`runs.csv`), a record of each run that decided something, and the history of this page (`runs/history.md`: earlier status, RTL freeze, CI and sign-off timings) |

## Tools

The project needs the tools of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3.11 and the sign-off command `signoff`. `signoff` is
the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

`.ci/run` calls it. Eight parts run side by side, each on a fixed share of the
machine's 15 cores and each with its own log in `build/ci/`: the model tests and unit
benches, `signoff run --only lock,design,bench,coverage,mutants` on each level, `make
ci-place`, the partition's placement and views with the top's synthesis, the
partition's and the top's `signoff run --early`, and the floorplan check. A failed part
has its log printed and stops only the parts that need its results; the run closes with
a table of the parts and fails when any part failed or could not start. The last clean clone run, of commit 3831ee7 (the repaired register port and its records), passed all eight parts, the longest in 14.5 minutes (869 s) beside the top's ECO routing at twelve threads; the run of fdaf981 took 5.5 minutes (331 s) beside the partition's build; earlier timings are in `runs/history.md`.

## Building

`build/` holds every result and is not committed (a link to a folder elsewhere serves).
`make signoff THREADS=12 SIGNOFF_JOBS=12` builds both levels and signs them off: the
partition (`make final-lane`, then `make eco-lane`, a slew ECO on the routed partition),
the top (`make final-top` with the partition's views, `make eco-top`, a repair of the
routed top in `func` on its own extraction, and `make eco-fix-top`, delay buffers where
the new extraction reads hold under 8 ps from a port or 2 ps elsewhere in any mode,
and `make eco-clock-top`, SLVT twins for the cells that clock one partition alone),
each from the stage whose inputs changed in content; then the partition's `signoff run`
beside the top's build, the top's `signoff run` beside the gate-level tests, and the own
checks (scan shift through every chain, gate-level BIST and TAP with a fault in each
SRAM, the four-state reset run, flat timing of both levels, the targets that `signoff`
does not measure, and the DRC stand-in with the SRAM pins drawn). It ends with one
table of every verdict (`build/signoff-summary.txt`) and fails unless every row is
PASS; `SIGNOFF_FLAGS=--record` writes both sign-offs' figures to `runs/signoff.csv`.
Run signoff-11 took 1 hour 40 minutes at `THREADS=12 SIGNOFF_JOBS=12`. `make handoff` then writes and reads back the hand-off views
(`doc/integration.rst`), and `signoff run --release signoff/LEVEL.toml` applies the
release bars. `THREADS` sets the thread count (default 4).
