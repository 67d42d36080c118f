lane-06: the partition grew, and its core was sized again
=========================================================

A later version of the partition RTL synthesised to 24,102 cells (3,594 flops,
3,164 um2 of standard cells) where lane-01 had 19,824 (3,114 flops, 2,591 um2).
Placed in the core of lane-02, timing still held but the utilisation did not:

.. code-block:: text

   scan swap: 3594 flops now SDFH, 0 kept off the chains
   worst slack max 170.4
   tns max 0.0
   core 7817.1 um2, cells 3448.9 um2, macros 1404.5 um2, utilisation 62.09%
   instances 24346, SLVT 5319 (21.8%)

The core was sized again from the placed cell area, (3,448.9 + 1,404.5) / 0.54 =
8,988 um2, as 2,486 sites by 248 rows (134.244 um by 66.96 um), and the top's
quarters grew with the partition (doc/physical.rst). Run lane-07 placed it at
54.06% with a worst slack of +173.9 ps.

========================  ============  ============
Figure                    lane-05       lane-06
========================  ============  ============
synthesised cells         about 19,800  24,102
placed cell area          2,809.9 um2   3,448.9 um2
core                      7,817 um2     7,817 um2
utilisation               53.91%        62.09%
worst setup slack         +160.9 ps     +170.4 ps
========================  ============  ============
