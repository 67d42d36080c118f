Integration notes
=================

The block is delivered as ``wfc_top`` with the partition ``wfc_lane`` placed four
times inside it. The chip sees only the top's ports, which are specified in the
Interface chapter.

Outline and pins
----------------

The outline is an L. The missing top-right quarter is kept for the front end's
receive transport. OpenROAD takes only a rectangular die, so the database and the
LEF describe a rectangle whose top-right quarter is a placement and routing
blockage on every layer. The chip floorplan places the receive transport there.

=======================  ==========================================================
Side                     Pins
=======================  ==========================================================
notch, vertical edge     ``s_axis0_*``, ``s_axis1_*``
notch, horizontal edge   ``s_axis2_*``, ``s_axis3_*``
notch, inner corner      ``clk``, ``rst_n``
bottom                   ``m_axis_*``
left                     register port, TAP, ``scan_en``, ``scan_in``, ``scan_out``
=======================  ==========================================================

Signal routing of the top uses M2 to M7. M8 and M9 carry only the supply grid,
which the chip feeds by bumps at 50 um pitch for each rail.

Clocks and resets
-----------------

``clk``, ``reg_clk`` and ``tck`` are independent. The chip may start and stop
``reg_clk`` and ``tck`` at any time. Every reset is asserted asynchronously and
released inside the block through a synchroniser in its own domain, so the chip
needs no reset sequencing. After a core reset every lane is disabled, and
software enables the lanes through ``CTRL``.

``clk`` carries the 100 MHz scan clock in the scan modes. The tester selects scan
mode through the TAP instruction SCAN_MODE, so ``tck`` must run while the
instruction is loaded and may stop afterwards.

Constraints
-----------

The constraints of each level are in ``constraints/LEVEL/MODE.sdc`` for the modes
``func``, ``shift``, ``capture`` and ``mbist``. They are written in ps and fF and
take their port budgets relative to the mean clock arrival at the port registers.
The chip's own constraints must give the block at least these budgets:

==================  ===========================================================
Interface           Budget outside the block
==================  ===========================================================
sample lanes        375 ps input delay
output stream       470 ps input and output delay
register port       3.6 ns input and output delay, in ``reg_clk``
TAP                 40% of the ``tck`` period
scan ports          40% of the scan clock period
==================  ===========================================================

Every port is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and loads 5 fF in
these figures.

Software
--------

A driver writes ``CODE`` before it enables the lanes, or at any time while they
run, since the parameters apply per block. It sets ``INDEX_FLUSH`` at the end of
an acquisition so that the last index record reaches the stream. The block
index lets the host decode any block alone, and the sequence numbers and the
``DROPch`` counters show dropped blocks.

Test
----

The scan chains, their lengths and the order of their flops are written with the
hand-off views. Memory BIST runs from the TAP through MBIST_CTRL and
MBIST_STATUS. The SRAM contents are lost by a BIST run, so a core reset must
follow it. The manufacturer field of the IDCODE is 0 and is set at chip
integration.

Hand-off views
--------------

The hand-off views of each level are the GDS, the LEF, Liberty for the slow,
typical and fast corners, the netlist, SPEF and the SDC of each mode, written from
the final database. The flow builds LEF and Liberty of the placed partition for the
top (``make abstract-lane``). The routed databases, GDS, SPEF and the chain
descriptions are not built yet; the README lists what is open. The SRAMs have only
a typical timing view in the kit, so every timing figure that involves them is an
estimate.
