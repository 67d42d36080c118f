signoff-03: clean-checkout make signoff of d27d90c
==================================================

``make signoff THREADS=8`` in a fresh clone of commit d27d90c, beside the locked
specification so that ``lock`` is compared, with an empty ``build/``. Every stage ran
from synthesis. The same commit's CI (``.ci/run`` on a clean clone) passed beside the
partition's build in 17.7 minutes (1,059 s).

Partition
---------

``final-lane`` and ``eco-lane`` passed (synthesis to the ECO's GDS in 77 minutes,
with the CI run beside it). Its ``signoff run``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 271 s
   PASS  drc          3 of 3 items passed, 893 s
   PASS  mutants      2 of 2 items passed, 909 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.086669 hold_slack_ns=0.005623 ... power_mw=27.311 ...
   SIGNOFF PASS wfc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/wfc_lane.toml --release`` (six cores, its own ``--out``) on the
same database, beside the top's build, also gave SIGNOFF PASS with the same 29 checks
in 21 minutes. Setup slack reads 86.7 ps against 95.3 ps in run lane-13; the figure
is within the record's 2% of the period.

Top: build
----------

``final-top`` passed: global routing without overflow (10.91% of the resources,
310,691 um, the same as the global route of the full-outline abstract judged in a
clone before), detailed routing capped at 24 passes in 104 minutes (6,240 s, peak
27.6 GB), three markers left to the ECO.

``eco-top`` passed. Its functional session read setup -30.1 ps and hold +0.4 ps before
the repair (global-route parasitics), inserted 24 slew buffers and 1,740 hold buffers,
and routed 3,554 nets again; the shift session added four cells and the capture
session none. The first detailed routing stopped with DRT-1231 on
``u_index/read_index[4]``'s SE pin; the second start, with that cell's nets routed
again too, ended with two M2 spacing markers of ``blk_data[49]`` against the
partition's obstruction at x = 145.03 um, and read setup +7.7 ps and hold +15.0 ps
at its estimate.

Top: sign-off
-------------

