signoff-06: clean-checkout make signoff of b2b2eee
==================================================

``make signoff THREADS=14 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit b2b2eee, beside the locked specification so that ``lock`` is compared, with an
empty ``build/`` on a new machine (15 cores, 48 GiB): every stage of both levels ran
from synthesis, started at 13:00. ``--record`` lets each level's full run write its
figures to the clone's ``runs/signoff.csv``, which is then committed. Fourteen threads
(earlier runs used eight) were chosen so that the whole run fits in one working
session; the partition's figures equal those of run signoff-03 at eight threads to the
last digit, and the top's ECO plan read the same four endpoints with the same slacks as
on signoff-04's top, so the flow repeats at both counts as far as these runs show.

The CI of the same commit (``.ci/run`` on a clean clone, empty HOME) passed beside the
partition's build in 17.9 minutes (1,076 s).

Partition
---------

``final-lane`` (synthesis to the final database, GDS and views) took 38 minutes and
``eco-lane`` 13 (13:00 to 13:51). Its ``signoff run --record`` (ten cores, 563 s):

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=24100 die_area_um2=9870.2 cell_area_um2=3589.4 wire_length_um=1.0606e+05
            power_mw=27.311 setup_slack_ns=0.086669 hold_slack_ns=0.005623 timed_endpoints=29743
   SIGNOFF PASS wfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/wfc_lane.toml --release`` (four cores, its own ``--out``) on the
same database, beside the top's build, gave SIGNOFF PASS with 29 checks in 21 minutes
(record compared: 16 of 16 items).

Top: build
----------

``final-top`` took 71 minutes (13:51 to 15:02): detailed routing ended its 24 passes
with two markers, left to the ECO. ``eco-top`` (15:02 to 16:35): the functional session
read setup -58.2 ps and hold -1.3 ps before the repair (global-route parasitics),
inserted 25 slew buffers and 1,700 hold buffers, and routed 4,428 nets again; the
shift session added two cells and the capture session none. Its detailed routing
stopped twice with DRT-1231 (``u_timebase/start_time[14][52]`` SI, then
``u_timebase/start_time[7][35]`` SE), and the third start, with those cells' nets
routed again, ended its 24 passes with one marker.

``eco-fix-top`` planned on the ECO's routed top read the same four scan-input
endpoints with the same slacks as on run signoff-04's top (``scan_in[29]`` -0.32 ps in
``func``, -0.39 ps in ``mbist`` at FF), put the same five delay buffers in, and found
the same two nets (``cfg_umax[4]``, ``net145``) in the notch strips; 11 nets were
routed again.
Its detailed routing ended in five passes with no violation, and the stage's check on
the top's own extraction passed with the same figures as in run signoff-05:

.. code-block:: text

   mode     corner   setup_ps    hold_ps
   func     FF         173.38       9.20
   func     SS          15.94      22.15
   mbist    FF         173.28       9.20
   mbist    SS          15.94      22.16
   shift    FF         435.10       9.20
   capture  FF         435.10       9.20
   eco_fix_plan: PASS setup at SS and hold at FF in every mode on the top's own extraction

``eco-top`` and ``eco-fix-top`` took 2 hours 5 minutes together (15:02 to 17:07), of
which the ECO's three detailed-routing starts about 70 minutes. The bump sources
written from the top's floorplan equal ``signoff/wfc_top_sources.toml``.

Top: sign-off
-------------

``signoff run signoff/wfc_top.toml --record`` (ten cores, 2,674 s, from about 17:12):

.. code-block:: text

   PASS  slack        96 of 96 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  routing      6 of 6 items passed, 791 s
   PASS  ir           2 of 2 items passed, 951 s
   OPEN  mutants      1 of 2 items passed, 1612 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  drc          3 of 4 items passed, 2674 s
         fail rule/M4.W.3: 1185 ... at (153.26, 88.66) in wfc_top ... [open: tool: ...]
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
         note: the deck ran on 198 of the die's 990 windows; --seed draws others
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=30394 die_area_um2=95242 core_area_um2=92589 cell_area_um2=4932.6
            wire_length_um=2.5298e+05 power_mw=141.51 setup_slack_ns=0.015942
            hold_slack_ns=0.009205 timed_endpoints=48124 exceptions=63 excepted_endpoints=1118
   SIGNOFF OPEN wfc_top (not signed off): 27 passed; open: mutants, drc;
                not applicable: frozen, antenna, rebuilt, faults, record

