signoff-15: make signoff of 52771b7, the register port's second repair (release 1.3)
=====================================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` of commit 52771b7 in
the clone beside the locked specification, on run signoff-14's ``build/``, from 15:26.

Cause and fix
-------------

After a core reset that hit a held request, the register port restarted the request
on ``req_sync``, which shows ``reg_req`` two ``reg_clk`` edges late. With ``reg_req``
low at R2 only (the second ``reg_clk`` edge after ``rst_n`` rises) and the host's next
request raised at R3, the old request was restarted at R3 and ended at R4, the next
request (a read of ID) started at R5 and took the repeated access's acknowledge at R6,
and ``reg_ack`` fell at R7 with ``reg_req`` high and rose again at R8. The locked
bench's ``reg_resets`` run plays this case with the low at R2, R3 and R4.

``rtl/wfc_regs.v`` (614d97b) clears ``redo`` at any ``reg_clk`` edge at which the
``reg_req`` pin is low, so a request that the host has lowered is not restarted, and
a new flag, ``repeat_open``, holds off the next start until a repeated access's
acknowledge has been seen, so that a repeated access that the host lowers before its
acknowledge cannot hand that acknowledge to the next request at any ratio of the two
clocks. ``signoff run --only lock,design,bench``: 16 of 16 bench runs pass; the same
bench on the previous ``wfc_regs.v`` fails ``reg_resets`` with "reg_ack fell while
reg_req was high, ID read after reg_req was low at R2 only".

The partition's RTL is unchanged. Its synthesis digest had covered the whole ``rtl``
folder, so the top's repair would have sent the partition back through synthesis and
layout (about an hour in run signoff-12). The digest now covers the eight files that
its config names (b242894). The kept partition's stamp was written anew for that list
after its files were compared with those of f077321, whose ``rtl`` folder digest the
stamp held; every partition stage was then kept, and the partition views were written
again because the Makefile is among their inputs. The top ran from synthesis.

Run
---

===============================  ========================================================
Step                             Result
===============================  ========================================================
``final-lane``, ``eco-lane``     kept; views written again
partition ``signoff run``        SIGNOFF PASS, 28 checks (lock compared), the figures of
                                 runs signoff-11 to signoff-14
``final-top``                    from synthesis: 30,525 cells synthesised (30,508
                                 before); global routing without overflow (11.1% of
                                 the resources); 1,440 hold buffers after the clock
                                 stage; detailed routing without marker after six
                                 passes (48 minutes)
``eco-top``                      setup -20.7 ps on the own extraction before the repair;
                                 16 cells resized (10 of them threshold swaps that keep
                                 their wires), 4 buffers, 14 slew buffers; 53 nets
                                 routed again in one start, no DRT-1231
``eco-fix-top``                  2 delay buffers (from ``scan_in[32]`` and
                                 ``scan_in[29]``), 4 nets routed again in one start;
                                 own extraction: setup +16.27 ps at SS, hold +4.45 ps
                                 at FF, every mode
``eco-clock-top``                14 cells on the four lane clock feeds to their SLVT
                                 twins, no wire changed; the same slacks
top ``signoff run``              SIGNOFF OPEN, 27 checks passed; open only mutants (25
                                 of 30, the same five survivors) and drc (1,025 markers
                                 of M4.W.3, tool row), its two pending rows
own checks                       every script PASS: scan shift (6 and 33 chains),
                                 gate-level BIST and TAP (1 and 12 runs), four-state
                                 reset run, flat timing, targets, SRAM-pin DRC
===============================  ========================================================

Top sign-off figures: setup +16.3 ps at SS (``u_merge/slot[0].state[0]`` to
``u_merge/slot[0].block_time[13]``), hold +4.5 ps at FF in every mode, recovery and
removal positive, cell area 4,904.6 um2, wire length 254,969 um, power 142.20 mW
(workload, typical corner), static IR drop 1.06% on VDD and 1.64% on VSS. SRAM figures
are estimates.

Flat timing of both levels (``scripts/flat_timing.tcl``):

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        16.3        9.5       86.5         79.3
   shift    slow       279.8       16.3       86.5         81.3
   capture  slow       279.8       16.3       86.5         81.3
   mbist    slow        16.3       15.2       86.5         81.3
   func     fast       152.8        4.5       65.6         17.6
   shift    fast       455.8        4.5       65.6         17.6
   capture  fast       455.8        4.5       65.6         17.6
   mbist    fast       148.7        4.5       65.6         17.6

Clock arrivals by group in ``func`` at SS, read from ``func.slow.latency.rpt``:

=========  =========  ==========  =========  ========
Group      Early      Late mean   Earliest   Latest
           mean (ps)  (ps)        (ps)       (ps)
=========  =========  ==========  =========  ========
top        294.4      341.7       279.7      361.3
u_lane0    302.3      351.5       292.5      366.3
u_lane1    295.7      344.5       285.9      359.3
u_lane2    297.0      346.1       287.2      360.8
u_lane3    299.0      348.2       289.3      363.0
=========  =========  ==========  =========  ========

With the clock-feed ECO the partitions' late means lie 3 to 10 ps after the top's
(18 to 27 ps in run signoff-13 without it). The skew runs from
``u_index/queue_entry0[116]`` (279.7 ps early) to ``u_lane0``'s page SRAM (366.3 ps
late). The paths nearest their limit are in ``runs/signoff-15-near-paths.txt``: no
setup under 15 ps, and one hold endpoint under 5 ps in every mode at FF, a start-time
store path inside the timebase (+4.5 ps) between two leaves of the register tree whose
clocks differ by 34 ps.

Release and hand-off
--------------------

At bf88490 (the records of this run, no design or flow change) in the same clone:

===============================================  ==========================================
Run                                              Result
===============================================  ==========================================
``signoff run signoff/wfc_lane.toml --release``  SIGNOFF PASS, 29 checks (record compared)
``signoff run signoff/wfc_top.toml --release``   SIGNOFF FAIL on its two pending rows only
                                                 (mutants, drc; 3,266 s at eight cores);
                                                 28 passed, record included
``make handoff THREADS=6``                       FAIL: GDS, LEF, netlist, port buffers,
                                                 Liberty (18 libraries), the partition's
                                                 view timing and its four read-backs pass;
                                                 each of the top's ten timing read-backs
                                                 stops with a segmentation fault of
                                                 ``sta`` after "generated clocks on 0 open
                                                 clock gates"
===============================================  ==========================================

The crash lay in ``top_slacks_by_kind`` (``scripts/boundary_slack.tcl``), new in
ed5608d and not run before: it read the path ends of two ``find_timing_paths`` searches
after a third search had freed them, and ``path_kind`` asked the name of a NULL clock
for a port path under a bare max delay. Each search is now read before the next runs,
and such a path is of kind ``unclocked``, compared without a port-budget shift. With
the mended scripts, the top's ``func`` read-back at SS on these databases:

.. code-block:: text

   boundary hold     512      105.5      104.2        1.3  u_lane1/blk_data[54] (most optimistic)
   top setup                   16.3       16.3        0.0  reg (views), reg (flat)
   top hold                     9.4        9.5       -0.1  in:clk (views), in:clk (flat)
   handoff_check_timing: PASS wfc_top func SS

and with the flat ``func`` setup figure lowered from 16.3 to 6.3 ps in a copy:

.. code-block:: text

   handoff_check_timing: FAIL wfc_top func SS: top setup 16.3 ps with the views, 6.3 ps flat

Hand-off with the mended check
------------------------------

At ef21a0b (b4895c5's mended check; the design, constraints and flow of 52771b7), in a
new clone on the same ``build/``, after the digest of the partition views' inputs was
found equal to the one kept beside them. The hand-off folder of the failed run was set
aside, so every view was written again from the final databases; ``make`` was told to
take the partition's views as they stood (``-o``), since a new clone dates every file
anew.

=============================================  ==============================================
Run                                            Result
=============================================  ==============================================
``make handoff THREADS=8``                     PASS, 21:46 to 22:29 (43 minutes, beside a DRC
                                               run at six cores): GDS, LEF, netlists, port
                                               buffers (596 pins, farthest 5.7 um), Liberty
                                               (18 libraries), the partition's views against
                                               its netlist, the four partition read-backs and
                                               the top's ten timing read-backs
``signoff run signoff/wfc_top.toml -j 6``      OPEN on its ``tool:`` row, tried again: the
``--only drc``                                 same 1,025 markers of M4.W.3 at (153.26,
                                               88.66) and on, the kit SRAMs taken as their
                                               LEF pins, no other rule (198 of 990 windows,
                                               3,895 s)
``make chains``                                PASS: ``wfc_lane`` 6 chains of 599 flops;
                                               ``wfc_top`` 33 chains of 580 to 628, 19,975
                                               flops, 41 lockup latches; the partition's
                                               order equal to its database's
=============================================  ==============================================

The partition's views against its netlist, view less netlist at the worst arc: 0.7 ps
at SS, 0.2 ps at FF, 0.1 and 0.3 ps for the views for stitched timing. The top's timing
read-backs, the views' slack less the flat slack (flat timing of this run, 19:44 to
20:05) at the most optimistic partition pin, and the top's own worst slack with the
views and flat:

==========================  ==============  ==============  =================  ===============
Read-back                   boundary setup  boundary hold   top setup (ps)     top hold (ps)
==========================  ==============  ==============  =================  ===============
``func`` SS                 +1.2            +1.3            16.3 / 16.3        9.4 / 9.5
``func`` FF                 +1.2            +1.1            152.8 / 152.8      4.5 / 4.5
``mbist`` SS                +1.2            +1.3            16.3 / 16.3        15.3 / 15.2
``mbist`` FF                +1.2            +1.1            148.8 / 148.7      4.5 / 4.5
``func`` SS, stitched       +0.2            0.0             16.3 / 16.3        9.4 / 9.5
``func`` FF, stitched       +0.1            +0.1            152.8 / 152.8      4.5 / 4.5
``mbist`` SS, stitched      +0.2            +0.1            16.3 / 16.3        15.3 / 15.2
``mbist`` FF, stitched      +0.1            +0.1            148.8 / 148.7      4.5 / 4.5
==========================  ==============  ==============  =================  ===============

Each passes (2 ps at most). The ``shift`` read-back at SS (setup +279.6 ps, hold +15.9
ps) and the ``capture`` read-back at FF (setup +457.0 ps, hold +4.5 ps) read the models
with the views and pass; they are not held to flat timing, since the partition's views
are of the functional mode. The most pessimistic pins are the paths under
``set_max_delay -ignore_clock_latency`` into the TAP (``bist_fail_addr0[5]``, up to
192.8 ps at SS), as the integration notes give.

``make chains`` rewrote ``doc/scan_chains.inc`` from the final netlists of this run.
The table it replaced was of an earlier top, with chains 24 to 32 of other lengths and
the register port's lockup latches in chains 26 and 27; here they are in chain 32
(eight between ``clk`` and ``reg_clock``). The same script run on the hand-off netlists
(``build/handoff/verilog/wfc_lane.v`` and ``wfc_top.v``, written from the final
databases) wrote descriptions byte for byte equal to those of ``make chains``.
