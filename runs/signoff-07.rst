signoff-07: release 1.1, clean-checkout make signoff of a96e65f
================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a96e65f beside the locked specification, with an empty ``build/``, from 02:35 to
04:01 (1 hour 25 minutes). The design and flow are those of commit cb8d88a; a96e65f
adds only run top-12's record. The partition's views are written by the model writer as
in release 1.0, since the rewritten views came later (commit e805eb6, below).

===========================  ============  =================================================
Stage                        Time          Result
===========================  ============  =================================================
``final-lane``               13 min        from synthesis
``eco-lane``                 4.5 min       slew ECO, final database
partition ``signoff run``    4 min         SIGNOFF PASS, 28 checks, figures recorded
``final-top``                26 min        detailed routing: no violation after 19 passes
``eco-top``                  11 min        no hold buffer; one routing start, no violation
``eco-fix-top``              13 min        6 delay buffers; one routing start, no violation
top ``signoff run``          13 min        SIGNOFF OPEN, 27 checks, figures recorded
own checks                   6 min         every script PASS
===========================  ============  =================================================

The summary:

.. code-block:: text

   wfc_lane         PASS     SIGNOFF PASS wfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   wfc_top          FAIL     SIGNOFF OPEN wfc_top (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
   own-checks       PASS
   signoff: 17 passed, 1 failed

The top's build repeats run top-12 exactly at the same thread count (the same
violations pass for pass, the same 1,260 and 38 hold buffers of the clock stage and its
``shift`` session, the same six delay buffers, the same figures). The top's sign-off:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 131 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  ir           2 of 2 items passed, 257 s
   OPEN  mutants      1 of 2 items passed, 539 s
   OPEN  drc          3 of 4 items passed, 751 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=4759 power_mw=141.47 setup_slack_ns=0.011567 hold_slack_ns=0.002671

Flat timing of both levels (``make own-flat-timing`` within the run):

.. code-block:: text

   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        11.6       17.6       94.3         52.0
   mbist    slow        11.6       19.5       94.2         51.9
   func     fast       194.8        1.2       71.4          1.2
   mbist    fast       190.6        1.2       71.4          1.2

Release bars
------------

``signoff run --release`` with its own ``--out`` on the same databases: the partition
SIGNOFF PASS with 29 checks (record 16 of 16 compared, 11 minutes at three cores); the
top SIGNOFF FAIL on its two pending rows alone, as release 1.0 (16 minutes at eight
cores):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 831 s
   FAIL  drc          3 of 4 items passed, 965 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wfc_top (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` of the release commit wrote every view and failed two of its
read-backs: with the writer's views, hold across the partition boundary read 73.9 ps in
``func`` and 74.2 ps in ``mbist`` at SS, where flat timing reads 52.0 and 51.9 ps, 21.9
and 22.3 ps optimistic against the 20 ps that the release commit's check allowed. At FF
the views read 15.2 ps against 1.2 ps flat (14.0 ps, within 20). Every other read-back
passed (GDS, both LEFs, both netlists, 15 Liberty files, the partition's four timing
sessions and the top's other four).

The rewritten views of commit e805eb6 were then written from the same final
partition and read back against the release's databases, in a clone of e805eb6 with a
copy of this run's ``build/`` (``make own-flat-timing FLAT_JOBS=6``, then ``make
handoff THREADS=4``, 04:18 to 04:39). Flat timing with the partition SPEF's couplings
grounded read the same figures as above. The partition read-back passed at SS and FF
(no arc more than 2 ps optimistic against the netlist), and the top's read-back, pin by
pin at 2 ps, failed in all four sessions, as it did on run top-12:

.. code-block:: text

   func SS   boundary setup +12.1 ps at u_lane1/scan_in[0]    boundary hold +12.7 ps at u_lane3/scan_out[2]
   func FF   boundary setup  +6.8 ps at u_lane3/bist_done     boundary hold  +3.9 ps at u_lane0/stat_drop_channel[1]
   mbist SS  boundary setup  +6.5 ps at u_lane1/cfg_enable    boundary hold +10.9 ps at u_lane3/scan_out[2]
   mbist FF  boundary setup  +6.8 ps at u_lane3/bist_done     boundary hold  +4.9 ps at u_lane1/scan_out[5]
   top-only  hold +1.5 ps at FF (2.7 ps with the views, 1.2 ps flat), setup 0.0 to -4.2 ps

The most optimistic pins have hundreds of picoseconds of slack (``scan_out[2]`` 748.5 ps
of hold flat), and the top's worst hold reads 1.5 ps better with the views than flat.
With the writer's views the same top read boundary hold 21.9 to 22.3 ps better at SS and
14.0 ps at FF (the release commit's read-back above).

Release 1.0 against 1.1
-----------------------

==================================  =========================  =========================
Figure                              1.0 (signoff-06)           1.1 (signoff-07)
==================================  =========================  =========================
Design and flow                     b2b2eee                    cb8d88a
``make signoff``                    5 h 9 min, 14 threads      1 h 25 min, 12 threads
Top ECO hold buffers                1,700 + 2 + 5              0 + 6
Nets routed again by the ECO        4,428                      186
Main routing, markers left          2 after 24 passes          0 after 19 passes
ECO routing starts                  3 (``eco-top``),           1 and 1
                                    1 (``eco-fix-top``)
Top cell area                       4,932.6 um2                4,759.0 um2
Power (workload, TT)                141.51 mW                  141.47 mW
Setup, SS, sign-off                 +15.9 ps                   +11.6 ps
Hold, FF, sign-off, every mode      +9.2 ps                    +2.7 ps
Hold, FF, flat                      +5.6 ps                    +1.2 ps
Boundary hold, FF, flat             +9.3 ps                    +1.2 ps
Skew across the hierarchy, SS / FF  90.4 / 73.5 ps             94.3 / 71.4 ps
IR drop VSS / VDD                   1.63% / 1.05%              1.63% / 1.05%
Views, boundary hold optimism       +12.3 ps (FF)              +14.0 ps (FF), +22.3 ps
(release commit's read-back)                                   (SS): read-back fails
Rewritten views (e805eb6) on the    not measured               +3.9 ps (FF), +12.7 ps
same databases, per pin                                        (SS): read-back fails
``wfc_lane``                        SIGNOFF PASS, --release    SIGNOFF PASS, --release
                                    PASS                       PASS
``wfc_top``                         SIGNOFF OPEN, --release    SIGNOFF OPEN, --release
                                    FAIL (mutants, drc)        FAIL (mutants, drc)
==================================  =========================  =========================

The machine of this run was faster than that of signoff-06 (the partition's build 17.5
against 51 minutes at a similar thread count), so the times do not compare the flows.
Hold at the top now lies 2.7 ps above zero at sign-off and 1.2 ps in flat timing, where
release 1.0 kept up to 15 ps of estimate margin, so a change of the top's extraction or
of the partition's views moves it directly; ``eco-fix-top`` repairs to 2 ps on the
extraction and 8 ps from the ports, and sign-off and flat timing both pass.
