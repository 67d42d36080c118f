signoff-05: the hold and notch ECO on run signoff-04's top, then make signoff
=============================================================================

Commit 2feb4ea adds ``make eco-fix-top`` (``doc/physical.rst``, Routed top), a scripted
ECO on the routed top after ``eco-top``, and puts it among the stages of ``make
signoff``. This run applied it to run signoff-04's build and then ran ``make signoff
THREADS=8`` at commit 12b2e72 (the same flow, README only changed) in a second checkout
beside the locked specification, whose ``build/`` was a copy of signoff-04's. So it is
not a clean-checkout run: the partition and the top up to its ECO are signoff-04's.

signoff-04's build was made by commit 9d111a9, whose stage digests named the placed
databases and the partition's views by their full paths; commit e68302f names them
relative to the checkout. Before the run each kept digest was computed again both ways
over the same files: every one equalled the old form, so the files are unchanged, and
the new form was written in its place (the partition's and the top's synthesis,
floorplan and clock-tree digests, seven in all). ``make final-top`` and ``make eco-top``
then kept every stage.

The hold and notch ECO
----------------------

Its plan (``flow/common/eco_fix_plan.py plan``, eight sessions of one thread, 2
minutes) extracted the routed top with OpenRCX and timed hold at FF in every mode. On
signoff-04's final database the same extraction and script read the hold of
``scan_in[29]`` in ``func`` at -0.32 ps, as sign-off did (-0.318 ps), and the same 29
endpoints under 12 ps in the same order. The endpoints under their targets (12 ps on a
path from an input port, 5 ps elsewhere), each in ``func``, ``shift``, ``capture`` and
``mbist``:

.. code-block:: text

   eco_fix_plan: hold -0.32 ps at u_regs/access_low[0]$_DFFE_PP_/SI from scan_in[29] (target 12 ps)
   eco_fix_plan: hold 4.30 ps at u_merge/slot[0].beat_data[35]$_DFFE_PP_/SI from scan_in[24] (target 12 ps)
   eco_fix_plan: hold 7.27 ps at u_merge/slot[0].queue[0][31]$_DFFE_PP_/SI from scan_in[28] (target 12 ps)
   eco_fix_plan: hold 8.62 ps at u_timebase/start_time[10][53]$_DFFE_PP_/SI from scan_in[32] (target 12 ps)
   (shift and capture: +0.90, 5.51, 8.48, 9.83 ps; mbist: -0.39, 4.22, 7.19, 8.54 ps)
   eco_fix_plan: 4 endpoints get 5 delay buffers (.../fix/delays.txt)

Setup at SS on those four endpoints had 357 to 381 ps. Every other endpoint had at
least 9.2 ps. ``notch_strips.py`` found the notch and two nets with wires on the last
track of its edges:

.. code-block:: text

   notch_strips: M3 strip 145.008 164.160 145.044 328.320 um
   notch_strips: M2 strip 145.044 164.106 290.088 164.160 um
   notch_strips: 2 nets with wires in the strips: cfg_umax\[4\], net145

