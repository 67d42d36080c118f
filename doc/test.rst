Test
====

The block is tested through 33 scan chains and a March C- memory BIST over its
eleven SRAMs. Both are controlled from the TAP, whose instructions and registers
are specified in the Interface chapter. The TAP registers are on no chain, so the
TAP keeps its instruction while the chains shift.

Scan chains
-----------

Each partition has six chains, which the top wires from ``scan_in[6 L + c]`` to
``scan_out[6 L + c]`` for partition L. The top's own flops form nine chains on
``scan_in[32:24]`` and ``scan_out[32:24]``. Every chain ends in a lockup latch
that is open while its clock is low, and a chain that passes from one clock tree
to another passes through a latch clocked by the tree it leaves. The top has two
trees of its own: ``clk`` with the branches of its clock gates, and
``reg_clock``, the output of the test clock multiplexer that gives the register
port's flops ``clk`` in scan mode. Each partition is a tree of its own behind its
clock pin. Every chain flop takes the rising edge of its tree.

.. include:: scan_chains.inc

``make chains`` traces the chains in the final netlists with
``scripts/chain_description.py`` and writes the table above and one description
for each level: ``build/dft/chains/wfc_lane_chains.txt`` for the partition alone
and ``build/dft/chains/wfc_top_chains.txt`` for all 33 chains, with the
partitions' flops named through their instances. The partition's flop order must
equal the one that ``scripts/scan_chains.tcl`` wrote from the final database, and
the script fails on any pass between trees without a latch and on any partition
chain that ends without one. A description holds these lines:

===========================================================  ==================================================
Line                                                         Content
===========================================================  ==================================================
``tree NAME SOURCE``                                         the clock that reaches a tree: a port, the net of
                                                             the test clock multiplexer, or for a partition the
                                                             top net on its clock pin and any clock gate there
``chain C scan_in[C] scan_out[C] flops N latches M LEVELS``  ports, length, lockup latches and the levels passed
``pass C P FROM TO LATCHES``                                 after P flops the chain passes from tree or port
                                                             FROM to TO, through the latches named (or none)
``C P KIND PARITY TREE EDGE GATES NAME``                     one flop or latch: P flops precede it, PARITY is 1
                                                             where its output is the inverse of the bit shifted
                                                             in, EDGE is rise (flop) or low (latch, open while
                                                             its clock is low), GATES names the clock gates
                                                             between it and its tree's root
===========================================================  ==================================================

