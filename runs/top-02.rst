top-02: setup repair chasing bounds that had lost their endpoints
=================================================================

With the setup repair in placement, the repair started from a worst slack of
-7.3 ns on the TAP, although the constraints allow the TAP 12 ns:

.. code-block:: text

   repair_timing -repair_tns 100 -setup -skip_last_gasp -verbose
   [INFO RSZ-0094] Found 142 endpoints with setup violations.
          0* | ... | -7305.470 |  -172573.2 |  -430261.8 |    142 | u_tap/dr\[31\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The constraints that the floorplan stage wrote for the later stages held

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {tck}] 940.9999

in place of the bound from ``tck`` to ``u_bist_ctrl/u_run_sync/stage1*/D``, and
likewise for ``reg_clk``. The scan swap rebuilds each flop, which deletes its pins,
and OpenSTA drops a deleted pin from every exception. An exception whose only
``-to`` pin is gone becomes a bound on every path of its clock. The swap now
reads the flow constraints again once the flops are rebuilt
(``sta::clear_sta`` and ``read_sdc``, in ``flow/common/scan_swap.tcl``), and the
written constraints keep every ``-to`` pin.

In this run the repair still brought the merge paths of top-01 from -69.2 ps to
-8.7 ps (22 endpoints failing), but it spent most of its effort on the TAP and on
bounds that should not exist. Run top-03 is the first with correct constraints in
every stage.

====================  ===========  ===========
Figure                top-01       top-02
====================  ===========  ===========
worst setup slack     -69.2 ps     -8.7 ps
total negative slack  -3,727.9 ps  -82.8 ps
failing endpoints     120          22
SLVT share            13.2%        14.8%
====================  ===========  ===========
