Integration notes
=================

The block is delivered as ``wfc_top`` with the partition ``wfc_lane`` placed four
times inside it. The chip sees only the top's ports, which are specified in the
Interface chapter. The top is an L around the front end's receive transport, and
its lanes, clock and reset enter on the two inner edges of the L, so that the
transport connects to them across the notch.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final databases
that exist when it runs (``build/wfc_lane/final.odb`` and
``build/wfc_top/final.odb``, their GDS, and the parasitics that ``signoff``
extracted from them), and then reads each view back once. Nothing in
``build/handoff`` is committed, and ``manifest.txt`` there lists every file with
its SHA-1 and the dates of the two databases. The figures that depend on a
database are written by the generators into ``build/handoff``; a figure in this
chapter names the run that made it.

=============================================  ===============================================================
View                                           Made by, and what it rests on
=============================================  ===============================================================
``gds/wfc_top.gds``, ``gds/wfc_lane.gds``      The flow streams the top with the partition's final GDS merged
                                               in. ``scripts/handoff_gds.py`` copies it, or merges the
                                               partition itself where the top's cell ``wfc_lane`` is empty.
                                               The kit ships no layout for its SRAMs, so the cells
                                               ``fakeram_256x64`` and ``fakeram_256x128`` are empty. The
                                               standard cells hold each shape twice in the top's GDS, since
                                               the kit's GDS and the partition's both define them and the
                                               merge keeps both; the copies coincide.
``lef/wfc_lane.lef``                           The abstract that the top was built with
                                               (``flow/common/abstract.tcl``, ``write_abstract_lef
                                               -bloat_occupied_layers``): pins on M4 and M5, supply pins on
                                               M6, obstructions on M1 to M6 over the whole outline (from the
                                               commit after run top-11; before it the obstruction stopped
                                               1.08 um short of the right edge and 1.06 um short of the
                                               bottom, where the top's router ran wires).
``lef/wfc_top.lef``                            ``scripts/handoff_layout.tcl`` from the top's database: the
                                               outline, the signal pins as placed, the M9 straps of each rail
                                               as supply pins, and obstructions over the L.
``lib/wfc_lane_SS.lib``, ``_FF``, ``_TT``      The partition's timing views that the flow writes for the top
                                               (libraries ``wfc_lane_slow``, ``wfc_lane_fast`` and
                                               ``wfc_lane_typical``), one corner per session, in the ``func``
                                               mode, from the final database with the flow's own extracted
                                               parasitics and the clock tree's insertion delay, with the
                                               clock pin modelled for the top's ICGx4 lane gate.
                                               ``write_timing_model`` writes each model, and
                                               ``flow/common/view_arcs.tcl`` and
                                               ``flow/common/view_tables.tcl`` rewrite its arcs as described
                                               below. The writer's own model stays beside the view as
                                               ``build/wfc_lane/views/wfc_lane_CORNER_model.lib``.
``lib/wfc_lane_SS_stitched.lib``, ``_FF``,     The partition's views for stitched timing (libraries
``_TT``                                        ``wfc_lane_slow_stitched`` and so on), whose arcs count from
                                               the first cell inside each port and whose port wires come in
                                               the top's stitched SPEF (below).
``lib/wfc_top_MODE_CORNER.lib``                ``scripts/handoff_liberty.tcl``, one session for each of the
                                               four modes and three corners: the final top database, the
                                               parasitics of that corner, the partition's model of that
                                               corner, and ``constraints/wfc_top/MODE.sdc`` without its
                                               ``set_driving_cell`` and ``set_load`` commands; in the test
                                               modes the pin that holds each clock gate open (SE in
                                               ``shift`` and ``capture``, ENA in ``mbist``) is disconnected
                                               in the session's netlist, so that each gate passes the clock
                                               with its own delay; the session fails if a gate pin is still
                                               held at 1 or a gate's output has no arrival.
``verilog/LEVEL.v``                            The final netlist without fill, tap and decap cells, written from
                                               the database as the flow writes ``6_final.v``. The top's netlist
                                               instantiates ``wfc_lane``.
``verilog/LEVEL_physical.v``                   The same with fill, tap and decap cells and the supply
                                               connections (``write_verilog -include_pwr_gnd``).
``spef/LEVEL_SS.spef``, ``_FF``                ``signoff``'s extraction of the final database
                                               (``build/signoff/LEVEL/parasitics``).
``spef/wfc_top_SS_stitched.spef``, ``_FF``     The top's SPEF with the partition's port wires stitched into
                                               the nets that reach the four partitions
                                               (``scripts/stitch_spef.py``), for the stitched views.
``sdc/LEVEL/MODE.sdc``                         ``constraints/LEVEL/MODE.sdc`` as sign-off read it. The files
                                               source ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival``
                                               refers every port delay to the register nearest the mean clock
                                               arrival.
``wfc_top_pins.rst``                           The pin table of the top's database by edge, written by
                                               ``scripts/handoff_layout.tcl``.
=============================================  ===============================================================

The kit has only a typical view of the SRAMs, so every timing arc that involves
them, in both levels' Liberty, is an estimate. The Liberty files are timing models
(``write_timing_model``): a setup and hold check at each input and clock to output
delays at each output, relative to the clock port and including the insertion delay
of the block's tree. Each corner is written in a session of its own, because a
session that holds several corners gives the fast model the slow delays. The models
are written from constraints without a driver on the clock and without output loads,
because the model writer adds the delay of the clock port's driver to every arc and
the SDC's load to the load of every output arc (13 ps at each output of the
partition's fast view with its 10 fF, 195.4 against 182.4 ps at ``blk_data[40]`` on
the database of run lane-13). The top's models hold no budget and no OCV, which the
constraints of the chip supply.

