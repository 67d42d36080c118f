views-01: the partition's clock pin modelled, read back on release 1.1's databases
====================================================================================

The partition's views were written again, and read back, on the databases of release
1.1 (run signoff-07: a clean clone of commit a96e65f, design and flow of cb8d88a), with
the view and read-back scripts of the commit that adds this record. Nothing was built:
the partition's and the top's final databases, netlists and ``signoff``'s SPEF are those
of signoff-07. Commands, at four threads on this machine:

.. code-block:: text

   make <build>/wfc_lane/views/wfc_lane.lef    2 min 48 s (three corners, one session each)
   make own-flat-timing FLAT_JOBS=8            4 min 33 s
   make handoff                                6 min 36 s (every view and read-back)

Clock pin
---------

``flow/common/view_tables.tcl`` times the top's lane clock gate (ICGx4_ASAP7_75t_L, 14,
10 and 7 ps at its clock input at SS, TT and FF) lumped, for capacitances from 1 to
20 fF, and wired to the partition's clock pin with its netlist and SPEF behind it
(``view_tables: clock`` lines of the view rule):

.. code-block:: text

   corner  lumped pin   effective, rise   effective, fall   arcs moved, rise   arcs moved, fall
   SS      12.64 fF     8.63 fF           7.60 fF           -1.4 / -1.0 ps     -4.7 / -4.4 ps
   TT      12.82 fF     7.00 fF           6.16 fF           -0.0 / +0.3 ps     -1.8 / -1.6 ps
   FF      13.10 fF     5.88 fF           5.23 fF           +0.6 / +0.9 ps     -0.5 / -0.3 ps

(early / late). The lane gates' arrivals at the top then agree with flat timing within
0.5 ps at SS and FF, where the lumped pin had made them 5.1 to 5.6 ps (SS) and 3.9 to
4.5 ps (FF) late (probe sessions of the top with the views and flat, ``func``).

Partition read-back
-------------------

``scripts/lane_view_timing.tcl`` with the lane gate in the wrapper, 10 fF at each port:

.. code-block:: text

   SS  input setup 0.1 to 0.7 ps, input hold -0.4 to 0.5, output late -0.7 to -0.1, output early 0.1 to 0.6   PASS
   FF  input setup -0.1 to 0.1 ps, input hold -0.0 to 0.3, output late -0.2 to -0.0, output early 0.0 to 0.2  PASS

The views of commit e805eb6 in the same wrapper at SS: input setup +7.3 ps
(``bist_start`` fall), output early +10.4 ps (``scan_out[2]`` fall): FAIL, as it must.

Top read-back
-------------

``scripts/handoff_check_timing.tcl``, the views' slack less the flat slack at each
partition pin, paths from and to ports taken at the flat timing's reference pin of the
port budgets (``func`` at SS: ``u_lane2/u_packer/align_code[0]`` flat, 275.6/322.0 ps,
against ``u_bist_ctrl/top_fail_addr[4]`` with the views, 273.1/316.5 ps; 208 figures
moved, none whose worst path changed kind):

.. code-block:: text

   func SS    boundary setup +3.3 (u_lane3/bist_done)    boundary hold +5.6 (u_lane0/rst_n)   38 and 130 pins over 2 ps   FAIL
   func FF    boundary setup +11.5 (u_lane3/bist_done)   boundary hold +3.5 (u_lane3/rst_n)   13 and 70 pins over 2 ps    FAIL
   mbist SS   boundary setup +3.2 (u_lane3/bist_done)    boundary hold +5.6 (u_lane0/rst_n)   36 and 137 pins over 2 ps   FAIL
   mbist FF   boundary setup +11.5 (u_lane3/bist_done)   boundary hold +3.5 (u_lane3/rst_n)   14 and 67 pins over 2 ps    FAIL
   top setup and hold: 0.0 ps at SS, -4.1 and -0.6 ps at FF (no better with the views)
   shift SS and capture FF: PASS (not held to flat timing)

Mean difference by partition at SS (``func``), inputs and outputs apart, ps:

.. code-block:: text

   partition  input setup  input hold  output setup  output hold
   u_lane0    -1.36        +3.62       +0.46         -0.78
   u_lane1    -0.44        +2.32       +0.67         -0.48
   u_lane2    -1.12        +2.82       +0.97         -0.72
   u_lane3    -1.62        +2.85       +1.95         -1.58

Every other read-back of ``make handoff`` passed (GDS, LEF and netlists of both levels,
15 libraries, the partition's own timing in four modes). The causes of what remains are
in ``doc/integration.rst`` (Partition timing views): the inputs' port wires lumped at
their pins (``rst_n``), outputs with long port wires into long top nets
(``u_lane3/bist_done`` at FF), and about 1 ps at the clock pin that grows with the
top's wire to the pin and the gate's input slew. Release 1.1 was built with the model
writer's views; the top has not been built with these views.
