Physical design
===============

The block is built in ASAP7 as two levels. The partition ``wfc_lane`` is built once
and placed four times in the top ``wfc_top``, which sees it through its
abstract (LEF and Liberty). Every figure in this chapter is taken at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, scan flops and the clock uncertainty of the
``func`` mode. The SRAMs have only a typical view, so any figure that involves them
is an estimate.

Partition floorplan
-------------------

The samples enter at the upper-left corner of the partition (at R0) and the block
bus leaves from the same corner, so the lane, the bus, the start pulse and the clock
all meet there. The SRAMs stand below that corner. In the placed partition the input
stage and the predictor fill the upper half, and the coder, the packer and the page
buffer the lower half to the right of the SRAMs, so the data runs away from the pin
corner and returns along the bottom to the SRAMs.

Size
~~~~

=======================================  ===========  ==============================================
Item                                     Figure       Source
=======================================  ===========  ==============================================
standard cells after synthesis           3,164 um2    24,100 cells, ``TAPS`` = 6
scan flops                               +262 um2     3,594 DFFHQNx1 (0.292 um2) become SDFHx1 (0.365)
placed cell area                         3,455 um2    with taps and the buffers of placement
SRAMs                                    1,404.5 um2  two ``fakeram_256x64``, 16.72 by 42.0 um
routed cell area and SRAMs               5,040 um2    run lane-11: 56.07% of its 8,989 um2 core, after
                                                      the clock tree, 899 hold buffers and the chains
core at 54% routed                       9,334 um2    5,040 / 0.54
core                                     134.244 um   2,486 sites of 0.054 um
                                         by 70.2 um   260 rows of 0.27 um (9,424 um2: 53.5% for the
                                                      cells of run lane-11)
outline                                  136.404 um   the core plus 1.08 um (four rows) on each side
                                         by 72.36 um
=======================================  ===========  ==============================================

The core was first sized from the placed area (8,989 um2 at 54.07% placed), and
routing ended at 56.07%, so it grew by 12 rows to the routed figure. The placed utilisation was 54.07%, counting cells, taps and SRAMs over the core. The
core follows the placed area rather than the synthesised one, because the scan swap
and the buffers of placement come after synthesis. A change of the partition RTL
needs the core to be sized again from the placed figure, and the top's quarters
with it.

SRAMs and keep-outs
~~~~~~~~~~~~~~~~~~~

Both SRAMs have all their pins on the left edge, on M4. Page A (``u_page_buffer/u_sram0``)
is mirrored (MY) and placed at the lower-left corner of the core, page B
(``u_page_buffer/u_sram1``) stays at R0, 14.04 um further right. Their pin edges face
each other across that channel, which holds the page buffer's SRAM side. Above the
SRAMs about 24 um of the core stay free for the pin corner and the input stage. The
channel width places every M5 strap
inside the supply bars of both SRAMs, so that no strap ends on a bar edge without a
via.

Rows are cut 2.16 um to each side and 1.08 um above and below each SRAM. The
keep-outs stay narrow, because the SRAM inputs need hold buffers close to their pins
once the clock tree is built. Taps (``TAPCELL_ASAP7_75t_L``) stand at 25 um in every
row and as end caps.

Pins
~~~~

===============================================  ==========  ============================================
Ports                                            Edge        Span
===============================================  ==========  ============================================
``clk``, ``rst_n``, ``s_axis_*``                 left, M4    the top 8 um
``blk_*`` (bus, start pulse, pending, ready)     top, M5     the left 24 um
``cfg_*``, ``stat_*``, ``bist_*``, ``scan_*``,   left, M4    from the SRAMs' top edge to the corner group
``test_mode``
===============================================  ==========  ============================================

The pin placer sets the order inside each span, at least three tracks apart.

Routing and supply
~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6, the clock on M4 to M6. The supply grid has rails on M1
and M2, straps of 0.216 um on M5 and of 0.288 um on M6, each rail's straps 2.7 um
apart on both layers. The M6 straps are the partition's supply pins, which the top
joins from M7. The SRAMs' supply bars on M4 are joined by the M5 straps that cross
them. The grid's keep-out around each SRAM (1.0 um) lies inside the rows' keep-out,
so the rails of the rows next to an SRAM get their via stacks over its whole width.

The first routed partition (run lane-11) had straps of 0.12 um on M5 and both layers
at 5.4 um, and dropped 1.84% on VSS, against the partition's 0.4% share. Grid trials
on the placed database with OpenROAD's drop analysis (run lane-13) put the drop in
the rails and the via stacks down from M5, and in the rows just above page A, whose
rails had no via stack over the SRAM's width because the grid's keep-out (2.0 um)
was wider than the rows' (1.08 um).

Top floorplan
-------------

The outline is an L around the front end's receive transport, which fills the
top-right quarter. OpenROAD takes only a rectangular die, so the die is the full
rectangle and that quarter (the notch) is a hard placement blockage and a routing
obstruction on every routing and cut layer. Its rows are removed, and the supply
grid leaves it empty. The inner corner of the L is the lower-left corner of the
notch.

Size
~~~~

A quarter holds two partitions and the channel between them, a 4.32 um gap to the
quarter line at the inner corner and a 4.32 um margin to the die edge.

==================  ===========================================  ==========
Item                Derivation                                   Figure
==================  ===========================================  ==========
quarter width       136.404 + 4.32 + 4.32                        145.044 um
quarter height      2 x 72.36 + 10.8 + 4.32 + 4.32               164.16 um
die                 two quarters each way                        290.088 um
                                                                 by 328.32 um
