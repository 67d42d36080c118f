top-04: placed top against the partition's port budgets
=======================================================

With the constraints of top-02 and top-03 fixed, the top placed with its setup
repair met the clock:

.. code-block:: text

   worst slack max 2.2
   worst slack min -8.0
   tns max 0.0
   u_merge -> u_merge                                 worst      2.2 ps  failing      0
   core 78423.0 um2, cells 4492.2 um2, macros 36420.0 um2, utilisation 52.17%
   instances 34259, SLVT 5047 (14.7%)

The merge path of top-01 (``slot[1].source`` through the timebase read to
``slot[1].block_time``) is still the worst and has 2.2 ps left. It stays an RTL
path to fix.

The paths into and out of the four partitions all had slack (the least was 374 ps,
lane 3 into ``u_lane3``), but several were longer than the partition's port
budgets assumed. These are the top's delays at the partition pins, worst over the
four copies, with ideal clocks:

==============================  ========  =============  ================
Pins                            Measured  Budget before  Budget after
                                                         (measured + 50)
==============================  ========  =============  ================
``s_axis_*`` in                 461.4 ps  505 ps         520 ps
``blk_ready``, ``rst_n`` in     276.4 ps  180 ps         330 ps
``cfg_*`` in                    385.3 ps  370 ps         500 ps
``bist_start`` in               444.7 ps  370 ps         500 ps
``blk_valid``, ``blk_data``,    122.7 ps  160 ps         180 ps
``blk_last``, ``blk_pending``
``blk_start_*`` out             255.4 ps  160 ps         310 ps
``stat_*``, ``bist_*`` out      242.4 ps  350 ps         350 ps
==============================  ========  =============  ================

The first budgets came from the plan's route lengths (80 um at the pin corner). The
lane of ``u_lane3`` took 86.4 ps for its 80 um, close to the 80 ps assumed, but the
placer put the reset stage, the timebase's start registers and the BIST request
register inside their units, up to about 250 ps of route from the partitions. The
budgets now follow the measured paths plus half the skew allowed across the
hierarchy (50 ps). Every partition path still has more than 150 ps of slack with
them. Hold across the boundary was not checked (ideal clocks), and the placer's
estimate of overflowed routing tiles (15.27%) was not checked by a global route in
this run.