One model of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow, sign-off's reading of the top and the hand-off read the same partition
views, ``wfc_lane_CORNER.lib`` (below), the views without stitching:

================================  ==================================================================
Step                              What it reads, and the figures it rests on
================================  ==================================================================
top's flow (``make final-top``)   ``wfc_lane_slow.lib`` and ``wfc_lane_fast.lib`` at placement, the
                                  clock stage and routing (``flow/wfc_top/config.mk``), with the
                                  top's own nets estimated; the clock stage counts each partition's
                                  clock from its gate's input with the insertion delay of the routed
                                  partition (``wfc_lane_gate_clock.txt``, Physical design)
ECO stages (``make eco-top``,     the same views with the top's own extraction (OpenRCX with the kit's
``make eco-fix-top``)             rules), in ``func`` (``eco-top``) and in every mode
                                  (``eco-fix-top``), the clock gates that a test mode holds open
                                  timed by generated clocks as in flat timing
``signoff run`` of the top        the same views (``[[macro]]`` of ``signoff/wfc_top.toml``), with
                                  ``signoff``'s own extraction of the top
hand-off                          the same views as ``lib/wfc_lane_CORNER.lib``, read back against
                                  flat timing of both netlists at every partition pin
================================  ==================================================================

The views without stitching were chosen because every step can read them: the flow
estimates the top's nets before routing and has no SPEF to stitch into, and ``signoff``
times the top on its own extraction, which it does not stitch. They hold where each
partition pin drives or is driven by a short net, since each arc counts to a lumped load
at the port. The top therefore puts a buffer beside every signal pin of every partition
(``flow/wfc_top/port_buffers.tcl``: a ``BUFx4f_ASAP7_75t_L`` within a few microns,
alone on the pin's net; ``test_mode`` aside, which case analysis holds), and
``make handoff`` checks it (``scripts/check_port_buffers.tcl``, 10 um at most). Without
the buffers, on release 1.1's top, the views read setup up to 3.3 ps (SS) and 11.5 ps (FF)
optimistic at ``u_lane3/bist_done``, whose port wire ran on into a long top net; with
them, on the top of run top-13, every boundary figure lies within 1.7 ps of flat timing.
A chip that reuses the partition elsewhere keeps the views' figures only with such a
buffer at each pin. The views for stitched timing stay in the hand-off for a chip team
that times the top with the partition's port wires stitched into its own SPEF.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The top derates the clock to output arcs of a partition's view as it derates every
cell (0.95 early and 1.05 late) and applies no derate to its setup and hold arcs. Each
arc of the views is therefore written so that a top timed with them reads what flat
timing of both netlists reads:

=========================  ===========================================================
Arc                        Value
=========================  ===========================================================
setup at an input          the partition's worst margin with the SDC's derates (data
                           late, clock early), from the pin, for each slew at the pin
                           from 5 to 320 ps
hold at an input           the same with data early and clock late
clock to output, late      the latest arrival at the pin with the derates, divided by
                           1.05, for each load of the table
clock to output, early     a second timing group (``sdf_cond : "early"``) with the
                           earliest arrival, divided by 0.95
=========================  ===========================================================

``write_timing_model`` sets the SDC's derates aside, counts each input's driving cell
into its setup and hold arcs, gives each output only its late arrival, writes each
setup and hold arc as one value for the slew that the SDC's driver gives the port, and
takes the slope of an output's table over the load from the driving cell alone. The
views are written in two steps:

* ``flow/common/view_arcs.tcl``, in the writer's session, measures every arc again with
  the derates and without them, holds the figure without derates to the writer's within
  0.05 ps, and writes the view with the derated arcs and the early timing group.
  OpenSTA keeps only one of two timing groups that differ in nothing else, which is why
  the early arc carries an ``sdf_cond`` of its own. No SDF is annotated on the views.
  The placed partition's views, which CI writes, take this step only.
* ``flow/common/view_tables.tcl`` times the routed partition's netlist with the flow's
  SPEF in a wrapper (``flow/common/lane_wrapper.tcl``), whose own SPEF puts each load of
  the table at an output, while each input is driven by an ideal edge of each slew. It
  writes the arrivals and slews at the outputs into their tables and the margins into
  tables over the slew at the pin (template ``view_check_slew``, 5 to 640 ps). With the
  load and the driver of the writer's session, the wrapper reads every arc within
  0.02 ps of the first step.
* The same script then models the clock pin as the top drives it, through the top's lane
  clock gate (``VIEW_CLOCK_DRIVER``, ICGx4_ASAP7_75t_L, with an edge of
  ``VIEW_GATE_SLEWS`` at its clock input: 14, 10 and 7 ps at SS, TT and FF). It times
  the gate three ways in the same session: driving only a capacitance, for each of a
  table of capacitances from 1 to 20 fF; driving the partition's clock pin with the
  partition's netlist and SPEF behind it; and the ideal edge at the pin that the arcs
  above count from. The pin's ``rise_capacitance`` and ``fall_capacitance`` become the
  capacitances at which the lumped gate's late delay equals the wired gate's (the
  effective capacitance), and every clock to output, setup and hold arc moves by the
  difference, at the output of the partition's root clock buffer, between the wired gate
  and the lumped gate followed by the ideal edge (``view_tables: clock`` lines).
* Each input pin gets the capacitance of its port wire (the partition's SPEF) plus its
  cells' input capacitance for each edge, with the range that the kit's Liberty gives
  each edge (``rise_capacitance_range``, ``fall_capacitance_range``), whose lower end the
  early paths use. The writer gave one value, the upper end.
* A second view of each corner, ``wfc_lane_CORNER_stitched.lib`` (library
  ``wfc_lane_CORNER_stitched``), is written the same way from a copy of the partition's
  SPEF in which every port's net, the clock's included, is one resistor of 1 mohm
  without capacitance (``stub_port_nets`` in ``flow/common/spef_ground.tcl``). Its arcs
  therefore count from the first cell inside each port: an input from the cell's pin,
  an output from the output buffer's pin, the clock from the root clock buffer's input.
  Its pins carry only their cells' capacitance, and every arc is a table over the clock
  pin's slew as well (20 to 130 ps; templates ``view_check_slew_clock`` and
  ``view_clock_load``). The port wires belong in the top's nets:
  ``scripts/stitch_spef.py`` extends each net of the top's SPEF that reaches a partition
  pin by the partition's net of that port, the pin's node becoming the partition's edge
  and the pin standing at the wire's far end. The timer then sees the whole wire from the
  top's driver to the partition's first cell, and the slew at the root buffer's input,
  as flat timing does. ``make handoff`` writes the top's SPEF so stitched
  (``spef/wfc_top_CORNER_stitched.spef``).

The views rest on the final database, the flow's own extraction of it, the ``func``
constraints of the partition, the lane clock gate and its input slew given above, and
the top's derates of 0.95 and 1.05 on cell delays. Arcs whose paths pass an SRAM rest on its typical view
and are estimates.

The writer's own models were optimistic at the partition boundary for five reasons:

* Setup and hold arcs without derates, which leave out 5% of the partition's clock
  insertion (about 187 ps at SS) and of the data path.
* The driving cell of the input counted into each arc, which the top adds again as its
  own driver's delay (3.2 ps of hold at ``rst_n`` at SS).
* The late arrival in place of the early one. The kit's Liberty gives each pin a range
  of capacitance, and the early clock tree and data path use its lower end, so the
  early arrival at an output comes before the late one at the same corner even
  without derates.
* The slope over the load. The writer adds the driving cell's own delay for the added
  load, as if the wire to the port were lumped at the driver. ``bist_done``, whose port
  wire has 1.37 kohm, read its late arrival 5.2 ps early at SS with 10 fF.
* One setup and hold value for every slew. The top drives ``cfg_umax`` of all four
  partitions over one long net, and the slow edge at the pin costs the partition's
  first buffer there about 110 ps more than the slew of a BUFx4 does.

On the final partition built from commit 7618981, the first two made each hold arc
13.9 to 18.8 ps too small at SS and 9.1 to 10.9 ps at FF, and each setup arc 10.7 to
21.9 ps and 6.9 to 14.6 ps too small. The early arc lies 12.5 to 21.6 ps below the
late one at SS and 8.0 to 12.2 ps at FF, at the pin's own load (``view_arcs:`` lines
of ``make build/wfc_lane/views/wfc_lane.lef``).

