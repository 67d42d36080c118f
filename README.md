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

![wfc_top, final layout of run signoff-05 (make eco-fix-top of commit 2feb4ea on run signoff-04's top), drawn by scripts/layout_image.tcl as make images does](doc/images/wfc_top_final.png)

## Status

The specification, the reference model, the RTL of both levels, the self-checking
testbench, the constraints of every mode and the flow of both levels are done, and
both levels have a GDS. The block is not signed off yet.

The partition `wfc_lane` is signed off: `signoff run signoff/wfc_lane.toml` gives
SIGNOFF PASS with the locked limits, and `signoff run --release` gives SIGNOFF PASS
too, both on the database that a clean-checkout `make signoff` of commit d27d90c
built from synthesis (run signoff-03, `runs/signoff-03.rst`), and before that on
runs lane-13 to lane-15 (figures in `runs/signoff.csv`).

The top `wfc_top` is not signed off. Run signoff-03 (`make signoff THREADS=8` from a
clean clone of d27d90c, 6 hours 25 minutes) built it from synthesis through its ECO, and
its `signoff run` passes lock, placement, size, design, structure, grid, equivalence,
crossings, electrical, corners, macros, power, bench, coverage, gate simulation, IR
drop, exceptions, constrained, clocks, SDC, RTL, levels and goals, and slack on every
endpoint in every mode at SS and FF. Its verdict is SIGNOFF FAIL:

* routing, LVS and parasitics: the ECO's detailed routing left the port `clk` open
  (its wire no longer reaches the pin) and ran the wire of `net3902` over the
  pin-access wires of three `s_axis1` inputs (shorts), at the inner edge of the L,
  where the ports lie off the routing grid; the router reported neither. The slack
  figures rest on an extraction that misses the `clk` net. The ECO's routing now routes
  again the nets of an open port (`flow/common/port_contact.tcl`) or of a short
  (`flow/common/wire_shorts.py`), and the top's pins lie on the routing tracks (run
  signoff-04, below);
* slack, only because the pending row of top-10's slack misses had nothing under it
  (the row is removed);
* DRC, open under its `tool:` row: the rule M4.W.3 is read by the tool without the
  SRAM pins inside the partitions (1,185 markers again; the stand-in
  `scripts/drc_sram_pins.sh` passes);
* open, as listed in `signoff/pending`: the top's mutants, 25 of 30 (bar 26), with
  five survivors that change no port in any reachable state, and the record, since no
  full run of the top passes yet.

The run's summary reads `signoff: 12 passed, 5 failed`: the partition's build and
sign-off, the top's build and its bump feed points, and the gate-level tests passed,
and the top's sign-off, flat timing and the own-check row failed (it also counted two
passing rows printed as `PASS,` among the failures, which `signoff.mk` now reads as
passes).

