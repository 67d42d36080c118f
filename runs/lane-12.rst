lane-12: port buffers on scan_out
=================================

Run lane-12 repeated lane-11 from the floorplan with a port buffer (BUFx2) between
each lockup latch and its ``scan_out`` pin. It took 42 minutes with four threads.
Because it ended after the time set for starting long runs, sign-off was run on it
only in part:

.. code-block:: text

   signoff run signoff/wfc_lane.toml --only structure,electrical,slack,clocks,equiv,routing,lvs,placement --out build/so-lane-12
   PASS  structure    7 of 7 items passed, 34 s
           note: unread inputs that are listed: 2
   FAIL  electrical   24 of 25 items passed, 74 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   PASS  slack        72 of 72 items passed, 74 s
   PASS  clocks       20 of 20 items passed, 134 s
   PASS  routing      6 of 6 items passed, 150 s

The slew of the lockup latches and the buffers on ``scan_out`` now pass. The
remaining item is ``scan_in[2]``, which reaches the scan input of its chain's first
flop with no buffer. ``scan_in`` drove nothing when port buffering ran before global
placement, so none of the six inputs got a buffer. In lane-11 each of them happened
to be followed by a hold buffer, which hid the miss; in lane-12 hold repair left
``scan_in[2]`` without one. The stitch now also puts the buffer that port buffering
gave the other inputs (BUFx2) at each ``scan_in`` pin. With that change the flow was
run through global placement only (``make ci-place``), where it passed:

.. code-block:: text

   scan stitch: bands of 6 rows, longest stitch 18.64 um, total 5860 um
   CI PASS: func.sdc on 3_3_place_gp.odb          (and shift, capture, mbist)
   pass  longest stitch 18.64 um, at most 25 um (u_packer/align_code\[14\]$_SDFF_PP0_ to u_packer/partial_head\[44\]$_DFF_P_)
   scan_chains: wfc_lane meets every scan target
   signoff run ... --early .../3_3_place_gp.odb   PASS lock, placement, exceptions, constrained, sdc

The buffers ``scan_input_c`` and ``scan_output_c`` are BUFx2_ASAP7_75t_L there. The
change has not been routed, so ``build/wfc_lane/final.odb`` is still lane-12 and
``make final-lane`` will rebuild the partition from the floorplan.

============================  ==============  ==============
Figure                        lane-11         lane-12
============================  ==============  ==============
worst setup slack, SS         +54.9 ps        +44.1 ps
worst hold slack, FF          +3.6 ps         +2.2 ps
clock skew                    40.0 ps         47.4 ps
worst latch slew, SS          331.5 ps        within limit
ports without a buffer        6               1
cells and taps                3,635.9 um2     3,642.1 um2
utilisation                   56.07%          56.14%
longest stitch                18.31 um        18.85 um
router violations             0               0
============================  ==============  ==============

Not run on lane-12: drc, gatesim, power, ir, the function checks and the rest of
the full run. The partition was placed and routed afresh, so the DRC result of
lane-11 does not carry over, while its IR drop and gate simulation failures have
causes that this run does not touch.
