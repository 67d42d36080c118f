Interface
=========

This chapter specifies what is seen at the ports and registers of ``wfc_top`` and
of the partition ``wfc_lane``. A testbench can be written from it and from the
coding rules in the Coding chapter. Times are counted in rising edges of the clock
named.

Top-level ports
---------------

============================  =====  ===========  ===============================================
Port                          Dir    Clock        Function
============================  =====  ===========  ===============================================
``clk``                       in     --           core clock, 941 ps
``rst_n``                     in     async        core reset, active low
``s_axisL_tvalid``            in     ``clk``      lane L (0 to 3) carries a sample
``s_axisL_tdata[15:0]``       in     ``clk``      bits 13:0 are the unsigned sample, bits 15:14 are ignored
``s_axisL_tid[1:0]``          in     ``clk``      channel within the lane
``m_axis_tvalid``             out    ``clk``      output stream beat valid
``m_axis_tready``             in     ``clk``      host accepts the beat
``m_axis_tdata[127:0]``       out    ``clk``      output stream data
``m_axis_tlast``              out    ``clk``      last beat of a frame
``reg_clk``                   in     --           register port clock, 8 ns, asynchronous to ``clk``
``reg_rst_n``                 in     async        register port reset, active low
``reg_req``                   in     ``reg_clk``  request of the four-phase handshake
``reg_we``                    in     ``reg_clk``  write when high, read when low
``reg_addr[15:0]``            in     ``reg_clk``  byte address
``reg_wdata[31:0]``           in     ``reg_clk``  write data
``reg_rdata[31:0]``           out    ``reg_clk``  read data, valid while ``reg_ack`` is high after a read
``reg_ack``                   out    ``reg_clk``  acknowledge of the four-phase handshake
``tck``                       in     --           test clock, 20 ns, asynchronous to ``clk``
``tms``, ``tdi``              in     ``tck``      IEEE 1149.1 mode select and data in
``tdo``                       out    ``tck``      IEEE 1149.1 data out, changes on the falling edge
``trst_n``                    in     async        TAP reset, active low
``scan_en``                   in     ``clk``      scan shift enable
``scan_in[NCHAIN-1:0]``       in     ``clk``      scan chain inputs
``scan_out[NCHAIN-1:0]``      out    ``clk``      scan chain outputs
============================  =====  ===========  ===============================================

Channel ``tid`` of lane L is output channel 4 L + ``tid``. ``NCHAIN`` is a
parameter of ``wfc_top`` that is never overridden; it is 33: the four partitions'
24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]`` (partition L on bits 6 L to
6 L + 5), and nine chains of the top's own registers on bits 32:24. The partitions'
chain outputs are wired to their ports in the RTL; the top's own scan outputs are
driven low in the RTL and are connected to their chains when scan is inserted after
placement.

Sample lanes
------------

A lane has no ready signal, so a sample is transferred at every rising edge of
``clk`` at which ``s_axisL_tvalid`` is high. The lane holds a slot counter that
advances by one at every edge, whether a sample is transferred or not.

The slot counter is loaded from ``tid`` by the first sample transferred after the
core reset ends or after the lane is enabled. Every later sample whose ``tid``
equals the slot counter is accepted and belongs to channel ``tid``. A sample whose
``tid`` differs from the slot counter is dropped and counted in ``SLOT_ERRL``.
While a disable is pending, samples are checked and counted until no block of the
lane is open, and a sample in the five edges after that may be counted or not.
An edge without a sample leaves the state of the channel of that slot
unchanged.

Each channel collects its accepted samples into blocks of 256. Block boundaries
are per channel, so the blocks of the four channels of a lane need not end in the
same cycle.

Reset and lane enable
~~~~~~~~~~~~~~~~~~~~~

Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high after
a core reset. Samples transferred at E0 to E3 are ignored, and samples are
accepted from E4 on, once the lane is enabled. After a core reset every lane is
disabled (``CTRL`` is 0), so a lane takes samples only after software sets its
bit in ``CTRL``.

A lane that is disabled while running finishes the blocks that are open. A channel
whose block completes takes no further sample. When 1,024 consecutive edges of
``clk`` pass without an accepted sample after the disable has reached the lane
(edges before it do not count), every block that is still open is discarded and
counted as dropped. A sample 1,024 edges after the last accepted one is still
accepted and starts the count again. A sample 1,025 edges after it does not stop
the discard, and is kept only if it completes its block, which then ends as usual.
No sample after it is accepted. The lane then drains its finished pages onto the
stream and stops. ``STATUS`` shows a stopped lane.

