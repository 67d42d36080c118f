top-13: the top built on the rewritten views, with port buffers
================================================================

A build of the top in a copy of run signoff-07's build folder (release 1.1's partition,
whose final database the flow of this commit does not change), at ``THREADS=12``, from
the top's synthesis to ``eco-fix-top``, 12:49 to 13:54, with the flow of the commit that
records this run except the changes listed at the end. Then ``signoff run --only
parasitics`` of the top, ``make own-flat-timing`` (``FLAT_JOBS=8``) and ``make handoff``.
Not a release.

What the flow read and did:

* the partition's rewritten views ``wfc_lane_CORNER.lib`` at every stage (the model
  writer's views no longer);
* a ``BUFx4f_ASAP7_75t_L`` beside each signal pin of the partitions
  (``flow/wfc_top/port_buffers.tcl``): 404 outputs and 188 inputs, ``test_mode`` and
  ``scan_en`` left out (the second by mistake: its net comes from a port of the top, which
  the script took for an undriven net);
* each lane clock gate fed by a buffer beside it (one buffer each, since the count of the
  chain was an integer division: lanes 0 and 3 lay 89 and 92 um from the root buffer);
* the top's gated groups and the block groups balanced with a tolerance of 10 ps.

Results
-------

* Placement to routing: detailed routing without violation after 22 passes (release
  1.1: 19).
* ``eco-top``: 88 cells changed, 201 nets routed again; setup on the own extraction
  -31.3 ps before the repair (+15.3 ps with the 15 ps margin after it). Its detailed
  routing needed **two starts**: the first stopped 2.5 minutes into the first pass on
  DRT-1231 at ``u_timebase/start_time[3][2]``'s SE pin (below).
* ``eco-fix-top``: 18 delay buffers, 11 of them before inputs of ``u_lane0`` (ahead of
  their port buffers), one routing start. The own extraction then read setup +28.4 ps at
  SS and hold +2.2 ps (``func``) and +3.5 ps (``shift``) at FF.
* Flat timing (``make own-flat-timing``): **FAIL**.

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        16.8       19.1      109.4         67.6
   shift    slow       222.9       14.5      109.4         69.6
   capture  slow       222.9       14.5      109.4         69.6
   mbist    slow        28.4       14.7      109.4         69.6
   func     fast       187.9        2.2       74.0          8.0
   shift    fast       410.3       -2.1       74.0         19.9
   capture  fast       410.3       -2.1       74.0         19.9
   mbist    fast       191.2        3.5       74.0         19.9

Clock arrivals by group in flat timing at SS (ps, rising edge, ``func``):

=========  =========  ==========  =========  ===========
Group      early mean  late mean  earliest   latest
=========  =========  ==========  =========  ===========
top        307.2      355.5       293.9      377.8
u_index    306.9      362.0       299.8      379.1
u_lane0    334.7      388.6       324.9      403.3
u_lane1    320.9      373.2       311.2      387.9
u_lane2    321.6      374.0       311.8      388.8
u_lane3    316.5      368.2       306.7      383.0
=========  =========  ==========  =========  ===========

The clock stage had put every group within 4 ps of the others (358.7 to 362.5 ps at its
last round, on placement parasitics), and the tolerance of 10 ps had chased the whole
tree about 20 ps later than release 1.1's (a group that got a 20 ps buffer overshot the
others by more than the tolerance, and the root buffer followed). Flat timing put the
partitions 13 to 33 ps after the top's registers. Two causes, read at the gates:

* Lane 0's gate took its clock 15 ps after lanes 1 and 2's (168.8 against 153.7 ps at
  SS): its one buffer was driven over 89 um of wire, with a slew of 123.5 ps at its input,
  which the placement parasitics underestimated by about 28 ps.
* The clock stage added the partition's insertion delay at the partition's clock pin to
  the gate's output arrival from the top's timing with the view's lumped clock pin. In
  flat timing each lane's gate output arrives later than that (185.9 ps at lane 1), and
  the partitions' registers 12 ps later than the stage counted. The same figure counted
  from the gate's clock input, with the gate driving the partition's port wire
  (``flow/common/block_gate_clock.tcl`` on the routed partition: 215.2 ps from a sharp
  edge, 216.8 at 10 ps, 224.1 at 40 ps), gives 370.9, 370.2, 386.0 and 365.5 ps for the
  four lanes from their gates' arrivals, against flat timing's late means of 373.2,
  374.0, 388.6 and 368.2 ps: within 2.3 to 3.8 ps.

