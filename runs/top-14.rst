top-14: the top with the clock stage counting from the lane gates
==================================================================

The same build folder as run top-13, from commit fd151b6 (clock stage from the gates'
inputs, gate chains of two buffers for lanes 0 and 3, the top's gated groups alone at
10 ps, a port buffer on ``scan_en`` too, threshold swaps keeping their wires in the ECO,
the hold ECO timing the open gates), at ``THREADS=12``: partition views made again
(same content), top from synthesis to ``eco-fix-top`` 14:16 to 15:07, then ``signoff
run --only parasitics``, ``make own-flat-timing`` and ``make handoff``. Not a release.

* Clock stage: the four gates' groups read 352.7, 318.7, 319.7 and 353.6 ps at its first
  round (lanes 0 and 3 behind their two buffers), the top 337.8 ps; after one root
  buffer and one delay buffer each for lanes 1 and 2 every group lay between 350.2 and
  362.1 ps.
* The ``shift`` hold session of the clock stage, with the open gates' generated clocks
  in a session of both corners, read -96.2 ps and put in 850 buffers (the gates' delays
  it measured ran from 14 ps at FF to 30 ps at SS, so the generated clocks took the slow
  corner's latency at the fast one). Commit df65e64 takes the generated clocks out of
  those sessions again; the hold ECO, one corner a session, keeps them.
* Routing: the main detailed routing ended its 24 passes with six markers, all between
  ``s_axis3_tdata[10]`` and VDD at (156.54, 163.90) um (M4 and M5 spacing, end-of-line,
  V4 cut spacing). The pin's M5 shape (x 156.528 to 156.552 um, from y 163.968 um)
  stands over the end of a VDD M5 strap (x 156.540 to 156.756 um, ending at
  y 163.902 um). In release 1.1 the same pin routed clean, with its input buffer right
  under it (156.49, 163.62 um); here the buffer stood at (156.01, 162.81 um). Both ECO
  routings kept the six markers. Commit b9e716e keeps the notch-edge pins 0.1 um from
  the straps.
* ``eco-top``: 23 cells changed, 13 threshold swaps kept their nets' wires, 46 nets routed
  again, **one routing start**. ``eco-fix-top``: 7 delay buffers, one routing start. The
  own extraction then read setup +16.4 ps at SS and hold +3.1 ps at FF in every mode.

Flat timing (``make own-flat-timing``, after a per-kind search of the top's endpoints
had stopped its ``func`` and ``mbist`` sessions without a message and was taken out):
PASS.

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        14.5       15.5       93.8         89.2
   shift    slow       251.6       13.0       93.8         89.2
   capture  slow       251.6       13.0       93.8         89.2
   mbist    slow        16.4       13.5       93.8         89.2
   func     fast       182.1        3.1       78.7         17.7
   shift    fast       426.7        3.1       78.7         17.7
   capture  fast       426.7        3.1       78.7         17.7
   mbist    fast       179.0        3.1       78.7         17.7

Clock arrivals by group in flat timing at SS (ps, rising edge, ``func``):

=========  ==========  =========  =========  =========
Group      early mean  late mean  earliest   latest
=========  ==========  =========  =========  =========
top        293.6       339.9      283.5      372.0
u_index    294.4       348.8      282.5      376.3
u_lane0    300.0       349.1      290.3      363.9
u_lane1    295.9       345.1      286.2      359.8
u_lane2    297.6       347.0      287.8      361.8
u_lane3    295.8       344.8      286.0      359.5
=========  ==========  =========  =========  =========

The partitions now lie within 2 to 9 ps of the top's late mean (13 to 33 ps after it in
run top-13). The skew across the hierarchy, 93.8 ps at SS, runs from the index's earliest
register (282.5 ps) to its latest (376.3 ps): the top's own tree, the index's gated
branch included, spreads from 282.5 ps early to 376.3 ps late by itself, so the
partitions no longer set it. ``u_merge/record_word_q[47]``, which missed hold in
``shift`` and ``capture`` in run top-13, reads +3.1 ps or more.

The paths under 5 ps of hold at FF are two scan stitches inside the start-time store in
every mode (``u_timebase/start_time[31][53]`` to ``[31][24]``, +3.1 ps, launched by
``clkbuf_leaf_187`` at 186.1 ps and captured by ``clkbuf_leaf_181`` at 221.9 ps, both
below ``clkbuf_2_3_0_clk_regs``); the one path under 15 ps of setup at SS is
``m_axis_tready`` into ``u_out_buffer/queue_entry0[79]`` (+14.5 ps), whose input budget
counts from ``u_lane1``'s register nearest the clock's mean arrival.

Hand-off read-back
------------------

``make handoff`` on this build (``THREADS=4``): **PASS**, every read-back. The views'
figure less the flat one at the worst pin, ports at the flat reference pin:

===================  ==========  ==========  ==========  ==========
Check                func, SS    func, FF    mbist, SS   mbist, FF
===================  ==========  ==========  ==========  ==========
views, boundary      +1.7 / +1.6 +1.7 / +1.7 +1.7 / +1.6 +1.7 / +1.7
setup / hold
views, top           +1.9 / 0.0  0.0 / 0.0   0.0 / 0.0   0.0 / 0.0
setup / hold
stitched, boundary   +0.2 / +0.1 +0.1 / +0.1 +0.2 / 0.0  +0.1 / +0.4
setup / hold
stitched, top        +1.9 / 0.0  0.0 / 0.0   0.0 / 0.0   0.0 / 0.0
setup / hold
===================  ==========  ==========  ==========  ==========

``scripts/check_port_buffers.tcl``: 596 pins on their port buffers, the farthest 5.7 um
(``u_lane3/scan_in[0]``); on release 1.1's top database it fails (596 pins without one).
The top figure's comparison fails as it should when the flat file's worst setup is
lowered to 10.0 ps (``func`` at SS: +6.4 ps, FAIL).