A lane that is enabled again restarts from its reset state: the slot counter is
reloaded and every channel starts a new block. An enable that arrives before the
lane has stopped takes effect when the stop completes. The block sequence numbers
continue across a disable and enable, and are cleared only by the core reset.

Output stream
-------------

The output stream follows the AXI4-Stream rules. A beat is transferred at a
rising edge of ``clk`` at which ``m_axis_tvalid`` and ``m_axis_tready`` are both
high. Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged, until the beat is transferred.

The stream is a sequence of frames. Each frame begins with a 128-bit header beat
whose bits 127:124 give its kind, and ends with ``m_axis_tlast``. Two kinds exist:

=====  ============  =========================================================
Kind   Frame         Beats
=====  ============  =========================================================
1      block         header, then ceil(W / 2) payload beats (W payload words)
2      index record  header, then ceil(N / 2) entry beats (N entries)
=====  ============  =========================================================

Frames never interleave. Beats are numbered from 0, the first beat transferred
after the core reset, and every beat of every frame counts. This number is the
*stream offset* of a beat.

Block header
~~~~~~~~~~~~

==========  ======  ============================================================
Bits        Field   Meaning
==========  ======  ============================================================
127:124     kind    1
123:120     chan    output channel, 4 L + ``tid``
119:104     seq     block sequence number of the channel, modulo 2^16
103:91      bits    payload length in bits, 269 to 4096
90:84       words   payload length in 64-bit words, ceil(bits / 64), 5 to 64
83:76       cfgcnt  ``CFG_COUNT`` when the block's first sample was accepted
75:70       umax    unary length limit Umax used for the block
69:66       kinit   accumulator initialisation constant K used for the block
65          drop    one or more earlier blocks of this channel were dropped since
                    the last block of the channel that reached the stream
64          guard   the page guard coded one or more samples of the block raw
63:0        time    timestamp of the block's first sample
==========  ======  ============================================================

Payload words follow in order, two per beat: word 2 j in bits 127:64 of payload
beat j, word 2 j + 1 in bits 63:0. When W is odd, bits 63:0 of the last beat are 0.
The payload is the concatenation of the block's codewords, first bit first, from
bit 63 of word 0 downwards. The bits after the last codeword in the last word are
0. The block's length is 1 + ceil(W / 2) beats, at most 33.

The sequence number of a channel counts every block that the channel started,
whether it reached the stream or was dropped, so a gap in the sequence shows the
dropped blocks. The first block after a core reset has sequence number 0. The
drop flag is set exactly when the block's sequence number is not one more than
that of the channel's previous block in the stream, and is 0 for the first block
of a channel after a core reset unless that block has a sequence number above 0.

Timestamps
~~~~~~~~~~

The timebase counts rising edges of ``clk``. It is 0 at E0 and increases by one at
every edge. The timestamp of a sample is the timebase value at the edge at which
the sample was transferred. The timestamp of a block is that of its first
sample, so a block whose first sample is transferred at E4 has timestamp 4.

Index record
~~~~~~~~~~~~

The index lists the blocks of the stream in stream order. It is written into the
stream as records of up to 128 entries.

==========  ===========  =======================================================
Bits        Field        Meaning
==========  ===========  =======================================================
127:124     kind         2
123:116     entries      number of entries N, 1 to 128
115:64      base_offset  stream offset of the header of the record's first block
63:0        base_time    timestamp of the record's first block
==========  ===========  =======================================================

Entries follow two per beat, entry 2 j in bits 127:64 of entry beat j and entry
2 j + 1 in bits 63:0. When N is odd, bits 63:0 of the last beat are 0.

=======  ======  ===============================================================
Bits     Field   Meaning
=======  ======  ===============================================================
63:60    chan    output channel
59:54    beats   length of the block frame in beats, header included, 2 to 33
53:41    offset  stream offset of the block's header minus base_offset
40:0     dtime   block timestamp minus base_time, two's complement
=======  ======  ===============================================================

The first entry of a record has offset 0 and dtime 0. A record closes when

* it holds 128 entries,
* the next block's dtime would not lie in -2^40 to 2^40 - 1, in which case that
  block becomes the first entry of the next record, or
* ``INDEX_FLUSH`` is written while it holds at least one entry.