core                the die less 2.16 um on each side
notch               x from 145.044 um, y from 164.16 um
==================  ===========================================  ==========

The channel between the partitions of a pair is 10.8 um, below the 12 um limit.

Placement
~~~~~~~~~

Each partition is turned so that its pin corner faces the inner corner of the L.

========================  ==================  ===========  ==================================
Instance                  Quarter             Orient.      Pin corner
========================  ==================  ===========  ==================================
``u_lane0``               upper left, upper   R180         10.8 um channel plus one partition
                                                           height above the inner corner
``u_lane1``               upper left, lower   R180         4.3 um from the inner corner
``u_lane2``               lower right, upper  R0           4.3 um from the inner corner
``u_lane3``               lower right, lower  R0           one partition height plus the
                                                           channel below the inner corner
``u_out_buffer/u_bank0``  lower left          MY           on the bottom edge
``u_out_buffer/u_bank1``  lower left          R0           on the bottom edge, 17.28 um right
                                                           of bank 0
``u_index/u_sram``        lower left          MY           left of the merge, pins facing it
========================  ==================  ===========  ==================================

The output buffer banks stand on the bottom edge of the lower-left quarter with
their pin edges facing each other across the buffer logic, centred at 60% of the
quarter width, above the output stream pins. The index SRAM stands in the upper
half of that quarter, 4.32 um below the quarter line and 64.8 um left of the inner
corner, with its pin edge towards the inner corner. The placer puts the merge around
it and the timebase between it and the inner corner. It also pulls the TAP to the
inner corner, next to the partitions' ``test_mode`` pins, although its own pins are
on the left edge. Its paths run on the 20 ns test clock, and a region can hold it on
the left if routing needs that.

Pins
~~~~

=====================================  ============================  =========================================
Ports                                  Edge                          Place
=====================================  ============================  =========================================
``clk``                                vertical notch edge, M4       1 um above the inner corner
``rst_n``                              horizontal notch edge, M5     1 um right of the inner corner
``s_axis1_*``, ``s_axis0_*``           vertical notch edge, M4       next to the pin corners of ``u_lane1``
                                                                     and ``u_lane0``
``s_axis2_*``, ``s_axis3_*``           horizontal notch edge, M5     next to the pin corner of ``u_lane2``
``m_axis_*``                           bottom                        below the output buffer banks
``reg_*``                              left                          10 to 60 um
``tck``, ``tms``, ``tdi``, ``tdo``,    left                          70 um to 10 um below the quarter line
``trst_n``, ``scan_*``
=====================================  ============================  =========================================

Lane, clock and reset pins lie inside the rectangular die, on the edges of the notch,
and are placed by location. Lane 3 runs about 85 um down the boundary of the
lower-right quarter to ``u_lane3``. The pins of the horizontal edge are M5 shapes on
the tracks, and the top's M5 supply straps end 66 nm short of that edge; a pin keeps
0.1 um from every strap of its layer, its end included, and its row moves on by whole
steps past them (``flow/wfc_top/pins.tcl``). In run top-14 the pin of
``s_axis3_tdata[10]`` stood over a VDD strap's end, and the router left six markers
there (M4 and M5 spacing, end-of-line and V4 cut spacing) through the main routing and
both ECO routings. The rows of lanes 2 and 3 now move on by two and four steps, and
``rst_n`` by one.

Routing and supply
~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 (the clock on M4 to M7), and M8 and M9 carry only the
supply grid.

=======  ==========  =========  ==============================================
Layer    Width       Pitch      Role
=======  ==========  =========  ==============================================
M1, M2   0.018 um    0.54 um    rails
M5       0.216 um    2.7 um     straps over the top's own cells, as in the
                                partition
M6       0.288 um    2.7 um     straps over the top's own cells
M7       0.544 um    5.4 um     straps over everything, joining the partitions'
                                M6 pins
M8       2.0 um      6.0 um     both rails, 1.0 um apart, over everything
M9       2.0 um      6.0 um     both rails, 1.0 um apart, over everything,
                                under the bumps
=======  ==========  =========  ==============================================

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between M8
and M9 one of 0.114 um, because the grid generator's default arrays there break the
via spacing rules (on V6 the default cuts stand 34 nm apart, where the rules want
45 nm). The row under the notch's lower edge is removed, since its top rail would lie
half inside the notch and the grid leaves it out.

Bumps
~~~~~

The block is fed by one bump array at 50 um pitch, in which neighbouring bumps
belong to opposite rails, so the bumps of each rail stand 70.7 um apart on the
diagonal. The array starts with a VDD bump at (20.044, 14.16) um and has six columns
and seven rows. A bump whose 16 um pad would reach into the notch is left out, which
leaves 30 bumps, 15 on each rail. A pad lies on the pad layer above M9 and joins the
M9 straps of its own rail under it through V9. The M9 straps of the two rails
alternate every 3 um, so every pad covers two or three straps of its rail, wherever
it stands, and no strap is cut for the checkerboard.

Signoff takes the bumps as the feed points of each rail (``power.sources``), 3 um
apart along each strap of the bump's rail under its pad.
``scripts/bump_sources.tcl`` writes them from the top's floorplan database into
``signoff/wfc_top_sources.toml`` (``make bump-sources``), which the top's signoff
configuration includes. The script fails on two bumps closer than 50 um, on a pad
outside the die and on a pad without a strap of its rail.

Grid derivation
~~~~~~~~~~~~~~~