Every scan flop drives the inverse of its scan input, so a bit leaves a chain of
odd length inverted. In the final netlists of run signoff-15 (release 1.3) each
partition's clock pin is fed by its lane clock gate, which the descriptions name in
their ``tree`` lines (``tree u_lane0 pin clk of u_lane0, net lane_clk[0] from port
clk, clock gate g_lane_gate[0].u_gate/u_icg``). The table above holds 19,975 flops
and 41 lockup latches: one at the end of each chain, and eight more in chain 32, where
the stitch passes between the register port's flops on ``reg_clock`` and the top's
flops on ``clk`` around them. Every synchroniser first stage on a chain stands just
before its second stage (``u_bist_ctrl/u_run_sync`` in chain 27, and the register
port's ``u_ack_sync``, ``u_req_core_sync`` and ``u_req_sync`` in chain 32), so that no
first stage ends a segment of its tree.

Shift and capture
-----------------

The tester drives the scan clock on ``clk`` at 10 ns. The constraints of the
``shift`` and ``capture`` modes hold ``test_mode`` high (SCAN_MODE is the current
instruction) and ``scan_en`` high while shifting and low while capturing. Every
other input is driven by the tester within 4 ns after a rising edge of ``clk``,
and every output is sampled at the next rising edge, with 4 ns of setup.

#. ``trst_n`` is driven low and then high, with ``tms`` high, so that the TAP is
   in Test-Logic-Reset, IDCODE is the instruction and the BIST run bit is 0.
#. SCAN_MODE (``0100``) is shifted into the instruction register, and the TAP
   returns to Run-Test/Idle. ``test_mode`` rises at the rising edge of ``tck`` that
   leaves Update-IR. From then on every clock gate is open, the register port's flops
   run on ``clk`` and the synchronised resets follow ``rst_n`` and
   ``reg_rst_n``.
#. ``tck`` is stopped low with ``tms`` low, and ``trst_n`` stays high.
#. ``scan_en`` is raised and ``clk`` runs for as many cycles as the longest chain
   has flops (628), while ``scan_in`` takes the next bit of each chain after
   every rising edge. The bit on ``scan_out`` before each rising edge is the
   chain's last flop as the previous rising edge left it, because the end latch
   passes it while ``clk`` is low.
#. ``scan_en`` is lowered, the primary inputs are applied, and ``clk`` gives
   the capture pulses.
#. ``scan_en`` is raised again, and the next load unloads the captured state.
#. Scan mode is left through ``trst_n`` or five cycles of ``tck`` with ``tms``
   high. The state of every flop and SRAM wrapper is then arbitrary, so a core
   reset and a register port reset must follow.

========================  ===============================================================
Input                     While the chains run
========================  ===============================================================
``trst_n``                high
``tck``, ``tms``          stopped low, so the TAP stays in Run-Test/Idle with SCAN_MODE
``scan_en``               high while shifting, low for the capture pulses
``reg_clk``               not used, since the test clock multiplexer selects ``clk``
``rst_n``, ``reg_rst_n``  driven by the tester like the data inputs, and applied
                          directly as the synchronous resets
========================  ===============================================================

The SRAMs are not on the chains. In scan mode their wrappers keep each macro
disabled and pass the write data to the read data.

Memory BIST
-----------

The tester resets the TAP, loads MBIST_CTRL and writes 1 into the run bit with a
one-bit Update-DR, which starts March C- on all eleven macros at the core clock.
It then loads MBIST_STATUS and captures it until bit 0 (done) is 1. A capture
before that returns 0 in every bit, so the first 12 bits (done and the fail bits)
are enough while polling. The full 100-bit register then gives the fail bit and
the first failing address of each macro. A run takes about 2,600 cycles of
``clk``. The SRAM contents are lost, so the tester then clears the run bit (an
Update-DR of 0 in MBIST_CTRL, ``trst_n`` or Test-Logic-Reset) and applies a core
reset. The run bit must be 0 before that reset, because a core reset that ends
with the run bit at 1 starts another run, and the block does not code while the
run bit is 1.

Test simulations
----------------

The targets of ``dft.mk`` run Icarus Verilog on the final netlists of both
levels where they exist, with the partition's netlist in its four places. The
kit has simulation models of its RVT cells only, so the LVT and SLVT cells are
simulated as their RVT twins. The SRAMs are simulated with the project's own models in ``sim/``,
which take stuck bits from ``+sram_fault``. Each script prints one line with
PASS or FAIL and returns nonzero on FAIL.

========================  =========================================  ==========================================================
Target                    Script and testbench                       Checks
========================  =========================================  ==========================================================
``chains``                ``scripts/chain_description.py``           the descriptions above
``own-scan``              ``scripts/scan_shift.sh``,                 128 random bits through every chain of the partition
                          ``tests/gate/wfc_scan_tb.v``               alone and of the top, each arriving after exactly its
                                                                     described length, inverted or not
``own-tap``               ``scripts/gate_bist_tap.sh``,              IDCODE without an instruction load, then BYPASS, IDCODE
                          ``tests/gate/wfc_gate_tb.v``               and SCAN_MODE loaded, ``test_mode`` at the four
                                                                     partitions, and the run bit, after ``trst_n`` and after
                                                                     five cycles of ``tms`` high from Shift-DR; a register
                                                                     read on ``clk`` in scan mode with ``reg_clk`` stopped
``own-bist``              ``scripts/gate_bist_tap.sh``,              March C- from the TAP with no fault, and with one stuck
                          ``tests/gate/wfc_gate_tb.v``               bit in each macro in turn: done, the eleven fail bits and
                                                                     the eleven first failing addresses
``own-xcheck-gate``       ``scripts/xcheck.sh``,                     four-state run of 1,800 cycles of samples on all lanes
                          ``tests/ctrl/xcheck_tb.v``                 with the inputs unknown until reset ends: no X on
                                                                     ``m_axis_tvalid``, ``m_axis_tlast``, ``reg_ack`` or
                                                                     ``tdo`` after reset
``own-dft``               all of the above but ``chains``
========================  =========================================  ==========================================================

A single stuck bit is first read wrong at its own word in March C-, whatever its
value, so the expected first failing address is the word of the fault. The
faults are placed at words 3, 200, 77, 128, 42, 255, 1, 160, 99, 254 and 64 of
macros 0 to 10, in bits from 0 to 127 and stuck at 0 and 1 in turn.

In a netlist the four-state run needs start values for the flops that no
active-low reset clears (pipeline, ring and data registers). The RTL drops their
X in its multiplexers, but the gates keep it where logic reconverges: a counter
bit that a block's first sample sets to 0 is computed as ``q & ~(q | c)``, which
is 0 for either value of ``q`` and X for an unknown one. ``scripts/xcheck.sh``
therefore forces the D nets of these flops to fixed pseudo-random values for the
first 9 ns, while both resets are low. The flops with an active-low synchronous
reset (the synthesis cell types ``$_SDFF*_PN*``), the asynchronously reset flops
of the reset synchronisers and the TAP, the SRAM models and the inputs stay
unknown until reset. ``scan_out`` is reported and not judged, because in a netlist it
shows the last flop of each chain, which may hold data that no reset clears.

Results
~~~~~~~

``make own-dft`` on the final netlists of run signoff-15 (release 1.3), run by ``make
signoff`` at twelve threads beside the top's other own checks; that run does not time
the targets one by one:

========================  ==========================================================
Target                    Result
========================  ==========================================================
``chains``                PASS: ``wfc_lane`` 6 chains of 599 flops, 6 lockup latches;
                          ``wfc_top`` 33 chains of 580 to 628, 19,975 flops, 41
                          lockup latches; the partition's order equal to its
                          database's
``own-scan``              PASS: ``wfc_lane`` 6 chains, ``wfc_top`` 33 chains, each
                          held to its description
``own-tap``               PASS: 58 checks (IDCODE 0x157fc001, BYPASS and SCAN_MODE
                          after ``trst_n`` at the start, after ``trst_n`` and after a
                          TMS reset)
``own-bist``              PASS: 12 runs; no fault, and each of the eleven faults at
                          its macro and word only (MBIST done after 8 status scans)
``own-xcheck-gate``       PASS: no X on ``m_axis_tvalid``, ``m_axis_tlast`` and
                          ``scan_out`` over 2,772 edges of ``clk``, ``reg_ack`` over
                          324 edges of ``reg_clk`` and ``tdo`` over 130 of ``tck``
========================  ==========================================================

``own-scan`` writes the chain descriptions from the netlists before it shifts; ``make
chains`` was run on the same netlists after the run, with the same script, to write
the table of chains above.
The results of earlier netlists are in ``runs/history.md``.