The partition read-back (``scripts/lane_view_timing.tcl``, 10 fF at each port, which
also slows each input's edge) on that partition with ``signoff``'s SPEF gives, as the
view's slack less the netlist's at the worst arc of each kind:

====================  ===============  ===============  =========  =========
Arc                   writer, SS       writer, FF       view, SS   view, FF
====================  ===============  ===============  =========  =========
setup at an input     +34.5 (rst_n)    +19.5 (rst_n)    +0.4       +0.0
hold at an input      +10.2            +6.9             +0.8       +0.4
clock to output,      +5.0             +5.3             +0.2       +0.1
late                  (bist_done)      (bist_done)
clock to output,      +20.0            +11.1            +0.0       +0.1
early                 (blk_data[41])   (blk_data[16])
====================  ===============  ===============  =========  =========

The most pessimistic arc of the new views reads 0.2 ps below the netlist at both
corners.

At the top, the views as first rewritten (commit e805eb6) kept two differences from
flat timing at the clock pin. The view presented the pin's whole capacitance (12.6 fF)
lumped, where flat timing sees the partition's clock wire behind its resistance: the
clock port net runs to the partition's root buffer with 14.7 ps of delay at SS, and the
edge's slew grows from 51 to 66 ps on the way. The top's ICGx4 lane gates therefore read
3.9 to 4.5 ps (FF) and 5.1 to 5.6 ps (SS) slower with the views than in flat timing. And
the arcs counted from an ideal edge of one slew, the rising edge's, for both edges. The
clock pin model above removes both. On release 1.1's databases (run signoff-07) its
effective capacitance is 8.63 fF for a rise and 7.60 fF for a fall at SS (12.64 fF
lumped), 7.00 and 6.16 fF at TT, and 5.88 and 5.23 fF at FF; the arcs move by -1.4 to
-1.0 ps for the rising edge and -4.7 to -4.4 ps for the falling edge at SS, and by -0.5
to +0.9 ps at FF. The lane gates' arrivals with the views then lie within 0.5 ps of
flat timing's at both corners.

A top session with the views also differs from flat timing in its port budgets. The
SDC counts every port's delay from the register clock pin nearest the clock's mean
arrival (``at_mean_arrival`` of ``signoff``'s ``sdc.tcl``), over the registers that the
session holds: flat timing holds the partitions' registers, a session with their views
does not. On release 1.1's databases the flat session counts from
``u_lane2/u_packer/align_code[0]`` (322.0 ps late at SS) and the view session from
``u_bist_ctrl/top_fail_addr[4]`` (316.5 ps), so a path from ``s_axis*`` or ``scan_in``
into a partition starts 5.5 ps earlier with the views, and a path to ``scan_out`` is
captured earlier. A chip team that times the top with the views reads its port budgets
against a different pin than sign-off does. The read-back takes each path from or to a
port at the flat timing's reference pin (below), so that it compares the views and not
the budgets.

Three further differences were found at the top. An input pin of the writer's view has
one capacitance, the upper end of its cell's range: ``rst_n``, whose one net from an
INVx3 reaches all four partitions, arrived later with the views than flat timing's early
path, whose cells take the lower end (0.81 of 1.12 fF for a fall), and its hold read
5.6 ps optimistic at SS; the ranges above remove that. An output's tables take its load
lumped at the pin, where the top's long net degrades the edge further: ``bist_done`` of
``u_lane3`` (1.37 kohm of port wire, a BUFx2 behind it) reaches the top's AND5 with a
falling slew of 176 ps in flat timing and a faster one with the view, whose AND5 then
reads 12.6 ps earlier, so its setup reads 11.5 ps optimistic at FF. And the clock pin
model counts on the gate alone: the top's wire between the gate and the pin slows the
edge at the root buffer further (63.7 to 67.8 ps at SS in flat timing, against 60.0 ps
with the gate alone), so the partitions' clocks read 1.1 (``u_lane1``) to 2.1 ps
(``u_lane3``) early at SS with the views. No table of a pin's own can hold either of
the last two, since both depend on the top's wire; the views for stitched timing hold
both, since the top times the wires itself.

Paths under ``set_max_delay -ignore_clock_latency`` keep the partition's clock
insertion inside the arc, so the views are pessimistic on them by up to 193 ps
(``bist_fail_addr*`` into the TAP's data registers at SS).

The scan chain descriptions are written by ``make chains`` (Test chapter).

Read-backs
~~~~~~~~~~

Each read-back runs every time ``make handoff`` runs, and the target fails when one
of them fails or cannot run. Their logs are in ``build/handoff/reports``.

=======================================  ======================================================================
Read-back                                Check
=======================================  ======================================================================
GDS (KLayout)                            one top cell per file, its extent equal to the LEF size, no cell
                                         without layout except the kit SRAMs, every macro where the database
                                         places it, and the partition inside the top's GDS equal to the
                                         partition's own GDS, shape for shape
LEF (OpenROAD)                           read beside its level's final database: size equal to the die, every
                                         port a pin with the same direction, layer and shapes, the supply pins
                                         equal to the database's, the partition obstructed on M1 to M6 only,
                                         the top obstructed over the L and nowhere in the notch
Netlists (OpenROAD)                      the netlist with physical cells linked against the kit's LEF, every
                                         cell with both supplies, and the same cells by master as the
                                         netlist without them, plus fill, tap and decap cells only
Liberty (OpenSTA)                        every model read, its pins equal to its level's ports, with setup,
                                         hold and clock to output arcs, and the lanes and block or output
                                         stream timed to ``clk``
Partition Liberty against its netlist    ``scripts/lane_view_timing.tcl`` at SS and FF: the partition's netlist
                                         with its SPEF, and its view, each in the same wrapper with 10 fF at each
                                         output, a BUFx4 at each input and the lane clock gate at the clock pin,
                                         with the gate's input slew of the view; at every port, the setup and
                                         hold slack of an input and the early and late arrival of an output, for
                                         each edge, at most 2 ps better with the view; the same for the
                                         views for stitched timing, whose wrapper nets get the port wires
Partition Liberty against flat timing    the top's netlist with the partition's views in ``func`` and ``mbist``
                                         at SS and FF, against flat timing of both netlists
                                         (``scripts/flat_timing.tcl``, ``make own-flat-timing``): at every pin of
                                         the four partitions the worst setup and hold slack of the paths through
                                         it, and the worst setup and hold over the top's own endpoints, each at
                                         most 2 ps better with the views. Both sides read these figures alike
                                         (``scripts/boundary_slack.tcl``), with the kind of each worst path; the
                                         views' slack of a path from or to a port is taken at the flat timing's
                                         reference pin of the port budgets (the difference of the two pins'
                                         early or late arrival, shown in the log); the same with the views
                                         for stitched timing and the top's SPEF stitched
                                         (``HANDOFF_STITCHED=1``). The flat figures are those that the
                                         flat timing last wrote into ``build/scripts/flat_timing``, and their
                                         date is shown with the result, so the comparison holds only after the
                                         flat timing has run on the same databases and constraints.
SPEF and SDC (OpenSTA)                   each level's netlist with its SPEF at SS and FF, and each mode's SDC:
                                         every net with a load annotated, and no object of the SDC missing
=======================================  ======================================================================

Until the views were rewritten arc by arc, the comparison took only the worst setup and
hold of the whole design and the worst hold across the partition pins, within 20 ps.
It failed on runs top-08 and top-10 (boundary hold up to about 31 ps better with the
views) and passed from run top-11 on, with the views 12 to 15 ps optimistic (21.6
against 9.3 ps in ``func`` at FF in runs signoff-05 and signoff-06). Two causes were
fixed then: the SDC's output load counted into every output arc (13 ps), and the
test-mode sessions' generated clocks on the open gates without latency (``mbist`` hold
-155.6 ps on top-10). A fast view written then with ideal input transitions came out
identical byte for byte, because a driving cell in the SDC takes precedence over an
input transition in OpenSTA, so that experiment did not remove the drivers.

The comparison as it stands was run on the routed top built from commit 7618981 after
its ECO (``make eco-top``) and before ``make eco-fix-top``, with the partition built
from the same commit, ``signoff run --only parasitics`` of both, and
``scripts/flat_timing.tcl`` at two sessions at a time (``FLAT_JOBS=2``). Flat timing
read setup -2.1 ps at SS and hold -3.5 ps at FF on that top
(``u_regs/access_low[0]/SI``). The figures are the views' slack less the flat slack at
the worst pin:

=================  ================  ================  ================  ================
Check              writer, SS        writer, FF        views, SS         views, FF
=================  ================  ================  ================  ================
boundary setup     +109.4            +65.4             +11.3             +6.9
                   (cfg_umax[5])     (cfg_umax[5])     (u_lane1/         (u_lane3/
                                                       scan_in[0])       bist_done)
boundary hold      +26.6             +14.9             +12.6             +3.9
                   (u_lane1/         (u_lane1/         (u_lane3/         (u_lane0/stat\_
                   blk_data[41])     blk_data[16])     scan_out[2])      drop_channel[1])
top setup          0.0               -4.0              0.0               -4.0
top hold           -2.3              +4.2              -2.3              +4.2
verdict            FAIL              FAIL              FAIL              FAIL
=================  ================  ================  ================  ================

``mbist`` reads the same within 4 ps (boundary hold +10.8 ps at SS and +4.5 ps at FF with
the new views). The check failed on the writer's views as it must, and fails on the
new views too, on the clock pin's two differences above and on the top's own hold at
``u_regs/access_low[0]/SI`` (+4.2 ps at FF), whose cause was not traced. Until the
clock pin is modelled, hold across the boundary is judged flat (``make
own-flat-timing``). Flat timing reads each partition's SPEF with its coupling
capacitances grounded: read with ``-path`` as it was, the SPEF lost those at the
nodes of the partition's ports (``stat_drop_channel[1]`` kept 1.22 of its 4.14 fF and
read its arrival 8.8 ps early at SS), so flat timing of runs before this change is
itself off at such pins.

With the clock pin model and the port budgets at the flat reference pin (run views-01,
``runs/views-01.rst``), ``make handoff`` and ``make own-flat-timing`` were run on release 1.1's
databases (run signoff-07, commit a96e65f, with ``signoff``'s SPEF of that run). The
partition read-back passes at SS and FF, now with the lane gate in the wrapper: every
arc within 0.7 ps (SS) and 0.3 ps (FF) of the netlist. With the same gate in the wrapper,
the views of commit e805eb6 fail it by up to 10.4 ps (``scan_out[2]`` early, falling
edge) and 7.3 ps (setup at ``bist_start``). The top's read-back fails in ``func`` and
``mbist`` at both corners, the views' slack less the flat slack at the worst pin:

=================  ================  ================  ================  ================
Check              views of          views of          views, SS         views, FF
                   e805eb6, SS       e805eb6, FF
=================  ================  ================  ================  ================
boundary setup     +12.1             +6.8              +3.3              +11.5
                   (u_lane1/         (u_lane3/         (u_lane3/         (u_lane3/
                   scan_in[0])       bist_done)        bist_done)        bist_done)
boundary hold      +12.7             +3.9              +5.6              +3.5
                   (u_lane3/         (u_lane0/stat\_   (u_lane0/rst_n)   (u_lane3/rst_n)
                   scan_out[2])      drop_channel[1])
pins over 2 ps     not counted       not counted       38 setup,         13 setup,
                                                       130 hold          70 hold
top setup          0.0               -4.1              0.0               -4.1
top hold           0.0               -0.6              0.0               -0.6
verdict            FAIL              FAIL              FAIL              FAIL
=================  ================  ================  ================  ================

The views of e805eb6 were read there without the port budgets at the flat reference
pin, which adds about 5 ps at the ports' pins; in ``mbist`` they read +4.9 ps of hold
at FF (``u_lane1/scan_out[5]``). With the clock pin model, ``mbist`` reads within 0.1 ps
of ``func``. The pins over 2 ps are the inputs' hold (``cfg_*``, ``rst_n``,
``bist_start``, ``blk_ready``: 1.1 to 5.6 ps at SS) and a few outputs' setup, from the
port wires and the clock pin's residual above.

With the input pins' ranges and the views for stitched timing (run views-02,
``runs/views-02.rst``, the same databases), ``make handoff`` reads:

