ci-01: first run of ci-place
============================

The CI target ran the partition through global placement and then checked each
mode's constraints, the macros and the supplies on ``3_3_place_gp.odb``. The
constraints passed in all four modes (no unconstrained endpoint, nothing
unmatched), and both grids reached every pin:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   CI FAIL: place1155/VDD is not on a POWER net
   CI FAIL: place1155/VSS is not on a GROUND net
   ...
   CI FAIL: 1162 problems

The 581 buffers that timing-driven global placement inserts (``place*``) had no
supply connection. The stock flow joins supplies only in its final report, so every
intermediate database carried floating supply pins. The flow now runs
``global_connect`` after global placement, after the setup repair and after detailed
placement (``flow/common/supplies.tcl``, ``flow/common/repair.tcl``). The next run
of ``make ci-place`` passed in every mode:

.. code-block:: text

   CI PASS: func.sdc on 3_3_place_gp.odb
   CI PASS: shift.sdc on 3_3_place_gp.odb
   CI PASS: capture.sdc on 3_3_place_gp.odb
   CI PASS: mbist.sdc on 3_3_place_gp.odb

It took 3.5 minutes with four threads, synthesis included.