The top's share of the static drop is 2.0% (14 mV at 0.7 V), and the partition's
0.4%. The two add to 2.4%, which is the specification's 3% at 1.25 times the power,
since the drop grows in proportion to the current; this holds with the drop taken at
the power's own corner and workload, as signoff takes it. At the 141.5 mW of run
top-08 each rail carries about 202 mA, or 13.5 mA a bump.

M8 and M9 are the widest layers that the rules allow for power, 2.0 um at most (the
technology LEF's maximum width), with 1.0 um between edges longer than 1 um. At that
width and spacing each rail covers a third of each layer, 1.02 and 1.08 ohm a square
in the direction of its straps with the extraction rules' 0.34 and 0.36 ohm a square.
The two layers run at right angles, so together they act as a sheet of about
1.05 ohm a square, and the spreading drop from a bump's pad (8 um) to the middle
between bumps (40 um, the radius of a bump's 5,000 um2) is
13.5 mA x 1.05 / 2 pi x ln 5, about 3.6 mV. The cells along the notch's edges lie
farther from their rail's bumps, up to 84 um, which no array at 50 um pitch mends.
Run top-08's grid had one 1.6 um strap of each rail every 50 um on M8 and M9, about
ten times as resistive, and read 4.43% on VDD and 6.03% on VSS with twice the bumps.
Its worst VSS node lay in the row under the notch's lower edge, whose top rail the
grid had left out.

The rest of the share is spent below M8, in the top's own rows and in the path into
each partition, whose whole current the analysis puts at its centre. Drop analyses
with OpenROAD on the placed top of run top-09 chose the lower straps. They used the
feed points of ``signoff/wfc_top_sources.toml``, the typical corner at an input
activity of 0.1 for the top's cells (about 37 mW) and 27.3 mW in each partition, and
compare grids with one another; on run top-08's routed database the same analysis
read 4.07% on VDD where signoff read 4.43%.

============================================================  ============  ============
Straps below M8                                               VDD           VSS
============================================================  ============  ============
M5 0.12 um and M6 every 5.4 um, M7 every 10.8 um (top-08)     1.15%         2.04%
M5 0.216 um and M6 every 2.7 um, M7 every 5.4 um (chosen)     0.71%         1.52%
as above, M7 every 2.7 um                                     0.66%         1.34%
============================================================  ============  ============

The worst nodes are the centre of ``u_lane2``, which stands over a VDD bump and
48 um from the nearest VSS bump, and the merge's rows at (71, 88) um. M7 every 2.7 um
gained 1.2 mV for twice the M7 tracks and was not taken, since M7 carries the top's
long buses.

Partition port budgets
----------------------

Every partition port is registered inside the partition, so each boundary path is
one cycle between a top register (or a top pin) and a partition register, plus the
top route. The partition's port delays in ``constraints/wfc_lane/func.sdc`` and
``mbist.sdc`` are the top's share of that cycle. Each is the worst delay that a
placed top showed at the partition pins over the four copies, plus 50 ps for half
of the skew allowed across the hierarchy and 50 ps for the spread between
placements, rounded up to 10 ps.

==============================================  ========  ========  ========  ============================
Ports                                           top-04    top-06    Budget    Top end
==============================================  ========  ========  ========  ============================
``s_axis_*`` (in)                               461.4 ps  495.0 ps  600 ps    pin on the notch edge, 375 ps
                                                                              outside
``blk_ready``, ``rst_n`` (in)                   276.4 ps  281.8 ps  390 ps    merge, lane reset stage
``cfg_*``, ``bist_start``, ``scan_en``,         444.7 ps  387.6 ps  550 ps    register file, BIST control,
``test_mode``, ``scan_in`` (in)                                               scan pins
``blk_valid``, ``blk_data``, ``blk_last``,      122.7 ps  142.7 ps  250 ps    merge bus registers
``blk_pending`` (out)
``blk_start_*`` (out)                           255.4 ps  115.7 ps  360 ps    timebase start registers
``stat_*``, ``bist_done``, ``bist_fail*``,      242.4 ps  315.7 ps  420 ps    register file, BIST control
``scan_out`` (out)
==============================================  ========  ========  ========  ============================

The top delay of an input is its arrival at the partition pin, that of an output is
the route to the top register plus its setup time, both at SS with ideal clocks in
a placed top (runs top-04 and top-06). The lanes have 941 - 375 - 28.2 = 537.8 ps
inside the chip before derates, and lane 3 uses about 90 ps of them on its 85 um
to ``u_lane3``. The partition keeps 941 - 600 - 28.2 = 312.8 ps for a lane input.
The plan's route lengths (80 um at the pin corner) hold for the lanes and the bus,
but the placer puts the reset stage, the start registers of the timebase and the
BIST request register inside their units, up to about 250 ps of route away.

Every minimum delay is 0, and hold across the boundary is left to the flat timing of
both levels. Inputs are driven by a BUFx4 and outputs load 10 fF, the first repeater
of the top route and its wire. In ``shift`` and ``capture`` every port has 40% of the
10 ns scan clock period outside.

Scan flops
----------

Synthesis maps every flop to DFFHQN (DFFHQx4 is barred, since it has no scan twin).
After the floorplan the flow rebuilds each DFFHQN as the SDFH of the same size and
threshold voltage, so that placement and its timing see the scan flops. SDFH has
only QN, like the flop it replaces, so the logic does not change. SE takes
``scan_en``. Until the chains are stitched, SI takes the flop's own QN, which gives
every QN the load of one scan input as in a chain. The TAP registers and the
asynchronously reset flops of the reset synchronisers stay plain.

Rebuilding a flop deletes its pins, and OpenSTA then drops them from every
exception that names them, so a bound whose ``-to`` pins were all deleted would
cover every path of its clock. The swap therefore reads the constraints again once
the flops are rebuilt.

Scan chains
-----------

The partition has six chains of 599 flops (3,594 scan flops in all), stitched right
after global placement by ``flow/common/scan_stitch.tcl``, so that the CI checks of
the globally placed database see them. Detailed placement then legalises the new
cells with the others. The stitch reads the flops in horizontal bands, left to right
and right to left in turn, and removes every stitch over 20 um by reversing a
stretch of that order next to it (a 2-opt move within 300 flops). It tries bands of
6 to 16 rows, keeps the order with the shortest longest stitch and cuts it into six
equal chains. The 20 um leave 5 um of the 25 um limit for legalisation and the later
repairs, which move the flops.

Chain c starts at ``scan_in[c]`` and ends in the lockup latch ``scan_lockup_c``
(DLLx1, open while the clock is low). The latch holds the last bit for half a cycle,
so that the next segment at the top, on its own clock tree, still samples it after
its own edge. The latch drives ``scan_out[c]`` through the port buffer
``scan_output_c`` in place of the tie cell of the RTL, and ``scan_in[c]`` enters
through the buffer ``scan_input_c``. These are the cells that port buffering gave
most other ports (BUFx2), placed at the pins, because port buffering ran while
``scan_in`` drove nothing and ``scan_out`` was tied low. The input buffers were
added after run lane-12, whose database has the output buffers only.

Every SDFH drives the inverse of its scan input, so the bits alternate in polarity
along a chain. No chain may end on the first stage of a synchroniser, and the
partition has none. Nor may a first stage end a segment of its clock tree, where
it would feed a lockup latch as well as its second stage: at the top such a stage
moves to just before the nearest flop of the same chain on its own tree that is no
first stage. In run top-10 both of the register port's first stages
(``u_regs/u_req_sync/stage1``, ``u_regs/u_ack_sync/stage1``) moved before their
own second stages, 1.3 and 0.6 um away; in run top-09 ``u_ack_sync/stage1`` had fed
``scan_lockup_27_4``.

``scan_out`` leaves the latch half a cycle after the other outputs, so the
functional and MBIST constraints check only its hold. It is read only while
shifting, which ``shift.sdc`` times at 10 ns.

The top's own 5,567 scan flops form nine chains on ``scan_in[32:24]`` and
``scan_out[32:24]``; the partitions' chains are wired from ``scan_in[23:0]`` to
``scan_out[23:0]`` in the RTL (partition L on bits 6 L to 6 L + 5). With 24 partition
chains of 599 flops, the chip's mean chain is 604.3 flops, so each top chain must lie
between 574 and 634 flops; the stitch keeps them between 580 and 628. The top's flops
lie around the SRAMs and the partitions, in one case as an island of 15 flops
between the output buffer banks, 22.6 um from the nearest other flop, and bands of
rows there jump across macros by up to 37 um. The top's stitch
(``SCAN_ORDER = nearest``) therefore also builds nearest-neighbour orders from 56
starting flops, each repaired by the same 2-opt moves within 3,000 flops, and cuts
each order at every stitch over 23 um, with every chain in the range (a search over
the cut positions, chain by chain). Of the orders that can be cut so, the one whose
longest stitch inside a chain is shortest wins. On the globally placed top this gave
22.61 um against 36.98 um for the best bands.

A chain that passes from one clock tree to another passes through a lockup latch
there too (``scan_lockup_P_N``, clocked by the tree it leaves). At the top, the
registers of ``reg_clk`` are clocked in scan mode by ``clk`` through the test clock
multiplexer, whose output starts a tree of its own; a flop's tree is found by
following its clock pin back through clock gates to a port or another driver.

``scripts/scan_chains.tcl`` traces the chains in a database from each ``scan_in``
through the scan inputs, across any hold buffer, to the latch on ``scan_out``. It
checks that every scan flop is on exactly one chain, the lengths (within 5% of the
mean), the longest stitch between flop centres (25 um at most, ports aside), the
latch at each end and the end flop. On the final database it also writes the
hand-off description ``build/wfc_lane/views/wfc_lane_chains.txt``: a line for each
chain, then for each flop its chain, its position from ``scan_in``, whether its QN
is the inverse of the bit shifted in (1) or equal to it (0), and its name.
``scripts/scan_shift.sh`` shifts through every chain of the final netlist and holds
the chains it traces there (``scripts/netlist_chains.py``, across strings of up to 64
buffers or inverters between two scan elements) to this description.
``tests/chains/run.sh`` (in ``make ci``) runs that trace on a chain through six buffers,
which it must find, and on the same chain with one buffer's input open, which it must
not.

Clock tree
----------

The tree is built by the flow's tree builder from the ``clk`` pin for the 941 ps
clock, after the chains are stitched, so the lockup latches are sinks too. Three
settings differ from the stock flow.

* The SRAM clock pins are taken off the clock net before the tree is built and
  joined after it to the nearest leaf of the tree that was built from their own
  clock net: a leaf counts when the buffers above it lead back to that net. Left on
  the net, they get a tree of their own, clocked apart from the registers that write
  and read them. At the top the index SRAM is clocked by the index clock gate, so it
  joins a leaf of that gate's tree, and the output buffer banks join the ungated
  tree of ``clk``. At the top each SRAM's clock pin gets a buffer of its own
  (``CLOCK_SRAM_BUFFER``, the leaf buffers' BUFx24), driven by the net that drives
  the nearest leaf's buffer, so that the pin arrives with that leaf and its 25 fF
  load no leaf of registers. Joined to the leaf itself, in run top-10, the index
  SRAM's pin 15.6 um from the leaf's driver was the latest clock pin of flat timing
  (360.9 ps at SS, 38 ps after the mean of the index's registers), and the 18
  registers of its leaf came 13 to 27 ps after the rest of the index. The partition
  keeps its SRAMs on their leaves.
* The clock wire is estimated with the resistance and capacitance of M5, the
  middle of the clock layers M4 to M6. The platform's default for clock nets
  (51 ohm/um) suits the thin layers.
* The flow's own repair after the tree is skipped. Instead, the constraints are
  read again with the tree built, so that every port delay counts from the mean
  clock arrival, and setup and then hold are repaired at the slow and the fast
  corner before the cells are legalised again.

Hold is repaired with ``scan_en`` and ``test_mode`` free, so that the shift paths
and the SRAM bypass of the capture mode get their buffers. Setup is repaired with
both held, and while hold is repaired the paths from ``scan_en`` get ten cycles of
setup with their hold check on the same edge, because setup at 941 ps would refuse
the hold buffers of the scan enable tree (run lane-09). Hold is repaired to 10 ps
beyond the 10 ps of clock uncertainty, which leaves room for the 4 to 6 ps by which
flat timing across the hierarchy can find hold inside a partition worse than the
partition timed alone.

Figures of run lane-11 after the tree, with placement parasitics, at the flops and
latches:

=====================================  ============  ============
Figure                                 SS            FF
=====================================  ============  ============
insertion delay, shortest to longest   182 to 241    111 to 157
                                       ps            ps
skew                                   59 ps         46 ps
=====================================  ============  ============

The tree has 197 buffers in three or four levels, 176 of them leaves. The latest
clock arrives at the input stage next to the pin corner. Hold repair added 815
buffers after the tree. In run lane-13 the partition's mean clock latency at
sign-off was 190 ps (SS) with 28 ps of skew.

At the top the tree is built the same way, with two more settings:

* Each partition stays behind its lane clock gate (``g_lane_gate[L].u_gate``). The
  gate's clock input leaves the clock net before the tree is built and the gate moves
  to the partition's clock pin. A partition's own tree holds about 175 to 215 ps of
  insertion delay at SS, so its gate belongs on an early branch: one BUFx12f at the
  clock pin (``clock_early``), fed from the port ahead of the tree's root, drives the
  four gates. The gate drives the partition's clock root, so it is sized up from the
  RTL's ICGx1 to ``CLOCK_BLOCK_GATE`` (ICGx4): in run top-09 the ICGx1 gave the
  partition's clock pin a slew of 200 ps (flat timing), and took about 105 ps. Each
  gate's clock input is fed through buffers at most 60 um apart, the last beside the
  gate (``clock_gate_*``). On one wire from ``clock_early``, the two gates furthest
  from the port saw a slew of 114 and 99 ps at SS in release 1.1's top and took 47 and
  46 ps where the nearer two took 33 ps; in run top-13 lane 0's single buffer, 89 um
  from the root buffer, took its clock 15 ps after lanes 1 and 2 in flat timing, more
  than the placement parasitics showed. The partition's views assume the slew of such
  a buffer at the gate's input (14 ps at SS).
* The test clock multiplexer's clock input (``u_reg_clock_mux``) also leaves the
  clock net and joins the early branch through buffers 60 um apart. In the scan modes
  the multiplexer gives the register port's flops ``clk``, and their own tree, built
  from ``reg_clk``, follows it. Left on the net, the tree builder had delayed the
  input to the register tree's leaves with twelve buffers, and the register port's
  flops were clocked 600 ps late in shift (run top-08).
* After the tree the groups are balanced at the slow corner with placement
  parasitics: the top's registers, each partition (arrival at its gate's clock input
  plus the insertion delay behind the gate) and the register port's flops with the
  test clock selected. A group that is early by more than 12 ps (0.6 of the 20 ps
  step) gets one more BUFx4f ahead of it (about 17 ps), the top's registers at the
  root of their tree, for up to eight rounds. With 10 ps for every group (run top-13),
  a group that got a buffer overshot the others by more than the tolerance and the
  root buffer followed, which chased the whole tree about 20 ps later.
* A partition's insertion delay is the mean late arrival at its register and SRAM
  clock pins, measured on the routed partition with its extracted parasitics. Behind a
  lane clock gate it counts from the gate's clock input, with a gate of the top's cell
  driving the partition's clock pin through the partition's port wire, for slews of 0
  to 240 ps at the gate's input (``flow/common/block_gate_clock.tcl``, ``make
  build/wfc_lane/views/wfc_lane_gate_clock.txt``): on release 1.1's partition 215.2 ps
  from a sharp edge and 216.8 ps at 10 ps. On the top of run top-13 it gives each
  partition's mean late arrival within 2.3 to 3.8 ps of flat timing from the gate's
  arrival. Until run top-13 the figure counted from the partition's clock pin
  (``flow/common/block_clock.tcl``, ``wfc_lane_clock.txt``, 174.8 ps from a sharp edge
  and 205.7 ps at a 200 ps slew), added to the gate's output arrival from the top's
  timing against the view's lumped clock pin: with the rewritten views that arrival
  read about 12 ps early, and flat timing of run top-13 put the partitions' registers
  13 to 33 ps after the top's where the clock stage had balanced them within 4 ps.
  Before run top-09 the figure was the middle of the slow view's shortest and longest
  clock tree paths (163 ps), and flat timing then put the partitions' registers 49 ps
  after the top's on average.
* The top's own clock gates (the index's and the configuration registers') are
  groups of their own, balanced against the top's ungated registers with a buffer
  ahead of the gate's clock input when they are more than 10 ps early
  (``CLOCK_GATE_TOLERANCE``); a buffer at the root delays them too, so they follow the
  top's group rather than the latest. In run top-09 the index registers came 17 ps
  before the rest of the top and held the earliest arrival of the chip, and in release
  1.1 the index's gate came 11.7 ps early at the clock stage, inside the 12 ps then
  allowed, and its registers held the earliest arrival of flat timing again (251.4 ps
  at SS, 21 ps before the top's mean).
* The scan modes' own hold misses (the tester's inputs into the register port, and
  ``rst_n`` into the core reset synchroniser, which only the shift and capture
  constraints time) are repaired after the clock stage in one session for each of
  ``shift`` and ``capture`` with that mode's constraints alone
  (``flow/common/hold_mode.tcl``); the routing stage starts from the result. OpenSTA
  passes no edge through a clock gate that case analysis holds open, so those sessions
  leave the gated registers' paths untimed; the hold ECO times them on the routed top
  (``flow/common/eco_fix_timing.tcl``, with a generated clock on each open gate as flat
  timing has, ``scripts/open_gates.tcl``). The generated clocks are not used here: a
  session with both corners loaded gives a generated clock's source latency the slow
  corner's arrival at the fast one too (the gates' delays measured there ran from 14 ps
  at FF to 30 ps at SS), and in run top-14 the ``shift`` session then read hold -96.2 ps
  on scan stitches into the register port and put in 850 buffers.
* Test controls (``scan_en`` and the TAP's ``test_mode`` register) are freed for hold
  repair by their pins as well as their ports.

Flow
----

The flow is ORFS, driven by the ``Makefile`` at the root with one configuration per
level (``flow/LEVEL/config.mk``). Each stage saves its database under
``build/LEVEL/orfs``, so a stage restarts from the one before. A change of a
level's settings, scripts or constraints restarts its stages from synthesis or the
floorplan, and a change of the clock stage's own scripts restarts the partition from
the clock tree. ``THREADS`` (default 4) sets the thread count of every tool run.

========================  ==============================================================
Target                    Result
========================  ==============================================================
``synth-lane``            ``build/wfc_lane/synth.v``
``floorplan-lane``        floorplan, SRAMs, taps, supply grid, scan flops
``place-lane``            global and detailed placement, ``build/wfc_lane/placed.odb``
``timing-lane``           placed timing by unit, utilisation and SLVT share
``abstract-lane``         ``build/wfc_lane/views``: LEF and slow, typical and fast Liberty,
                          from the final database once it exists
``check-floorplan-lane``  ``scripts/check_floorplan.tcl`` and ``scripts/scan_chains.tcl`` on
                          the placed partition
``cts-lane``              clock tree and its timing repair
``route-lane``            global route, detailed route, filler cells
``final-lane``            ``build/wfc_lane/final.odb`` and ``final.gds``, the chain
                          description, and the views from the final database
``chains-lane``           ``scripts/scan_chains.tcl`` on the final database
``synth-top`` and so on   the same for ``wfc_top``, with the partition's abstract
``ci-place``              the partition through global placement, then every mode's
                          constraints, its macros and supplies on that database
========================  ==============================================================

The flow is timed with ``constraints/LEVEL/func.sdc``, so ``scan_en`` is held low
through placement. At 941 ps the shift paths would size the scan enable tree for a
shift that runs at 10 ns. Port buffering and the design repair leave nets under case
analysis alone, so after the design repair the flow frees ``scan_en`` and
``test_mode`` (``TEST_CONTROLS``) for one more design repair, which buffers their
fanout of up to 5,600 pins, and holds them again.

Synthesis runs at 941 ps at the slow corner, hierarchically, with LVT, RVT and SLVT
cells (LVT first, which gives the flops and clock buffers), without the adder map
and without the generic ABC pass inside synthesis. After the design repair of
placement, the flow repairs setup before legalisation, and it joins the supplies of
every cell that placement adds. The timing views of the partition are written one
corner per session, from ``constraints/wfc_lane/func.sdc`` without the driving cell
on ``clk`` and without the load on the outputs, because the timing model writer adds
the driving cell's delay to every arc and the SDC's output load to the load of every
output arc (with the 10 fF load, each output arc of the fast view of run lane-13 read
13 ps more than the partition's own path: 195.4 against 182.4 ps at ``blk_data[40]``).
They take instead the slew that the top's lane clock gate gives ``clk`` (47, 32 and
24 ps at SS, TT and FF, ``VIEW_CLOCK_SLEWS``), since the partition's tree is slower
behind a slower edge. Views of the final database carry the tree's insertion delay
and its extracted parasitics. The abstract's obstruction covers the whole outline on
M1 to M6: the bloated obstruction that ``write_abstract_lef`` draws stops 1.08 um
short of the right edge and 1.06 um short of the bottom, where the partition has no
shape, and the top's router ran wires in that strip against the obstruction's edge
(M2 spacing markers of ``blk_data[49]`` at the right edge of ``u_lane1`` and
``u_lane2`` in runs top-10 and top-11, and a DRT-0206 connectivity stop on
``s_axis1_tdata[11]`` there in top-11's ECO). No pin lies in the strip. With it the
top's global routing of the top-11 build ended without overflow at 10.91% use
(310,691 um; runs/top-11.rst); its detailed routing has not run yet.

``ci-place`` fails on an unconstrained endpoint (``check_setup``), a constraint that
matches nothing, a macro that is unplaced, outside the core or overlapping another,
and a supply pin that is not on its net or a grid that does not reach every pin.

Placed results
--------------

These figures are at SS after detailed placement, with ideal clocks. The SRAM paths
rest on typical views, and the top sees each partition through its placed abstract,
so both are estimates.

====================================  ============  ============  ===============
Figure                                ``wfc_lane``  ``wfc_top``   Target
====================================  ============  ============  ===============
worst setup slack                     +130.5 ps     +5.2 ps       -47 ps
total negative slack                  0             0
worst hold slack, ideal clocks        +10.0 ps      -6.8 ps       after the tree
utilisation over the core             54.07%        51.50%        54% +/- 1
                                                                  (partition)
placed cell area                      3,455.5 um2   4,547.5 um2
instances                             24,474        34,379
SLVT share of instances               21.7%         14.6%         35% at most
channel between partitions                          10.80 um      12 um at most
====================================  ============  ============  ===============

The top's utilisation counts the four partitions and the three SRAMs as macros. The
worst partition path is ``rst_n`` into the page buffer. The worst top path is the
merge's header time: from ``u_merge/slot[0].state`` through the choice of the slot
that reads the time (``time_taken``), the select buffering and the 32-entry read of
the ``u_timebase`` start time table, into ``u_merge/slot[0].block_time``. The setup
repair of placement brings it to +5.2 ps. The paths into and out of every partition copy have
at least 295 ps of slack at the top. ``scripts/check_floorplan.tcl`` passes on
both placed databases, and ``signoff run --early`` passes its constraint, exception
and tap checks on both.

Routed partition
----------------

The partition routes on M2 to M6 with its supply pins on M6. After detailed routing
the flow places filler cells in every gap of the rows, writes
``build/wfc_lane/final.odb`` and streams ``final.gds`` with the platform's layer map
(pins on datatype 251). ASAP7 has no antenna rules, so the antenna repair of the
flow finds nothing.

The flow repairs slew at the slow corner. In run lane-13 one placement buffer
(BUFx10) drove 78 loads whose slew met the slow corner's limit and missed the fast
corner's 0.32 ns by up to 13 ps, so ``make eco-lane`` runs ``flow/common/eco.tcl`` on
the routed database: design repair with a 20% slew and capacitance margin with both
corners loaded, new wires for the nets that changed or whose cells moved
(incremental global routing, then detailed routing), and the flow's fill, report and
GDS steps again.

These figures are sign-off's, with extracted parasitics and 5% OCV. Run lane-11 was
the first routed partition; lane-13 is the present final database and passed every
check (SIGNOFF PASS):

====================================  ============  ============  ============
Figure                                lane-11       lane-13       Limit
====================================  ============  ============  ============
worst setup slack (every mode, SS)    +54.9 ps      +95.3 ps      0
worst hold slack (FF)                 +3.6 ps       +5.6 ps       0
clock skew                            40.0 ps       28.2 ps
mean clock latency, SS                188.3 ps      192.1 ps
cells and taps                        3,635.9 um2   3,589.4 um2
utilisation over the core             56.07%        53.40%        54% +/- 1
router violations                     0             0             0
DRC markers judged                    0             0             0
power of the workload                 27.4 mW       27.3 mW
static IR drop                        1.84%         0.257%        0.4%
====================================  ============  ============  ============

The SRAM paths rest on typical views, so the slack, power and drop figures are
estimates. Run lane-13 (runs/lane-13.rst) has the grid trials that located the drop
of lane-11.

Routed top
----------

The top routes on M2 to M7. The floorplan keeps the last M3 track beside the notch's
vertical edge (x 145.008 to 145.044 um) and the last M2 track under its lower edge
(y 164.106 to 164.160 um) free, since a via on either track reaches within 13 nm of the
notch where M2 spacing asks 18 nm. Runs top-10, top-11, signoff-03 and signoff-04 ended
their detailed routing with such markers (``blk_data[49]`` and ``cfg_umax[4]``), which
the ECO then routed again, and up to signoff-06 the strips were added only by
``eco-fix-top``. With the strips in the floorplan, the detailed routing of run top-12
ended with no violation in 16.5 minutes at twelve threads. Detailed routing stops after
24 passes (``DETAILED_ROUTE_END_ITERATION``); markers that remain go to the ECO.

Hold is repaired after the clock tree with placement parasitics and a margin of 10 ps
(``HOLD_SLACK_MARGIN``), since the flow's repair at global routing routes the design
again after every buffer. Two ECO stages follow on the routed database.

``make eco-top`` extracts the routed top with OpenRCX and the kit's rules
(``flow/common/eco_fix_timing.tcl``) and repairs slew and capacitance with a margin of
20%, then setup and hold in ``func`` (``flow/common/eco.tcl``, with ``flow.sdc``), on
that extraction at both corners. Nets that the repair changes are timed on their
global routes. Cells that it does not add or resize stay locked while the new ones are
legalised. The nets whose pins changed, those of new, moved or resized cells, and those
that the router's last report marks, lose their wires and are routed again in a session
of their own (``flow/common/eco_route.tcl``). Where the router stops on a pin without
an access point (DRT-1231), the nets of that pin's cell are routed again too, and when
one cell stops it twice, every signal net is routed again along its guides. A cell that
the repair only moved to another threshold voltage of the same footprint keeps its
place and the wires of its nets, which still meet its pins.
Releases 1.0 and 1.1 differ here: release 1.0's ``eco-top`` needed three starts, release
1.1's one. Runs signoff-08 and signoff-09, whose top was built with the rewritten
partition views, needed two: the router stopped in its first optimization pass on
``u_timebase/start_time[4][2]``'s SI, a pin whose nets the ECO had not touched and whose
nearest changed cell lay 2.7 um away (``runs/signoff-09.rst``). The retry routed clean.
Run top-13 stopped the same way at the SE pin of ``u_timebase/start_time[3][2]``, in the
same column of the start-time store. The router raises DRT-1231 where a worker takes in
a pin because a wire of its net ends on the pin inside the worker's region while none of
the pin's access points lies in the worker's routing box. That pin's M2 shape starts
5 nm left of a boundary of the first pass's workers (x = 143.640 um, seven g-cells of
0.57 um from the origin) and its access point lies 9 nm right of it. Its nets kept their
wires; the only cells changed within 8 um were three threshold swaps of the same
footprint, 3.8 to 6.4 um away, whose nets the ECO then routed again, and in signoff-08
and -09 the nearest changed cell was a threshold swap as well. 8,341 of the 115,932
signal pins on routed nets cross a boundary of the first pass, so the geometry alone does
not single the pin out: the stop needs its net to be routed again there, which the
rerouted neighbours brought about. Threshold swaps therefore keep their nets' wires
(``flow/common/eco.tcl``), and the retry stays as a guard (``runs/top-13.rst``).

``make eco-fix-top`` then extracts the ECO's result and times hold at FF in every mode,
one corner and one mode a session as sign-off does (``flow/common/eco_fix_plan.py``). It
puts one ``BUFx2_ASAP7_75t_R`` for each 8 ps short before every endpoint below 8 ps on
a path from an input port or below 2 ps elsewhere, where setup at SS leaves room
(``flow/common/eco_fix.tcl``), routes the changed nets as above, and times the new
extraction in every mode at SS and FF. A negative slack there is reported for sign-off
to judge.

``make eco-clock-top`` follows on that result (``flow/common/eco_clock_vt.tcl``). Each
lane clock gate, and every buffer ahead of it up to the first net that also feeds
another sink, takes the SLVT twin of its cell, 14 cells in all. The clock stage
balances the partitions on placement parasitics and the views' insertion delay, and
on the routed top of run signoff-13 the partitions' registers were clocked 18 to 27 ps
after the top's, so flat timing read 102.7 ps of skew at SS. With the swaps run
signoff-14 read 85.3 ps. A twin has the outline and pins of its cell, so no wire
changes; the stage times the new extraction in every mode at SS and FF as
``eco-fix-top`` does and runs the flow's fill, reports and GDS again.

Extraction and margins
~~~~~~~~~~~~~~~~~~~~~~

Up to run signoff-06 the ECO timed the routed top on its global routes with margins
of 10 ps for setup and 15 ps for hold, because sign-off's extraction had read hold 9.2 ps
below that estimate in run top-10. The clock stage had already repaired hold to 10 ps,
so most of the 1,700 hold buffers of signoff-06's ECO repaired the estimate and not a
violation. ``make eco-correlation`` compares the top's own extraction with sign-off's
(``signoff run --only parasitics``) on one database, endpoint by endpoint, for every
endpoint under 60 ps of slack. On the routed top of run top-12, before the ECO:

======================  =========  ===========  ===========  ==================  ==================
Timing                  Endpoints  Worst, sign  Worst, own   Own minus sign-off  Under 20 ps
                                   -off (ps)    (ps)         (ps)                (sign-off)
======================  =========  ===========  ===========  ==================  ==================
``func`` hold FF        11,498     +1.01        +1.01        0.00                4,943
``func`` setup SS       493        -30.11       -30.11       0.00                213
``shift`` hold FF       9,633      +2.54        +2.54        0.00                4,252
``mbist`` hold FF       11,185     +1.04        +1.04        0.00                4,900
ECO session, hold FF    11,496     +1.01        +2.74        -1.74 to +3.55      4,943
ECO session, setup SS   493        -30.11       -30.11       -21.43 to 0.00      213
======================  =========  ===========  ===========  ==================  ==================

The two extractions are the same SPEF net for net, apart from the escaping of names.
The ECO's own session, with both corners loaded and ``flow.sdc``, reads hold up to
3.55 ps better than sign-off at ``u_out_buffer/queue_count[0]`` and at most 2.66 ps
better below 20 ps, and setup up to 21.43 ps worse on the ``m_axis_tready`` paths that
``flow.sdc`` times 20 ps later. On that extraction one endpoint lies under 2 ps of hold
in ``func``: ``u_regs/access_low[0]``'s scan input from ``scan_in[29]`` (+1.01 ps),
whose capture register is clocked 23.5 ps after the register nearest the mean arrival
to which the port's budget refers. Sixteen more lie under 5 ps: one from ``scan_in[28]``
and 15 scan stitches, nine of them a register's QN straight into the next SI (0.1 to
0.7 ps of wire) and six through one buffer (about 17 ps). In the three stitches read
with their clock paths, the capture leaf is 25 to 37 ps later than the launch leaf,
about 20 ps of it the 5% early and late derates on the unshared part of the tree. No
path under the margin comes from skew between branches of the tree, so the tree is
kept, and the 1,785 endpoints between 2 and 15 ps need no buffer.

The hold margin is therefore 2 ps in both stages, the partition views' allowance
against flat timing (Integration), and 8 ps on paths from the input ports, which flat
timing reads 5.4 ps worse than the top alone because its port reference counts the
partitions' registers. The setup margin is 15 ps. With 5 ps, the repair in run top-12
upsized one AND4 on the path into ``u_merge/slot[0].block_time[30]`` and read at least
+7.1 ps there on the global routes of its changed nets, where the new extraction read
-2.1 ps.
