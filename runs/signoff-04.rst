signoff-04: make signoff of 9d111a9 on run signoff-03's partition
==================================================================

``make signoff THREADS=8`` in a second checkout of commit 9d111a9, beside the locked
specification so that ``lock`` is compared, whose ``build/`` held a copy of run
signoff-03's build (a clean-checkout run of d27d90c). The partition's inputs are the
same in both commits, so every stage of ``wfc_lane`` was kept by its digests (only the
GDS merge ran again, and ``final.odb`` is the same file); the top started again from
synthesis, since its configuration changed. So this is not a clean-checkout run: it
shows the top's fixes of 9d111a9 on the signed-off partition.

The partition
-------------

``final-lane`` and ``eco-lane`` kept every stage (two minutes, the GDS merge
included), and the partition's ``signoff run`` passed again beside the top's build, in
15 minutes (910 s), with the same figures as in signoff-03:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  slack        72 of 72 items passed, 322 s
   PASS  routing      6 of 6 items passed, 448 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.086669 hold_slack_ns=0.005623 ... power_mw=27.311 ...
   SIGNOFF PASS wfc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What changed against signoff-03
-------------------------------

Run signoff-03's top failed routing, LVS and parasitics on two faults that the ECO's
detailed routing left at the inner edge of the L (``runs/signoff-03.rst``), and flat
timing read -6.4 ps of setup into the output queue. Commit 9d111a9:

* ``flow/wfc_top/pins.tcl`` centres every pin that it places on the notch's edges
  (``clk``, ``rst_n`` and the 76 lane inputs) on a track of its layer, and fails
  otherwise (``flow/wfc_top/pin_tracks.tcl``). In signoff-03, 40 of those ports had no
  pin on the router's grid (DRT-0421: ``clk``, ``rst_n``, lanes 0 and 3), and lane 1's
  pin centres lay 8 nm off their M4 tracks, which the router reached by M5 jogs: the
  short ran over such a jog of ``s_axis1_tdata[12]``. The check fails on signoff-03's
  placed top (78 of 366 ports off their tracks) and passes on its partition (151).
* ``flow/common/wire_shorts.py`` finds shapes of two signal nets that overlap or touch
  on a routing layer (wires, vias, ports' and instances' pins). On signoff-03's final
  database it finds the short that signoff's LVS found (15 shapes of ``net3902``
  against ``s_axis1_tdata[12]``, ``[15]`` and ``s_axis1_tvalid``), in 31 s; it passes
  that run's routed database before the ECO and its partition. ``eco-top`` runs it on
  the routed database before the ECO and after each detailed routing of the ECO; the
  nets of a short, and those of a port that no wire touches
  (``flow/common/port_contact.tcl``), lose their wires and the ECO's routing starts
  again (five starts at most).
* ``flow/wfc_top/flow.sdc``: the flow's functional constraints are sign-off's with
  ``m_axis_tready`` timed 20 ps later. The port budgets count from the register nearest
  the mean clock arrival; the top alone sees only its own registers (reference at
  291.6 ps in signoff-03's sign-off), flat timing also the partitions' later ones
  (305.8 ps), so the 61 paths from ``m_axis_tready`` into the output queue read +7.8 ps
  at sign-off and -6.4 ps flat. The other inputs had at least 160 ps to spare.

The top's build
---------------

Synthesis, floorplan and placement ran again. ``pins.tcl`` reported
``pins: 78 pins on the notch edges, each centred on a track of its layer``, and
``pin_tracks.tcl`` passes all 366 ports of the placed top. After the clock tree the
flow's repair read setup +2.6 ps and hold -2.0 ps at its placement estimate
(signoff-03: +1.5 and -1.8 ps). Global routing: no overflow, 10.93% of the resources,
311,104 um (signoff-03: 10.91%, 310,691 um), and no DRT-0421 warning (signoff-03: 40).

Detailed routing capped at 24 passes took 89 minutes (5,353 s, peak 20.7 GB;
signoff-03: 104 minutes, 27.6 GB) and left 2 markers to the ECO. ``wire_shorts.py``
passed the routed database (32,040 signal nets, 985,065 wire shapes).

The ECO's functional session, with ``flow.sdc``, read setup -58.2 ps and hold -1.3 ps
before the repair (global-route parasitics; signoff-03: -30.1 and +0.4 ps), mended 21
slew misses with 25 buffers, repaired setup to +10.6 ps (49 cells resized, 9 buffers)
and hold with 1,700 buffers; the shift session added 2 hold buffers and the capture
session none. Its first detailed routing stopped after 42 minutes, in the third pass,
with DRT-1231 on ``u_timebase/start_time[14][52]``'s SI pin (signoff-03 stopped the
same way after 17 minutes, on another cell), and the second start routed that cell's
nets again too.
The second start stopped after 53 minutes, again in the third pass, with DRT-1231 on
``u_timebase/start_time[7][35]``'s SE pin, and the third start routed that cell's nets
again as well.

Each start computes pin access for all 38,570 instances through their 559 unique
patterns (4,456 pins; no standard-cell pin without an access point), so the stop comes
later, when a pass of the router finds no access point for a pin in its context. Both
cells that stopped the router lie 0.54 um from a cell that the ECO added or moved
(``u_merge/place3100`` and the hold buffer ``hold6177``), among 2,183 such cells.
``flow/common/eco.tcl`` can route again the nets of every cell within
``ECO_NEIGHBOUR_UM`` of a changed cell, which the top does not set; counted on this
run's placed ECO (a bucketed search, not kept), 0.3 um would route 17,766 of the
33,776 signal nets again and 0.6 um 22,333, against 4,428 for the changed cells alone,
so a reach that covers both stops comes close to routing everything again.

