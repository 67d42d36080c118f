signoff-12: make signoff of 2307ead, the repaired register port
===============================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` of commit 2307ead
(the register port repair of da45f15 and the documents after it) in a fresh clone
beside the locked specification, from 02:01. The clone's ``build/`` had been filled
from 00:26 by ``make final-lane eco-lane`` of 8b3ac75, but the partition's synthesis
digest covers all of ``rtl/``, so the change of ``rtl/wfc_regs.v`` rebuilt the
partition from synthesis in this run too: both levels are built from synthesis here.

Partition
---------

``final-lane`` (02:01 to 03:01) and ``eco-lane`` (03:01 to 03:28), then ``signoff run
signoff/wfc_lane.toml``: **SIGNOFF PASS**, 28 checks, the lock compared (3 of 3 items),
the bench's 12 runs and 18 gate-level runs passing. The layout equals release 1.2's, as
its RTL does: setup +86.7 ps, hold +5.6 ps, cell area 3,589.4 um2, 24,100 cells
synthesised, the same 29,743 timed endpoints. Only the power changed, 27.40 mW against
27.31 mW, since the bench that sets the workload's activity now runs the top's
``reg_resets`` and its cycle count moved (19,218 against 19,464).

Top
---

``final-top`` from synthesis: placement done at 03:39, the clock stage at 03:48 (setup +0.5 ps
in ``func`` after the tree's repair, hold +10.0 ps, the flow's margin, after the last
mode's hold repair), global routing without overflow (11.08% of capacity used), and detailed routing 1,561 markers after its second pass
at 04:30, about three times slower a pass on this machine than in run signoff-11.

Detailed routing ended without a marker (10 markers from its fifth pass, 0 at the end,
about 04:48). ``eco-top`` read setup -26.3 ps at SS on its own extraction (56 endpoints,
``u_out_buffer/queue_entry2[*]`` and ``u_merge/slot[0].block_time[*]``) and hold -5.8 ps,
repaired setup to +7.8 ps with 39 resized cells, 5 buffers and 3 pin swaps, and fixed 12
slew violations with 18 buffers (65 cells new, moved or resized, 122 nets routed again).
Its detailed routing stopped in the first start on DRT-1231 (``Pin
u_merge/slot\[0\].refund\[4\]$_SDFFCE_PN0P_/SE does not have access point``), as in run
top-13, and the stage's retry started it again with the wires of that cell's nets destroyed.
The second start stopped in its fourth pass (1,155, 80 and 63 markers after the first
three) on the same error at another scan-enable pin, ``u_merge/slot\[0\].queue\[3\]\[14\]$_DFFE_PP_/SE``,
and the retry began a third start at 05:35, with the wires of both cells' nets
destroyed. Each start took 10 to 35 minutes on this machine.

Where the run stood
-------------------

The third start routed without a marker after seven passes (1,175, 81, 64, 4, 3, 3 and
0 markers), at about 06:00, and the stage went on to its fill and reports. The run was
then stopped when the working time ran out, so ``eco-fix-top``, the top's ``signoff
run``, flat timing and the own checks were not run on the repaired top, and no figure
of the repaired top's sign-off exists yet. The two DRT-1231 pins are scan-enable pins of
``u_merge``'s flops, like the ``SDFH`` pin of run top-13, although the threshold swaps
now keep their wires (release 1.2's ECO routing needed one start): the cause is not yet
traced for this layout.
