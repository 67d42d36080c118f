top-11: views without output load, SRAM clock buffers, ECO margins of 10 and 15 ps
==================================================================================

The top was built again from synthesis with eight threads (``make final-top``, then
``make eco-top``) on the partition of run lane-13 (signed off as lane-14 and lane-15),
from commit 3832a68 (``flow/wfc_top/config.mk`` changed, so synthesis ran again; the
netlist is the same RTL's). This record names what changed against top-10, the
cause each change answers, and the figures before and after.

Partition views: the output load
--------------------------------

Flat timing of top-10 read hold -2.6 ps at FF from ``u_lane1/blk_data[40]`` into
``u_merge/bus_data_q[104]``, where signoff, with the partition's views, read
+21.9 ps. The same path, timed by hand (``sta``, top-10's final netlists and signoff's
FF parasitics of both levels):

.. code-block:: text

   flat:  g_lane_gate[1] GCLK 56.05 -> u_lane1/.../blk_data[40] CLK 163.28 -> QN 201.44 -> blk_data[40] 222.17
   views: g_lane_gate[1] GCLK 60.09 -> u_lane1/clk 61.56 -> u_lane1/blk_data[40] 246.85 (arc 185.29 after the 0.95 derate)

Written again by hand from the partition alone at FF, the model's arc did not move
with the derates (``write_timing_model`` sets them aside) but moved with the SDC's
``set_load 10`` on the outputs: 195.4 ps at 1.44 fF with it, 182.4 ps without it,
because the writer adds the SDC's load to the load of every output arc. The
partition's constraints now set the output load only outside a view session
(``WFC_VIEW``), as they already did for the driving cell on ``clk``. What remains is
the writer's use of the late path: the partition's own early path to ``blk_data[40]``
at FF reads 182.9 ps at 10 fF before the early derate, the late one 193.7 ps, and the
model gives the late one. The four-pin ICG's delay also differs by 4 ps between the
lumped pin load of the view and the partition's clock net in flat timing.

Index SRAM clock pin
--------------------

Flat timing of top-10 read a skew of 100.2 ps at SS, from the register port's drop
counters (earliest early arrival 260.7 ps) to the index SRAM's clock pin (latest late
arrival 360.9 ps). The SRAM's pin (25 fF in fakeram's view) had been joined to the
leaf ``clknet_leaf_30_u_index/gclk`` 15.6 um from its driver, whose 18 registers
arrived at 340 to 355 ps against about 327 ps for the rest of the index. The clock
stage now gives each SRAM pin of the top a BUFx24 of its own, driven by the net that
drives the nearest leaf's buffer (``CLOCK_SRAM_BUFFER``):

.. code-block:: text

   clock: u_index/u_sram/u_macro/clk on a BUFx24_ASAP7_75t_L of its own (clock_sram_u_index_u_sram_u_macro),
   driven with leaf clknet_leaf_30_u_index\/gclk of u_index/gclk, 15.6 um from that leaf's driver
   clock: u_out_buffer/u_bank0/u_macro/clk on a BUFx24_ASAP7_75t_L of its own ..., 5.6 um from that leaf's driver
   clock: u_out_buffer/u_bank1/u_macro/clk on a BUFx24_ASAP7_75t_L of its own ..., 5.1 um from that leaf's driver

The balance rounds gave the same groups as top-10 within 1 ps (index gate 342.1 ps
against the top's 338.5 ps).

Hand-off scripts
----------------

The hand-off check's ``mbist`` session read hold of -155.6 ps with the views on top-10,
because its generated clocks on the open clock gates had no source latency, so the
registers behind them were clocked at 0. Flat timing's treatment of the gates (probe
the gate's delay before the mode's SDC, then give the generated clock the gate's
arrival and delay) is now ``scripts/open_gates.tcl``, used by flat timing, the
hand-off check and the top's hand-off Liberty. Flat timing of top-10 with it gave the
same figures as before in every mode and corner. On top-10's hand-off views the
check's ``mbist`` session then read setup -0.3 ps and hold 1.1 ps at SS, and
160.5 ps and -4.0 ps at FF, against 1.0/-0.5 and 160.6/-3.8 ps flat; its boundary
hold stayed optimistic (89.9 against 45.4 ps at SS, 21.9 against -2.6 ps at FF),
since those views still carried the output load.

Routing
-------

Global routing ended without overflow (total wire length 310,750 um). Detailed routing
took 124 minutes at eight threads (part of it beside a CI run): 11,881 violations
after the first pass, then 1,485, 1,110, 89, 14, 14, and 2 from the seventh pass to
the 64th, both M2 spacing markers of ``blk_data[49]`` against the obstruction of
``u_lane1`` and ``u_lane2`` at their right edges (one such marker in top-10). The
flow now ends detailed routing after 24 passes (``DETAILED_ROUTE_END_ITERATION``)
and leaves the markers to the ECO.

ECO
---

``make eco-top`` with margins of 10 ps (setup) and 15 ps (hold):