=================  ================  ================  ================  ================
Check              views, SS         views, FF         stitched, SS      stitched, FF
=================  ================  ================  ================  ================
boundary setup     +3.3              +11.5             +0.5              +0.1
                   (u_lane3/         (u_lane3/         (u_lane0/         (u_lane3/stat\_
                   bist_done)        bist_done)        blk_data[22])     drop_channel[1])
boundary hold      +2.0              +1.8              +0.1              +1.1
                   (u_lane3/         (u_lane3/         (u_lane0/         (u_lane3/
                   s_axis_tdata[3])  scan_in[0])       blk_valid)        scan_out[2])
top setup          0.0               -4.1              0.0               -4.2
top hold           0.0               -0.6              0.0               0.0
verdict            FAIL              FAIL              PASS              PASS
=================  ================  ================  ================  ================

``mbist`` reads the same within 0.7 ps, and passes stitched as well (+0.5 ps setup and
+0.4 ps hold at SS, +0.1 and +0.7 ps at FF). The partition's read-back of the stitched
views, whose wrapper nets get the port wires by the same script, reads every arc within
0.3 ps of the netlist. Read with the top's SPEF not stitched, the stitched views fail
the top's read-back by 77.5 ps (setup at ``u_lane3/bist_done``) and 37.3 ps (hold at
``u_lane3/scan_in[4]``), and ``stitch_spef.py`` fails when it finds no instance of the
named cell.

