lane-10: the stitch moves to global placement
=============================================

Run lane-10 had the two fixes of lane-09 and met both targets that lane-09 missed:

.. code-block:: text

   scan stitch: bands of 6 rows, longest stitch 19.98 um, total 5930 um
   [INFO RSZ-0046] Found 724 endpoints with hold violations.
       final |       0 |     787 |            0 |    +1.2% |  10.002 |   0.000 | u_page_buffer/blk_data[26]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 787 hold buffers.
   [INFO GRT-0018] Total wirelength: 147293 um
   Total          1055174        185293           17.56%             0 /  0 /  0

The chains then passed ``scripts/scan_chains.tcl`` on the placed database (six
chains of 599, longest stitch 19.98 um), and a shift of a pseudo-random stream
through the six chains of its netlist (Icarus, the kit's cell models) passed. The early sign-off run of the CI, on the globally placed database, failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 47 s
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at
           constraints/wfc_lane/func.sdc:61, set_false_path at constraints/wfc_lane/mbist.sdc:65

The two exceptions are the setup exceptions on ``scan_out``, which leaves the lockup
latch half a cycle late. The chains were stitched after detailed placement, so in
the globally placed database ``scan_out`` was still tied low and no path reached it.
The stitch now runs right after global placement, the last step of ``ci-place``,
and detailed placement legalises the latches with the other cells. The run was
stopped in detailed routing, and lane-11 repeats it with that change.

=============================  ==============  ==============
Figure                         lane-09         lane-10
=============================  ==============  ==============
longest stitch                 27.32 um        19.98 um
hold after the tree            -14.4 ps        +10.0 ps
hold buffers after the tree    1               787
hold buffers at global route                   80
global route overflow                          0
=============================  ==============  ==============