The hold misses are ``u_merge/record_word_q[47]`` (-2.13 ps) and ``[41]`` (-1.02 ps) in
``shift`` and ``capture`` at FF, from ``u_index/word_q[47]`` and ``[41]``, the index's
gated registers, into the top's tree. In the test modes flat timing clocks the gated
registers by a generated clock on the open gate (``scripts/open_gates.tcl``), and the
hold ECO's timing (``flow/common/eco_fix_timing.tcl``) read those modes' constraints
without it: OpenSTA then passes no edge through a gate that case analysis holds open, so
the paths from the gated registers were not timed there at all. With the generated clocks
in that session the same extraction reads -2.13 ps at the same endpoint, as flat timing
does (the path reads +4.2 ps in ``func``, where the gate is not held and the launch and
capture clocks share their path up to ``wire4720``).

The ECO routing's stop
----------------------

The router raises DRT-1231 where a worker takes in a pin because a wire of its net ends
on the pin inside the worker's region, while none of the pin's access points lies in the
worker's routing box (``initNet_term_helper`` in the router's source). The SE pin of
``u_timebase/start_time[3][2]`` (SDFHx1 at x = 143.424 um) has an M2 shape from
x = 143.635 um; the first pass's workers are seven g-cells of 0.57 um wide from the
origin, so one boundary lies at x = 143.640 um, 5 nm inside the pin, and the pin's access
point at 143.649 um lies right of it. All the pin's nets kept their wires in the ECO's
placed database. The only cells the ECO changed within 8 um were three threshold swaps of
the same footprint (``u_timebase/_10197_``, ``_10194_``, ``_10195_``, R to SL, 3.8 to
6.4 um away), whose nets lost their wires and were routed again; in runs signoff-08 and
signoff-09 the nearest changed cell of the failing pin (SI of
``u_timebase/start_time[4][2]``, the same column of the store) was a threshold swap too,
2.7 um away. The pin's preferred access point was the same in the routed database and in
the ECO's (a pin-access session on each). Of 115,932 signal pins on routed nets, 8,341
cross a worker boundary of the first pass, so the geometry alone does not single the pin
out; the stop needs the net to be routed again there, which the rerouted neighbours
caused.

Hand-off read-back
------------------

``make handoff`` on this build, the views' figure less the flat one at the worst pin:

===================  =============  =============  ==============  ==============
Check                func, SS       func, FF       mbist, SS       mbist, FF
===================  =============  =============  ==============  ==============
boundary setup       +1.7           +1.7           +1.7            +1.7
boundary hold        +1.6           +1.7           +1.6            +1.7
top setup, all       +11.6          +3.4           0.0             0.0
top hold, all        -4.4           0.0            +0.4            0.0
verdict              FAIL           FAIL           PASS            PASS
===================  =============  =============  ==============  ==============

With the port buffers, every boundary figure of the views without stitching lies within
1.7 ps of flat timing (release 1.1's top read 3.3 ps at SS and 11.5 ps at FF at
``u_lane3/bist_done``). The failing figure is the top's own worst setup in ``func``: the
paths from ``m_axis_tready`` into the output queue, whose input budget counts from the
register nearest the clock's mean arrival, at SS ``u_timebase/start_time[31][10]``
(356.0 ps late) with the views and ``u_lane2/u_page_buffer/page_guard[0]`` (370.5 ps)
flat. The check took port paths at the flat reference pin for the boundary figures but
not for the top's own; it now does, for each kind of path (``top_kind_slacks`` in
``scripts/boundary_slack.tcl``). The stitched views read the boundary within 0.2 ps in
setup and 0.1 ps in hold but 3.0 ps at ``u_lane3/scan_out[1]`` in ``func`` at SS (a path to
``scan_out`` with 690 ps of slack), and ``scripts/check_port_buffers.tcl`` failed on the
four ``scan_en`` pins.

Changes that followed (run top-14): the gate chain's count in real numbers; the top's
gated groups alone at 10 ps, the rest at 0.6 of the step; the block groups counted from
the gates' clock inputs; the open gates' generated clocks in the hold sessions of the
clock stage and in the hold ECO's timing; a port buffer on ``scan_en``; threshold swaps
keep their nets' wires in the ECO.
