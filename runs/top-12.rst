top-12: hold repair on the own extraction, notch strips in the floorplan
========================================================================

A clean clone of commit b15376e built the partition (``make final-lane eco-lane
THREADS=14``, 18 minutes), then took commit 4efb554 (notch strips in the top's
floorplan; the partition's inputs unchanged, so its stages were kept by their digests)
and built the top with ``make final-top THREADS=12`` in 26 minutes (00:07 to 00:33).
The ECO stages ran twice on the routed top, first with commit 7618981 (margins of 5 ps
for setup and 2 ps for hold on the own extraction) and then, from the same routed
database, with commit cb8d88a (setup margin 15 ps). The partition's views are those
that ``flow/common/abstract.tcl`` wrote at b15376e, the same as in run signoff-06.

Routing
-------

The main detailed routing ended with no violation after 19 passes in 16.5 minutes
(violations 11,841, 1,569, 1,104, 89, 23, then 20 to 5 and 13 to 0). Runs signoff-04
to signoff-06 ended their 24 passes with two markers, which the ECO routed again. The
floorplan now keeps the last M3 and M2 tracks along the notch's inner edges free:

.. code-block:: text

   notch strip on M3 from 145.008 um to the notch
   notch strip on M2 from 164.106 um to the notch

Each ECO's detailed routing ran once: ``eco-top`` routed 186 nets again and ended
with no violation after six passes (1,749, 78, 55, 1, 1, 0) in about 8 minutes, and
``eco-fix-top`` routed 11 nets again in four passes (70, 36, 36, 0) in 6 minutes.
No start stopped with DRT-1231, and ``notch_strips.py`` found no net in the strips.

Extraction against sign-off
---------------------------

``signoff run signoff/wfc_top.toml --only parasitics`` on the routed top before the
ECO (125 s) and ``make eco-correlation`` on the same database:

.. code-block:: text

   check                    ends   signoff       own  maxdiff  mindiff    mean  p95abs   max<20  n<20
   func hold FF            11498      1.01      1.01     0.00     0.00    0.00    0.00     0.00  4943
   func setup SS             493    -30.11    -30.11     0.00     0.00    0.00    0.00     0.00   213
   shift hold FF            9633      2.54      2.54     0.00     0.00    0.00    0.00     0.00  4252
   capture hold FF          9633      2.54      2.54     0.00     0.00    0.00    0.00     0.00  4252
   mbist hold FF           11185      1.04      1.04     0.00     0.00    0.00    0.00     0.00  4900
   mbist setup SS            497    -30.11    -30.11     0.00     0.00    0.00    0.00     0.00   213
   eco session hold FF     11496      1.01      2.74     3.55    -1.74    0.01    0.00     2.66  4943
   eco session setup SS      493    -30.11    -30.11     0.00   -21.43   -5.30   21.43     0.00   213

The own SPEF and sign-off's differ only in the escaping of names. A first comparison
that read sign-off's exported layout in place of the flow's database found hold of
-20.2 ps, because the timer took the exported names of the index's gated clock nets
(``clknet_leaf_19_u_index/gclk``) as hierarchical and left those nets without
parasitics; the comparison reads the flow's database. Before the ECO one endpoint lay
under 2 ps of hold (``u_regs/access_low[0]`` SI from ``scan_in[29]``, +1.01 ps) and
1,786 under 15 ps; the paths are read in ``doc/physical.rst`` (Extraction and margins).

ECO with margins of 5 and 2 ps
------------------------------

The functional session read setup -30.1 ps and hold +2.7 ps before the repair, mended
26 slew misses with 19 buffers, repaired setup to +7.1 ps (25 cells resized, 3
buffers) and found no hold miss. ``eco-fix-top`` put 6 delay buffers before port paths
under 8 ps and then read on the new extraction:

.. code-block:: text

   func     SS          -2.11      17.72
   eco_fix_plan: FAIL setup func SS -2.11 ps, setup mbist SS -2.11 ps

The path into ``u_merge/slot[0].block_time[30]`` read -16.96 ps before the ECO, which
upsized ``u_merge/_09241_`` (AND4x1 to AND4x2); the extraction then read -2.11 ps, 9.3
ps under the repair's own figure, which times the upsized cell's nets on their global
routes. The setup margin became 15 ps.

ECO with margins of 15 and 2 ps
-------------------------------

The routed database before the ECO was put back and both stages ran again (01:16 to
01:35). The repair reached +16.0 ps of setup with 34 cells resized and 7 buffers, again
without a hold buffer, and ``eco-fix-top`` put the same six delay buffers in:

.. code-block:: text

   mode     corner   setup_ps    hold_ps
   func     FF         190.42       2.67
   func     SS          11.57      17.55
   mbist    FF         190.38       2.67
   mbist    SS          11.57      18.49
   shift    FF         421.24       2.67
   capture  FF         421.24       2.67
   eco_fix_plan: PASS setup at SS and hold at FF in every mode on the top's own extraction

Sign-off and flat timing
------------------------

``signoff run`` of both levels in the clone (twelve cores). The partition: SIGNOFF PASS,
29 checks, the same figures as in run signoff-06. The top, in 40 minutes:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 109 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  ir           2 of 2 items passed, 287 s
   OPEN  mutants      1 of 2 items passed, 523 s
   OPEN  drc          3 of 4 items passed, 630 s
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 4759, recorded as 4932.6 (within 98.7)
   SIGNOFF FAIL wfc_top (not signed off): 27 passed; failed: record; open: mutants, drc

The record fails because the cell area fell by 3.5% against the figure that run
signoff-06 recorded; a run with ``--record`` writes the new figure. ``make
own-flat-timing`` on the same databases passed:

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        11.6       17.6       94.3         52.0
   func     fast       194.8        1.2       71.4          1.2
   mbist    fast       190.6        1.2       71.4          1.2

============================  ==================  ==================
Figure                        signoff-06          top-12
============================  ==================  ==================
ECO hold buffers              1,700 + 2 + 5       0 + 6
Nets routed by the ECO        4,428               186
ECO routing starts            3 and 1             1 and 1
Main routing, markers left    2 after 24 passes   0 after 19 passes
Top cell area (signoff)       4,932.6 um2         4,759 um2
Power (workload, TT)          141.51 mW           141.47 mW
Setup, SS (signoff)           +15.9 ps            +11.6 ps
Hold, FF (signoff)            +9.2 ps             +2.7 ps
Hold, FF (flat)               +5.6 ps             +1.2 ps
Boundary hold, FF (flat)      +9.3 ps             +1.2 ps
IR drop VSS / VDD             1.63% / 1.05%       1.63% / 1.05%
============================  ==================  ==================

The flat hold figure of signoff-06 (+5.6 ps) was the partition's own worst path; in
top-12 the worst flat path crosses a partition boundary. Hold stays non-negative in
every mode at sign-off and in flat timing. The power is the same within 0.04 mW,
since 1,700 BUFx2 draw little on the workload beside the SRAMs and the partitions.
The partition's views read hold at FF 2.67 ps at the top where flat timing reads
1.2 ps, so this run's top still rests on views that are optimistic at the boundary.
