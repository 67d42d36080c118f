Specification
=============

Trencin-WFC compresses the sixteen 14-bit channels of a digitizer without loss.
Four sample lanes enter the block, each carrying one 16-bit sample per core clock
cycle with four channels interleaved. Each lane is coded by its own partition,
``wfc_lane``, which is hardened once and placed four times. The top level,
``wfc_top``, stamps the finished blocks with their start times, merges them into
one 128-bit AXI4-Stream, writes a seekable block index into the same stream, and
holds the register port, the TAP, the memory BIST control and the clock and reset
logic. The core clock runs at 1.0625 GHz (941 ps), so the block takes four samples
per cycle, 4.25 GS/s, without a stall.

The ports, formats and registers are specified in the Interface chapter, and the
prediction and coding rules in the Coding chapter.

Lane partition
--------------

=====================  ========================================================================
Unit                   Function
=====================  ========================================================================
``wfc_lane_input``     port registers, slot check, block position and history of each channel
``wfc_predictor``      local differences, the weight loop, predicted sample, residual, mapping
``wfc_coder``          coding parameter from the accumulator and counter, codeword or escape,
                       page guard, statistics update
``wfc_packer``         concatenation of each channel's codewords into 64-bit words
``wfc_page_buffer``    two SRAM wrappers, page states, descriptors, drain onto the block bus
``wfc_lane_bist``      March C- engine for the two SRAMs
=====================  ========================================================================

Every stage takes one cycle and nothing stalls. The four channels of a lane come
in fixed slots, so the state of each channel (history, weights, accumulator and
counter, the packer's partial word, the block's parameters) travels through a ring
of four register stages and is back in place when that channel's next sample
arrives. No state memory and no forwarding are needed.

The weight loop is the critical loop of the design. Within four cycles it forms
the products of the weights and the local differences, sums them, compares the sum
with a threshold formed from the sample beforehand (see the Coding chapter, error sign),
and selects the updated weights. The products use radix-4 Booth partial products
and a carry-save tree. Cycle 1 holds the partial products and their first
compression, cycle 2 the rest of the tree, cycle 3 the final addition and the
comparison, and cycle 4 the selection between the two clipped candidates
w + inc and w - inc. The increments and both candidates are formed alongside, off
the loop. The prediction, residual and mapping follow the dot product in a
pipeline of their own.

The coder's statistics loop is one addition and a rescale, because the update
does not depend on the coding parameter k. The page guard keeps every block inside
its 4096-bit page. The packer writes at most one word per cycle, because a
codeword never exceeds 46 bits. A block's partial last word is written from a
flush register of its channel in the channel's next slot, when the write port is
free because a block's first codeword has 14 bits.

Page A of every channel lies in ``u_sram0`` and page B in ``u_sram1``, at
address {channel, word}. A finished page waits for a grant from the merge and is
then read out onto the block bus as a descriptor and its payload words. A page
write takes precedence over a drain read of the same SRAM.

A lane that is disabled finishes its open blocks, drains its pages, and then
raises ``stat_idle``, after which the top closes its clock gate.

Top level
---------

=====================  ========================================================================
Unit                   Function
=====================  ========================================================================
``wfc_timebase``       64-bit timestamp counter, and the start time of each page of each of
                       the 16 channels
``wfc_merge``          grants of the four block buses, two in flight at once, block headers,
                       packing of 64-bit words into 128-bit beats, index entries
``wfc_out_buffer``     output buffer of 512 beats in two SRAM banks, and the ``m_axis`` port
``wfc_index``          index entries in a 256x64 SRAM as two halves of 128, record headers
``wfc_regs``           register file in the core domain, register port handshake from
                       ``reg_clk``, counters
``wfc_tap``            IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN_MODE, MBIST_CTRL and
                       MBIST_STATUS
``wfc_bist_ctrl``      March C- engine for the three top SRAMs, results of all eleven
=====================  ========================================================================

The merge has to carry the worst case, white noise. Each lane then produces about
16 bits per cycle, 64 bits in all, and headers and index records add about 3 more.
One 64-bit bus served at a time cannot carry 67 bits per cycle, so the merge
serves two lanes at once. It grants a lane only when the output buffer has room for
a block of the greatest length (33 beats), reserves the block's beats two or three cycles
after its descriptor arrives, and so writes two blocks side by side while the read side sends
whole frames in the order reserved. The stream offset of every header is known at
its reservation, which lets the index entry be written at once.

