top-03: setup repair sizing the scan enable tree
================================================

The flow constraints were then ``func.sdc`` with ``scan_en`` left free, so that the
later hold repair would see the shift paths. With the exceptions intact (top-02),
the setup repair of the top started from

.. code-block:: text

   [INFO RSZ-0094] Found 3589 endpoints with setup violations.
       1900* | ... | -759.616 |   -88786.1 |  -315754.7 |   3589 | u_regs/u_req_sync/stage2$_SDFF_PN0_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

With ``scan_en`` free, the functional mode times ``scan_en`` to every SE pin at
941 ps, from its 376.4 ps port budget through a tree that spans the die. The
register port's flops add a false crossing from ``clk`` (the budget's clock) to
``reg_clk``, which in scan mode runs on ``clk`` anyway. Shift runs at 10 ns, so
none of these paths is real at 941 ps, and the repair spent its moves on the scan
enable tree.

The flow constraints are now exactly ``constraints/LEVEL/func.sdc``, with
``scan_en`` held low through placement. The shift paths still need hold repair
once the clock tree is built, so the clock stage must free ``scan_en``
(``unset_case_analysis``) before it repairs hold. The run was stopped before its
placed timing was reported, since the lane RTL had changed under it.
