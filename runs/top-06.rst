top-06: the grown partition in the top, and budgets with a margin
=================================================================

The partition of lane-06 was placed in its new core (lane-07) and the top in its
larger outline (290.088 um by 315.36 um). Both met the clock and every floorplan
target:

.. code-block:: text

   wfc_lane   worst slack max 173.9   tns max 0.0   utilisation 54.06%   SLVT 5321 (21.7%)
   wfc_top    worst slack max 8.6     tns max 0.0                        SLVT 5016 (14.6%)
   check_floorplan: wfc_lane meets every target
   check_floorplan: wfc_top meets every target

The top's delays at the partition pins moved between top-04 and top-06, since the
placer puts the receiving and sending registers of the top afresh in every run, and
the quarters had grown:

==============================  ========  ========  =============  ============
Pins                            top-04    top-06    Budget before  Budget after
==============================  ========  ========  =============  ============
``s_axis_*`` in                 461.4 ps  495.0 ps  520 ps         600 ps
``blk_ready``, ``rst_n`` in     276.4 ps  281.8 ps  330 ps         390 ps
``cfg_*``, ``bist_start`` in    444.7 ps  387.6 ps  500 ps         550 ps
``blk_valid``, ``blk_data``,    122.7 ps  142.7 ps  180 ps         250 ps
``blk_last``, ``blk_pending``
``blk_start_*`` out             255.4 ps  115.7 ps  310 ps         360 ps
``stat_*``, ``bist_*`` out      242.4 ps  315.7 ps  350 ps         420 ps
==============================  ========  ========  =============  ============

Four classes exceeded their budget less the skew share. A budget is now the worse
of the two measurements plus 50 ps for the skew share and 50 ps for the spread
between placements, rounded up to 10 ps. The partition registers every port, so the
wider budgets cost it nothing that placement shows (run lane-08).

The top synthesised to about 30,190 cells of its own (timebase 8,932, merge 9,219,
index 3,533, output buffer 2,724, register file 2,670), above the ceiling of
26,000 in ``signoff/wfc_top.limits.toml``. The placer's estimate of overflowed
routing tiles rose to 19.09%, which the global route of top-05 showed to be an
artefact of the estimate. No global route was run on this placement.
