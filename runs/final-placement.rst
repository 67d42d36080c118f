lane-08, top-07 and ci-02: placement with the final budgets
===========================================================

Both levels were rebuilt from synthesis with the partition budgets of top-06 and the
RTL as it stood (``TAPS`` = 6). Placed timing at SS, with scan flops, clock gates,
5% OCV and the clock uncertainty:

.. code-block:: text

   wfc_lane  worst slack max 130.5   worst slack min 10.0   tns max 0.0
             rst_n -> u_page_buffer          worst    130.5 ps  failing      0
             core 8989.0 um2, cells 3455.5 um2, macros 1404.5 um2, utilisation 54.07%
             instances 24474, SLVT 5321 (21.7%)
   wfc_top   worst slack max 5.2     worst slack min -6.8   tns max 0.0
             u_merge -> u_merge              worst      5.2 ps  failing      0
             core 88885.3 um2, cells 4547.5 um2, macros 41224.2 um2, utilisation 51.50%
             instances 34379, SLVT 5016 (14.6%)

The worst top path is still the merge's header time through the timebase table,
although the merge now forms the lookup key from the registered descriptor: it runs
from ``u_merge/slot[0].state[0]`` through the choice of the reading slot
(``time_taken``, fanout 13), the select buffers of ``u_timebase`` (fanout 12 to 15)
and its 32-entry read into ``u_merge/slot[0].block_time[55]``, 883.6 ps of
888.8 ps. With the budgets of top-06, the top's delays at the partition pins are
463.0 ps (lanes), 245.6 ps (reset and grant), 407.9 ps (register file and BIST
request), 142.8 ps (bus), 124.5 ps (start pulse) and 313.6 ps (status and BIST
results), each at least 50 ps inside its budget less the skew share, and every
boundary path has at least 295 ps of slack at the top.

Checks on the placed databases:

.. code-block:: text

   check_floorplan: wfc_lane meets every target
   check_floorplan: wfc_top meets every target
   CI PASS: func.sdc on 3_3_place_gp.odb          (and shift, capture, mbist)
   signoff run signoff/wfc_lane.toml --early ...  PASS lock, placement, constrained, exceptions, sdc
   signoff run signoff/wfc_top.toml --early ...   PASS lock, placement, constrained, exceptions, sdc

``scripts/check_floorplan.tcl`` was also run on a copy of the placed partition with
page B turned to MY, and failed with exit status 1:

.. code-block:: text

   MISS  keep-out of 2.16 by 1.08 um around u_page_buffer/u_sram1/u_macro (1854 cells inside)
   MISS  SRAM orientations MY then R0 (MY MY)
   check_floorplan: wfc_lane misses 2 targets

Hold (ideal clocks here), the clock tree, routing, DRC and the supply drop were not
run. The global route of top-05 is the only routing evidence for the top.