IR drop: 1.6313% on VSS (11.4 mV at u_lane2) and 1.0503% on VDD (7.35 mV at u_lane1),
at most 2%. The mutant survivors are the same five as in signoff-03 and signoff-05
(survivors 8, 9, 18, 25 and 26; control survivors 94 and 96). The DRC markers are the
same 1,185 of M4.W.3 at the partitions' SRAMs as in every run since top-08: the
``tool:`` row was tried again and stands.

Own checks
----------

``make own-dft`` beside the top's sign-off, then flat timing, the targets and the DRC
stand-in:

.. code-block:: text

   chain_description: PASS, descriptions in build/dft/chains
   scan_shift: PASS wfc_lane, 6 chains
   scan_shift: PASS wfc_top, 33 chains
   gate_bist_tap: PASS 1 runs (TAP)
   gate_bist_tap: PASS 12 runs (March C- BIST over the eleven SRAMs, clean and with a fault in each)
   flat_timing: PASS
   mode     corner   setup_ps    hold_ps    skew_ps boundary_hold
   func     slow        15.9       23.5       90.4         67.6
   shift    slow       286.4       23.6       90.3         74.9
   capture  slow       286.4       23.6       90.3         74.9
   mbist    slow        15.9       22.1       90.3         74.9
   func     fast       178.4        5.6       73.5          9.3
   shift    fast       459.8        8.4       73.5         15.4
   capture  fast       459.8        8.4       73.5         15.4
   mbist    fast       173.3        9.2       73.5         15.4
   check_targets: PASS (SLVT 19.1% / 9.7% / 15.8% over the chip; utilisation 53.40%;
                  channels 10.82 um; chains 4.05% from the mean; IR 0.26%, 1.63%, 1.89% of both levels)
   drc_sram_pins: PASS, no marker of M4.W.3 in build/wfc_top/final.gds with the SRAM pins drawn

The run's summary:

.. code-block:: text

   wfc_lane         PASS     SIGNOFF PASS wfc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   wfc_top          FAIL     SIGNOFF OPEN wfc_top (not signed off): 27 passed; open: mutants, drc; ... (exit 0)
   ... every stage, the bump sources and each own check PASS ...
   signoff: 17 passed, 1 failed

It ended at 18:10, 5 hours 9 minutes after it started.

Hand-off views
--------------

``make handoff-views THREADS=4`` (beside the top's sign-off, once its parasitics were
written) and ``make handoff THREADS=4`` (after flat timing) on the run's final
databases: every view was written and every read-back passed, the top's LEF check
among them with the fix of commit b2b2eee:

.. code-block:: text

   handoff_gds: PASS
   handoff_check_lef: PASS wfc_lane
   handoff_check_netlist: PASS wfc_lane
   handoff_check_lef: PASS wfc_top
   handoff_check_netlist: PASS wfc_top
   handoff_check_liberty: PASS 15 libraries
   handoff_check_timing: PASS wfc_lane func SS, shift FF, capture SS, mbist FF
   handoff_check_timing: PASS wfc_top func SS, func FF, mbist SS, mbist FF, shift SS, capture FF

   func     FF       setup       hold   boundary
   flat              178.4        5.6        9.3
   abstract          173.5        9.2       21.6

The partition's views read hold across its boundary 12.3 ps better than flat timing
(within the read-back's 20 ps), as in run signoff-05. The pending row
``handoff_liberty`` is removed.

Release runs
------------

``signoff run signoff/wfc_lane.toml --release`` (four cores, beside the top's build):
SIGNOFF PASS, 29 checks, record 16 of 16 items.

``signoff run signoff/wfc_top.toml --release -j 12`` on the same database, after the
run and with the recorded figures (2,058 s for its DRC):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1209 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  drc          3 of 4 items passed, 2058 s
         fail rule/M4.W.3: 1185 ... at (153.26, 88.66) in wfc_top ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wfc_top (not signed off): 28 passed; failed: mutants, drc;
                not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open row, so the two pending rows fail here; every other
check passes, the record among them. The CI of commit 4579da0 (this run's records and
notes on top of b2b2eee) passed in 22.9 minutes (1,372 s) beside this release run.
