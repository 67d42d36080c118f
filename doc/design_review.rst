Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each finding below was fixed in the
specification, and each has a test or run that covers it. A second reading of the
plan added the cases C1 to C4. The cases R12 to R14 came from reading the first full
pass of the top (run top-08) against the requirements and the plan, and changed the
plan after it. R15 came from the top's build on the partition's rewritten views
(runs signoff-09 and top-13), which the top's flow, sign-off and hand-off had not read
alike. R16 came from core resets played against the register port as the host ends
a request, which the plan's reset table had not covered. The column *Covered by* names the testbench run (``+test=NAME`` of
``tb/wfc_top_tb.sv``), the model test (``model/test_model.py``), or the flow run or
check that shows the case.

=====  ========  ===============================================  ===============================================  ==========================================
ID     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ==========================================
R1     high      One start time per channel: block n is granted   Two start times per channel, one per page,       ``gaps`` and ``workload`` check every
                 after block n+1 has started, so its header and   selected by the descriptor's page                header and index timestamp against the
                 index entry carry the next block's time                                                           transfer edge of the first sample, with
                                                                                                                   and without gaps
R2     high      Slot counter started at 0 at reset while the     Slot counter loaded from ``tid`` by the first    ``resets`` (core reset at each phase of the
                 front end's ``tid`` rotation runs freely: three  valid sample after reset or enable               rotation) and ``lanes`` (disable and enable
                 of four release phases drop every sample                                                          at each phase), all later samples decoded
R3     high      History not restarted per block, so a block      History, weights and statistics restart at       ``model/test_model.py`` seeks and decodes
                 reached through the index cannot be decoded      every block's first sample; sample i uses        each block alone; ``backpressure`` decodes
                 alone                                            min(i - 1, TAPS) local differences               the blocks after a dropped block
R4     high      One shared flush queue: two partial words at     A flush register per channel, moving with its    ``waves`` runs the ``aligned`` case, whose
                 consecutive block ends, the second is lost       partial word and written in its next slot        final codewords all cross a word boundary,
                                                                                                                   bit for bit against the model
R5     high      Block bus registered at both ends offers a beat  One-cycle grant per block, given only with room  ``workload``: white noise on all lanes, no
                 every other cycle, too slow for white noise      for a block of greatest length, so every beat    drop, ``FIGURE samples_per_cycle`` 4.0
                                                                  of a granted block is taken at one per cycle
R6     high      Index entry of 91 bits in a 64-bit row           Record header with absolute time and offset;     ``model/test_model.py`` and every bench run
                                                                  entries of channel, length, offset and time      parse every index record and seek each
                                                                  relative to it                                   block through it
R7     high      MBIST behind closed clock gates never finishes   Every gate open while the synchronised MBIST     ``tap`` runs MBIST from reset with all lanes
                 with the lanes disabled                          request is active                                disabled; ``mbist`` repeats it with faults
                                                                                                                   injected into five macros; the BIST
                                                                                                                   simulation on the final netlists repeats it
R8     high      Lane disable stops the clock during a block      Disable at block boundaries; the gate closes     ``lanes`` disables a lane while its block is
                 transfer and stalls or breaks the stream         after the pages are drained                      on the bus and checks the other lanes
R9     medium    Parameter write lands inside open blocks         Parameters taken per block and carried to its    ``regs`` writes CODE during traffic and
                                                                  end; the header names them                       decodes each block with its header's values
R10    low       Lane input budget and route lengths misstated    Figures corrected; partition port delays         flat timing across the hierarchy at both
                                                                  derived from the top floorplan                   corners, and the top's placed timing
R11    low       Outline sized without ring and edge margins      Core sized at 54%, outline adds the margins      ``scripts/check_floorplan.tcl`` on the
                                                                                                                   placed partition
C1     high      A page overwritten after its descriptor was      The merge grants only with room for a block of   ``backpressure``: every delivered block
                 taken sends wrong samples under a good header    greatest length, so a granted block always       decodes; the page of a block in transfer
                                                                  completes; a block whose page is being drained   is never overwritten
                                                                  is dropped whole
