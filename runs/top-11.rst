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
