top-10: the clock stage counts the partitions from the routed partition, scan-mode hold, the ECO's routing
=========================================================================================================

The top was built again from the floorplan with eight threads (``make final-top``,
then ``make eco-top``) on the partition of run lane-13 (signed off as lane-14 and
lane-15), with the RTL of run top-09. This record names what changed against top-09,
the cause each change answers, and the figures before and after.

Partition clock figure and views
--------------------------------

Flat timing of top-09 (``make own-flat-timing``) put the partitions' registers 49 ps
after the top's on average (late arrivals at SS: 423.3 ps against 374.6 ps), although
the clock stage had balanced the groups within 12 ps. Timing the top-09 database with
signoff's parasitics at SS gave the cause:

.. code-block:: text

   u_lane0/clk late 223.7 early 198.1 slew 201.0
     gate CLK late 115.9 slew 14.6

* The lane gate, an ICGx1 from the RTL, drives the partition's clock root and gave
  its clock pin a slew of 200 ps, taking about 105 ps itself.
* The clock stage counted each partition as its pin arrival plus the middle of the
  slow view's shortest and longest clock tree paths (145.2 and 180.5 ps, so 163 ps).

``flow/common/block_clock.tcl`` now measures the routed partition's mean late clock
arrival over its 3,604 register and SRAM clock pins, from its clock pin, at SS with its
extracted parasitics, for several slews at the pin
(``build/wfc_lane/views/wfc_lane_clock.txt``):

.. code-block:: text

   block_clock: slew_ps 0 mean_late_ps 174.8 3604
   block_clock: slew_ps 50 mean_late_ps 186.9 3604
   block_clock: slew_ps 100 mean_late_ps 194.5 3604
   block_clock: slew_ps 150 mean_late_ps 200.9 3604
   block_clock: slew_ps 200 mean_late_ps 205.7 3604
   block_clock: slew_ps 300 mean_late_ps 215.0 3604

The clock stage reads this table at the slew that the placement gives each partition
pin, and sizes the four lane gates up to ICGx4 (``CLOCK_BLOCK_GATE``). With ICGx4 the
pins see 46 to 48 ps at SS, 31 to 33 ps at TT and 24 to 25 ps at FF (placement
parasitics, after the clock stage). The partition's timing views are now written
with those slews at ``clk`` (``VIEW_CLOCK_SLEWS`` in the Makefile, read by
``flow/common/abstract.tcl``); their clock tree paths grew from 145.2 to 156.3 ps
(shortest) and 180.5 to 191.5 ps (longest) at SS, and by 3 ps at FF. The views'
LEF is unchanged byte for byte.

Clock stage
-----------

The top's own clock gates (``u_index/u_clock_gate``, ``u_regs/u_config_gate``) are
groups of their own now, balanced against the top's ungated registers; in top-09 the
index registers came 17 ps before the rest of the top and held the earliest arrival
of the chip. From the clock stage's log:

.. code-block:: text

   clock: balance round 0
   clock:   top                                        338.4 ps
   clock:   g_lane_gate\[0\].u_gate/u_icg              333.8 ps
   clock:   g_lane_gate\[1\].u_gate/u_icg              318.5 ps
   clock:   g_lane_gate\[2\].u_gate/u_icg              320.2 ps
   clock:   g_lane_gate\[3\].u_gate/u_icg              335.3 ps
   clock:   u_reg_clock_mux/_3_/A                      299.2 ps
   clock:   u_index/u_clock_gate/u_icg                 322.8 ps (against top)
   clock:   u_regs/u_config_gate/u_icg                 333.8 ps (against top)
   ...
   clock: balance round 2
   clock:   top                                        338.4 ps
   clock:   g_lane_gate\[0\].u_gate/u_icg              332.3 ps
   clock:   g_lane_gate\[1\].u_gate/u_icg              338.0 ps
   clock:   g_lane_gate\[2\].u_gate/u_icg              339.6 ps
   clock:   g_lane_gate\[3\].u_gate/u_icg              333.8 ps
   clock:   u_reg_clock_mux/_3_/A                      336.1 ps
   clock:   u_index/u_clock_gate/u_icg                 341.5 ps (against top)
   clock:   u_regs/u_config_gate/u_icg                 333.8 ps (against top)

The balance ends in two rounds, about 54 ps earlier than top-09's (392 ps), since the
partitions no longer need delay ahead of their gates and the top's registers no
longer need it at the root.

Scan stitch
-----------

