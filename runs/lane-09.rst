lane-09: first pass with scan stitching and the project's clock stage
======================================================================

The partition was rebuilt from synthesis with the scan stitch after detailed
placement, the SRAM clock pins held off the tree, the clock wire estimated on M5,
slow and fast corners, and timing repair after the constraints were read again on
the built tree. The run was stopped in global routing after two findings.

The stitch ordered the flops in serpentine bands of 6 to 16 rows and kept the band
height with the shortest longest stitch. That was still over the limit of 25 um:

.. code-block:: text

   scan stitch: bands of 16 rows, longest stitch 27.32 um, total 6714 um
   scan stitch: chain 0 has 599 flops, from u_packer/out_data\[5\]$_DFF_P_ to u_packer/ending_ring3$_SDFF_PP0_

The long stitches cross the empty rows over the SRAMs or join two bands whose ends
lie far apart. The stitch now removes every stitch over 20 um by reversing a stretch
of the order next to it (a 2-opt move, within 300 flops), before the order is cut
into chains. On the resized database of this run the order then had no stitch over
18.64 um (bands of 6 rows, 5,860 um in all).

Hold was repaired with ``scan_en`` and ``test_mode`` free. The repair stopped short
on the scan enable pins of the input stage:

.. code-block:: text

   [INFO RSZ-0046] Found 836 endpoints with hold violations.
         950 |       0 |       4 |            0 |    +1.3% | -14.433 | -163.616 | u_input/port_sample[6]$_DFF_P_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 98.5
   worst slack min 9.6

The repair's figure is the slack itself (run lane-10 ends its table at +10.0 ps, the
margin). The last two lines are the functional mode with the test pins held, so the
miss of 14.4 ps on ``scan_en`` shows only in the shift mode. The enable tree has setup at 941 ps while it is free, and
a hold buffer on it must not break that. Since shift runs at 10 ns, the clock stage
now gives paths from ``scan_en`` ten cycles of setup (hold stays on the same edge)
while hold is repaired, and removes that exception afterwards. Run lane-10 has both
changes.

==============================  ===========================  ============
Figure                          lane-09                      Fix in
==============================  ===========================  ============
longest stitch                  27.32 um                     lane-10
worst hold, test pins free      -14.4 ps (repair's figure)   lane-10
worst setup after the tree      +98.5 ps (placement RC)
worst hold, functional          +9.6 ps
clock buffers                   200, depth 3 to 4
==============================  ===========================  ============

Routing, the final database and sign-off were not reached.
