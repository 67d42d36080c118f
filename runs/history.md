# History of the front page

The accounts that the README carried up to release 1.1 and the commits after it, kept
here as they stood (the README now gives only the current release and the latest CI
figure). Each names the run that made its figures.

## Status at release 1.1 and after it (runs signoff-07 to signoff-10)

A release is the design, constraints and flow of one commit, built and checked by
one `make signoff` run from a clean clone, and is known by that commit and run in the
table below. No tag marks it. Both releases are released not signed off: the partition
passes sign-off with the release bars, and the top fails them only on its two pending
rows, its mutants (25 of 30 against a bar of 26) and the DRC deck's 1,185 markers at the
partitions' SRAMs, which the deck reads without the SRAMs' pins (a `tool:` row).

| Version | Commit of design and flow | Run | `wfc_lane` | `wfc_top` |
|---|---|---|---|---|
| 1.0 | b2b2eee | signoff-06 | SIGNOFF PASS, also with `--release` | SIGNOFF OPEN, and SIGNOFF FAIL with `--release` on its two pending rows (mutants, DRC) |
| 1.1 | cb8d88a (run from a96e65f, which adds a record) | signoff-07 | SIGNOFF PASS, also with `--release` | SIGNOFF OPEN, and SIGNOFF FAIL with `--release` on its two pending rows (mutants, DRC) |