A record enters the stream after every block that it lists. Blocks granted after
the record closed may come before it. An index record is never dropped, and it is
never cut by backpressure.

Order of frames
~~~~~~~~~~~~~~~

The blocks of one channel enter the stream in sequence order. The order between
blocks of different channels and lanes is free, and the host reorders them by
channel and sequence number. When the host holds ``m_axis_tready`` low, the
output buffer fills, the lanes stop draining, and when a channel needs a page
that has not been drained its blocks are dropped whole. A dropped block never
appears in part. The stream therefore stays well formed under any backpressure.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, while ``reg_ack`` is low.
2. The port performs the access in the core domain and raises ``reg_ack``. After a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``. Address and data may then change.
4. The port lowers ``reg_ack``. The next request may follow.

Each access is performed exactly once, on the rise of ``reg_req`` that the port
accepts, except that a core reset can repeat it (Resets). When no reset
intervenes, ``reg_ack`` rises at most 8 cycles of ``reg_clk`` plus 8 cycles of
``clk`` after ``reg_req`` rises. It falls at the first rising edge of ``reg_clk``
at which ``reg_req`` is low. A write to CTRL or CODE has reached the lanes by the
time ``reg_ack`` rises. Addresses are byte addresses, and bits 1:0 are ignored. A
read of an unmapped address returns 0, and a write to one or to a read-only
register is acknowledged and has no effect.

Register map
~~~~~~~~~~~~

=======================  ===========  ======  ===============================================================
Address                  Name         Access  Fields
=======================  ===========  ======  ===============================================================
``0x0000``               ID           RO      ``0x57464331``
``0x0004``               CTRL         RW      3:0 lane enable, reset 0
``0x0008``               CODE         RW      5:0 Umax (8 to 32, reset 18), 11:8 K (0 to 12, reset 4)
``0x000C``               CFG_COUNT    RO      7:0 number of writes to CODE, modulo 256
``0x0010``               STATUS       RO      3:0 lane stopped, 4 index record open (holds entries)
``0x0014``               INDEX_FLUSH  WO      0: writing 1 closes the open index record
``0x0020`` + 4 L         SLOT_ERRL    RO      15:0 samples of lane L dropped by the slot check, saturating
``0x0040`` + 4 ch        DROPch       RO      15:0 blocks of channel ch dropped, saturating
=======================  ===========  ======  ===============================================================

A write to CODE clips Umax to 8 to 32 and K to 0 to 12, and the register reads
back the clipped values. Every write to CODE increments CFG_COUNT, whether the
value changes or not. Bits of a register that the table does not name read 0. A
write-only register reads 0.

The coding parameters apply per block. Each channel takes Umax, K and CFG_COUNT
at its block's first sample and keeps them until the block ends. A write to CODE
therefore never changes a block that is open, and the block header names the
values that coded it.

A lane's bit in STATUS is 1 while the lane is stopped: disabled, with no open
block and every page drained. Counters are cleared by the core reset only.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  =================================================================
Case                                           Outcome
=============================================  =================================================================
write to CODE while blocks are open            open blocks keep their parameters; each channel takes the new
                                               values at its next block
write to CTRL clears a lane's bit              the lane stops as described above; the write completes at once
write to CTRL sets the bit of a stopping lane  the lane restarts when its stop completes
INDEX_FLUSH while a record is being sent       the open record, which is the next one, is closed; the record in
                                               flight is not affected
INDEX_FLUSH with no entry open                 no effect
INDEX_FLUSH and an index entry in one cycle    the entry joins the record that closes
counter increment and read in one cycle        the read returns the value before the increment
=============================================  =================================================================

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
Test-Logic-Reset state loads IDCODE. Capture-IR loads ``0001``. TDI is sampled on
the rising edge of ``tck`` and ``tdo`` changes on the falling edge. Outside
Shift-IR and Shift-DR, ``tdo`` is driven low, because the block has no three-state
output. The block has no boundary register, so EXTEST and SAMPLE/PRELOAD are not
implemented, and their codes select BYPASS like every unused code.

==============  ======  ==========  ==================================================================
Instruction     Code    DR length   Function
==============  ======  ==========  ==================================================================
IDCODE          0001    32          captures ``0x157FC001``
SCAN_MODE       0100    1           bypass register; ``test_mode`` is high while this is the
                                    current instruction