A chip team that times the top with the partition as a model should therefore read the
views for stitched timing with the top's SPEF stitched: ``wfc_lane_CORNER_stitched.lib``
and ``spef/wfc_top_CORNER_stitched.spef``, or ``scripts/stitch_spef.py`` run on its own
extraction of the top. On release 1.1's databases the views without stitching held
every boundary hold within 2.0 ps of flat timing but read setup up to 3.3 ps (SS) and
11.5 ps (FF) optimistic at outputs with long port wires into long top nets, and their
read-back failed. Since the top puts a buffer beside every partition pin (One model of
the partition, above), each pin's net is short, as the views assume: on the top of run
top-14 the views without stitching read every boundary figure within 1.7 ps of flat
timing and the top's own figures within 1.9 ps, the stitched views within 0.4 ps, and
every read-back of ``make handoff`` passed (``runs/top-14.rst``). The top's own worst
setup and hold are the worst over every kind of path (between registers, from input
ports, to output ports) with each kind's port paths first moved to the flat timing's
reference pin, as the boundary figures are. Without the
move, the paths from ``m_axis_tready`` read setup 11.6 ps better with the views on the
top of run top-13, whose flat reference pin lay 14.5 ps later; with only the worst path
moved, the views' worst register path (24.9 ps) was held to the flat port paths'
9.2 ps on the top of run signoff-13.