Release 1.1 changes the top's flow and not its function. The floorplan keeps the last
routing track along the notch's inner edges free, so the main detailed routing ends
with no marker (after 19 passes; release 1.0 left two after 24). The ECO times its repair
on the routed top's own extraction, which equals sign-off's net for net, with margins
of 15 ps for setup and 2 ps for hold in place of 10 and 15 ps on the global-route
estimate, so it puts in no hold buffer where release 1.0's put in 1,700, and each ECO
routing runs once (release 1.0's needed three starts). The top's cell area fell from
4,932.6 to 4,759.0 um2, power from 141.51 to 141.47 mW, and the slack that release 1.0
kept over zero went with the buffers (hold +2.7 ps at FF in every mode, setup +11.6 ps
at SS). `runs/signoff-07.rst` has the table of both releases, and `doc/physical.rst`
(Routed top) the extraction's comparison with sign-off's and the margins.

The figures of this README come from run signoff-07 (`runs/signoff-07.rst`), a
`make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` of commit a96e65f in a
clean clone with an empty `build/`, which built both levels from synthesis, ECO stages
included, and ran both sign-offs and the own checks in 1 hour 25 minutes (02:35 to
04:01). The commits after a96e65f rewrite the partition's timing views and their
read-backs (below), escape bus pins in the hold ECO's plan, and change `doc/`, `runs/`,
`signoff/pending` (a DRC retry) and the README. Runs signoff-08 and signoff-09
(`runs/signoff-09.rst`) built the top with the rewritten views: signoff-09 gave the same
sign-off verdicts as release 1.1 (top setup +28.8 ps, hold +3.2 ps) but failed flat
timing's own checks (skew 103.7 ps over 100 at SS, hold -1.0 ps in `shift` and `capture`
at FF), and its `eco-top` routing needed a second start. Neither is a release. Since
commit 04ff250 the top's flow reads the model writer's own views again, byte for byte
those of release 1.1, while sign-off's reading of the top and the hand-off take the
rewritten ones. Run signoff-10 (`runs/signoff-10.rst`, a clean clone of 6a8257a whose
build kept signoff-09's partition placement by digest) rebuilt release 1.1's top pass for
pass: each ECO routing in one start, the top SIGNOFF OPEN on mutants and drc alone (hold
+0.6 ps at FF with the rewritten views in sign-off's reading), the own checks all PASS.

The partition `wfc_lane` is signed off: its `signoff run` in that run gave SIGNOFF PASS
with the locked limits (28 checks passed, its figures recorded), and `signoff run
--release` on the same database gave SIGNOFF PASS (29 checks), as in runs signoff-03
and signoff-06.

The top `wfc_top` is not signed off. In run signoff-07:

* the top's `signoff run` gave SIGNOFF OPEN with 27 checks passed (lock, placement,
  size, structure, design, grid, equivalence, bench, parasitics, electrical, slack,
  corners, crossings, macros, gate simulation, coverage, power, constrained, clocks,
  exceptions, SDC, LVS, routing, RTL, IR drop, levels and goals), its figures written to
  `runs/signoff.csv` (record), and only mutants and DRC open under their pending rows;
  slack passes every endpoint in every mode (setup +11.6 ps at SS, hold +2.7 ps at FF),
  routing has no marker, open or short, and IR drop is 1.63% on VSS and 1.05% on VDD;
  `signoff run --release` gave SIGNOFF FAIL with 28 checks passed (record 18 of 18) and
  only mutants and DRC failed, as in release 1.0;
* the own checks pass: the chain descriptions, scan shift through all 33 chains, the
  TAP, March C- BIST clean and with a fault in each of the eleven SRAMs, the four-state
  reset run, flat timing of both levels in every mode at SS and FF (setup +11.6 ps,
  hold +1.2 ps, skew across the hierarchy 94.3 ps at SS and 71.4 ps at FF, hold across
  the partition boundaries +1.2 ps at FF), the targets that `signoff` does not measure,
  and the DRC stand-in with the SRAM pins drawn;
* `make signoff` summed up `signoff: 17 passed, 1 failed`, the one failed row being the
  top's `signoff run`, since only SIGNOFF PASS counts.

`make handoff` of the release commit wrote every view and passed every read-back but
two: with the model writer's views of the partition, the top read hold across the
partition boundary at SS 21.9 ps (`func`) and 22.3 ps (`mbist`) better than flat timing,
over the 20 ps that the read-back then allowed, and 14.0 ps better at FF. The views are
rewritten since commit e805eb6 (`doc/integration.rst`, Partition timing views): every
arc of the partition's views lies within 0.8 ps of its netlist, and the read-back now
allows 2 ps at each partition pin. Since runs views-01 and views-02 (`runs/`) the views
model the clock pin as the top's lane clock gate drives it and give each input the
kit's capacitance range for each edge, and the hand-off adds views for stitched timing:
`wfc_lane_CORNER_stitched.lib`, which count each arc from the first cell inside the
port, with the top's SPEF carrying the partition's port wires
(`spef/wfc_top_CORNER_stitched.spef`, `scripts/stitch_spef.py`). Read back against
release 1.1's databases, the stitched views pass the top's read-back in `func` and
`mbist` at SS and FF, every partition pin within 1.1 ps of flat timing (0.5 ps at SS),
and the partition's within 0.3 ps. The views without stitching, which the top's flow
reads, hold every boundary hold within 2.0 ps but read setup up to 3.3 ps (SS) and
11.5 ps (FF) optimistic at outputs with long port wires into long top nets
(`u_lane3/bist_done`), so their top read-back fails and stays in `make handoff` as a
listed miss. Release 1.1 itself was built with the model writer's views.

What stays open, each in `signoff/pending` with its figures where `signoff` judges it:

* the top's mutants: 25 of 30 caught against a bar of 26, the same five survivors in
  every run since signoff-03, none of which changes a port in a reachable state; three
  attempts (more port tests, longer proofs, a bench that reads inside the design, which
  signoff refuses) did not close it;
* the top's DRC, a `tool:` row: the deck draws the kit SRAMs inside the partitions
  without their pins, and reads the partition's via stacks onto their supply bars as
  1,185 markers of M4.W.3, again in run signoff-07 with signoff 1.6d; the stand-in
  `scripts/drc_sram_pins.sh` finds none with the pins drawn;
* the read-back at the top of the partition views without stitching (an own check of
  `make handoff`, not of `signoff`): setup at outputs with long port wires reads up to
  11.5 ps optimistic (FF), which no table of a pin's own can hold, since it depends on
  the top's wire; the views for stitched timing pass the same check within 1.1 ps
  (`doc/integration.rst`, Partition timing views).

## Release 1.2 and the register port repair (runs signoff-11 to signoff-14)

Release 1.2 (commit b9e716e, run signoff-11) changed the top's flow and not its
function. The top's flow, sign-off and the hand-off read one model of the partition,
its rewritten views, where release 1.1 was built on the model writer's views. A buffer
stands beside every partition pin, so the views' lumped port loads hold; the clock
stage counts each partition from its lane gate's clock input, each gate fed by buffers
of its own; the hold ECO times the clock gates that the test modes hold open as flat
timing does; the ECO's threshold swaps keep their wires, and each ECO routing ran in
one start; the notch-edge pins keep clear of the supply straps' ends. Against release
1.1: skew across the hierarchy 88.2 ps at SS (94.3) and 66.6 ps at FF (71.4), hold at
FF +2.5 ps at sign-off (+2.7) and +2.5 ps flat (+1.2), setup at SS +5.5 ps (+11.6), top
cell area 4,840.4 um2 (4,759.0), power 141.80 mW (141.47). `make handoff` on the
release's databases passed every read-back, the views the top was built with reading
every partition pin within 1.3 ps of flat timing (release 1.1's views read boundary
hold up to 22.3 ps better than flat timing).

The register port was then repaired for a core reset at the end of a request (commit
da45f15, design review R16). Run signoff-12 laid out the repaired top and stopped
before `eco-fix-top`. Run signoff-13 went on from its build: both sign-offs gave their
release 1.2 verdicts, but flat timing read 102.7 ps of skew across the hierarchy at SS,
over the 100 ps target, with the partitions' clocks 18 to 27 ps after the top's
registers. Run signoff-14 added the threshold ECO on the lane clock feeds (`make
eco-clock-top`, commit f077321): partition SIGNOFF PASS, top SIGNOFF OPEN on its two
pending rows (mutants 25 of 30; DRC, 1,025 markers of M4.W.3), and every own check
passed (flat timing: setup +22.0 ps, hold +2.0 ps, skew 85.3 ps at SS and 74.2 ps at
FF). No hand-off or release run was made on those databases, since the port needed a
second repair (R16, the one-cycle low of `reg_req` after a core reset).

## Hand-off of release 1.2

As the integration notes stood at release 1.2: `make handoff` on run signoff-11's final
databases wrote every view and passed every read-back: the views without stitching
within 1.3 ps of flat timing at every partition pin, the views for stitched timing
within 0.2 ps, the top's own endpoints within 0.1 ps (`runs/signoff-11.rst`).

## Test results of earlier netlists

As the Test chapter gave them before release 1.3, in its own words.

`make own-dft` on the final netlists of runs lane-13 and top-10 (first ECO round),
four threads, beside other runs (57 minutes in all):

```text
========================  ======================================================  ==========
Target                    Result                                                  Run time
========================  ======================================================  ==========
``chains``                PASS: 33 chains, 19,947 flops, 37 lockup latches, the   3 s
                          partition's order equal to its database's
``own-scan``              PASS: ``wfc_lane`` 6 chains of 599, ``wfc_top`` 33      12 min
                          chains of 580 to 628
``own-tap``               PASS: 58 checks (IDCODE 0x157fc001, BYPASS and          7 min
                          SCAN_MODE after ``trst_n`` and after a TMS reset)
``own-bist``              PASS: no fault, and each of the eleven faults at its    22 min
                          macro and word only (MBIST done after 8 status scans)
``own-xcheck-gate``       PASS: no X on the four control outputs over 2,793       17 min
                          cycles of ``clk``
========================  ======================================================  ==========
```

The simulations of the final netlists of runs lane-13 and top-08 gave the
following results, with up to four simulations at a time on a shared machine. In
top-08 the partitions' clock pins bypass their lane clock gates.

```text
========================  ======================================================  ==========
Target                    Result                                                  Run time
========================  ======================================================  ==========
``chains``                PASS: 33 chains, 19,943 flops, 39 lockup latches, the   3 s
                          partition's order equal to its database's
``own-scan``              PASS: ``wfc_lane`` 6 chains of 599, ``wfc_top`` 33      9.8 min
                          chains of 580 to 628
``own-tap``               PASS: 58 checks                                         14.9 min
``own-bist``              PASS: no fault, and each of the eleven faults at its    31.1 min
                          macro and word only
``own-xcheck-gate``       PASS: no X on the four control outputs over 2,793       20.0 min
                          cycles of ``clk``
========================  ======================================================  ==========
```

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

A third change of the top's register port followed at commit da45f15, asked for by the
bench run `reg_resets`: a core reset that came as the host lowered `reg_req` made the
core sample the pins again (an unrequested write of CTRL, or a finished CODE write
performed twice), and `reg_ack` rose with `reg_req` low. The request now carries its
fields in `reg_clk` registers, a core reset ends it and repeats it only while
`reg_req` is still high, and `reg_ack` rises only while `reg_req` has stayed high since
the start (design review R16). The partition's RTL is unchanged. Run signoff-12 built both
levels again and signed the partition off; the top's sign-off of the repaired RTL is not
finished (`runs/signoff-12.rst`).

The top's planned size was corrected at the first synthesis from 13,000 to 30,000
cells of its own (the timebase's start-time store and the merge), as the locked
limits now state.

## Continuous integration timings

`make ci` (called by `.ci/run`) in clean clones. A clean clone of commit
236f3d9 passed in 18.6 minutes (1,115 s), one of 947b958 in 17.6 minutes beside a
top build of eight threads, and one of 250312d (the flow of run top-10) in 21.8
minutes (1,311 s) beside a drc run of six threads and the hand-off build, and one of
3832a68 in 24.5 minutes (1,473 s) beside the top's detailed routing at eight threads,
one of 2ddcb19 in 16.8 minutes (1,009 s) beside a top placement of eight threads,
one of d27d90c in 17.7 minutes (1,059 s) beside the partition's build at eight threads,
one of e07bc4a in 18.1 minutes (1,086 s) with nothing beside it, and one of e68302f in
21.1 minutes (1,266 s) beside the top's synthesis, placement, clock tree and global
routing at eight threads (run signoff-04), and one of 12b2e72 in 19.4 minutes (1,165 s)
beside the partition's and the top's sign-off at eight cores each (run signoff-05), and
one of b2b2eee in 17.9 minutes (1,076 s) beside the partition's build at fourteen
threads (run signoff-06), and one of 4579da0 in 22.9 minutes (1,372 s) beside the top's
`signoff run --release` at twelve cores. On the machine of run top-12, a clean clone of
a96e65f passed in 5.8 minutes (350 s) beside the partition's build at twelve threads,
one of e805eb6 in 7.2 minutes (432 s) beside the top's ECO of run signoff-07, and one of
69bd5ea (release 1.1's records) in 7.0 minutes (417 s) with nothing beside it, and one
of dee5677 (the clock pin model) in 6.1 minutes (368 s) beside a `make signoff` at twelve
threads, one of 7802952 (the views for stitched timing) in 5.7 minutes (339 s) and one of
dfff441 (the top's flow on the writer's views again) in 5.8 minutes (350 s), each beside
a `make signoff` at twelve threads. On this machine, one of d9041d3 (the repaired register
port) passed in 21 minutes (about 1,265 s) beside the top's build at twelve threads, the
longest part the partition's placement (654 s).

## Durations of make signoff

`make signoff` runs outside CI: run signoff-03 took 6 hours 25 minutes at `THREADS=8` (the partition's build 77
minutes, the top's build 3 hours 44 minutes, of which detailed routing 104 and the
ECO 75, the top's sign-off 70, the own checks after it 15), and run signoff-06 5 hours
9 minutes at `THREADS=14 SIGNOFF_JOBS=10` (the partition's build 51 minutes, the top's
3 hours 16 minutes, of which the ECO and its hold and notch fix 2 hours 5, the top's
sign-off 45 minutes, the own checks after it 13). On a faster machine run signoff-07
took 1 hour 25 minutes at `THREADS=12 SIGNOFF_JOBS=12` (the partition's build 17.5
minutes, the top's 50, of which the two ECO stages 24, the top's sign-off 13 minutes, the
own checks after it 6).