MBIST_CTRL      1000    1           Update-DR writes the run bit; Capture-DR loads the run bit
MBIST_STATUS    1001    100         captures the BIST results; Update-DR has no effect
BYPASS          1111    1           captures 0
==============  ======  ==========  ==================================================================

The IDCODE holds version 1 in bits 31:28, part number ``0x57FC`` in bits 27:12, and
manufacturer code 0 in bits 11:1, with bit 0 set. The manufacturer code is set at
chip integration.

Memory BIST
~~~~~~~~~~~

Writing 1 into the run bit starts March C- on all eleven SRAMs at once, at the
core clock:

  w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); r0

A run starts on each change of the run bit from 0 to 1, and when a core reset
ends while the run bit is 1. The March elements write words of all zeros and all
ones. While the run bit is 1, every clock gate of the block is open whatever
``CTRL`` says, the SRAMs are on their BIST multiplexers and the block does not
code. The SRAM contents are lost, so the block returns to coding only through a
core reset, and the run bit is cleared (Update-DR of 0, ``trst_n`` or
Test-Logic-Reset) before that reset.

MBIST_STATUS captures the following register, bit 0 first out on ``tdo``:

=========  ==================================================================
Bits       Meaning
=========  ==================================================================
0          done: the run of the current run bit has finished, 0 while the
           run bit is 0
11:1       fail of macro m in bit 1 + m
99:12      first failing address of macro m in bits 12 + 8 m + 7 to 12 + 8 m
=========  ==================================================================

Until done is 1, the capture loads 0 in every bit. A failing address is the
address of the first read in March order whose data differed, and is 0 for a macro
that passed.

======  ====================================
Macro   Instance
======  ====================================
0 to 7  lane m / 2, ``u_sram0`` for even m, ``u_sram1`` for odd m
8       ``u_out_buffer/u_bank0``
9       ``u_out_buffer/u_bank1``
10      ``u_index/u_sram``
======  ====================================

Scan mode
~~~~~~~~~

While SCAN_MODE is the current instruction, ``test_mode`` is high: every clock gate
is opened by its test enable, the ``reg_clk`` registers are clocked by ``clk``, and
the synchronised resets follow ``rst_n``. ``scan_en`` selects shift. The TAP
registers are not on any chain, so ``tck`` can stop while the chains run. The
chains are described in the hand-off files written after scan insertion.

Resets
------

Each reset is asserted asynchronously. ``rst_n`` and ``reg_rst_n`` are released
through synchronisers in their own clock domains. ``trst_n`` resets the TAP
directly, and the TAP follows ``tms`` from the first rising edge of ``tck`` after
``trst_n`` rises. ``tms`` must be high while ``trst_n`` rises, because a release
next to a rising edge of ``tck`` with ``tms`` low can leave the TAP in no defined
state.

=======================  =====================================================================
Reset alone              Outcome
=======================  =====================================================================
``rst_n`` (core)         Lanes, merge, output buffer, index, timebase and registers return to
                         their reset values. ``m_axis_tvalid`` is low from the first edge of
                         ``clk`` at which ``rst_n`` is low, so a block in transfer is cut off
                         without ``m_axis_tlast``. The stream restarts at offset 0 with a new
                         index record and sequence numbers from 0. ``reg_ack`` is low from
                         the first rising edge of ``reg_clk`` after ``rst_n`` falls. Let R1
                         and R2 be the first two rising edges of ``reg_clk`` after ``rst_n``
                         rises. ``reg_ack`` stays low at least until R2. A register request
                         that the host lowers before R1 is not performed again. One still
                         held high at R2 is performed once more, with the direction, address
                         and data that it started with, whether or not it had been performed
                         and acknowledged before, since the reset cleared its effect. One
                         lowered between R1 and R2 may be performed or not. No request is
                         acknowledged after ``reg_req`` has fallen.
``reg_rst_n`` (port)     ``reg_ack`` is low from the first rising edge of ``reg_clk`` after
                         ``reg_rst_n`` falls. A request in flight is either performed in full
                         or not at all, and is not acknowledged. The registers keep their
                         values. After the reset ends, a request is accepted only on a rise
                         of ``reg_req``, so a request held high through the reset is ignored
                         until it is lowered and raised again.
``trst_n`` (TAP)         The TAP enters Test-Logic-Reset, IDCODE becomes the current
                         instruction, ``test_mode`` falls and the BIST run bit is cleared.
                         Test-Logic-Reset reached through ``tms`` does the same.
=======================  =====================================================================