C2     high      A disabled lane whose open blocks never          While a disable is pending, open blocks are      ``lanes``: a disable with blocks that never
                 complete never stops                             discarded after 1,024 cycles without a sample;   complete, then an enable during stopping
                                                                  an enable waits for the stop
C3     high      The start pulse carries no page, so after a      ``blk_start_page`` added to the start pulse;     ``lanes``: timestamps after a re-enable
                 re-enable timestamps are one block late          the timebase stores by that page                 that follows an odd number of blocks
C4     medium    Index times before the record base wrap the      Entry times are signed and relative to the       ``model/test_model.py`` (negative dtime);
                 unsigned 41-bit offset                           first entry; a record closes when one does not   ``gaps`` produces blocks that start before
                                                                  fit; the header carries the entry count          their record's first entry
R12    high      Run top-08 was fed by bumps at 50 um for each    One array at 50 um pitch, neighbouring bumps on  ``scripts/bump_sources.tcl`` fails on two
                 rail, with VSS 25 um from VDD along both axes,   opposite rails, 15 a rail and none over the      bumps closer than 50 um (seen with
                 so neighbouring bumps stood 35.4 um apart,       notch, and a top grid designed for it            ``BUMP_PITCH=40``). Signoff's IR check
                 under the 50 um bump pitch, and each rail had                                                     reads 1.63% (VSS) and 1.05% (VDD) in run
                 about twice the bumps of a 50 um array (27 on                                                     signoff-06
                 VDD and 33 on VSS against 15). The drop was
                 analysed with those feed points
R13    medium    Flat timing of run top-08 read a skew of         The script reads the skew from the clock edges   ``scripts/flat_timing.tcl``
                 645.2 ps in ``shift`` and 515.0 ps in ``mbist``  at each register clock pin and sets a generated  (``make own-flat-timing``) fails on a skew
                 at SS, against 100 ps in every mode. Part of it  clock's source latency from its gate's input     over 100 ps in any mode and corner. Run
                 was a fault of the script.                       arrival and delay. Each lane clock gate and the  signoff-06 reads at most 90.4 ps at SS and
                 ``report_clock_latency`` counted a generated     test clock multiplexer take an early branch      73.5 ps at FF in every mode
                 clock's source latency twice (411 ps for a       from the port, and the clock groups are
                 register clocked at 303 ps), and a generated     balanced after the tree
                 clock behind a gate held open by case analysis
                 started at 0. The rest came from the clock
                 structure, which clocked the register port's
                 flops 600 ps late in ``shift``
R14    low       The plan gave the top 13,000 cells of its own.   Planned size corrected to 30,000 cells in the    Signoff's size check against the limits'
                 Run top-08's synthesis gave 30,166, most of      limits, with no change of function. Signoff      ``cells``. Run signoff-06 synthesised
                 them the timebase's 2,048-bit start-time store   bars 1.5 times the plan                          30,394
                 and the merge, and the size check passed it
                 against the limits' 26,000
R15    medium    The top was built on one model of the            One model from floorplan to hand-off: the        ``make handoff`` reads the views back
                 partition (the model writer's views, 22.3 ps     partition's views ``wfc_lane_CORNER.lib`` in     against flat timing at every partition pin
                 optimistic on boundary hold at SS) and signed    the top's flow, sign-off and the hand-off; a     (2 ps) and checks the port buffers
                 off and handed off on another (the rewritten     buffer beside each partition pin, so that the    (``scripts/check_port_buffers.tcl``);
                 views). Built on the rewritten views (run        views' lumped port loads hold; the partitions    ``scripts/flat_timing.tcl`` fails on skew
                 signoff-09), flat timing read skew 103.7 ps at   counted from their gates' clock inputs in the    over 100 ps and on negative hold in any
                 SS and hold -1.0 ps in ``shift`` and             clock stage, the gates fed by buffers of their   mode; the hold ECO's plan reads the same
                 ``capture`` at FF after sign-off had passed,     own; the open clock gates timed in the scan      figure as flat timing (``u_merge/
                 and the views read setup up to 11.5 ps           modes' hold repairs as in flat timing            record_word_q[47]``, -2.13 ps in run
                 optimistic at partition outputs into long top                                                     top-13). Run signoff-11 (release 1.2)
                 nets
