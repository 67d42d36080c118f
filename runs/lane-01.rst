lane-01: first placement of the partition
==========================================

The partition (``TAPS`` = 4) was synthesised and placed in a core of 129.06 um by
64.53 um, sized from the synthesised cell area (2,591 um2) plus an allowance for
scan flops and buffers. Timing was met with room, but the core was too large:

.. code-block:: text

   worst slack max 168.2
   worst slack min 10.0
   tns max 0.0
   core 8328.2 um2, cells 2816.2 um2, macros 1404.5 um2, utilisation 50.68%
   instances 20199, SLVT 4463 (22.1%)

The worst path ran from ``u_page_buffer/drain_channel[1]`` through the drain's
descriptor selection (an INVx3 fanning out to 46 loads) to ``u_page_buffer/blk_data[22]``,
720 ps of 887.5 ps.

With the scan flops (227 um2 more than the plain ones), the taps and the buffers
of placement, the placed cell area was 2,816 um2. The core was sized again from that figure to
(2,817 + 1,404.5) / 0.54 = 7,817 um2, as 2,321 sites by 231 rows (125.334 um by
62.37 um). Run lane-02 placed it at 54.00%.

========================  ===========  ===========
Figure                    lane-01      lane-02
========================  ===========  ===========
core                      8,328 um2    7,817 um2
utilisation               50.68%       54.00%
worst setup slack         +168.2 ps    +189.1 ps
overflowed tiles (GPL)    0.54%        0.98%
========================  ===========  ===========

Hold slack is with ideal clocks and says nothing yet. Routing and DRC were not run.
