views-02: input pins' capacitance ranges and views for stitched timing, on release 1.1's databases
====================================================================================================

As run views-01, on the databases of release 1.1 (run signoff-07), with the view, stitch
and read-back scripts of the commit that adds this record; nothing was built. Commands
at four threads: ``make <build>/wfc_lane/views/wfc_lane.lef`` (4 min 28 s, the six table
sessions side by side) and ``make handoff`` (9 min 15 s). The flat figures are those of
run views-01's ``make own-flat-timing`` on the same databases.

Views
-----

``view_tables:`` lines of the view rule, SS:

.. code-block:: text

   47 input pins' capacitance written for each edge with its range; the lumped value less the upper end from -0.000 (cfg_count[7]) to 0.000 fF
   for stitched timing, the wires of 148 ports taken out
   clock rise max, stitched: root 40.5 ps after its input with the wired gate (slew 60.0 ps there), 40.5 after an ideal edge of that slew; arcs shifted by -0.0 ps
   clock fall max, stitched: root 44.0 ps after its input with the wired gate (slew 51.8 ps there), 44.0 after an ideal edge of that slew; arcs shifted by -0.0 ps

The writer's pin capacitance equals the port wire plus the upper end of its cells' range
at every input (0.000 fF apart), which checks the sum. The stitched views' clock arcs
need no shift at the wired gate's slew: an ideal edge of the same slew gives the root
buffer the same delay.

Stitching
---------

``scripts/stitch_spef.py`` on the top's SPEF of signoff-07 at SS and FF: 592 pins of the
four partitions stitched with 148 port nets, ``test_mode`` (two cells inside, held by
case analysis) left as it was.

Read-backs
----------

.. code-block:: text

   partition, stitched, SS   input setup -0.1 to 0.0 ps, input hold -0.0 to 0.1, output late -0.1 to -0.0, output early -0.1 to 0.1   PASS
   partition, stitched, FF   input setup -0.0 to 0.0 ps, input hold -0.0 to 0.0, output late -0.3 to -0.0, output early 0.0 to 0.2    PASS
   partition, SS and FF      as run views-01, PASS

   top, views               func SS  setup +3.3 (u_lane3/bist_done)   hold +2.0 (u_lane3/s_axis_tdata[3])   FAIL
                            func FF  setup +11.5 (u_lane3/bist_done)  hold +1.8 (u_lane3/scan_in[0])        FAIL
                            mbist SS setup +3.2                        hold +2.0                             FAIL
                            mbist FF setup +11.5                       hold +1.7                             FAIL
   top, stitched            func SS  setup +0.5 (u_lane0/blk_data[22])         hold +0.1 (u_lane0/blk_valid)     PASS
                            func FF  setup +0.1 (u_lane3/stat_drop_channel[1]) hold +1.1 (u_lane3/scan_out[2])   PASS
                            mbist SS setup +0.5 (u_lane0/blk_data[22])         hold +0.4 (u_lane3/scan_out[0])   PASS
                            mbist FF setup +0.1 (u_lane3/stat_drop_channel[1]) hold +0.7 (u_lane3/scan_out[2])   PASS
   top's own endpoints, stitched: setup 0.0 (SS) and -4.2 ps (FF), hold 0.0 ps (no better with the views)

Of 560 setup and 512 hold figures at the partitions' pins, one reads more than 1 ps
optimistic with the stitched views (``u_lane3/scan_out[2]`` hold at FF, 1.1 ps). Every
other read-back of ``make handoff`` passed: GDS, LEF and netlists of both levels, 18
libraries, the partition's own timing in four modes, the top's ``shift`` and
``capture``. ``make handoff`` fails on the four top read-backs with the views that are
not stitched.

Checks seen to fail: the stitched views with the top's SPEF not stitched (``func`` at
SS): setup +77.5 ps at ``u_lane3/bist_done``, hold +37.3 ps at ``u_lane3/scan_in[4]``,
FAIL; ``stitch_spef.py --cell wfc_lanes``: ``FAIL no pin of a wfc_lanes instance``.