.. code-block:: text

   eco: 5_2_route.odb with func.sdc
   worst slack max -30.3
   worst slack min -0.5
   [INFO RSZ-0038] Inserted 29 buffers in 25 nets.
   ... setup repair: 74 endpoints, WNS -30.273 -> -2.596 at u_out_buffer/queue_entry2[80] (stuck from iteration 7)
   [INFO RSZ-0046] Found 1832 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1746 hold buffers.
   eco: 3577 nets routed again, 1790 cells new, moved or resized, 0 cells beside them
   eco: 5_eco_placed.odb with shift.sdc
   worst slack min 13.2
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The hold margin of 15 ps, 5 ps above the clock stage's, took 1,832 endpoints. The
``shift`` session's incremental global routing then stopped with GRT-0116 on a
database whose layers were used at most 20%; sessions after the first now pass
``-allow_congestion`` and leave the congestion to the detailed router. Started again,
the ECO's routing stopped on ``u_index/read_index[4]``'s scan enable pin (DRT-1231),
which the second start, with that flop's five nets routed again, got past; the second
start held 2 markers from its sixth pass and then stopped in post-processing:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) input108 BUFx2_ASAP7_75t_L A s_axis1_tdata[11]
   [ERROR DRT-0206] checkConnectivity error.

at (144.8, 170.0) um, inside the last 1.08 um of ``u_lane1``, where its abstract has
no obstruction (``RECT 0 1.063 135.324 72.36`` on M1 to M6 of an outline 136.404 um
wide). The same strip held the markers of the main routing. The abstract is now
obstructed over the whole outline on M1 to M6 (``flow/common/abstract.tcl``; no pin
lies in the strip, and the slow view's Liberty is unchanged byte for byte). Run
top-11 therefore has no final database; top-10's stands.

Figures on the routed database, before the ECO
----------------------------------------------

The ECO touches no clock net, so the clock figures of the routed database are those
that a final database of this build would have. ``signoff run --only
parasitics,clocks,slack --out build/so-top11pre`` (8 minutes) and ``make
own-flat-timing``'s script on the routed netlist with those parasitics:

.. code-block:: text

   signoff: clock_latency_ns=0.297 clock_skew_ns=0.047 port_skew_ns=0.036 clock_slew_ps=35.2
   signoff: setup -31.9 ps (func, mbist at SS; 22 endpoints in u_merge), hold -4.6 ps at FF (scan_in[24])

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow       -31.9        6.0       92.2         54.8
   shift    slow       276.1        0.6       92.2         54.8
   capture  slow       276.1        0.6       92.2         54.8
   mbist    slow       -31.9        0.3       92.2         54.8
   func     fast       172.6       -6.2       75.1          0.5
   shift    fast       441.3       -3.6       75.1          0.5
   capture  fast       441.3       -3.6       75.1          0.5
   mbist    fast       169.9       -4.4       75.1          0.5
   skew: earliest 261.1 ps at u_regs/g_drop[10].count[4]$_SDFFE_PN0P_/CLK,
         latest 353.4 ps at u_lane3/u_page_buffer/u_sram0/u_macro/clk (SS)

Skew across the hierarchy is 92.2 ps at SS and 75.1 ps at FF (top-10: 100.2 and
81.3 ps); the latest pin is now a page SRAM inside ``u_lane3``, which the partition
keeps on its leaf. Hold across the partition boundaries is +0.5 ps at FF before any
ECO hold repair (top-10 after its ECO: -2.6 ps). The setup and hold misses above are
the endpoints that the ECO repairs.

The hand-off check's ``func`` sessions (``scripts/handoff_check_timing.tcl``) on this
routed netlist, with the new views and signoff's parasitics:

.. code-block:: text

   func     SS       setup       hold   boundary
   flat              -31.9        6.0       54.8
   abstract          -31.9        0.0       69.1
   handoff_check_timing: PASS wfc_top func SS
   func     FF       setup       hold   boundary
   flat              172.6       -6.2        0.5
   abstract          170.3       -4.4       13.0
   handoff_check_timing: PASS wfc_top func FF

The views read boundary hold 14.3 and 12.5 ps above flat timing (top-10: 44.5 and
24.5 ps), within the check's 20 ps; what remains is the model writer's late path.

Mutants
-------

``signoff run signoff/wfc_top.toml --only mutants`` at commit 3832a68 (5 minutes):
25 of 30 caught over all modules (bar 26) and 18 of 20 in control logic (bar 14).
The draw changed since the last run, since the RTL gained the BIST drain at the lane
gates: the survivor ``~lane_idle`` of the old draw left it, and its new entry
(``|bist_drain`` stuck at 0) is caught by ``mbist_restart``. The five survivors and
why no port shows them are listed in ``signoff/pending``. Runs with ``patience`` 4
and 16 gave the same result: the proofs keep their 20 s limit.

The full-outline obstruction at global routing
----------------------------------------------

The top was taken again to global routing from synthesis in a clone of commit 2ddcb19
with the partition's views written anew (``make cts-top`` and the flow's ``5_1_grt``,
eight threads, 29 minutes, beside a CI run). The abstract's M1 to M6 obstruction now
covers the outline (``RECT 0.000 0.000 136.404 72.360``). The clock stage and its hold
repairs gave the same figures as top-11 (worst slack 1.5 ps setup, -1.8 ps hold before
the scan-mode sessions, 10.0 ps after each), and global routing ended without overflow:

.. code-block:: text

   Total          3962797        432458           10.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 310691 um

(top-11: 4,100,564 tracks, 10.55% used, 310,750 um). Detailed routing of this database
has not run.
