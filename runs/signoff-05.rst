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