The top's test-mode Liberty was first written with the generated clocks of the flat
timing on the open gates. Run on top-11's routed database (with top-11's parasitics
from ``signoff run --only parasitics``), its ``shift`` session ended in a segmentation
fault of openroad (``get_property`` of an arrival before any timing update), and once
the timing was updated first, the read-back again found no arc from
``s_axis0_tvalid`` or ``s_axis3_tdata[0]`` to ``clk`` in the ``shift`` and ``capture``
models: OpenSTA gives a gate whose SE or ENA is held at 1 no arrival at GCLK, and the
model writer writes no arc against a generated clock, since it is not a port. The
sessions now disconnect the pin that holds each gate open (nothing is written to the
database), and the read-back passes for all 15 libraries on the same database. The
session's own check was seen to fail once: with SE left connected in ``shift`` it
stops with the six gate pins held at 1.

Outline and pins
----------------

OpenROAD takes only a rectangular die, so the top's database is the full rectangle
with its top-right quarter (the notch) obstructed on every routing and cut layer,
without rows and without supply grid. The top's LEF describes the L. Its size is
the rectangle, and its obstructions cover the die less the notch on M1 to M9 and
the cut layers V0 to V8, so the notch is free on every layer. The kit's technology
LEF has no OVERLAP layer, which could carry the L as the block's outline. A chip
placer that checks overlap against the rectangle must therefore be told that the
receive transport in the notch may overlap the block's bounding box.

==========================  ====================================================
Item                        Coordinates (um, from the lower-left corner)
==========================  ====================================================
die (bounding box)          (0, 0) to (290.088, 328.32)
core                        (2.16, 2.16) to (287.928, 326.16)
notch                       (145.044, 164.16) to (290.088, 328.32)
L, counter-clockwise        (0, 0), (290.088, 0), (290.088, 164.16),
                            (145.044, 164.16), (145.044, 328.32), (0, 328.32)
inner corner                (145.044, 164.16)
==========================  ====================================================

Pins are on M4 on vertical edges and on M5 on horizontal ones, and each ends on
the edge it sits on. The lanes, the clock and the reset are placed by location next
to the pin corners of their partitions (``flow/wfc_top/pins.tcl``), 0.192 um deep
and one every 0.192 um in the order valid, data, id. The other interfaces are
placed by the pin placer inside the spans below, at least four tracks apart, so
their order changes from run to run. ``build/handoff/wfc_top_pins.rst`` gives
every group's edge, layer and span in the database that ``make handoff`` read.

==========================================================  =================  =====  ====================================
Ports                                                       Edge               Layer  Place
==========================================================  =================  =====  ====================================
``clk``                                                     notch, vertical    M4     1.0 um above the inner corner
``rst_n``                                                   notch, horizontal  M5     1.0 um right of the inner corner
``s_axis1_*``                                               notch, vertical    M4     from 4.82 um above the inner corner,
                                                                                      next to ``u_lane1``
``s_axis0_*``                                               notch, vertical    M4     from 87.98 um above the inner
                                                                                      corner, next to ``u_lane0``
``s_axis2_*``                                               notch, horizontal  M5     from 4.82 um right of the inner
                                                                                      corner
``s_axis3_*``                                               notch, horizontal  M5     from 10.32 um right of the inner
                                                                                      corner, routed 85 um down to
                                                                                      ``u_lane3``
``m_axis_*``                                                bottom             M5     x from 63.03 to 111.03 um, below
                                                                                      the output buffer
``reg_*``                                                   left               M4     y from 10 to 60 um
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_*``  left               M4     y from 70 to 154.16 um
==========================================================  =================  =====  ====================================

In run top-08 the pin placer put ``m_axis_*`` between x = 73.5 and 98.5 um, the
register port between y = 17.4 and 59.9 um, and the scan and TAP pins between
y = 70.0 and 154.1 um.

Clocks, resets and release
--------------------------

