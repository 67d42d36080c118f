signoff-13: make signoff of b7c7572 on run signoff-12's build
=============================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in the clone beside the
locked specification that run signoff-12 had used, on its ``build/``. The commits after
signoff-12's 2307ead change records, documents and own check scripts only, so every
stage was kept by its digest and the run went on from where signoff-12 had stopped.

First start, at 73fa20c (06:28 to 08:05)
----------------------------------------

* ``eco-fix-top``: 3 delay buffers (two on scan inputs, ``u_index/queue_entry0[87]``
  and ``u_regs/g_drop[3].count[7]``, one on ``u_index``'s SRAM write data), 6 nets routed
  again, **one routing start**, no marker after four passes. Its timing on the top's own
  extraction (``eco_fix_plan.py verify``): setup +24.9 ps at SS (``func``, ``mbist``),
  +255.5 ps (``shift``, ``capture``); hold +2.0 ps at FF (``func``), +2.5 ps (other modes).
* Partition ``signoff run``: SIGNOFF PASS, 28 checks, lock compared, the same figures as
  in signoff-12.
* Top ``signoff run``: SIGNOFF OPEN, 27 checks passed, open only its two pending rows:
  mutants 25 of 30 (the same five survivors) and drc (1,025 markers of M4.W.3 at the
  partitions' SRAMs in the 198 windows drawn, the same note that the kit SRAMs are taken
  as their LEF pins, no other rule).
* Own checks: the top's ``scan_shift`` failed: "chains ... differ from those traced in the
  netlist", chains 24, 27 and 28 missing from the trace. The netlist's tracer
  (``scripts/netlist_chains.py``) followed at most four buffers between two scan elements;
  hold repair had left five in a row (``hold6648``, ``hold6339``, ``hold6649``,
  ``hold5097``, ``hold6340`` from ``u_index/_0094_``'s flop to the next scan input). The
  chains were whole: the description traced in the database has them. The targets check
  (``scripts/check_targets.py``) read 30 of 33 chains for the same reason. Both traces now
  follow up to 64 buffers (b7c7572, 30f4ed3; ``tests/chains/run.sh``), and the run was
  stopped during flat timing and started again.

Second start, at b7c7572 (08:07 to 09:25)
-----------------------------------------

Every stage kept; both sign-offs again, then the own checks.

=============================  ==========================================================
Step                           Result
=============================  ==========================================================
``final-lane``, ``eco-lane``   kept
partition ``signoff run``      SIGNOFF PASS, 28 checks (lock compared)
``final-top`` to               kept
``eco-fix-top``
top ``signoff run``            SIGNOFF OPEN, 27 checks passed; open: mutants, drc
own checks                     scan shift through 33 chains, gate-level BIST and TAP
                               (12 runs), four-state reset run, targets (33 of 33 chains,
                               580 to 628 flops, 4.18% from the mean), SRAM-pin DRC: PASS;
                               **flat timing: FAIL**
=============================  ==========================================================

Top sign-off figures: setup +24.9 ps at SS (``func``, ``mbist``), +241.1 ps (``shift``,
``capture``); hold +2.0 ps at FF in every mode; cell area 4,926.1 um2, 30,508 cells
synthesised, 32,868 placed; power 142.31 mW (workload, typical corner); IR drop 1.64%;
routing without marker, open or short; LVS passes.

Flat timing of both levels (``scripts/flat_timing.tcl``):

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow         9.2       14.8      102.7         71.7
   shift    slow       254.5       11.0      102.7         87.6
   capture  slow       254.5       11.0      102.7         87.6
   mbist    slow        24.9       12.9      102.7         87.6
   func     fast       175.0        2.0       70.2         16.4
   shift    fast       444.9        2.4       71.5         16.4
   capture  fast       444.9        2.4       71.5         16.4
   mbist    fast       174.3        2.4       70.2         16.4
   flat_timing: FAIL skew func slow 102.7 ps over 100, skew shift slow 102.7 ps over 100,
   skew capture slow 102.7 ps over 100, skew mbist slow 102.7 ps over 100

The skew across the hierarchy ran from ``u_merge/slot[0].block_time[33]`` (280.4 ps
early) to ``u_lane0``'s page SRAM (383.1 ps late) at SS, over the 100 ps target. Clock
arrivals by group in ``func`` at SS (early mean, late mean, earliest, latest, ps):

=========  ============================
Group      SS
=========  ============================
top        294.2, 341.1, 280.4, 363.5
u_index    290.7, 343.1, 284.5, 362.1
u_lane0    316.8, 368.4, 307.1, 383.1
u_lane1    310.7, 362.0, 300.9, 376.8
u_lane2    311.9, 363.5, 302.1, 378.2
u_lane3    308.1, 359.0, 298.3, 373.7
=========  ============================

The partitions' late means lay 18 to 27 ps after the top's (release 1.2: 8.9 to
15.5 ps). The clock stage had balanced them on placement parasitics (the top's registers
369.9 ps, the four lane gates with the partition's insertion 375.8 to 379.2 ps, two delay
buffers ahead of the gates of ``u_lane1`` and ``u_lane2``); routed, the top's own tree
came out faster than that estimate and the lane feeds did not. The same lateness moved
the flat timing's reference pin for the port budgets into ``u_lane1``
(``u_predictor/weights[27]``, 357.7 ps late), so the paths from ``m_axis_tready`` read
+9.2 ps flat against +24.9 ps in sign-off.

``make handoff`` on these databases (ended 10:04): every read-back passed but the
top's timing in ``func`` at SS, with and without stitching: "top setup 24.9 ps with the
views, 9.2 ps flat". The check moved a port path to the flat reference pin only when it
was the worst path with the views; here the worst with the views was a register path
(24.9 ps), so the port paths were not moved. That is mended in ed5608d (each kind of
path is moved before the worst is taken).

What followed
-------------

The same netlist with the 14 cells that clock one partition alone (each lane gate and the
buffers ahead of it up to the shared early branch) swapped to their SLVT twins, timed flat
on the same extraction (a scratch run, not committed): skew 85.3 ps at SS and 74.2 ps at
FF, setup +22.0 ps (``func``, SS), hold +2.0 ps (FF) and +4.5 ps (SS), boundary hold
+12.0 ps at FF, PASS. That ECO is the stage ``eco-clock-top`` (f077321), run in
``runs/signoff-14.rst``.
