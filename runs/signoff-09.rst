signoff-08 and signoff-09: the top built with the rewritten views
==================================================================

Two ``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` runs in fresh
clones with an empty ``build/``, the first whose top's flow read the partition's
rewritten views (``wfc_lane_CORNER.lib``) instead of the model writer's. Neither is a
release.

signoff-08, commit dee5677 (clock pin model), 05:57 to 07:00
-------------------------------------------------------------

The partition was built and signed off (SIGNOFF PASS, 28 checks), and the top routed
with no marker. ``eco-top``'s detailed routing stopped on DRT-1231 (``Pin
u_timebase/start_time[4][2]$_DFFE_PP_/SI does not have access point``) in its first
optimization pass and routed clean at its second start. ``eco-fix-top`` stopped before
its routing: its plan put delay buffers before partition pins
(``u_lane0/s_axis_tdata[10]`` and ten more), and ``eco_fix.tcl`` found no pin of that
name, since it escaped the brackets with two backslashes. Commit 3c6e838 escapes them
with one. The run ended there.

The pin that lost its access was not on a net the ECO touched: all its nets still had
their wires in the ECO's placed database, and the nearest changed cell (``_09594_``, a
threshold swap of the same footprint) lies 2.7 um away. The router's first pass ended
with 1,612 violations, of which it rerouted the pin's neighbourhood in the second pass.
The flow's retry, which routes the nets of the named cell again, served as before.

signoff-09, commit 3c6e838 (input capacitance ranges, bracket fix), 07:09 to 08:39
-----------------------------------------------------------------------------------

===========================  ============  =================================================
Stage                        Time          Result
===========================  ============  =================================================
``final-lane``, ``eco-lane`` 22 min        final database, as signoff-07
partition ``signoff run``    4 min         SIGNOFF PASS, 28 checks
``final-top``                23 min        detailed routing: no violation after 20 passes
``eco-top``                  16 min        80 cells changed, 184 nets routed again; two
                                           routing starts (DRT-1231 at the same SI pin as
                                           signoff-08)
``eco-fix-top``              10 min        16 delay buffers (10 before partition pins); one
                                           routing start, no violation
top ``signoff run``          11 min        SIGNOFF OPEN, 27 checks, only mutants and drc
                                           open
own checks                   8 min         flat timing FAIL, the rest PASS
===========================  ============  =================================================

The top's sign-off figures against release 1.1 (signoff-07): cell area 4,773.0 um2
(4,759.0), power 141.53 mW (141.47), setup +28.8 ps at SS (+11.6), hold +3.2 ps at FF
(+2.7), IR drop 1.63% VSS and 1.05% VDD (the same). The partition's figures equal
signoff-07's.

Flat timing of both levels (``make own-flat-timing`` within the run):

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        14.7       21.4      103.7         63.4
   shift    slow       250.4       14.1      103.7         74.1
   capture  slow       250.4       14.1      103.7         74.1
   mbist    slow        42.1       22.7      103.7         74.1
   func     fast       185.1        3.2       67.0          8.4
   shift    fast       417.9       -1.0       67.0         11.8
   capture  fast       417.9       -1.0       67.0         11.8
   mbist    fast       187.4        3.2       67.0         11.8
   flat_timing: FAIL skew func slow 103.7 ps over 100, ..., hold shift fast -1.0 ps, hold capture fast -1.0 ps

The skew runs from ``u_merge/slot[0].hold_word[9]`` (262.2 ps) to the SRAM clock of
``u_lane0``'s page buffer (366.0 ps) at SS, where release 1.1 read 94.3 ps; the hold
miss is ``u_merge/record_word_q[55]/D`` in ``shift`` and ``capture`` at FF (-0.96 ps),
which sign-off's reading with the views gives +3.2 ps or more. ``make signoff`` summed up
``signoff: 15 passed, 3 failed`` (the top's ``signoff run``, the own checks and flat
timing).

With the rewritten views, whose clock pin presents 8.6 fF for a rise at SS where the
writer's presented 12.6 fF, the top's tree and its repairs came out differently: the
top closed sign-off with more setup slack, but flat timing, which reads both netlists,
found the partitions' clocks later against the top's registers. The top is not closed
again with these views in this session. Commit 04ff250 points the top's flow back to the
model writer's views (``wfc_lane_CORNER_model.lib``, byte for byte the views that release
1.1 was built with), so that the top builds as in release 1.1; sign-off's reading of the
top and the hand-off keep the rewritten views.