``clk`` (941 ps, 1.0625 GHz), ``reg_clk`` (8 ns) and ``tck`` (20 ns) are
independent, and the chip may start and stop ``reg_clk`` and ``tck`` at any time.
In the scan modes the tester drives ``clk`` at 10 ns. The ``clk`` pin is at the
inner corner, next to the clock pins of all four partitions. The clock stage feeds
each partition through its lane clock gate from an early branch of the port's net
(in run top-08 the branch bypassed the gates), and each partition has its own tree
of about 187 ps at SS on average behind its clock pin, at the 47 ps slew that its
ICGx4 lane gate gives (``build/wfc_lane/views/wfc_lane_clock.txt``, run lane-13), or
about 217 ps from the gate's clock input (``wfc_lane_gate_clock.txt``), which the clock
stage balances against the top's registers.
In run top-10 the mean clock arrival at the top's port registers is 296 ps at SS and
192 ps at FF (signoff's ``clock_latency_ns``). The Liberty models include these
insertion delays in their arcs, so the chip's tree ends at the ``clk`` pin.

Every reset is asserted asynchronously. ``rst_n`` and ``reg_rst_n`` are released
inside the block through a two-flop synchroniser in their own domains, so the chip
needs no reset sequencing and may release either at any time. ``trst_n`` resets
the TAP directly, without a synchroniser. The TAP follows the first rising edge of
``tck`` after ``trst_n`` rises, and ``tms`` must be high while ``trst_n`` rises.
The constraints bound the release of ``rst_n`` to one core period inside the block
(941 ps, from the port) and the release of ``reg_rst_n`` to one ``reg_clk`` period
with the 3.6 ns outside. After a core reset the lanes accept samples from edge E4
of the Interface chapter, once software has set their bits in ``CTRL``.
``trst_n`` returns the TAP to Test-Logic-Reset and leaves scan mode.

Port budgets
------------

The constraints give each port a budget outside the block, referred to the mean
clock arrival at the block's registers. The chip's own constraints must leave the
block at least these budgets. Every minimum delay is 0, inputs are driven by the
equivalent of ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

=======================================  ==========================  =======================  ===========
Ports                                    ``func``, ``mbist``         ``shift``, ``capture``   Clock
=======================================  ==========================  =======================  ===========
``s_axisL_*`` in                         375 ps                      4 ns                     ``clk``
``m_axis_tready`` in                     470 ps                      4 ns                     ``clk``
``m_axis_t*`` out                        470 ps                      4 ns                     ``clk``
``reg_*`` in and out                     3.6 ns                      4 ns, in ``clk``         ``reg_clk``
``tms``, ``tdi``, ``trst_n``, ``tdo``    8 ns (40% of 20 ns)         8 ns                     ``tck``
``scan_en``, ``scan_in``, ``scan_out``   376.4 ps (40% of 941 ps)    4 ns (40% of 10 ns)      ``clk``
=======================================  ==========================  =======================  ===========

In ``func`` and ``mbist`` the setup of ``scan_out`` is not checked, because each
chain ends in a lockup latch that passes the last flop half a cycle late.
``reg_we``, ``reg_addr`` and ``reg_wdata`` are timed in ``reg_clk`` like
``reg_req``, because the port takes them into ``reg_clk`` registers when a request
starts and the core captures the access from those registers. In ``shift`` and
``capture`` the tester drives and samples every port except the TAP, and the
register port's flops run on ``clk`` through the test clock multiplexer. The
budgets of the partition's ports are the top's concern and are derived in the
Physical design chapter.

Supply and bumps
----------------

This section describes the grid and bump array of ``flow/wfc_top/pdn.tcl`` and
``scripts/bump_sources.tcl`` as committed. It is to be checked against the grid of
the final top database once the top has been rebuilt with them.

The block is fed by one array of bumps at 50 um pitch on the pad layer above M9.
Neighbouring bumps belong to opposite rails, so the bumps of one rail stand 70.7 um
apart on the diagonal. The first bump, a VDD bump, stands at (20.044, 14.16) um;
the array has six columns from x = 20.044 um and seven rows from y = 14.16 um, and
a bump whose 16 um pad would reach into the notch is left out. That leaves 15 bumps
of each rail. A pad joins the M9 straps of its own rail under it through V9. M8 and
M9 carry the two rails alternately in straps of 2.0 um, each rail every 6 um, so
every pad covers straps of its own rail. ``make bump-sources`` writes the bumps'
feed points into ``signoff/wfc_top_sources.toml``, from which sign-off computes the
static drop against the top's share of the limit (2.0%, derived in the Physical
design chapter).

The supply pins of the top's LEF are the M9 straps of each rail. V9 and the pad
layer are left free of obstructions, so that the chip's bumps can land on them.

Keep-outs and routing over the block
------------------------------------

The block uses every layer from M1 to M9 inside the L. The top routes signals on
M2 to M7 (the clock on M4 to M7), and M8 and M9 carry only the supply grid, so the
chip routes no signal over the block. The notch is free on every layer. The rows
of the top stop 2.16 um inside the die edge, and the pins reach the edge, so the
chip's routes end at the edge. Inside the block the partitions route on M1 to M6,
and the top crosses them on M7.

Timing the top
--------------

The top can be timed in three ways, one corner per session, with the libraries of
the kit at that corner and the SRAMs' typical view.

* As a block: ``lib/wfc_top_MODE_CORNER.lib`` of the mode in force, with the
  chip's own port constraints. The models include the top's and the partitions'
  trees and parasitics.
