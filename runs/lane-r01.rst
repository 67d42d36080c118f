lane-r01: a first route of the partition with the stock clock and route stages
================================================================================

To see early whether the partition routes, the placed partition of that time
(``TAPS`` = 6, the flow of lane-07) was taken through the stock clock tree, global
route, detailed route and fill in a work folder of its own, with six threads. No
clock script, scan stitching or hold margin of the project was applied.

.. code-block:: text

   [INFO RSZ-0046] Found 402 endpoints with hold violations.        (4_1_cts)
   Total          1055126        177669           16.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 141459 um
   [INFO RSZ-0033] No hold violations found.                        (5_1_grt)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Global route found no overflow on M2 to M6, and detailed routing ended with no
violation in 19 minutes (1,157 s, 8.8 GB). The whole run took 26 minutes. Setup
was not reported at the routed stage and no sign-off check was run on it. The run
shows that the partition's core at 54% routes on its five layers; the project's
clock stage, scan stitching and the checks of the full pass are still to come.
