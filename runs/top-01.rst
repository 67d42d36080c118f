top-01: first placement of the top
==================================

The top was placed with the partition's abstract from lane-02 (placed, ideal
clocks) and the flow of that time, which had no setup repair during placement.

.. code-block:: text

   worst slack max -69.2
   worst slack min -8.4
   tns max -3727.9
   u_merge -> u_merge                                 worst    -69.2 ps  failing    120
   core 78423.0 um2, cells 4535.2 um2, macros 36420.0 um2, utilisation 52.22%
   instances 34500, SLVT 4567 (13.2%)

All 120 failing endpoints are the ``block_time`` registers of the two merge slots.
The worst path starts at ``u_merge/slot[1].source[2]`` (the slot's source lane),
passes the slot's bus selection and descriptor test (``take_descriptor``, about 8
levels), the choice of ``time_key`` between the two slots, then the 32-entry read of
``u_timebase/start_time`` by ``{read_channel, read_page}`` (a 64-bit, 32-to-1
selection, about 9 levels with its select buffers), and ends at
``u_merge/slot[1].block_time[0]``: 958 ps of 888.7 ps. The lookup key is formed in
the same cycle from the descriptor word that arrives on the block bus, so the whole
selection and the table read share one cycle. This is an RTL path: registering the
key (``time_channel``, ``time_page``) or the timebase output, and taking
``block_time`` one cycle later, removes it.

The flow now runs ``repair_timing -setup`` after the design repair of placement and
before legalisation (``flow/common/repair.tcl``), so that the placed database is
judged after the repair that the flow would make anyway. Routing was not run. The
placer's own estimate marks 15.09% of the routing tiles as overflowed, which a
global route has to confirm or clear.