R16    high      A core reset as the host lowered ``reg_req``     The port takes the access fields into            ``reg_resets`` plays both cases twelve
                 left the port's request flag high, so the core   ``reg_clk`` registers when a request starts; a   times with varied reset lengths and
                 saw a new request after the reset and sampled    core reset ends the request, which is repeated   phases, and the one-cycle low at R2, R3
                 the pins again: an unrequested write (CTRL 0xF)  only if the ``reg_req`` pin has been high at     and R4, and reads CTRL, CODE, CFG_COUNT
                 or a finished one performed twice; and           every ``reg_clk`` edge since; the next start     and ID back
                 ``reg_ack`` rose with ``reg_req`` low. With      waits until a repeated access's acknowledge has
                 that mended, a one-cycle low of ``reg_req`` at   come and gone; ``reg_ack`` rises only while
                 the second ``reg_clk`` edge after the reset      ``reg_req`` has stayed high since the start
                 repeated the lowered request, and the host's
                 next request took its acknowledge
=====  ========  ===============================================  ===============================================  ==========================================

The overflow of a 41-bit signed dtime needs a pause of about 17 minutes of core
clock inside one record. No simulation reaches it; the model test covers the
closing rule.

Top supply grid
---------------

The plan's bump array changed (R12) to one array at 50 um pitch with neighbouring
bumps on opposite rails, so the top's grid was designed again (``flow/wfc_top/pdn.tcl``,
``scripts/bump_sources.tcl``, Physical design, Bumps and Grid derivation). Before the
first full route, the grid and the bump array were read against the specification's
IR-drop, bump and layer limits, the plan's floorplan and budgets, and the grid
derivation, by a reader who had no part in the design. The floorplan database with
its grid was checked by query, by the kit's DRC rules for M6 to M9 and V6 to V8, and
by a static drop analysis with the partitions and SRAMs at their budget power and the
bump feed points. The bump array, the grid's connectivity and the M8 and M9 widths
and spacings were found correct (30 bumps, 15 a rail, no pad within 17 um of the
notch, two or three straps of its own rail under every pad, 312 to 338 V6 vias a
rail into each partition).

=====  =============  ===============================================  ===============================================
ID     Severity       Finding                                          Disposition
=====  =============  ===============================================  ===============================================
G1     blocking       The output buffer SRAMs read about 10% of drop   Not seen with the top's cells placed (run
                      on both rails, with the top's cells not yet      top-09): with 3.5 mW in each bank and 2.0 mW
                      placed                                           in the index SRAM, bank 1 reads 2.9 mV on VDD
G2     blocking       The partitions alone reach up to 2.09% of drop   M7 straps every 5.4 um (10.8 before), and M5
                      at their centres before the top's cells are      and M6 at the partition's pitch of 2.7 um; the
                      counted; the derivation gives the share of M7    analysis with the feed points then reads 10.6 mV
                      and V6 no figure                                 (1.52%) at the worst node, a partition's centre
G3     should fix     The derivation adds the orthogonal M8 and M9     Derivation corrected: about 1.05 ohm a square
                      as one sheet (0.53 ohm a square, 1.8 mV), and    and 3.6 mV; the old grid was about ten times as
                      calls the old grid twenty times as resistive     resistive
G4     note           Cells at the notch's edges lie up to 84 um from  Stated as an assumption of the derivation; a
                      their rail's bump, which no 50 um array mends    fourth row would put pads outside the die
G5     should fix     The top's M5 straps keep the settings that the   M5 0.216 um and M5 and M6 every 2.7 um, as in
                      partition gave up after run lane-11              the partition
G6     note           No layout view holds the bumps, so V9 and the    Bump map given in the integration notes; the
                      pad layer cannot be checked, and 16 um pads at   pad layer belongs to the chip's bump level
                      50 um give 10.2% of pad density against 20%
G7     note           M8 and M9 sit exactly at their width and         Kept; the comment on the V8 cut pitch gives its
                      spacing limits; the V8 cut pitch is not needed   actual reason
                      for via spacing
G8     note           The 2.0% and 0.4% shares add to 3% at 1.25       Stated in the derivation
                      times the power only with the drop taken at
                      the power's corner and workload
=====  =============  ===============================================  ===============================================