Run top-09's crossings check failed on ``u_regs/u_ack_sync/stage1``, which ended a
segment of the ``reg_clk`` tree and fed ``scan_lockup_27_4``. The stitch
(``flow/common/scan_stitch.tcl``) now moves such a first stage to just before the
nearest flop of its chain on its own tree that is no first stage. The first version
of this fix, a trade with the flop before, stopped the placement stage, since that
flop was on another tree:

.. code-block:: text

   Error: global_place.tcl, 78 scan stitch: u_regs/u_req_sync/stage1$_SDFF_PN0_ ends a segment of its
   clock tree and cannot trade places

With the second version:

.. code-block:: text

   scan stitch: u_regs/u_req_sync/stage1$_SDFF_PN0_ moves before u_regs/u_req_sync/stage2$_SDFF_PN0_
   (1.3 um away), so that it ends no segment of its tree
   scan stitch: u_regs/u_ack_sync/stage1$_SDFF_PN0_ moves before u_regs/u_ack_sync/stage2$_SDFF_PN0_
   (0.6 um away), so that it ends no segment of its tree

Scan-mode hold
--------------

After the clock stage, ``flow/common/hold_mode.tcl`` repairs hold in ``shift`` and
then ``capture``, each in a session with that mode's constraints alone (OpenSTA took
no second mode's SDC on top of the first: ``tms already has an input delay with a
reference pin``). With placement parasitics:

.. code-block:: text

   hold_mode: shift.sdc before the repair
   worst slack min -54.5
   u_reg_reset_sync/stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  374.25  319.77  -54.48 (VIOLATED)
   u_core_reset_sync/stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  386.98  337.21  -49.77 (VIOLATED)
   u_regs/access_addr[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  233.10  214.34  -18.76 (VIOLATED)
   [INFO RSZ-0032] Inserted 31 hold buffers.
   hold_mode: shift.sdc after the repair
   worst slack min 10.0
   hold_mode: capture.sdc before the repair
   worst slack min 10.0

Routing
-------

Global routing ended without overflow (``GRT-0018`` total wire length 310,873 um).
Detailed routing took 81 minutes at eight threads (part of it beside the ECO trial
below and a drc run) and ended after its 64 passes with one marker:

.. code-block:: text

   violation type: Metal Spacing
       srcs: obstruction: ... net:blk_data\[49\]
       bbox = (145.0310, 222.9660) - (145.0440, 222.9840) on Layer M2

The wire of ``blk_data[49]`` comes too close to the obstruction of ``u_lane1``'s
abstract at its right edge. The ECO now routes again every net that the router's
last report names (``ECO_DRC_REPORT``), and its routing ended clean (below). The whole
build from the floorplan took 129 minutes.

ECO, first round
----------------

``make eco-top`` with margins of 5 ps, as in top-09, took 61 minutes:

.. code-block:: text

   eco: 5_2_route.odb with func.sdc
   max slew: u_merge/_09160_/Y 320.00 400.49 -80.49 (VIOLATED) and two more
   worst slack max -33.7
   worst slack min -5.7
   [INFO RSZ-0038] Inserted 28 buffers in 23 nets.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   eco: 1 nets with a marker in 5_route_drc.rpt routed again
   eco: 133 nets routed again, 69 cells new or moved, 0 cells beside them
   eco: 5_eco_placed.odb with shift.sdc ... worst slack min 5.6 (nothing to repair)
   eco: 5_eco_placed.odb with capture.sdc ... worst slack min 5.6 (nothing to repair)
   (eco_route start 1) Completing 100% with 92 violations ... with 0 violations.
   eco_route: after the repair
   worst slack max 2.7
   worst slack min 5.2

The routing ran in one start, with no pin left without access. The setup repair
stopped on one endpoint (``u_out_buffer/queue_entry2[81]``) 0.9 ps short at its own
estimate.

Sign-off of the first round
---------------------------

``signoff run signoff/wfc_top.toml -j 8 --only`` every check but drc, coverage,
mutants and record (16 minutes):

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
           fail pending/*: nothing fails under the pending row wfc_top:electrical:*: remove the row
   OPEN  slack        86 of 96 items passed
           fail setup/func/SS: -0.000396 ns, m_axis_tready to u_out_buffer/queue_entry2[81]$_DFFE_PP_/D;
           1 of 11826 endpoints
           fail hold/func/FF: -0.004033 ns, scan_in[24] to u_timebase/start_time[13][57]$_DFFE_PP_/SI;
           1 of 11818 endpoints
           (the same two endpoints in mbist; the hold one at TT and FF in every mode)
   FAIL  crossings    13 of 14 items passed
           fail pending/*: nothing fails under the pending row wfc_top:crossings:*: remove the row
   PASS  clocks       38 of 38 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   figures: synth_cells=30394 power_mw=141.48 setup_slack_ns=-0.000396 hold_slack_ns=-0.004033
   clock_latency_ns=0.296 clock_skew_ns=0.046 clock_slew_ps=40.6 ir_drop_pct=1.626
   SIGNOFF FAIL wfc_top (not signed off): 23 passed; failed: crossings, electrical; open: slack

Every other check passed: lock, design, bench, gatesim, size, structure, equiv, rtl,
placement, macros, grid, routing, power, IR drop, LVS, corners, parasitics, clocks,
SDC, constrained, exceptions, levels and goals. Crossings and electrical fail only
because their pending rows no longer hold a miss, so the rows go. Slack misses by
0.4 ps of setup on one path and 4.0 ps of hold on another:

* The setup path runs from ``m_axis_tready`` (470 ps outside, counted from the mean
  register at 318 ps) through a BUFx10 of fanout 71 to ``queue_entry2[81]``, whose
  clock arrives at 269 ps, 49 ps before the mean: the top's own spread of clock
  arrivals.
* The hold path runs from ``scan_in[24]`` through its port buffer to the first flop
  of chain 24; at FF the extraction reads it 9.2 ps below the ECO's last estimate.

Flat timing of the first round
------------------------------

``scripts/flat_timing.tcl`` on the netlists of lane-13 and of this round, with
signoff's extracted parasitics of both levels (8 minutes):

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        -5.2        4.7      100.2         45.5
   shift    slow       294.7        1.0      100.2         45.4
   capture  slow       294.7        1.0      100.2         45.4
   mbist    slow        -0.5        1.0      100.2         45.4
   func     fast       165.0       -7.2       81.3         -2.6
   shift    fast       454.5       -3.4       81.3         -2.6
   capture  fast       454.5       -3.4       81.3         -2.6
   mbist    fast       160.6       -3.8       81.3         -2.6

The skew across the hierarchy, from the earliest arrival with the early derate to the
latest with the late one, fell from 144.7 to 100.2 ps at SS and from 83.6 to 81.3 ps
at FF. Mean late arrivals at SS by group: top 318.7 ps, partitions 325.2, index 322.3,
register port 308.7 (top-09: 374.6 against 423.3 for the partitions). The spread now
runs from the register port's drop counters, early at 260.7 ps, to the index SRAM's
clock pin, late at 360.9 ps, which hangs on a leaf 15.6 um from its driver behind the
index gate, whose one delay buffer overshot the top's mean by 3 ps. With each
analysis taken alone (early arrivals against early, late against late), the spread
is 42.8 and 60.3 ps. The clock stage accepts a group up to 12 ps early
(0.6 of ``CLOCK_BALANCE_STEP``).

ECO routing, trial on top-09's database
---------------------------------------

Run top-09's ECO had stopped in detailed routing on a scan enable pin that it had not
touched, also with every net within 2 um of a new or moved cell routed again. The ECO
now locks every cell that it did not add or resize while it legalises (only new and
resized cells move), writes the placed and globally routed result
(``5_eco_placed.odb``), and routes it in sessions of its own
(``flow/common/eco_route.tcl``). A trial on top-09's routed database, three threads:

.. code-block:: text

   eco: 166 nets routed again, 83 cells new or moved, 0 cells beside them
   [ERROR DRT-1231] Pin u_merge/slot\[1\].block_time\[20\]$_DFFE_PP_/SE does not have access point
   (start 1, 7 minutes into the first pass)
   eco_route: the nets of u_merge/slot\[1\].block_time\[20\]$_DFFE_PP_ routed again (5 nets)
   (start 2: first pass complete with 945 violations, second pass at 80% with 258)

No cell within 2 um of the flop was new, moved or resized, so the pin lost its access
point without a change beside it; routing the flop's own five nets again let the
router past it. The trial was stopped in its second pass to give its cores to this
run's routing. ``make eco-top`` starts the routing again in this way up to five times,
with every signal net routed again along its guides when one cell stops it twice.

Second ECO round (stopped)
--------------------------

A second round of ``make eco-top`` on the first round's routed database, with margins
of 10 ps (setup) and 15 ps (hold) to cover the gap between the ECO's global-route
estimates and sign-off's extraction, stopped in its design repair after 97 seconds:

.. code-block:: text

   eco: 5_2_route.odb with func.sdc
   worst slack max 6.1
   worst slack min 5.2
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_merge/bus_data_q\[201\]$_DFF_P_/QN'
   and net 'u_merge/_01616_' ...

Nothing had been written, so the first round's database stands, and every figure in
this record is the first round's. The same round on a copy of the database, with a
plain ``global_route`` ahead of the incremental one, printed nothing for it and
stopped on the same net within a minute, so the global routes that the database
holds are read as they stand; that trial was not kept. The net joins
``u_merge/bus_data_q[201]/QN`` to ``place4310/A`` and ``u_merge/bus_data_q[250]/SI``,
and the first round had resized ``bus_data_q[250]`` from SDFHx1 to SDFHx2 without
routing its nets again, since the ECO counted only new and moved cells as changed.
It now counts resized cells too (``flow/common/eco.tcl``); no ECO has run with that
yet. A third trial that estimated the wires from the placement instead of the global
routes found 1,793 hold misses on the routed database and inserted 1,140 hold
buffers, so placement estimates do not serve an ECO, and it was stopped before
routing. The Makefile now gives the ECO these margins from
its first round on a fresh route; the global routes of a database that an ECO has
already routed do not serve a second round as they stand.

DRC
---

``signoff run signoff/wfc_top.toml -j 6 --only drc`` on the first round's GDS, 57
minutes beside other runs:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3434 s
           fail rule/M4.W.3: 1185 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (153.26, 88.66) in wfc_top, (153.05, 88.66) in wfc_top, (153.60, 89.04) in wfc_top and
           1182 more; stock blocks have none [open: tool: ...]
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 198 of the die's 990 windows; --seed draws others

The same 1,185 markers as in top-08 and in a run of signoff 1.6d on top-09's GDS (80
minutes at four cores), all at the SRAMs inside the partitions, and no other rule.
The stand-in ``make own-drc-sram-pins`` (``scripts/drc_sram_pins.sh``) on this GDS:

.. code-block:: text

   drc_sram_pins: PASS, no marker of M4.W.3 in /work/main/build/wfc_top/final.gds with the SRAM pins drawn

Own targets
-----------

``make own-targets`` on the final databases of lane-13 and top-10 and both levels'
sign-off reports:

.. code-block:: text

   pass  wfc_top: SLVT 10.0% of 126820 instances, at most 35%
   pass  chip: SLVT 15.9% of 362272 instances, at most 35%
   pass  wfc_top: channel between u_lane0 and u_lane1 10.82 um, at most 12 um
   pass  wfc_top: 33 chains of 580 to 628 flops, 4.05% from the mean of 604.5 (at most 5%)
   pass  wfc_top: static IR drop 1.63%, at most its share of 2.0%
   pass  chip: IR drop 1.88% of both levels, at most 2.4%
   check_targets: PASS

``make check-floorplan-top`` on the placed database: every chain ends in a lockup
latch and on no synchroniser's first stage, longest stitch 20.09 um.

Tests on the final netlists
---------------------------

``make own-dft`` (four threads, 57 minutes beside other runs) on the final netlists of
lane-13 and of this run's first ECO round:

.. code-block:: text

   scan_shift: PASS wfc_lane, 6 chains (build/dft/chains/wfc_lane_chains.txt)
   scan_shift: PASS wfc_top, 33 chains (build/dft/chains/wfc_top_chains.txt)
   tap: TAP after trst_n: IDCODE 0x157fc001, BYPASS and SCAN_MODE one bit, test_mode 1111 under SCAN_MODE
   tap: TAP after Test-Logic-Reset through tms: IDCODE 0x157fc001, BYPASS and SCAN_MODE one bit, test_mode 1111 under SCAN_MODE
   tap: GATE PASS 58 checks
   clean: MBIST done after 8 status scans, fail bits (macro 10 to 0) 00000000000
   fault0: macro 0 reports fail at address 3
   ...
   fault10: GATE PASS 14 checks
   gate_bist_tap: PASS 12 runs
   m_axis_tvalid: no X at 2793 edges of clk
   reg_ack: no X at 327 edges of reg_clk
   tdo: no X at 131 edges of tck
   xcheck: PASS gate

``make handoff`` built every view; its read-backs of the LEF, GDS and netlists passed,
and its comparisons with flat timing failed as the row ``handoff_liberty`` of
``signoff/pending`` states.

Open
----

* Slack: one setup endpoint (-0.4 ps) and one hold endpoint (-4.0 ps at FF). The
  ECO's margins are raised for the next build, and it now routes the nets of resized
  cells again; a second round on this database stopped with RSZ-0074.
* Flat timing: skew 100.2 ps at SS, 0.2 ps over; the earliest arrival is the
  register port's drop counters and the latest the index SRAM's clock pin. The clock
  stage accepts a group up to 12 ps early, which a finer step or a smaller delay cell
  would tighten, and the index SRAM hangs on a leaf 15.6 um from its driver.
* DRC (tool row), the top's mutants, the record, and the hand-off Liberty.