`make own-checks` on the same run: scan shift through all 33 chains, the TAP (IDCODE,
BYPASS and SCAN_MODE after `trst_n` and after a TMS reset), March C- BIST over the
eleven SRAMs clean and with a fault in each, the four-state reset run, the targets
and the DRC stand-in pass on the final netlists and GDS. Flat timing of both levels
(`scripts/flat_timing.tcl`, signoff's parasitics, which miss the `clk` net) reads a
skew across the hierarchy of 95.4 ps at SS and 71.0 ps at FF in every mode, hold of
+5.6 ps at the least and +6.9 ps across the partition boundaries at FF, and setup of
-6.4 ps in `func` at SS into the output queue (`u_out_buffer/queue_entry0[78]`), so
it fails.

Run signoff-04 (`runs/signoff-04.rst`: `make signoff THREADS=8` of commit 9d111a9 in a
checkout whose `build/` held run signoff-03's results, so not a clean checkout) kept the
partition by its stage digests and signed it off again (SIGNOFF PASS, the same figures),
and built the top again from synthesis with the fixes of that commit: the pins on the
notch's edges centred on their routing tracks (no DRT-0421 warning, 40 before), a check
for shorts between nets before and after the ECO's routing
(`flow/common/wire_shorts.py`, which finds signoff-03's short), and `m_axis_tready`
timed 20 ps later in the flow (`flow/wfc_top/flow.sdc`), the amount by which flat timing
refers the port budgets to a later clock arrival than the top alone. Global routing had
no overflow; the ECO repaired setup to +10.6 ps at its estimate with that budget, and
its detailed routing stopped twice on a pin without an access point (DRT-1231) before
its third start routed. On that routed top every port touches its net's wire and no
two nets' shapes touch, and the router left one M2 spacing marker of `cfg_umax[4]`
against the notch at x = 145.03 um (signoff-03 left two of the same kind). The top's
`signoff run` was stopped before it ended, when the session's time ran out; by then
lock, placement, size, structure, design, grid, equivalence, crossings, macros,
electrical, bench, corners, power, coverage, gate simulation, IR drop, constrained,
clocks, exceptions and SDC had passed, and LVS and parasitics passed every item of
their own (they failed only because their pending rows had nothing left under them;
the rows are removed). Slack passes setup on every endpoint in every mode at SS and FF
and misses hold at FF by 0.3 ps on one endpoint, `scan_in[29]` into the first flop of
its chain (`u_regs/access_low[0]`). Flat timing on its parasitics (`make
own-flat-timing`) reads setup +15.9 ps at SS (signoff-03: -6.4 ps), skew 89.4 ps at SS
and 73.6 ps at FF in every mode, boundary hold +9.4 ps, and hold -5.7 ps at FF in
`func` at that same endpoint, so it fails. Routing, DRC and mutants had not ended.

Each miss stands in `signoff/pending` with its figure and cause. Release 1.0 is not
marked: it needs a clean-checkout `make signoff` whose top has no open, no short and
no routing marker. The hand-off
views of run signoff-03 were built by `make handoff-views` and read back (GDS, LEF,
netlists and the fifteen Liberty files pass; the top's timing read-back fails on the
missing `clk` parasitics); they carry the misses above.

The figures below come from run signoff-04 (commit 9d111a9) or signoff-03 (commit
d27d90c) where the source names it, and otherwise from the earlier runs named: lane-13 to lane-15 and top-10, built
from commit 55e8c4a (top) and 7e583bc (partition), and top-11 (commit 3832a68).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples per cycle, 4.25 GS/s | 4.0 samples per cycle, 4.25 GS/s, no block dropped | bench `workload`, `signoff run --only bench` |
| Setup, `wfc_lane`, routed | no negative slack, every mode, SS and FF, 5% OCV | +86.7 ps (lane-13: +95.3 ps) | runs/signoff-03, full `signoff run` and `--release` |
| Hold, `wfc_lane`, routed | no negative slack, every mode, SS and FF | +5.6 ps | runs/signoff-03, full `signoff run` and `--release` |
| Setup, `wfc_top`, routed | no negative slack | +15.9 ps in `func` and `mbist` at SS (`u_merge/slot[0].block_time[6]`), every net extracted; signoff-03: +7.8 ps with the `clk` net missing | runs/signoff-04, `signoff run` stopped before its end (slack check ended) |
| Hold, `wfc_top`, routed | no negative slack | -0.3 ps at FF in every mode, one endpoint (`scan_in[29]` into `u_regs/access_low[0]` SI) (miss); +8.6 ps at SS | runs/signoff-04, `signoff run` stopped before its end (slack check ended) |
| Partition utilisation | 54% | 53.40% routed | runs/lane-13 |
| Channel between partitions | at most 12 um | 10.82 um | runs/top-10, `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of instances | 19.1% (`wfc_lane`), 10.0% (`wfc_top`), 15.9% over the chip, final databases with filler cells | `make own-targets` (lane-13, top-10) |
| Cells, `wfc_lane` | planned 25,000, at most 1.5 times | 24,100 synthesised (`TAPS` = 6) | runs/lane-14 |
| Cells, `wfc_top` own | planned 30,000, at most 1.5 times | 30,394 synthesised | runs/top-10 |
| Outline | partition at most 9,900 um2, top at most 95,250 um2 | 9,870 um2 and 95,242 um2 | runs/lane-14, top-10 (goals) |
| Coverage | 90% of lines and branches | passes at both levels | `.ci/run` |
| Mutants | 26 of 30 and 14 of 20 | `wfc_lane` passes; `wfc_top` 25 of 30 and 18 of 20 (miss; five survivors that no port shows) | runs/signoff-03, full `signoff run` |
| Clock skew | 100 ps across the hierarchy, every mode | 28.2 ps inside the partition; across the hierarchy (earliest arrival with the early derate to the latest with the late one) 89.4 ps at SS and 73.6 ps at FF in every mode (signoff-03: 95.4 and 71.0 ps without the `clk` net) | runs/signoff-04 (`scripts/flat_timing.tcl`) |
| Static IR drop | 2.0% top, 0.4% partition, 3% at 1.25 times the power | 0.26% in the partition; 1.63% at the top (worst rail); 1.88% of both levels against 2.4% | runs/lane-14, top-10, `make own-targets` |
| Scan | chains within 5% of the mean, stitches at most 25 um, lockup latches between trees | 33 chains: 24 of 599 in the partitions and nine of 580 to 628 at the top, 4.05% from the mean; longest stitch 24.57 um (partition) and 20.09 um (top) | runs/lane-13, top-10 |
| Routing, DRC, LVS | partition M1 to M6, top to M7 | partition: no violation, DRC and LVS pass; top: LVS passes (no open, no short) and every net is extracted in run signoff-04, whose router left one M2 spacing marker of `cfg_umax[4]` against the notch (routing check not ended); signoff-03: the port `clk` open and `net3902` shorted; DRC 1,185 markers of M4.W.3 at the partitions' SRAMs in signoff-03 (tool row, see above) (miss) | runs/signoff-04, signoff-03 |
| Power | | 27.3 mW per partition on the workload (typical corner); 141.6 mW for the whole block | runs/signoff-03 (lane-14 and top-10 the same) |

![wfc_top, static drop on VSS in run top-09 (top-10 reads the same 1.63%)](doc/images/wfc_top_ir_vss.png)

All SRAM timing rests on the kit's typical-only views, so every figure that
involves an SRAM (slack on SRAM paths, power, IR drop) is an estimate.

## RTL freeze

The RTL under `rtl/` was frozen at commit 6034c17 (`NCHAIN` = 33, the partitions'
chains wired to `scan_out[23:0]`). A later change of `rtl/` needs a failing check or
review finding that asks for it, and the levels it touches are built and signed off
again. Two changes of the top followed, neither touching the partition (commit
096cf3e):

* The output queue's next state is decoded for both values of `m_axis_tready`, which
  only selects between the two (the setup report of run top-08: -13.7 ps behind the
  port, through seven levels of logic).
* The lane clock gates stay open for four cycles after the BIST start falls. A run
  stopped part way and started again reported false failures in every disabled lane,
  whose BIST engine kept a read check pending; the bench run `mbist_restart` shows it.

The top's planned size was corrected at the first synthesis from 13,000 to 30,000
cells of its own (the timebase's start-time store and the merge), as the locked
limits now state.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | architecture, clocks, modes, test |
| `doc/interface.rst` | ports, stream and index formats, registers, TAP, resets |
| `doc/coding.rst` | prediction and coding rules |
| `doc/physical.rst` | floorplans, budgets and their derivations |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/model.rst` | the reference model and the generated cases |
| `doc/integration.rst` | notes for chip integration and the hand-off views (`make handoff`) |
| `doc/test.rst` | scan chains, the shift and capture procedure, BIST and TAP use |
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

`.ci/run` calls it. Eight parts run side by side, each on a fixed share of the
machine's 15 cores and each with its own log in `build/ci/`: the model tests and unit
benches (1 core), `signoff run --only lock,design,bench,coverage,mutants` on each level
(4 each), `make ci-place` (6), then the partition's placement and views with the top's
synthesis (4) beside the partition's `signoff run --early` (2), and last the top's
`signoff run --early` (2) and the floorplan check (2). A failed part has its log
printed and stops only the parts that need its results. The run closes with a table of
the parts and fails when any part failed or could not start. A clean clone of commit
236f3d9 passed in 18.6 minutes (1,115 s), one of 947b958 in 17.6 minutes beside a
top build of eight threads, and one of 250312d (the flow of run top-10) in 21.8
minutes (1,311 s) beside a drc run of six threads and the hand-off build, and one of
3832a68 in 24.5 minutes (1,473 s) beside the top's detailed routing at eight threads,
one of 2ddcb19 in 16.8 minutes (1,009 s) beside a top placement of eight threads,
one of d27d90c in 17.7 minutes (1,059 s) beside the partition's build at eight threads,
one of e07bc4a in 18.1 minutes (1,086 s) with nothing beside it, and one of e68302f in
21.1 minutes (1,266 s) beside the top's synthesis, placement, clock tree and global
routing at eight threads (run signoff-04).

`make signoff` rebuilds the partition (`final-lane`, `eco-lane`) and the top
(`final-top`, `eco-top`), each from the stage whose inputs changed, and stops at a
failed stage. The partition's `signoff run` (8 cores, into `build/signoff/`) runs
beside the top's build; once both have ended, the top's `signoff run` runs beside
the gate-level tests (`make own-dft`), and flat timing, the targets and the DRC
stand-in follow it, since they read its parasitics and report. It also writes the
bump feed points again from the top's floorplan and compares them with
`signoff/wfc_top_sources.toml`; a difference fails the run and is mended by
`make bump-sources`. It ends with one table of every verdict, also in
`build/signoff-summary.txt`, and fails unless every row is PASS. It runs outside CI:
run signoff-03 took 6 hours 25 minutes at `THREADS=8` (the partition's build 77
minutes, the top's build 3 hours 44 minutes, of which detailed routing 104 and the
ECO 75, the top's sign-off 70, the own checks after it 15).

## Building

`build/` holds every result and is not committed. The flow runs stage by stage:
`make final-lane` (the partition from synthesis to its final database, GDS, chain
description and views), `make eco-lane` (a slew ECO on the routed partition, then
fill, report and GDS again), `make final-top` (the top, with the partition's views,
to its final database and GDS), `make eco-top` (slew, setup and hold repair on the
routed top, one session a mode, and its routing in sessions of its own), `make eco-fix-top`
(delay buffers before the endpoints whose hold the top's own extraction reads under 12 ps
from a port or 5 ps elsewhere, keep-out strips on the last track along the notch's edges, and
the routing of what changed) and `make bump-sources` (the bump feed points that the top's
signoff configuration includes). Each stage
saves its database and starts again from the stage whose inputs changed in content
(a digest of each stage's inputs is kept beside its first result), and a stage that
starts again cleans every later one. `THREADS` sets the thread count (default 4).
Sign-off runs are `signoff run signoff/wfc_lane.toml` and `signoff run
signoff/wfc_top.toml`, the partition's first, since the top's `levels` check reads
the partition's run. `make own-checks` runs the project's own checks on the final
netlists: scan shift through every chain, gate-level BIST and TAP with a fault in
each SRAM, the four-state reset simulation, flat timing of both levels with
signoff's parasitics, the targets that `signoff` does not measure, and the DRC
stand-in with the SRAM pins drawn (`scripts/drc_sram_pins.sh`). `make chains` writes
the chain descriptions and `make handoff` the hand-off views (`doc/integration.rst`).