* With the partition's views: ``verilog/wfc_top.v``, ``lib/wfc_lane_CORNER_stitched.lib``
  for the four partitions, ``spef/wfc_top_CORNER_stitched.spef`` and
  ``sdc/wfc_top/MODE.sdc``, or ``lib/wfc_lane_CORNER.lib`` with
  ``spef/wfc_top_CORNER.spef``, the views that the top was built and signed off with.
  Both read every partition pin within 2 ps of flat timing on this top, whose port
  buffers keep each pin's net short (Partition timing views).
  The partition's models are of the ``func`` mode (``test_mode`` and ``scan_en``
  low), so they stand for the partitions in ``func`` and ``mbist`` only. In
  ``mbist`` and the scan modes every clock gate is open; OpenSTA passes no clock
  through a gate whose enable is held by case analysis, so a generated clock on each
  gate's output times the registers behind it (as ``scripts/handoff_check_timing.tcl``
  does).
* Flat: both netlists, the partition's in its four places with
  ``read_spef -path u_laneL`` of its own SPEF, read after the top's and with its
  coupling capacitances grounded, as ``scripts/flat_timing.tcl`` does.
  The SRAM wrappers have the same module names in both netlists, so the
  partition's copies must be renamed before linking. Only flat timing sees hold
  and skew across the partition boundary in the scan modes.

Scan and BIST
-------------

The tester selects scan mode with the TAP instruction SCAN_MODE, which raises
``test_mode``, and then stops ``tck`` while ``clk`` carries the 10 ns scan clock and
``scan_en`` selects shift. The 33 chains run from ``scan_in`` to ``scan_out``, the
partitions' 24 on bits 23:0 and the top's nine on bits 32:24, and each ends in a
lockup latch, so ``scan_out`` changes half a cycle after the clock's rising edge.
Memory BIST runs March C- on all eleven SRAMs from the TAP registers MBIST_CTRL and
MBIST_STATUS at the core clock. The SRAM contents are lost, so the run bit is
cleared (Update-DR of 0, ``trst_n`` or Test-Logic-Reset) and a core reset follows.
A core reset that ends with the run bit at 1 starts another run, and the block
does not code while the run bit is 1. The manufacturer field of the IDCODE is 0
and is set at chip integration. The Test chapter gives the procedures.

Known misses
------------

The block is not signed off. Run signoff-15 (release 1.3, ``make signoff`` of commit
52771b7, ``runs/signoff-15.rst``) gives these results. The partition passes sign-off,
also with the release bars. The top's full ``signoff run`` gives SIGNOFF OPEN: 27
checks pass and two stand open in ``signoff/pending`` with their figures:

* the top's mutants (``wfc_top:mutants``), 25 of 30 against a bar of 26, whose five
  survivors show at no port;
* the DRC run of the top, whose deck draws no pins for the SRAMs inside the
  partitions, a fault of the check (``wfc_top:drc``, 1,025 markers of M4.W.3 in the
  windows drawn); the deck with the SRAM pins drawn (``scripts/drc_sram_pins.sh``)
  finds no marker of that rule on the same GDS.

In that run slack passes on every endpoint in every mode at SS and FF (setup +16.3 ps,
hold +4.5 ps), routing has no marker, open or short, LVS passes and every net is
extracted. Flat timing of both levels passes: setup +16.3 ps at SS, hold +4.5 ps at FF,
skew across the hierarchy 86.5 ps at SS and 65.6 ps at FF in every mode, hold across the
partition boundaries +17.6 ps at FF.

For integration:

* The notch's inner edges carry keep-out strips on the last routing track inside the
  L (M3 from x = 145.008 to 145.044 um above y = 164.160 um, M2 from y = 164.106 to
  164.160 um right of x = 145.044 um), so the block's own wires keep the M2 and M3
  spacing to the notch edge; shapes of the neighbour in the notch may come up to the
  edge. The LEF obstructs the whole L, the strips included.
* The partition's views hold at the top only with a buffer beside each partition pin,
  as this top has (One model of the partition); their read-backs on this release's
  databases are in Hand-off of release 1.3 below.
* The skew across the hierarchy (86.5 ps at SS against 100 ps) is set by the top's
  own register tree and the partitions' page SRAMs; about 46 ps of it is the 5% early
  and late derates on some 300 ps of insertion delay. The partitions' clocks are pulled
  in by SLVT cells on the lane clock feeds (Physical design, Routed top).
* The SRAMs have a typical view only, so every figure on an SRAM path is an estimate.

Hand-off of release 1.3
-----------------------

``make handoff`` on release 1.3's final databases (run signoff-15, at commit ef21a0b,
``runs/signoff-15.rst``) wrote every view and passed every read-back. The partition's
views read every arc within 0.7 ps of its netlist at SS and 0.2 ps at FF, the views
for stitched timing within 0.1 and 0.3 ps. At the top, in ``func`` and ``mbist`` at SS
and FF, the views give every partition pin within 1.3 ps of flat timing (most
optimistic: hold at ``u_lane1/blk_data[54]`` at SS, setup at ``u_lane1/cfg_kinit[0]``
and ``u_lane3/blk_data[2]``, 1.2 ps), the views for stitched timing within 0.2 ps,
and the top's own worst setup and hold within 0.1 ps of flat timing (setup +16.3 ps at
SS, hold +4.5 ps at FF). The ``shift`` model at SS (setup +279.6 ps, hold +15.9 ps) and
the ``capture`` model at FF (setup +457.0 ps, hold +4.5 ps) read with the views, and
are not held to flat timing, since the partition's views are of the functional mode.