No port accepts a transfer while the logic behind it is in reset. A sample lane
ignores samples until E4, the output stream holds ``m_axis_tvalid`` low, the
register port holds ``reg_ack`` low, and the TAP stays in Test-Logic-Reset while
``trst_n`` is low.

Partition ports
---------------

``wfc_lane`` is hardened once and placed four times. Every port is registered on
the partition side. The top connects lane L to ``s_axisL_*``.

=============================  =====  ================================================================
Port                           Dir    Function
=============================  =====  ================================================================
``clk``                        in     core clock, gated at the top
``rst_n``                      in     core reset, synchronous to ``clk``, active low
``s_axis_tvalid``              in     sample lane
``s_axis_tdata[15:0]``         in     sample lane
``s_axis_tid[1:0]``            in     sample lane
``cfg_enable``                 in     lane enable from CTRL
``cfg_umax[5:0]``              in     Umax from CODE
``cfg_kinit[3:0]``             in     K from CODE
``cfg_count[7:0]``             in     CFG_COUNT
``blk_pending``                out    at least one finished page waits for the drain
``blk_ready``                  in     one-cycle grant of one block
``blk_valid``                  out    beat of the block bus
``blk_data[63:0]``             out    descriptor, then payload words
``blk_last``                   out    last beat of the block
``blk_start_valid``            out    a block's first sample was accepted
``blk_start_channel[1:0]``     out    its channel within the lane
``blk_start_page``             out    its page
``stat_drop_valid``            out    a block was dropped
``stat_drop_channel[1:0]``     out    its channel within the lane
``stat_slot_error``            out    a sample was dropped by the slot check
``stat_idle``                  out    the lane is stopped
``bist_start``                 in     BIST request, level
``bist_done``                  out    the run of the current request has finished
``bist_fail[1:0]``             out    fail of ``u_sram0`` and ``u_sram1``
``bist_fail_addr0[7:0]``       out    first failing address of ``u_sram0``
``bist_fail_addr1[7:0]``       out    first failing address of ``u_sram1``
``scan_en``                    in     scan shift enable
``test_mode``                  in     scan mode
``scan_in[5:0]``               in     scan chain inputs
``scan_out[5:0]``              out    scan chain outputs
=============================  =====  ================================================================

Block bus
~~~~~~~~~

The block bus carries one finished page at a time from a lane to the merge.
``blk_pending`` is high while the lane has a finished page that waits. The merge
grants one block by a one-cycle pulse on ``blk_ready``, and only when it has room
for a block of the greatest length, so it accepts every beat that follows. After
a grant the lane sends the descriptor and then the payload words, one beat in each
cycle in which ``blk_valid`` is high, with ``blk_last`` on the last word. Gaps
between beats are allowed, since a page write takes precedence over the drain
read of the same SRAM. The lane sends nothing without a grant, and one grant
never yields more than one block.

``blk_pending`` offers only a page that may be sent at once, the older page of a
channel first. It falls when the page is about to be reused by the channel's next
block. The merge grants a lane only after it has seen ``blk_pending`` high and
after it has received the lane's previous ``blk_last``, and the grant reaches the
lane's port register at most 9 cycles after ``blk_pending`` was last high there.
A lane always answers such a grant with a block.

The descriptor carries what the header needs except the lane number and the
timestamp:

=======  ==============================================================
Bits     Field
=======  ==============================================================
63:62    channel within the lane
61       page (0 is page A in ``u_sram0``, 1 is page B in ``u_sram1``)
60:48    payload bits
47:41    payload words
40:33    cfgcnt
32:27    umax
26:23    kinit
22       dropped flag
21       guard flag
20:5     sequence number
4:0      0
=======  ==============================================================

The start pulse ``blk_start_valid`` with its channel and page is sent a fixed
number of cycles after the edge at which the block's first sample was
transferred. The timebase stores the start time of each page of each of the 16
channels and places it in the header of the block whose descriptor names that
page. A start pulse is sent only for a block that will be written into a page.

Pages
~~~~~

Each channel owns page A and page B and writes its blocks into them in turn,
starting with page A after a core reset and after a lane enable. When
a block starts and the page it needs still holds a block that has not been
granted, that older block is dropped and its page is reused. When the page is
being drained (its descriptor has been sent and its last beat has not), the new
block is not written at all: it is dropped whole, and the channel tries the same
page again with its next block. A dropped block raises ``stat_drop_valid`` once.