The third start routed in 61 minutes (23:59 to 01:00) and ended with one marker: M2
spacing of ``cfg_umax[4]`` against the notch's obstruction at (145.031, 180.234) um,
where its M3 wire on the last track before the notch's edge (x 145.008 to 145.026 um)
drops to M2, whose via enclosure ends 13 nm from the obstruction. Every one of the 342
signal ports touches its net's wire (``port_contact.tcl``), ``wire_shorts.py`` passes
the routed database (33,776 signal nets, 1,009,350 wire shapes), and the ECO's estimate
reads setup +10.2 ps and hold +13.0 ps (``flow.sdc``, global-route parasitics).

signoff-03's routing failed on the same kind of marker (``blk_data[49]`` at x =
145.038 um, two markers), so the last M3 track along the notch's vertical edge is a
cause of its own: the router's vias from it reach within M2's spacing of the notch.

On the final database (fill and GDS included) the flow's own checks read:

.. code-block:: text

   wire_shorts: PASS no two nets' shapes overlap or touch: 33776 signal nets, 1009350 wire shapes,
                366 port pin shapes and 340344 instance pin shapes on 10 routing layers
   port_contact: PASS 342 ports touch their nets' wires
   pin_tracks: PASS 366 ports, each pin centred on a track of its layer

``eco-top`` ended at 01:02, 4 hours 59 minutes after the run started (synthesis to
global routing 33 minutes, detailed routing 89, the ECO's repair sessions 13, its three
detailed-routing starts 42, 53 and 61 minutes, fill, report and GDS 2).

The top's sign-off and flat timing
----------------------------------

The top's ``signoff run`` (eight cores) began at 01:02 beside the gate-level tests
and was stopped before it ended, when the session's time ran out; the checks that had
ended by then:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings, macros,
         electrical, bench, corners, power, coverage, gatesim, ir, constrained,
         clocks, exceptions, sdc
   FAIL  parasitics   3 of 4 items passed, 454 s
           fail pending/*: nothing fails under the pending row wfc_top:parasitics:*: remove the row
   FAIL  slack        92 of 96 items passed, 469 s
           fail hold/func/FF: -0.000318 ns (at least 0), scan_in[29] to u_regs/access_low[0]$_DFFE_PP_/SI;
                1 of 11818 endpoints miss, by 0.000318 ns in all
           (the same endpoint in shift and capture, -0.000348 ns, and in mbist, -0.000318 ns)
   FAIL  lvs          7 of 8 items passed, 780 s
           fail pending/*: nothing fails under the pending row wfc_top:lvs:*: remove the row

Parasitics and LVS pass every item of their own: every net is extracted, and the
layout has no open and no short. Their pending rows are removed. Setup passes on every
endpoint in every mode at SS and FF, now on an extraction of every net. The one hold
miss is an input port into its chain, where the ECO's estimate read +13.0 ps at the
least, 13.3 ps above sign-off (top-10 read 9.2 ps on ``scan_in[24]``).

``make own-flat-timing`` on the run's final netlists and signoff's parasitics of both
levels:

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        15.9       10.5       89.4         68.4
   shift    slow       286.6        9.9       89.4         74.7
   capture  slow       286.6        9.9       89.4         74.7
   mbist    slow        15.9        8.7       89.4         74.7
   func     fast       178.5       -5.7       73.6          9.4
   shift    fast       459.9        1.0       73.6         15.2
   capture  fast       459.9        1.0       73.6         15.2
   mbist    fast       173.3       -0.3       73.6         15.2
   flat_timing: FAIL hold func fast -5.7 ps, hold mbist fast -0.3 ps

Setup into the output queue now passes flat (+15.9 ps against -6.4 ps in signoff-03);
both hold misses are at ``u_regs/access_low[0]``'s SI, the endpoint of signoff's miss.
The gate-level tests (``make own-dft``) on the run's final netlists had passed the
chain descriptions, scan shift through all 33 chains and the TAP (IDCODE 0x157fc001,
BYPASS and SCAN_MODE after ``trst_n`` and after a TMS reset) when the run was stopped;
their BIST runs, the four-state reset run, and the top's routing (where the marker at
the notch will count), RTL (passed at 1,248 s), DRC and mutants checks had not all
ended, and the targets and the hand-off views did not run.

What follows
------------

* The marker at the notch: keep routing off the last M3 track along the notch's
  vertical edge (and the last M2 track along its horizontal edge), for instance by an
  M2 and M3 obstruction one track wide inside the L along both edges, which needs the
  top built again from its floorplan; the pins on M4 and M5 keep their access.
* The ECO's DRT-1231 stops cost 95 minutes here. A reach that routes the stopping
  cells' neighbours again comes close to routing every net again (see above), so the
  choice lies between that and further starts.
* The hold miss at ``scan_in[29]``: a delay cell on that port's path to its chain, by
  a scripted ECO on the routed database or a larger hold margin on the scan inputs in
  the ECO's shift session.
* Then a clean-checkout ``make signoff`` of the final commit, which this run does not
  replace.