``eco_fix.tcl`` put the strips in as routing obstructions, placed the five
``BUFx2_ASAP7_75t_R`` (two before ``u_regs/access_low[0]``'s SI), legalised them with
every other cell locked (largest move 0.5 um), and took the wires of 11 nets (the
strips' two, which include the marker's ``cfg_umax[4]``, and those of the buffers). The
detailed routing routed in one start, in 38 minutes at eight threads: 95 violations
after the first pass, 41 after the second, 12 after the fourth, none after the fifth
(the first two passes took 14 and 15 minutes, since each covers the whole die). Every
port touches its net's wire, and no two nets' shapes touch:

.. code-block:: text

   eco_route: all 342 signal ports touch their nets' wires
   wire_shorts: PASS no two nets' shapes overlap or touch: 33781 signal nets, 1009517 wire shapes,
                366 port pin shapes and 340379 instance pin shapes on 10 routing layers

The stage's check on the new extraction (``eco_fix_plan.py verify``):

.. code-block:: text

   mode     corner   setup_ps    hold_ps
   capture  FF         435.10       9.20
   capture  SS         261.95      23.33
   func     FF         173.38       9.20
   func     SS          15.94      22.15
   mbist    FF         173.28       9.20
   mbist    SS          15.94      22.16
   shift    FF         435.10       9.20
   shift    SS         261.95      23.33
   eco_fix_plan: PASS setup at SS and hold at FF in every mode on the top's own extraction

The same check fails on signoff-04's routed top, the database before this stage:

.. code-block:: text

   eco_fix_plan: FAIL hold func FF -0.32 ps, hold mbist FF -0.39 ps (.../signoff-04/.../5_2_route.odb)

The stage took 55 minutes, fill, report and GDS included (02:01 to 02:56).

make signoff
------------

``make signoff THREADS=8`` of commit 12b2e72 ran from 02:56:57 to 04:03:35 (67
minutes) on that build. ``final-lane``, ``eco-lane``, ``final-top``, ``eco-top`` and
``eco-fix-top`` kept every stage by its digest and passed, and the bump sources equal
the top's floorplan. The partition's ``signoff run`` gave SIGNOFF PASS (29 checks).

The top's ``signoff run`` (47 minutes) passed every check but five:

.. code-block:: text

   FAIL  slack     every item passed; the pending row wfc_top:slack:* had nothing under it
   FAIL  routing   every item passed; the pending row wfc_top:routing:* had nothing under it
   OPEN  mutants   25 of 30 (bar 26), control 18 of 20
   OPEN  drc       1,185 markers of M4.W.3 (198 of 990 windows; tool row)
   OPEN  record    no row for wfc_top in runs/signoff.csv
   figures: setup_slack_ns=0.015942 hold_slack_ns=0.009205 cell_area 4932.6 power_mw=141.51
            ir VSS 1.63% VDD 1.05% wire_length_um=2.5298e5
   SIGNOFF FAIL wfc_top: 25 passed; failed: routing, slack; open: mutants, drc, record

The two pending rows were then removed (commit db56fbc). The own checks passed: the
chain descriptions, scan shift through the six partition chains and the 33 chains of the
top, the gate-level BIST (12 runs) and TAP, the four-state reset run, flat timing of
both levels (setup +15.9 ps at SS; hold +5.6 ps at FF in ``func``, +8.4 ps in ``shift``,
+9.2 ps in ``mbist``; skew across the hierarchy 90.4 ps at SS and 73.5 ps at FF; hold
across the partition boundaries +9.3 ps at FF), the targets and the DRC stand-in with
the SRAM pins drawn. The summary read ``signoff: 17 passed, 1 failed``, the one being
the top's ``signoff run``.

The CI of commit 12b2e72 (``.ci/run`` on a clean clone, empty HOME) passed in 19.4
minutes (1,165 s), beside the sign-off.

Hand-off views
--------------

``make handoff-views THREADS=4`` wrote the views from this run's final databases. The
first ``make handoff`` read every view back and passed the GDS, the partition's LEF and
netlist, the top's netlist, the Liberty files (15 libraries) and the timing read-back
(the partition's four sessions and the top's six); the views read hold across the
partition boundaries 21.6 ps at FF in ``func`` where flat timing reads 9.3 ps (12.3 ps
optimistic, within the read-back's 20 ps). The top's LEF check failed: it took the last
obstruction of the database for the notch, which after ``eco-fix-top`` is one of the
keep-out strips. Commit b2b2eee takes the one obstruction box that reaches the die's
top-right corner; that check passed on this run's LEF and failed on a copy with an M1
obstruction over the notch. A second ``make handoff`` with the fixed check was running
when the session ended, and its result was lost with the machine.

Record
------

``signoff run signoff/wfc_top.toml --record`` on this run's database was started at
commit 5cc382d and had passed its SDC check at 1,069 s when the session ended; no row
was written, and the build was lost with the machine. The pending row
``wfc_top:record`` stands again, until a full run records the top.
