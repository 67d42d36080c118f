signoff-01 and signoff-02: clean-checkout runs of make signoff
==============================================================

Both runs were ``make signoff THREADS=8`` in a fresh clone with an empty ``build/``
(a link to a folder under ``/var/cache``), so that every stage ran from synthesis.

signoff-01: commit 9696a4d
--------------------------

``final-lane`` passed in about 45 minutes. ``eco-lane`` stopped in its legalisation:

.. code-block:: text

   [ERROR DPL-0033] detailed placement failed on the following instances:
   u_predictor/_14384_

Diagnosis: the slew ECO (``flow/common/eco.tcl``) set every cell that it had not
inserted to LOCKED before ``detailed_placement``, resized ones too. The repair had
grown ``u_predictor/_14384_`` to an AND2x2, which then overlapped the flop beside it
(``tree1_rho[2]``), and a locked cell cannot be moved off an overlap. The partition's
earlier builds had resized no cell there, so the ECO had not met the case.

Fix (commit d27d90c): a cell is locked only where its location, orientation and
master are all those it had before the repair, so that new and resized cells move in
the legalisation and nothing else does. ``make eco-lane THREADS=6`` on the same
routed partition then passed in 26 minutes: three cells changed, twelve nets routed
again, the detailed router's violations 83, 12, 4 and 0 in its passes.

The run's top stages did not start, since the partition's build had failed.

signoff-02: commit d27d90c
--------------------------

``final-lane`` and ``eco-lane`` passed, and the partition's ``signoff run`` gave
SIGNOFF PASS (28 checks passed; ``lock`` N/A, because that clone had no locked
specification beside it to compare; ``signoff lock`` in the working checkout gives
LOCK PASS). The top's build was in global routing when the machine stopped, which
ended the run; it has no top figures.

Hand-off Liberty of the top in the test modes
---------------------------------------------

Between the runs, ``make handoff``'s scripts were run on top-11's routed database
before its ECO (signoff's parasitics of that database), in a scratch build folder:

* With generated clocks on the open test-mode clock gates, the shift session
  crashed in ``get_property`` before any timing update, and the shift and capture
  models had no arc from ``s_axis0_tvalid`` or ``s_axis3_tdata[0]`` to ``clk``.
  Two causes: OpenSTA gives a gate output no arrival while the gate's ``SE`` or
  ``ENA`` is held at 1, and ``write_timing_model`` writes no arc against a
  generated clock.
* Fix (commit 1010551, ``scripts/handoff_liberty.tcl``): before the constraints are
  read, the session disconnects the gates' ``SE`` pins in ``shift`` and ``capture``
  and their ``ENA`` pins in ``mbist``, in memory only, so that the gates pass the
  clock as the held pin makes them do. After the first timing update the session
  fails if any gate pin is still held at 1 or any gate output has no arrival. It
  was seen to fail once, in ``shift`` with ``SE`` left connected (six pins held at 1).
* Result on that database: ``handoff_check_liberty`` passed for all fifteen
  libraries, and the LEF, netlist and GDS read-backs passed. The timing read-back
  failed there only because the scratch folder had no flat-timing logs to compare
  with.
