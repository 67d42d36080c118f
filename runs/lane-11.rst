lane-11: first routed partition and its first full sign-off run
================================================================

The partition went from the placement of lane-10, with the chains now stitched
right after global placement, through the clock tree, global and detailed routing,
filler cells, the final database, GDS, the chain description and the views. It took
43 minutes with four threads, 28 of them in detailed routing.

.. code-block:: text

   scan stitch: bands of 6 rows, longest stitch 18.64 um, total 5860 um
   [INFO CTS-0018]     Created 197 clock buffers.
   [INFO RSZ-0032] Inserted 815 hold buffers.                        (clock stage)
   Total          1055177        184668           17.50%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 84 hold buffers.                         (global route)
   [INFO DRT-0199]   Number of violations = 0.
   pass  longest stitch 18.31 um, at most 25 um (u_bist/address\[7\]$_SDFFE_PP0P_ to u_packer/out_word\[2\]$_DFF_P_)
   scan_chains: wfc_lane meets every scan target

``signoff run signoff/wfc_lane.toml --out build/so-lane-full`` then ran every check
in 8 minutes and failed five of them:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 35 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[14], s_axis_tdata[15]
   FAIL  electrical   20 of 25 items passed, 84 s
           fail slew/func/SS: 1 pins over; worst scan_lockup_4/Q 0.3315 ns (at most 0.32)
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   FAIL  gatesim      16 of 18 items passed, 309 s
           fail synth/test=mbist,sram_fault=...: BENCH FAIL MBIST fail bits (macro 10 to 0) 11000000000, expected 11000011000
   FAIL  ir           0 of 2 items passed, 377 s
           fail drop/VDD: 1.7906 % (at most 0.4), 12.5 mV at clkbuf_leaf_6_clk (40.554, 44.55)
           fail drop/VSS: 1.8364 % (at most 0.4), 12.9 mV at clkbuf_leaf_6_clk (40.554, 44.82)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wfc_lane: run once with --record, and commit it

Timing, hold in every mode, the clock checks, routing, DRC and LVS passed (figures
below). The failures have these causes:

* ``structure``: the lane reads only bits 13:0 of ``s_axis_tdata``, as the
  interface chapter specifies. The two bits are now listed under ``[[allow]]`` with
  that reason.
* ``electrical``: the stitch had put each lockup latch straight onto its
  ``scan_out`` port, so the DLLx1 drove the port's 10 fF and the route to it, and no
  port buffer stood between them, since port buffering ran while ``scan_out`` was
  still tied low. The stitch now puts the buffer that port buffering gave the other
  outputs (BUFx2) at each ``scan_out`` pin, after the latch. Run lane-12 has it.
* ``gatesim``: the MBIST run with injected SRAM faults fails in the same way on the
  synthesised netlist, so layout is not the cause. The lane SRAMs (macros 3 and 4)
  report no fault, while the top's report theirs. The netlist runs inside a wrapper
  level of the gate simulation (``dut.u_lane1.signoff_place``), so the fault path
  ``u_lane1.u_page_buffer.u_sram1`` is no longer part of the SRAM model's instance
  path and no fault is injected. The RTL runs of the same test pass.
* ``ir``: the drop lies in the M1 and M2 rails and the via stacks down from M5,
  whose straps are 5.4 um apart. It is four times the partition's share of 0.4%.
* ``record``: the sign-off table ``runs/signoff.csv`` is written by a run with
  ``--record``, which was not made.

The floorplan check on the final database also misses the utilisation, because the
clock tree and 899 hold buffers add 172 um2 to the placed cells and taps:

.. code-block:: text

   MISS  utilisation 56.07% over the core, 54 +/- 1
   check_floorplan: wfc_lane misses 1 targets

================================  ============  ============  ============
Figure                            placed        lane-11       limit
================================  ============  ============  ============
worst setup slack, SS             +97.4 ps      +54.9 ps      0
                                  (after tree)
worst hold slack, FF                            +3.6 ps       0
clock skew (sign-off)                           40.0 ps
clock latency, SS (mean)                        188.3 ps
cells and taps                    3,463.6 um2   3,635.9 um2
utilisation                       54.16%        56.07%        54 +/- 1
longest stitch                    18.31 um      18.31 um      25 um
router violations                               0             0
DRC markers judged                              0             0
power (workload)                                27.4 mW
static IR drop, VSS                             1.84%         0.4%
================================  ============  ============  ============

The slack figures are sign-off's, with extracted parasitics and 5% OCV. The SRAM
paths rest on typical views, so they are estimates. Not checked here: flat timing
with the top, and the top's use of the new views.
