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

![wfc_top, final layout of run signoff-15 (release 1.3, commit 52771b7), drawn by make images](doc/images/wfc_top_final.png)

## Status

**The block is not signed off.** Release 1.3 (run signoff-15, `make signoff` of commit
52771b7, `runs/signoff-15.rst`) holds the register port repaired for core resets that
meet a request (`doc/design_review.rst`, R16). The partition gives SIGNOFF PASS, also
with `--release`. The top gives SIGNOFF OPEN with only its two pending rows: its
mutants (25 of 30 against a bar of 26) and the DRC deck's 1,025 markers of M4.W.3 at
the partitions' SRAMs, which the deck reads without the SRAMs' pins (a `tool:` row; the
stand-in `scripts/drc_sram_pins.sh` finds none). With `--release` the top fails on those
two rows. Every own check passes, flat timing of both levels included (setup +16.3 ps at SS, hold +4.5 ps at FF, skew across the hierarchy 86.5 ps at SS and 65.6 ps at FF).
`make handoff` on these databases (at ef21a0b) wrote every view and passed every read-back: in `func` and `mbist` at SS and FF the partition's views read every partition pin within 1.3 ps of flat timing, the views for stitched timing within 0.2 ps, and the top's own worst setup and hold within 0.1 ps (`runs/signoff-15.rst`, `doc/integration.rst`). The chain descriptions and the Test chapter's table of chains are those of the final netlists (`make chains`). The last clean-clone CI, of 6f192b1 (release 1.3's hand-off records), passed 8 of 8 parts.

## Releases

A release is the design, constraints and flow of one commit, built and checked by one
`make signoff` run, and is known by that commit and run. No tag marks it. Every release
so far is released not signed off: the partition passes sign-off with the release bars,
and the top fails them only on its two pending rows.

| Version | Commit of design and flow | Run | `wfc_lane` | `wfc_top` |
|---|---|---|---|---|
| 1.0 | b2b2eee | signoff-06 | SIGNOFF PASS, also with `--release` | SIGNOFF OPEN; SIGNOFF FAIL with `--release` on its two pending rows (mutants, DRC) |
| 1.1 | cb8d88a (run from a96e65f, which adds a record) | signoff-07 | SIGNOFF PASS, also with `--release` | the same |
| 1.2 | b9e716e | signoff-11 | SIGNOFF PASS, also with `--release` | the same |
| 1.3 | 52771b7 (`--release` at bf88490, which adds records; `make handoff` and `make chains` at ef21a0b, which mends the hand-off check) | signoff-15 | SIGNOFF PASS, also with `--release` | the same; `make handoff` passed |

Release 1.3 changes the register port (`rtl/wfc_regs.v`): a request that a core reset
ends is repeated only while the host still holds `reg_req`, and no request takes the
acknowledge of another (Interface, Resets). The top was laid out again from synthesis
on the kept partition, with the threshold ECO on the lane clock feeds (`make
eco-clock-top`), which release 1.2 did not have. Against release 1.2: setup at SS
+16.3 ps (+5.5), hold at FF +4.5 ps (+2.5), skew across the hierarchy 86.5 ps at SS (88.2) and 65.6 ps at FF (66.6), top cell area 4,904.6 um2
(4,840.4), power 142.20 mW (141.80). Releases 1.0 to 1.2 and the runs between them are
in `runs/history.md`. No script or patch of an earlier ECO is left outside the build:
every ECO of release 1.3 is a stage of `make signoff`.

## Targets

The figures come from run signoff-15 (release 1.3) where the source names it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples per cycle, 4.25 GS/s | 4.0 samples per cycle, 4.25 GS/s, no block dropped | bench `workload`, `signoff run` (bench) |
| Setup, `wfc_lane`, routed | no negative slack, every mode, SS and FF, 5% OCV | +86.7 ps | signoff-15, `signoff run` and `--release` |
| Hold, `wfc_lane`, routed | no negative slack, every mode, SS and FF | +5.6 ps | signoff-15, `signoff run` and `--release` |
| Setup, `wfc_top`, routed | no negative slack | +16.3 ps in `func` and `mbist` at SS; flat timing of both levels +16.3 ps | signoff-15, `signoff run` and `scripts/flat_timing.tcl` |
| Hold, `wfc_top`, routed | no negative slack | +4.5 ps at FF in every mode; flat timing +4.5 ps in every mode, +17.6 ps across the partition boundaries | signoff-15, `signoff run` and `scripts/flat_timing.tcl` |
| Clock skew | 100 ps across the hierarchy, every mode | 86.5 ps at SS and 65.6 ps at FF in every mode (earliest arrival with the early derate to the latest with the late one) | signoff-15, `scripts/flat_timing.tcl` |
| Partition utilisation | 54% | 53.40% routed | signoff-15, `make own-targets` |
| Channel between partitions | at most 12 um | 10.82 um | signoff-15, `make own-targets` |
| SLVT share | at most 35% of instances | 19.1% (`wfc_lane`), 10.2% (`wfc_top`), 16.0% over the chip, with filler cells | signoff-15, `make own-targets` |
| Cells, `wfc_lane` / `wfc_top` own | planned 25,000 and 30,000, at most 1.5 times | 24,100 and 30,525 synthesised | signoff-15, `signoff run` (size) |
| Outline | partition at most 9,900 um2, top at most 95,250 um2 | 9,870 um2 and 95,242 um2 | signoff-15, `signoff run` (goals) |
| Coverage | 90% of lines and branches | passes at both levels | signoff-15 and `.ci/run` |
| Mutants | 26 of 30 and 14 of 20 | `wfc_lane` passes; `wfc_top` 25 of 30 and 18 of 20 (miss) | signoff-15 (the same five survivors since signoff-03) |
| Static IR drop | 2.0% top, 0.4% partition | 0.26% in the partition, 1.64% at the top | signoff-15 (`ir`) |
| Scan | chains within 5% of the mean, stitches at most 25 um | 33 chains of 580 to 628 flops (4.18% from the mean), 24 of 599 in the partitions and nine at the top; longest stitch 24.57 um | signoff-15, `make own-targets` |
| Routing, DRC, LVS | partition M1 to M6, top to M7 | partition: DRC and LVS pass; top: routing (no marker, open or short) and LVS pass, DRC open (tool row, above) | signoff-15 |
| Power | | 27.4 mW per partition; 142.2 mW for the whole block (workload, typical corner) | signoff-15 |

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
a table of the parts and fails when any part failed or could not start. The last clean clone run, of commit 6f192b1, passed all eight parts in 22.7 minutes (1,364 s) with nothing else running, the longest part the partition's placement (733 s); earlier timings are in `runs/history.md`.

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
Run signoff-15 took 4 hours 39 minutes at `THREADS=12 SIGNOFF_JOBS=12` with the partition's layout kept: the partition's kept stages and its views written again about 42 minutes (beside a CI run), the top's build 2 hours 45 minutes, of which detailed routing 48 and the three ECO stages 97, the top's sign-off 43 minutes and the own checks after it 29. `make handoff` then writes and reads back the hand-off views
(`doc/integration.rst`; 43 minutes at `THREADS=8` on release 1.3's databases), and `signoff run --release signoff/LEVEL.toml` applies the
release bars. `THREADS` sets the thread count (default 4).
