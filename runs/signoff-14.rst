signoff-14: make signoff of f077321, the lane clock-feed ECO
============================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` of commit f077321 in the
clone beside the locked specification, on run signoff-13's ``build/``, from 10:27. The
Makefile is among the partition views' inputs, so the views were written again; their
content equalled the kept ones (the top's floorplan digest was unchanged), and every
stage up to ``eco-fix-top`` was kept.

=============================  ==========================================================
Step                           Result
=============================  ==========================================================
partition ``signoff run``      SIGNOFF PASS, 28 checks (lock compared)
``eco-clock-top``              14 cells on the four lane clock feeds to their SLVT twins
                               (no wire changed); own extraction: setup +24.9 ps at SS,
                               hold +2.0 ps at FF, every mode
top ``signoff run``            SIGNOFF OPEN, 27 checks passed; open only mutants (25 of
                               30) and drc (tool row), its two pending rows
own checks                     every script PASS: scan shift (33 chains), gate-level BIST
                               and TAP, reset run, flat timing, targets, SRAM-pin DRC
=============================  ==========================================================

Top sign-off figures: setup +24.9 ps, hold +2.0 ps, cell area 4,926.1 um2, power
142.33 mW (workload, typical corner; SRAM figures are estimates).

Flat timing of both levels:

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        22.0        4.5       85.3         72.1
   shift    slow       271.4       10.8       85.3         72.1
   capture  slow       271.4       10.8       85.3         72.1
   mbist    slow        24.9       12.7       85.3         72.1
   func     fast       178.7        2.0       74.2         12.0
   shift    fast       450.2        2.4       74.2         12.0
   capture  fast       450.2        2.4       74.2         12.0
   mbist    fast       174.3        2.4       74.2         12.0

Not run on these databases: ``make handoff`` (with the mended timing check of ed5608d)
and ``signoff run --release``, so no release 1.3 is cut. The DRT-1231 stops of the ECO
routing (run signoff-12) are not traced.
