signoff-11: release 1.2, clean-checkout make signoff of b9e716e
================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` of commit b9e716e in
a fresh clone with an empty ``build/``, 15:24 to 17:04: both levels built from synthesis,
ECO stages included, both sign-offs and the own checks. That clone did not stand beside
the locked specification, so ``signoff``'s lock check read "not applicable" in both
sign-offs there (partition SIGNOFF PASS with 27 checks; top SIGNOFF OPEN on mutants and
drc alone, 26 checks; own checks all PASS; ``signoff: 17 passed, 1 failed``). A second
clone of the same commit beside the locked specification, on the same ``build/`` (its
stages kept by their digests, nothing built again), ran ``make signoff`` again from
17:09, which repeated both sign-offs with the lock compared and the own checks; these
are the figures below, recorded in ``runs/signoff.csv``. Then ``make handoff`` and
``signoff run --release`` of both levels on the same databases.

=============================  ==========================================================
Stage                          Result
=============================  ==========================================================
``final-lane``, ``eco-lane``   final partition database
partition ``signoff run``      SIGNOFF PASS, 28 checks (lock compared), figures recorded
``final-top``                  596 port buffers; main detailed routing without violation
                               after 8 passes (release 1.1: 19)
``eco-top``                    38 cells new, moved or resized, 23 threshold swaps that kept
                               their wires, 81 nets routed again; **one routing start**
``eco-fix-top``                3 delay buffers; **one routing start**, no violation
top ``signoff run``            SIGNOFF OPEN, 27 checks passed, open: mutants and drc only
own checks                     every script PASS
=============================  ==========================================================

The partition's figures are release 1.1's: setup +86.7 ps, hold +5.6 ps, cell area
3,589.4 um2, power 27.31 mW, IR drop 0.26%.

Release 1.2 against release 1.1
-------------------------------

Release 1.1 is run signoff-07 (design and flow of cb8d88a, the top built on the model
writer's views). Sign-off figures from each run's ``signoff run`` of the top, flat timing
from ``make own-flat-timing`` within each run.

===================================  ======================  ======================
Figure                               1.1 (signoff-07)        1.2 (signoff-11)
===================================  ======================  ======================
partition model of the top's flow    writer's views          rewritten views
partition model of sign-off          writer's views          rewritten views
skew across the hierarchy, SS / FF   94.3 / 71.4 ps          88.2 / 66.6 ps
setup at SS, sign-off, func / mbist  +11.6 / +11.6 ps        +5.5 / +5.5 ps
setup at SS, sign-off, shift/capture +244.3 ps               +213.9 ps
hold at FF, sign-off, every mode     +2.7 ps                 +2.5 ps
setup at SS, flat, func / mbist      +11.6 / +11.6 ps        +5.5 / +5.5 ps
hold at FF, flat, func               +1.2 ps                 +2.5 ps
hold at FF, flat, shift / capture /  +1.2 ps or more         +3.6 / +3.6 / +3.6 ps
mbist
hold across the partition boundary,  +1.2 ps                 +17.4 ps (func),
FF, flat                                                     +20.1 ps (other modes)
hold buffers in the final netlist    1,061 and 4 ECO         1,017 and 3 ECO
port buffers                         none                    596
top cell area                        4,759.0 um2             4,840.4 um2
top power (workload, TT)             141.47 mW               141.80 mW
routing: main passes, ECO starts     19; 1 and 1             8; 1 and 1
IR drop, top                         1.63% (VSS)             1.63%
DRC deck's M4.W.3 markers            1,185                   1,139 (other windows drawn)
===================================  ======================  ======================

Flat timing of both levels in this run:

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow         5.5       19.2       88.2         70.5
   shift    slow       230.9       13.1       88.2         70.5
   capture  slow       230.9       13.1       88.2         70.5
   mbist    slow         5.5       13.3       88.2         70.5
   func     fast       175.4        2.5       66.6         17.4
   shift    fast       401.2        3.6       66.6         20.1
   capture  fast       401.2        3.6       66.6         20.1
   mbist    fast       174.3        3.6       66.6         20.1

Clock arrivals by group in flat timing (``func``, rising edge, ps; early mean, late mean,
earliest, latest):

=========  ============================  ============================
Group      SS                            FF
=========  ============================  ============================
top        290.4, 336.3, 278.4, 358.9    186.6, 215.4, 176.2, 237.6
u_index    289.6, 343.4, 280.5, 364.0    182.3, 213.8, 173.6, 234.5
u_lane0    302.4, 351.8, 292.6, 366.5    190.0, 220.3, 181.2, 232.0
u_lane1    296.0, 345.2, 286.2, 359.9    179.7, 208.8, 170.9, 220.5
u_lane2    296.3, 345.5, 286.5, 360.2    179.8, 208.8, 171.0, 220.5
u_lane3    298.5, 347.7, 288.8, 362.5    187.0, 217.2, 178.2, 228.9
=========  ============================  ============================

The partitions' late means lie 8.9 to 15.5 ps after the top's at SS (release 1.1: 2.2 to
13.9 ps, with ``u_index`` 21 ps early). The skew runs from
``u_regs/g_slot_error[3].count[3]`` (278.4 ps early) to ``u_lane0``'s page SRAM
(366.5 ps late) at SS, 11.8 ps inside the limit (release 1.1: 5.7 ps).

Paths nearest their limits
--------------------------

``scripts/near_paths.py`` on this run's flat timing, with the launch and capture clock
branches of every path, is committed as ``runs/signoff-11-near-paths.txt``:

* Setup under 15 ps at SS: eight endpoints in ``func`` and ``mbist``, all from
  ``u_merge/slot[0].state[0]`` into ``u_merge/slot[0].block_time[*]`` (+5.5 ps at
  ``[8]``) and ``slot[1].block_time[8]``, launched by ``clkbuf_leaf_56_clk_regs``
  (334.4 ps) and captured by leaves under ``clkbuf_4_4``, ``4_7`` and ``2_0`` of the top's
  register tree (clock 1,221.8 to 1,232.1 ps, one period later): the state decode's fan-out
  to the block-time registers, inside the top's own tree.
* Hold under 5 ps at FF: 17 endpoints in ``func``, three in ``mbist`` and four in
  ``shift`` and ``capture``. In ``func`` most run from ``u_merge/record_word_q[*]`` and
  ``u_merge/slot[*].descriptor[*]`` into ``u_index``'s registers (+2.5 ps at
  ``u_index/drain_time[3]``), from the top's register tree into the index's gated branch,
  which its delay buffer (``CLOCK_GATE_TOLERANCE``) now clocks after the top's registers;
  two run from ``u_bist_ctrl/bist_addr[*]`` into the index SRAM, two inside
  ``u_merge``'s queues and one from it into ``u_timebase``. No path under these limits crosses a
  partition pin: the boundary's worst hold is +17.4 ps.

Hand-off and release runs
-------------------------

``make handoff`` on this run's databases (17:35 to 17:48): **PASS**, every read-back
(GDS, LEF and netlists of both levels, the port buffers, 18 libraries, the partition's
views against its netlist, the partition's timing in four modes, the top's in every
mode). The views' figure less the flat one at the worst partition pin, and for the top's
own endpoints, ports at the flat reference pin (ps):

===================  ==========  ==========  ==========  ==========
Check                func, SS    func, FF    mbist, SS   mbist, FF
===================  ==========  ==========  ==========  ==========
views, boundary      +1.3 / +1.2 +1.3 / +1.3 +1.3 / +1.1 +1.3 / +1.3
setup / hold
views, top           0.0 / 0.0   -0.1 / 0.0  0.0 / 0.0   0.0 / 0.0
setup / hold
stitched, boundary   +0.2 / +0.1 +0.1 / +0.1 +0.2 / +0.2 +0.1 / +0.1
setup / hold
stitched, top        0.0 / 0.0   -0.1 / 0.0  0.0 / 0.0   0.0 / 0.0
setup / hold
===================  ==========  ==========  ==========  ==========

In release 1.1 the views the top was built with (the writer's) read boundary hold
21.9 ps (``func``) and 22.3 ps (``mbist``) better than flat timing at SS and 14.0 ps at
FF, and their read-back failed (``runs/signoff-07.rst``). ``scripts/check_port_buffers.tcl``: 596 pins on their port
buffers, the farthest 5.5 um away (``u_lane1/cfg_kinit[0]``).

``signoff run --release signoff/wfc_lane.toml`` (17:48 to 17:52): SIGNOFF PASS, 29 checks.
``signoff run --release signoff/wfc_top.toml`` (17:52 to 18:05): SIGNOFF FAIL, 28 checks
passed (record 18 of 18), failed only mutants and drc, its two pending rows, as in
releases 1.0 and 1.1.
