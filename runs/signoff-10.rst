signoff-10: the flow of 6a8257a rebuilds release 1.1's top
=========================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 6a8257a (the top's flow on the model writer's own views again), 08:48 to 10:34.
The ``build/`` held the partition of run signoff-09; its synthesis, floorplan and
placement were kept by their digests (the same inputs), and the partition was built
again from its clock tree on, since ``flow/common/clock_repair.tcl`` changed. Not a
release, since the build did not start empty; it shows that the current flow builds
release 1.1's design as release 1.1 did.

* Partition: SIGNOFF PASS, 28 checks; its views (``wfc_lane_CORNER_model.lib``) equal
  release 1.1's byte for byte.
* Top: the main detailed routing repeats signoff-07 pass for pass (11,841, 1,569,
  1,104, 89, 23, ... 0 after 19 passes); ``eco-top`` 186 nets, one routing start;
  ``eco-fix-top`` 6 delay buffers, one routing start.
* Top ``signoff run``: SIGNOFF OPEN, 27 checks, only mutants and drc open. Cell area
  4,759 um2, power 141.45 mW, setup +11.6 ps (SS), hold +0.6 ps (FF). Sign-off now reads
  the rewritten partition views (``signoff/wfc_top.toml``), which give hold 2.1 ps less
  than the writer's views did in signoff-07 (+2.7 ps); flat timing reads +1.2 ps, as in
  signoff-07.
* Own checks: every script PASS; flat timing equal to signoff-07's (setup +11.6 ps,
  hold +1.2 ps at FF, skew 94.3 / 71.4 ps, boundary hold +1.2 ps at FF).
* ``make signoff`` summed up ``signoff: 17 passed, 1 failed`` (the top's ``signoff run``,
  SIGNOFF OPEN).

``make handoff`` was not run on this build; the stitched views were read back on
release 1.1's databases (run views-02), whose top this run repeats.
