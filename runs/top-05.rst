top-05: budgets from the placed top, and a global route of it
=============================================================

The partition was placed again with the port budgets of top-04, and the top with
its new abstract. Both met the clock at placement:

.. code-block:: text

   wfc_lane   worst slack max 160.9   tns max 0.0   utilisation 53.91%   SLVT 4625 (22.8%)
   wfc_top    worst slack max 12.3    tns max 0.0                        SLVT 5044 (14.7%)
   u_lane3/s_axis_tvalid (wfc_lane)      835.4  461.6  373.8 (MET)
   rst_n -> u_bist                                    worst    182.6 ps  failing      0

The least partition slack behind a revised budget is 182.6 ps (``rst_n`` into the
BIST engine). Global placement of the top kept reporting 15.35% of its routing
tiles as overflowed, so the placed top was routed globally in a session of its own
(``global_route -congestion_iterations 30 -allow_congestion``, layers M2 to M7):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              673670        100265           14.88%             0 /  0 /  0
   M3              868266        168539           19.41%             0 /  0 /  0
   M7              466093          3439            0.74%             0 /  0 /  0
   Total          3808386        367000            9.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 266952 um

The global route has no overflow, so the placer's figure reflects its estimate over
the partitions, which leaves only M7 to the top. The same session showed that the
scan enable (5,572 pins) and the clock (4,857 pins) were single nets: port
buffering and the design repair skip nets under case analysis, so ``scan_en`` and
``test_mode`` were never buffered. The flow now frees them for one more design
repair after the stock one (``TEST_CONTROLS``), which inserted 153 buffers in the
partition. The clock waits for the tree. Detailed routing and DRC were not run.