The top's ``signoff run`` (eight cores, beside the gate-level tests):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 837 s
           fail SS: 1 of 33848 loaded nets have no or partial parasitics (unrouted or open?): clk
   FAIL  slack        96 of 97 items passed, 867 s
           fail pending/*: nothing fails under the pending row wfc_top:slack:*: remove the row
   FAIL  lvs          5 of 7 items passed, 1178 s
           fail shorts: 1 shorts: net3902 to s_axis1_tdata[12] to s_axis1_tdata[15] to s_axis1_tvalid
           fail opens: 1 of 33874 nets open: clk (port clk on M4 at 144.948 165.160 um does not reach clock_early/A)

The ECO's detailed routing left two faults at the inner edge of the L, where the
top's ports enter, and reported neither:

* The port ``clk`` is open. Its net joins the port (M4 pin at x 144.852 to
  145.044 um, y 165.148 to 165.172 um) to ``clock_early/A`` and to the repair buffer
  ``wire4641``. In the routed database before the ECO its wire reached the pin by an
  M5 stub at x = 144.876 um; in ``5_eco_placed.odb``, which the ECO's routing reads,
  the stub is still there; after that routing it is gone, and the wire joins only the
  two cells. The ECO did not destroy that net's wire (neither cell changed), so the
  detailed router tore it up in its own repair and routed it again without the port.
  Both routings warn ``DRT-0421 Term clk has no pins on routing grid``, as for most
  ports on that edge. ``design_is_routed`` passed, and extraction only warned
  (``RCX-0114 Net clk does not start from an iterm or a bterm``).
* ``net3902`` is shorted to ``s_axis1_tdata[12]``, ``s_axis1_tdata[15]`` and
  ``s_axis1_tvalid``; signoff's routing check marks end-of-line keep-out between
  ``net3902`` and ``s_axis1_tdata[12]`` at (144.67, 169.82) um on M4, next to the
  same edge. The router's own report holds no short. No wire of another net overlaps
  a port's pin shape there (a trial check of every port pin against every wire found
  none and was not kept, since it does not show this fault).

The slack check passes on every endpoint, in every mode, at SS and FF, but with the
``clk`` net's extraction missing, so it does not stand for the design; its pending
row has to go (signoff fails a row under which nothing fails).

Cause and what follows
----------------------

Both faults lie where the top's ports are off the routing grid. The flow's first
detailed routing joined them; the ECO's routing, which starts from a routed
database, did not keep them. Changes after this run:

* ``flow/common/port_contact.tcl``: every signal port must touch a wire shape of its
  net on the pin's layer. It fails on this run's final database (``clk``) and passes
  on the routed database before the ECO (342 ports) and on the partition (149).
* ``flow/common/eco_route.tcl`` runs it after the detailed routing, and the stage
  fails on a port that no wire touches, so that ``make signoff`` stops at ``eco-top``
  instead of at the top's sign-off.

A repair was tried on a copy of this run's ECO-routed database (``5_2_route.odb``,
four threads): the ``clk`` net's wire destroyed and ``detailed_route`` run again in
the same session. Its first pass ended with 42 violations (two before), its second
had not ended after 21 minutes, and the trial was stopped when the session ended, so
the repair is not part of the flow.

The short is not yet caught by a check of the flow, and the ports are still off the
grid; placing the top's pins on the routing tracks is the fix at the cause, and needs
the top built again from its floorplan.

Gate-level tests on the final netlists
--------------------------------------

``make own-dft`` ran beside the top's sign-off on the final netlists of both levels
(``6_final.v``), and passed; the routing faults above lie outside the netlist:

.. code-block:: text

   chain_description: PASS, descriptions in build/dft/chains
   SCAN PASS 6 chains
   scan_shift: PASS wfc_lane, 6 chains
   SCAN PASS 33 chains
   scan_shift: PASS wfc_top, 33 chains
   tap: GATE PASS 58 checks
   gate_bist_tap: PASS 1 runs (TAP: IDCODE 0x157fc001, BYPASS and SCAN_MODE after trst_n and after a TMS reset)
   clean: GATE PASS 14 checks
   fault0: GATE PASS 14 checks ... fault10: GATE PASS 14 checks
   gate_bist_tap: PASS 12 runs (March C- BIST over the eleven SRAMs, clean and with a fault in each)
   XCHECK PASS
   xcheck: PASS gate (four-state reset simulation)

Hand-off views
--------------

``make handoff-views`` ran in the run's clone once the top's parasitics were
extracted, and each view was read back by the scripts of ``make handoff-check``
(except the timing read-back, which needs flat timing's logs):

.. code-block:: text

   handoff_gds: PASS (7 macros where the database places them; the partition's layout equals wfc_lane.gds)
   handoff_check_lef: PASS wfc_lane (136404 by 72360 nm, 151 signal pins)
   handoff_check_lef: PASS wfc_top (290088 by 328320 nm, 366 signal pins)
   handoff_check_netlist: PASS wfc_lane (24402 cells without fill, tap and decap)
   handoff_check_netlist: PASS wfc_top (33290 cells without fill, tap and decap)
   handoff_check_liberty: PASS 15 libraries

The views carry the top's routing faults: its SPEF misses the ``clk`` net's parasitics.

Own checks after the top's sign-off
-----------------------------------

``make own-flat-timing own-targets own-drc-sram-pins`` on the run's final netlists,
with signoff's parasitics of both levels (which miss the ``clk`` net):

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        -6.4       22.5       95.4         65.2
   shift    slow       247.9       12.9       95.4         88.4
   capture  slow       247.9       12.9       95.4         88.4
   mbist    slow         7.2       12.7       95.4         88.4
   func     fast       168.6        5.6       71.0          6.9
   shift    fast       414.5        6.1       71.0         22.5
   capture  fast       414.5        6.1       71.0         22.5
   mbist    fast       173.2        6.1       71.0         22.5
   flat_timing: FAIL setup func slow -6.4 ps
   check_targets: PASS
   drc_sram_pins: PASS, no marker of M4.W.3 in build/wfc_top/final.gds with the SRAM pins drawn

The three worst setup endpoints lie in the output queue
(``u_out_buffer/queue_entry0[78]`` -6.4 ps, ``[79]`` -6.1 ps, ``[6]`` -5.4 ps), where
signoff, whose port delays count from the mean register, reads +7.8 ps. The skew
across the hierarchy meets the 100 ps in every mode at both corners (top-10: 100.2 ps
at SS).

The run's summary ended ``signoff: 12 passed, 5 failed``. Three rows failed (wfc_top,
flat_timing and own-checks); the summary also counted ``chain_description`` and
``drc_sram_pins``, which print ``PASS,``, as failures. ``signoff.mk`` now strips the
comma, and the same logs then give PASS for both.

``signoff run --release`` of the top was started beside the top's sign-off and
stopped after its first checks once the parasitics check had failed, since a
release of this database is out of the question.

Hand-off timing read-back
-------------------------

The timing read-backs of ``make handoff-check`` (``scripts/handoff_check_timing.tcl``)
ran once flat timing's logs existed: the partition's four sessions pass, and the
top's six fail, each on the parasitics that the open ``clk`` port leaves out
(``3 driven nets without parasitics, as clk``). Their figures, the top timed with the
partition's views against flat timing:

.. code-block:: text

   func     SS       setup       hold   boundary
   flat               -6.4       22.5       65.2
   abstract            7.8       12.7       66.0
   func     FF       setup       hold   boundary
   flat              168.6        5.6        6.9
   abstract          173.5        6.0       10.0
   mbist    SS       setup       hold   boundary
   flat                7.2       12.7       88.4
   abstract            7.3       12.5       76.7
   mbist    FF       setup       hold   boundary
   flat              173.2        6.1       22.5
   abstract          173.4        6.1       20.2
   HANDOFF wfc_top shift SS setup 239.4 hold 12.9 boundary 77.2
   HANDOFF wfc_top capture FF setup 410.8 hold 6.0 boundary 20.9

At FF the views read boundary hold 3.1 ps better than flat timing in ``func`` (12 to
14 ps on top-11's routed database), and the test-mode Liberty of the top now times
``shift`` and ``capture`` (top-10's had no arc from the lane inputs to ``clk``).