Memories
--------

==================================  ====================  ============  ================================
Instance                            Macro                 Level         Content
==================================  ====================  ============  ================================
``u_laneL/.../u_sram0``             ``fakeram_256x64``    ``wfc_lane``  page A of the four channels
``u_laneL/.../u_sram1``             ``fakeram_256x64``    ``wfc_lane``  page B of the four channels
``u_out_buffer/u_bank0``, ``1``     ``fakeram_256x128``   ``wfc_top``   output buffer
``u_index/u_sram``                  ``fakeram_256x64``    ``wfc_top``   block index
==================================  ====================  ============  ================================

These are eleven macros. The kit ships a single typical view of each, so every
timing figure that involves them is an estimate. The kit's simulation model ORs
the write data into the array, so the SRAM wrappers are simulated against the
project's own models in ``sim/``. Every SRAM sits behind a wrapper that holds the
BIST multiplexer and, in scan mode, keeps the macro disabled and passes the write
data to the read data so that the logic around it can be tested.

Clocks, resets and crossings
----------------------------

=============  ========  ==================================================================
Clock          Period    Domain
=============  ========  ==================================================================
``clk``        941 ps    partitions, merge, buffers, index, register file, BIST engines;
               10 ns     in the scan modes, where the tester drives the scan clock on it
``reg_clk``    8 ns      register port handshake; asynchronous to ``clk``
``tck``        20 ns     TAP; asynchronous to ``clk``
=============  ========  ==================================================================

=========  ===========================================================================
Mode       Setting
=========  ===========================================================================
func       ``test_mode`` low, BIST idle
shift      ``test_mode`` high, ``scan_en`` high, ``clk`` at 10 ns
capture    ``test_mode`` high, ``scan_en`` low, ``clk`` at 10 ns
mbist      BIST request active: every clock gate open and every SRAM on its BIST
           multiplexer, ``clk`` at 941 ps
=========  ===========================================================================

A register request crosses into the core through a two-flop synchroniser, and the
acknowledge returns the same way. When a request starts, the port takes direction,
address and write data from its pins into ``reg_clk`` registers, and the core
captures the access from those registers. They hold until the next request
starts, which waits until the core's acknowledge of the current one has fallen.
Read data is held in the core from the access until the next read. The BIST
request from the TAP crosses into the core through a two-flop synchroniser as
well, and the results are read only after the synchronised done. ``test_mode`` is
static while it is used.

Each reset is asserted asynchronously. ``rst_n`` and ``reg_rst_n`` are released
through a two-flop synchroniser in their own domains, and the core logic uses the
synchronised reset as a synchronous reset, because the kit's scan flops have no
asynchronous reset. The top delays each lane's reset by one register, so that the
partition gets a reset that is already synchronous and close to its pin.
``trst_n`` has no synchroniser and resets the TAP's flops directly. The TAP
follows the first rising edge of ``tck`` after ``trst_n`` rises, and ``tms`` must
be high while ``trst_n`` rises.

Clock gates stop each partition while its lane is stopped, and stop the
configuration registers and the index between writes. While the BIST request is
active every gate is open. In scan mode every gate is opened by its test enable,
the ``reg_clk`` registers are switched to ``clk`` by the test clock multiplexer,
and the synchronised resets follow ``rst_n`` and ``reg_rst_n``. The TAP
registers are not on the chains.

Test
----

SCAN_MODE raises ``test_mode``. Each partition has six scan chains. The top adds
the chains that balance needs and may extend partition chains by short segments of
top registers, so that every chain lies within 5% of the mean length. ``NCHAIN``
is fixed from the first synthesis. Chains are stitched in placement order after
placement, no stitch is longer than 25 um except to or from a port, and a lockup
latch sits wherever a chain passes between clock trees, which includes the end of
every partition chain.

MBIST_CTRL starts March C- on all eleven macros at once at the core clock.
MBIST_STATUS returns done and, for each macro, pass or fail and the first failing
address.
