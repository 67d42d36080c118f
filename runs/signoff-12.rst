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
