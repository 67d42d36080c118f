`timescale 1ns / 1ps

module wfc_stream_tb;

    localparam START_LATENCY = 16;
    localparam [51:0] OFFSET_START = {21'h12345, 21'h1FFFFF, 10'd0};
    localparam [51:0] OFFSET_START_NEAR = {21'h12345, 21'h1FFFFE, 10'd0};

    // run settings
    integer      seed;
    reg          odd_seed;
    integer      jump_case;
    integer      cycles;
    integer      full_load;
    integer      small_blocks;
    integer      stall_index;
    integer      block_cycles;
    integer      corrupt_word;
    integer      ready_percent;
    integer      gap_percent;
    integer      flush_period;
    integer      jump_cycle;
    integer      reset_cycle;
    integer      quiet_cycle;
    integer      run_cycle;
    reg          quiet;

    reg          clk;
    reg          rst_pin;
    wire         core_rst_n;
    reg          lane_rst_n;

    always #0.5 clk = ~clk;

    wfc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_pin),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    always @(posedge clk)
        lane_rst_n <= core_rst_n;

    // units under test, wired as in the top
    reg  [3:0]   blk_pending;
    wire [3:0]   blk_ready;
    reg  [3:0]   blk_valid;
    reg  [255:0] blk_data;
    reg  [3:0]   blk_last;
    reg  [3:0]   start_valid;
    reg  [7:0]   start_channel;
    reg  [3:0]   start_page;
    reg          index_flush;
    reg          m_axis_tready;
    wire         m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire         index_open;

    wire [3:0]   time_channel;
    wire         time_page;
    wire [63:0]  time_value;
    wire         entry_valid;
    wire [3:0]   entry_channel;
    wire [5:0]   entry_beats;
    wire [51:0]  entry_offset;
    wire [63:0]  entry_time;
    wire [1:0]   entry_room;
    wire         record_ready;
    wire [7:0]   record_entries;
    wire [51:0]  record_offset;
    wire [63:0]  record_time;
    wire         record_grant;
    wire         record_word_valid;
    wire [63:0]  record_word;
    wire         record_word_last;
    wire [1:0]   write_valid;
    wire [17:0]  write_addr;
    wire [255:0] write_data;
    wire [1:0]   write_accept;
    wire [9:0]   commit_pointer;
    wire [9:0]   read_pointer;
    wire [127:0] bist_rdata0;
    wire [127:0] bist_rdata1;
    wire [63:0]  bist_rdata;

    wfc_timebase #(
        .START_LATENCY (START_LATENCY)
    ) u_timebase (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .lane_start_valid   (start_valid),
        .lane_start_channel (start_channel),
        .lane_start_page    (start_page),
        .read_channel       (time_channel),
        .read_page          (time_page),
        .read_time          (time_value)
    );

    wfc_merge u_merge (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_blk_pending  (blk_pending),
        .lane_blk_ready    (blk_ready),
        .lane_blk_valid    (blk_valid),
        .lane_blk_data     (blk_data),
        .lane_blk_last     (blk_last),
        .time_channel      (time_channel),
        .time_page         (time_page),
        .time_value        (time_value),
        .entry_valid       (entry_valid),
        .entry_channel     (entry_channel),
        .entry_beats       (entry_beats),
        .entry_offset      (entry_offset),
        .entry_time        (entry_time),
        .entry_room        (entry_room),
        .record_ready      (record_ready),
        .record_entries    (record_entries),
        .record_offset     (record_offset),
        .record_time       (record_time),
        .record_grant      (record_grant),
        .record_word_valid (record_word_valid),
        .record_word       (record_word),
        .record_word_last  (record_word_last),
        .write_valid       (write_valid),
        .write_addr        (write_addr),
        .write_data        (write_data),
        .write_accept      (write_accept),
        .commit_pointer    (commit_pointer),
        .read_pointer      (read_pointer)
    );

    wfc_out_buffer u_out_buffer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (1'b0),
        .write_valid    (write_valid),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .write_accept   (write_accept),
        .commit_pointer (commit_pointer),
        .read_pointer   (read_pointer),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .bist_sel       (1'b0),
        .bist_ce        (1'b0),
        .bist_we        (1'b0),
        .bist_addr      (8'd0),
        .bist_wdata     (128'd0),
        .bist_rdata0    (bist_rdata0),
        .bist_rdata1    (bist_rdata1)
    );

    wfc_index u_index (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (1'b0),
        .index_flush       (index_flush),
        .index_open        (index_open),
        .entry_valid       (entry_valid),
        .entry_channel     (entry_channel),
        .entry_beats       (entry_beats),
        .entry_offset      (entry_offset),
        .entry_time        (entry_time),
        .entry_room        (entry_room),
        .record_ready      (record_ready),
        .record_entries    (record_entries),
        .record_offset     (record_offset),
        .record_time       (record_time),
        .record_grant      (record_grant),
        .record_word_valid (record_word_valid),
        .record_word       (record_word),
        .record_word_last  (record_word_last),
        .bist_sel          (1'b0),
        .bist_ce           (1'b0),
        .bist_we           (1'b0),
        .bist_addr         (8'd0),
        .bist_wdata        (64'd0),
        .bist_rdata        (bist_rdata)
    );

    // bench time, 0 at E0
    reg  [63:0]  edge_count;
    reg          started;
    reg  [7:0]   epoch;

    always @(posedge clk) begin
        if (!rst_pin) begin
            started <= 1'b0;
            edge_count <= 64'd0;
        end else if (!started) begin
            started <= 1'b1;
            edge_count <= 64'd0;
        end else begin
            edge_count <= edge_count + 64'd1;
        end
    end

    // failures
    integer      errors;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR t=%0t edge=%0d: %0s", $time, edge_count, message);
        end
    endtask

    function [63:0] payload_word;
        input [7:0]  epoch;
        input [3:0]  channel;
        input [15:0] block_sequence;
        input [6:0]  index;
        reg   [63:0] x;
        begin
            x = {epoch, channel, block_sequence, index, 29'd0} ^ 64'h9E37_79B9_7F4A_7C15;
            x = x ^ (x >> 31);
            x = x * 64'hBF58_476D_1CE4_E5B9;
            x = x ^ (x >> 27);
            x = x * 64'h94D0_49BB_1331_11EB;
            payload_word = x ^ (x >> 31);
        end
    endfunction

    wire [63:0]  now = started ? edge_count + 64'd1 : 64'd0;

    // expected blocks by channel and sequence modulo 64
    reg  [63:0]  expect_descriptor [0:1023];
    reg  [63:0]  expect_time [0:1023];
    reg  [1:0]   expect_state [0:1023];

    // lane pages: 0 free, 1 filling, 2 waiting, 3 draining
    reg  [1:0]   page_state [0:31];
    reg  [15:0]  page_sequence [0:31];
    reg  [63:0]  page_descriptor [0:31];
    reg          channel_in_block [0:15];
    reg          channel_page [0:15];
    reg  [63:0]  channel_next_start [0:15];
    reg  [63:0]  channel_block_end [0:15];
    reg          channel_block_kept [0:15];
    reg  [15:0]  channel_sequence [0:15];
    reg  [4:0]   wait_list [0:31];
    reg  [63:0]  wait_visible [0:31];
    integer      wait_count [0:3];
    reg          ready_in [0:3];
    integer      send_page [0:3];
    integer      send_index [0:3];
    integer      send_words [0:3];
    integer      send_delay [0:3];
    reg          start_pipe_valid [0:255];
    reg  [1:0]   start_pipe_channel [0:255];
    reg          start_pipe_page [0:255];
    integer      drops;
    integer      longest_wait;
    integer      blocks_sent;
    integer      words_sent;
    integer      producing;

    integer      lane;
    integer      channel;
    integer      page;
    integer      key;
    integer      item;
    integer      words;
    integer      bits;
    reg  [63:0]  descriptor;
    reg  [63:0]  word;

    task lanes_reset;
        begin
            for (item = 0; item < 32; item = item + 1)
                page_state[item] = 2'd0;
            for (item = 0; item < 16; item = item + 1) begin
                channel_in_block[item] = 1'b0;
                channel_page[item] = 1'b0;
                channel_next_start[item] = 64'd4 + item % 4 + 4 * ($unsigned($random(seed)) % 8);
                channel_sequence[item] = 16'd0;
            end
            for (item = 0; item < 4; item = item + 1) begin
                wait_count[item] = 0;
                ready_in[item] = 1'b0;
                send_page[item] = -1;
            end
            for (item = 0; item < 256; item = item + 1)
                start_pipe_valid[item] = 1'b0;
            for (item = 0; item < 1024; item = item + 1)
                expect_state[item] = 2'd0;
        end
    endtask

    task make_descriptor;
        input integer lane_channel;
        input [15:0]  block_sequence;
        input integer page_bit;
        begin
            if (full_load)
                words = 64;
            else if (small_blocks)
                words = 1 + $unsigned($random(seed)) % 3;
            else if ($unsigned($random(seed)) % 4 == 0)
                words = 1 + $unsigned($random(seed)) % 3;
            else
                words = 1 + $unsigned($random(seed)) % 64;
            bits = 64 * (words - 1) + 1 + $unsigned($random(seed)) % 64;
            if (bits < 14)
                bits = 14;
            descriptor = $random(seed);
            descriptor = {descriptor[31:0], descriptor[31:0] ^ $random(seed)};
            descriptor[63:62] = lane_channel;
            descriptor[61] = page_bit;
            descriptor[60:48] = bits;
            descriptor[47:41] = words;
            descriptor[20:5] = block_sequence;
            descriptor[4:0] = 5'd0;
        end
    endtask

    // behavioural lanes. a waiting page is given up for a new block only while another
    // page waits, so that a grant in flight always finds a block.
    always @(posedge clk) begin
        if (!lane_rst_n) begin
            lanes_reset;
            blk_pending <= 4'd0;
            blk_valid <= 4'd0;
            start_valid <= 4'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                // start pulse, START_LATENCY edges after the first sample
                item = now % 256;
                start_valid[lane] <= start_pipe_valid[64 * lane + item % 64];
                start_channel[2*lane +: 2] <= start_pipe_channel[64 * lane + item % 64];
                start_page[lane] <= start_pipe_page[64 * lane + item % 64];
                start_pipe_valid[64 * lane + item % 64] = 1'b0;

                for (channel = 4 * lane; channel < 4 * lane + 4; channel = channel + 1) begin
                    // block end
                    if (channel_in_block[channel] && now >= channel_block_end[channel]) begin
                        channel_in_block[channel] = 1'b0;
                        if (channel_block_kept[channel]) begin
                            page = 2 * channel + channel_page[channel];
                            page_state[page] = 2'd2;
                            wait_list[8 * lane + wait_count[lane]] = page;
                            wait_visible[8 * lane + wait_count[lane]] = now + $unsigned($random(seed)) % 4;
                            wait_count[lane] = wait_count[lane] + 1;
                            channel_page[channel] = ~channel_page[channel];
                        end
                        channel_next_start[channel] = now + 4;
                        if (!full_load && $unsigned($random(seed)) % 4 == 0)
                            channel_next_start[channel] = now + 4 * ($unsigned($random(seed)) % 200);
                    end

                    // block start on the channel's slot
                    if (producing && !channel_in_block[channel] && now >= channel_next_start[channel]
                        && now % 4 == channel % 4) begin
                        page = 2 * channel + channel_page[channel];
                        channel_in_block[channel] = 1'b1;
                        channel_block_end[channel] = now + block_cycles;
                        if (!full_load)
                            channel_block_end[channel] = now + block_cycles + 4 * ($unsigned($random(seed)) % 100);
                        channel_block_kept[channel] = 1'b1;
                        if (page_state[page] == 2'd2 && wait_count[lane] > 1) begin
                            drops = drops + 1;
                            for (item = 0; item < wait_count[lane] - 1; item = item + 1) begin
                                if (wait_list[8 * lane + item] == page) begin
                                    wait_list[8 * lane + item] = wait_list[8 * lane + item + 1];
                                    wait_visible[8 * lane + item] = wait_visible[8 * lane + item + 1];
                                    wait_list[8 * lane + item + 1] = page;
                                end
                            end
                            wait_count[lane] = wait_count[lane] - 1;
                            key = 64 * channel + page_sequence[page] % 64;
                            expect_state[key] = 2'd0;
                            page_state[page] = 2'd0;
                        end
                        if (page_state[page] != 2'd0) begin
                            drops = drops + 1;
                            channel_block_kept[channel] = 1'b0;
                        end else begin
                            page_state[page] = 2'd1;
                            page_sequence[page] = channel_sequence[channel];
                            make_descriptor(channel % 4, channel_sequence[channel], page % 2);
                            page_descriptor[page] = descriptor;
                            key = 64 * channel + channel_sequence[channel] % 64;
                            if (expect_state[key] != 2'd0) begin
                                fail("bench table overrun");
                                if (errors <= 3)
                                    $display("  channel %0d sequence %0d state %0d time %0d now %0d", channel,
                                             channel_sequence[channel], expect_state[key], expect_time[key], now);
                            end
                            expect_state[key] = 2'd1;
                            expect_descriptor[key] = descriptor;
                            expect_time[key] = now;
                            item = (now + START_LATENCY) % 64;
                            start_pipe_valid[64 * lane + item] = 1'b1;
                            start_pipe_channel[64 * lane + item] = channel % 4;
                            start_pipe_page[64 * lane + item] = page % 2;
                        end
                        channel_sequence[channel] = channel_sequence[channel] + 16'd1;
                    end
                end

                // grant, registered at the lane input
                if (ready_in[lane]) begin
                    if (send_page[lane] >= 0 || wait_count[lane] == 0) begin
                        fail("grant without a waiting page");
                    end else begin
                        send_page[lane] = wait_list[8 * lane];
                        if (now - wait_visible[8 * lane] > longest_wait)
                            longest_wait = now - wait_visible[8 * lane];
                        for (item = 0; item < wait_count[lane] - 1; item = item + 1) begin
                            wait_list[8 * lane + item] = wait_list[8 * lane + item + 1];
                            wait_visible[8 * lane + item] = wait_visible[8 * lane + item + 1];
                        end
                        wait_count[lane] = wait_count[lane] - 1;
                        page_state[send_page[lane]] = 2'd3;
                        send_index[lane] = 0;
                        send_words[lane] = page_descriptor[send_page[lane]][47:41];
                        send_delay[lane] = $unsigned($random(seed)) % 3;
                        key = 64 * (send_page[lane] / 2) + page_sequence[send_page[lane]] % 64;
                        expect_state[key] = 2'd2;
                        blocks_sent = blocks_sent + 1;
                    end
                end
                ready_in[lane] = blk_ready[lane];

                // drain, with gaps
                blk_valid[lane] <= 1'b0;
                blk_last[lane] <= 1'b0;
                if (send_page[lane] >= 0) begin
                    if (send_delay[lane] > 0) begin
                        send_delay[lane] = send_delay[lane] - 1;
                    end else if ($unsigned($random(seed)) % 100 >= gap_percent) begin
                        page = send_page[lane];
                        if (send_index[lane] == 0) begin
                            word = page_descriptor[page];
                        end else begin
                            word = payload_word(epoch, page / 2, page_sequence[page], send_index[lane] - 1);
                            words_sent = words_sent + 1;
                            if (words_sent == corrupt_word)
                                word[17] = ~word[17];
                        end
                        blk_valid[lane] <= 1'b1;
                        blk_data[64*lane +: 64] <= word;
                        blk_last[lane] <= send_index[lane] == send_words[lane];
                        if (send_index[lane] == send_words[lane]) begin
                            page_state[page] = 2'd0;
                            send_page[lane] = -1;
                        end else begin
                            send_index[lane] = send_index[lane] + 1;
                        end
                    end
                end

                blk_pending[lane] <= wait_count[lane] > 0 && wait_visible[8 * lane] <= now;
            end
        end
    end

    // host
    reg          hold_ready;
    integer      hold_left;

    always @(posedge clk) begin
        if (hold_left > 0) begin
            hold_left = hold_left - 1;
            m_axis_tready <= hold_ready;
        end else if (ready_percent >= 100 || quiet) begin
            m_axis_tready <= 1'b1;
        end else begin
            m_axis_tready <= $unsigned($random(seed)) % 100 < ready_percent;
            if ($unsigned($random(seed)) % 500 == 0) begin
                hold_ready = $unsigned($random(seed)) % 2;
                hold_left = $unsigned($random(seed)) % 3000;
            end
        end
    end

    // stream checker
    reg          last_stalled;
    reg  [128:0] last_beat;
    reg  [51:0]  offset;
    integer      frame_kind;
    integer      frame_beat;
    integer      frame_beats;
    integer      frame_key;
    integer      frame_channel;
    reg  [51:0]  frame_offset;
    reg  [63:0]  frame_time;
    reg  [63:0]  base_time;
    reg  [51:0]  base_offset;
    integer      record_count;
    integer      records;
    integer      short_records;
    integer      closed_by_time;
    reg          close_unexplained;
    integer      close_next;
    reg  [63:0]  close_base_time;
    integer      flushes;

    // entries that reached the index, and the entry counts at which INDEX_FLUSH fell
    integer      entries_in;
    reg          flush_mark [0:8191];
    integer      blocks_seen;
    integer      beats_moved;
    integer      index_cycles;
    reg  [15:0]  last_sequence [0:15];
    reg          sequence_seen [0:15];

    // blocks seen in the stream and not yet listed in a record
    reg  [51:0]  listed_offset [0:1023];
    reg  [3:0]   listed_channel [0:1023];
    reg  [5:0]   listed_beats [0:1023];
    reg  [63:0]  listed_time [0:1023];
    integer      list_head;
    integer      list_tail;

    reg  [127:0] header;
    reg  [63:0]  entry;
    reg  [63:0]  delta;
    integer      half;

    task checker_reset;
        begin
            last_stalled = 1'b0;
            offset = 52'd0;
            frame_kind = 0;
            list_head = 0;
            list_tail = 0;
            close_unexplained = 1'b0;
            entries_in = 0;
            for (item = 0; item < 8192; item = item + 1)
                flush_mark[item] = 1'b0;
            for (item = 0; item < 16; item = item + 1)
                sequence_seen[item] = 1'b0;
        end
    endtask

    task check_entry;
        input [63:0] value;
        input integer number;
        begin
            if (list_head == list_tail) begin
                fail("index entry before its block");
            end else begin
                if (number == 0 && (value[53:41] !== 13'd0 || value[40:0] !== 41'd0))
                    fail("first entry not at the base");
                if (number == 0 && (listed_offset[list_head % 1024] !== base_offset
                                    || listed_time[list_head % 1024] !== base_time))
                    fail("record base differs from its first block");
                delta = {{23{value[40]}}, value[40:0]};
                if (value[63:60] !== listed_channel[list_head % 1024]
                    || value[59:54] !== listed_beats[list_head % 1024]
                    || base_offset + value[53:41] !== listed_offset[list_head % 1024]
                    || base_time + delta !== listed_time[list_head % 1024])
                    fail("index entry differs from its block");
                list_head = list_head + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst_pin) begin
            checker_reset;
        end else if (started) begin
            // a stalled beat stays
            if (last_stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== last_beat))
                fail("beat changed while stalled");
            if (m_axis_tvalid === 1'bx || m_axis_tvalid === 1'bz)
                fail("tvalid unknown");
            if (m_axis_tlast === 1'bx || m_axis_tlast === 1'bz)
                fail("tlast unknown");
            last_stalled = m_axis_tvalid && !m_axis_tready;
            last_beat = {m_axis_tlast, m_axis_tdata};

            if (m_axis_tvalid && m_axis_tready) begin
                beats_moved = beats_moved + 1;
                if (frame_kind == 0) begin
                    header = m_axis_tdata;
                    frame_beat = 0;
                    frame_offset = offset;
                    if (header[127:124] == 4'd1) begin
                        frame_kind = 1;
                        frame_channel = header[123:120];
                        frame_key = 64 * frame_channel + header[119:104] % 64;
                        frame_beats = 1 + (header[90:84] + 1) / 2;
                        if (expect_state[frame_key] != 2'd2) begin
                            fail("block that was not sent");
                        end else begin
                            descriptor = expect_descriptor[frame_key];
                            if (header !== {4'd1, frame_channel[3:0], descriptor[20:5], descriptor[60:41],
                                           descriptor[40:21], expect_time[frame_key]}) begin
                                fail("block header");
                                if (errors <= 10)
                                    $display("  got %h expected time %h", header, expect_time[frame_key]);
                            end
                            expect_state[frame_key] = 2'd0;
                        end
                        if (sequence_seen[frame_channel] && header[119:104] <= last_sequence[frame_channel])
                            fail("blocks of a channel out of order");
                        sequence_seen[frame_channel] = 1'b1;
                        last_sequence[frame_channel] = header[119:104];
                        listed_offset[list_tail % 1024] = offset;
                        listed_channel[list_tail % 1024] = frame_channel;
                        listed_beats[list_tail % 1024] = frame_beats;
                        listed_time[list_tail % 1024] = header[63:0];
                        list_tail = list_tail + 1;
                        blocks_seen = blocks_seen + 1;
                    end else if (header[127:124] == 4'd2) begin
                        frame_kind = 2;
                        record_count = header[123:116];
                        frame_beats = 1 + (record_count + 1) / 2;
                        base_offset = header[115:64];
                        base_time = header[63:0];
                        records = records + 1;
                        if (record_count == 0 || record_count > 128)
                            fail("record entry count");
                        for (item = list_head + 1; item < list_head + record_count; item = item + 1)
                            if (flush_mark[item % 8192])
                                fail("record runs past an INDEX_FLUSH");
                        if (close_unexplained)
                            fail("record closed without flush, time or size");
                        close_unexplained = record_count < 128 && !flush_mark[(list_head + record_count) % 8192];
                        close_next = list_head + record_count;
                        close_base_time = base_time;
                        if (record_count < 128)
                            short_records = short_records + 1;
                    end else begin
                        fail("unknown frame kind");
                        frame_kind = 3;
                        frame_beats = 1;
                    end
                end else if (frame_kind == 1) begin
                    descriptor = expect_descriptor[frame_key];
                    words = descriptor[47:41];
                    for (half = 0; half < 2; half = half + 1) begin
                        item = 2 * (frame_beat - 1) + half;
                        word = half == 0 ? m_axis_tdata[127:64] : m_axis_tdata[63:0];
                        if (item < words) begin
                            if (word !== payload_word(epoch, frame_channel, descriptor[20:5], item))
                                fail("payload word");
                        end else if (word !== 64'd0) begin
                            fail("padding not zero");
                        end
                    end
                end else if (frame_kind == 2) begin
                    index_cycles = index_cycles + 1;
                    for (half = 0; half < 2; half = half + 1) begin
                        item = 2 * (frame_beat - 1) + half;
                        entry = half == 0 ? m_axis_tdata[127:64] : m_axis_tdata[63:0];
                        if (item < record_count)
                            check_entry(entry, item);
                        else if (entry !== 64'd0)
                            fail("record padding not zero");
                    end
                end

                // a record that ended early without a flush must have met a block whose time
                // did not fit, the first one after its entries. judge it as soon as that block
                // is in the stream, because a core reset may discard the next record.
                if (close_unexplained && list_tail > close_next) begin
                    delta = listed_time[close_next % 1024] - close_base_time;
                    if (delta[63:40] != {24{delta[40]}})
                        closed_by_time = closed_by_time + 1;
                    else
                        fail("record closed without flush, time or size");
                    close_unexplained = 1'b0;
                end

                if (m_axis_tlast !== (frame_beat == frame_beats - 1))
                    fail("tlast");
                frame_beat = frame_beat + 1;
                offset = offset + 52'd1;
                if (frame_beat == frame_beats)
                    frame_kind = 0;
            end
        end
    end

    // skid queues and the index queue never overflow
    integer      most_buffered;
    integer      most_skid;
    integer      both_halves_closed;
    integer      index_queue_full;
    integer      bank_conflicts;
    integer      grants_held;
    reg  [9:0]   buffered;

    always @(posedge clk) begin
        if (core_rst_n) begin
            buffered = u_merge.offset_low - read_pointer;
            if (buffered > most_buffered)
                most_buffered = buffered;
            if (u_merge.slot[0].queue_count > most_skid)
                most_skid = u_merge.slot[0].queue_count;
            if (u_merge.slot[1].queue_count > most_skid)
                most_skid = u_merge.slot[1].queue_count;
            if (u_index.half_closed == 2'b11)
                both_halves_closed = both_halves_closed + 1;
            if (u_index.queue_count == 2'd2)
                index_queue_full = index_queue_full + 1;
            if (write_valid == 2'b11 && !write_accept[1])
                bank_conflicts = bank_conflicts + 1;
            if (blk_pending != 4'd0 && u_merge.room < 10'd33)
                grants_held = grants_held + 1;
            // a slot's queue fills from its descriptor to its reservation and then loses no
            // pop, so it peaks at three words, when slot 1 loses the time lookup to slot 0 or
            // the reservation to a record in slot 0
            if (u_merge.slot[0].queue_count > 3'd3 || u_merge.slot[1].queue_count > 3'd3)
                fail("skid queue above its worst case of three words");
            if (u_merge.slot[0].push && !u_merge.slot[0].pop && u_merge.slot[0].queue_count == 3'd4)
                fail("slot 0 skid queue overflow");
            if (u_merge.slot[1].push && !u_merge.slot[1].pop && u_merge.slot[1].queue_count == 3'd4)
                fail("slot 1 skid queue overflow");
            if (entry_valid && !u_index.pop && u_index.queue_count == 2'd2)
                fail("index queue overflow");
        end
    end

    // the timebase counter steps by one at every edge
    reg  [63:0]  stamp_before;
    reg          stamp_known;
    reg          stamp_moved;

    always @(posedge clk) begin
        if (!core_rst_n || stamp_moved) begin
            stamp_known = 1'b0;
            stamp_moved = 1'b0;
        end else begin
            if (stamp_known && u_timebase.stamp !== stamp_before + 64'd1)
                fail("timebase counter did not step by one");
            stamp_known = 1'b1;
        end
        stamp_before = u_timebase.stamp;
    end

    // flush marks by entry count, an entry in the flush cycle counting before it
    always @(posedge clk) begin
        if (rst_pin && started) begin
            if (entry_valid)
                entries_in = entries_in + 1;
            if (index_flush)
                flush_mark[entries_in % 8192] = 1'b1;
        end
    end

    // INDEX_FLUSH pulses
    always @(posedge clk) begin
        index_flush <= 1'b0;
        if (started && flush_period > 0 && now > 0 && $unsigned($random(seed)) % flush_period == 0) begin
            index_flush <= 1'b1;
            flushes = flushes + 1;
        end
    end

    integer      moved_start;
    reg  [63:0]  jump_value;
    reg  [63:0]  time_jump;
    integer      moved_end;
    integer      wait_cycles;
    reg          drained;

    task check_drained;
        begin
            drained = !m_axis_tvalid;
            for (item = 0; item < 4; item = item + 1)
                if (send_page[item] >= 0 || wait_count[item] > 0)
                    drained = 1'b0;
            for (item = 0; item < 16; item = item + 1)
                if (channel_in_block[item])
                    drained = 1'b0;
            for (item = 0; item < 1024; item = item + 1)
                if (expect_state[item] == 2'd2)
                    drained = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        odd_seed = seed % 2;
        jump_case = seed % 3;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 40000;
        full_load = $test$plusargs("load");
        small_blocks = $test$plusargs("small");
        stall_index = $test$plusargs("stall_index");
        block_cycles = small_blocks ? 60 : 1020;
        if (!$value$plusargs("corrupt=%d", corrupt_word))
            corrupt_word = -1;
        gap_percent = full_load ? 3 : 20;
        if (!$value$plusargs("flush=%d", flush_period))
            flush_period = full_load ? 0 : 2500;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = full_load ? 100 : 60;
        jump_cycle = full_load ? -1 : cycles * 2 / 5;
        reset_cycle = full_load ? -1 : cycles * 7 / 10;
        quiet_cycle = cycles - 6000;

        errors = 0;
        most_buffered = 0;
        most_skid = 0;
        both_halves_closed = 0;
        index_queue_full = 0;
        bank_conflicts = 0;
        grants_held = 0;
        drops = 0;
        longest_wait = 0;
        blocks_sent = 0;
        blocks_seen = 0;
        words_sent = 0;
        records = 0;
        short_records = 0;
        closed_by_time = 0;
        flushes = 0;
        beats_moved = 0;
        index_cycles = 0;
        hold_left = 0;
        stamp_moved = 1'b0;
        epoch = 8'd0;
        producing = 1;
        quiet = 1'b0;
        clk = 1'b0;
        rst_pin = 1'b0;
        index_flush = 1'b0;
        m_axis_tready = 1'b0;
        lanes_reset;
        checker_reset;

        repeat (5) @(posedge clk);
        #0.3 rst_pin = 1'b1;

        // the timebase reads 0 at E0
        repeat (4) @(posedge clk);
        #0.1;
        if (u_timebase.stamp + START_LATENCY + 1 != edge_count)
            fail("timebase not aligned to E0");

        // the stream offset starts 1,024 beats below a carry into its middle segment,
        // and for odd seeds on into the top one. the buffer address bits stay 0.
        offset = odd_seed ? OFFSET_START : OFFSET_START_NEAR;
        u_merge.offset_mid = offset[30:10];
        u_merge.offset_high = offset[51:31];

        moved_start = 0;
        moved_end = 0;
        for (run_cycle = 0; run_cycle < cycles; run_cycle = run_cycle + 1) begin
            @(negedge clk);
            if (run_cycle == 8192)
                moved_start = beats_moved;
            if (run_cycle == jump_cycle) begin
                // the timebase jumps by more than 2^40 to just below a carry, which runs
                // into one, two or three upper segments by seed. the jump keeps the low
                // 8 bits for the start pulse line and stays clear of a wrap, because the
                // counter flags are a cycle old.
                while (u_timebase.stamp0 > 16'hFF00 || u_timebase.stamp0 < 16'h0100)
                    @(negedge clk);
                jump_value = {u_timebase.stamp3 + 16'd1, jump_case == 2 ? 16'hFFFE : 16'hFFFF,
                              jump_case == 0 ? 16'hFFFE : 16'hFFFF, 8'hFE, u_timebase.stamp0[7:0]};
                time_jump = jump_value - u_timebase.stamp;
                for (item = 0; item < 1024; item = item + 1)
                    if (expect_state[item] != 2'd0 && expect_time[item] + START_LATENCY + 2 > edge_count)
                        expect_time[item] = expect_time[item] + time_jump;
                u_timebase.stamp0 = jump_value[15:0];
                u_timebase.stamp1 = jump_value[31:16];
                u_timebase.stamp2 = jump_value[47:32];
                u_timebase.stamp3 = jump_value[63:48];
                stamp_moved = 1'b1;
                edge_count = edge_count + time_jump;
                for (item = 0; item < 16; item = item + 1) begin
                    channel_next_start[item] = channel_next_start[item] + time_jump;
                    channel_block_end[item] = channel_block_end[item] + time_jump;
                end
                for (item = 0; item < 32; item = item + 1)
                    wait_visible[item] = wait_visible[item] + time_jump;
                $display("timebase moved on by %0d cycles", time_jump);
            end
            if (run_cycle == reset_cycle) begin
                // core reset in mid traffic
                #0.2 rst_pin = 1'b0;
                @(posedge clk);
                #0.1;
                if (m_axis_tvalid)
                    fail("tvalid high after the first edge in reset");
                epoch = epoch + 8'd1;
                repeat (4) @(posedge clk);
                #0.3 rst_pin = 1'b1;
                $display("core reset in mid traffic at cycle %0d", run_cycle);
            end
            // the index stops draining for 1,500 of every 3,000 cycles, as while both
            // halves wait to be sent, so that its queue fills under traffic
            if (stall_index && run_cycle % 3000 == 1000)
                force u_index.drain_start = 1'b0;
            if (stall_index && (run_cycle % 3000 == 2500 || run_cycle == quiet_cycle))
                release u_index.drain_start;
            if (run_cycle == quiet_cycle) begin
                producing = 0;
                quiet = 1'b1;
                moved_end = beats_moved;
            end
        end

        // let the lanes and the stream drain, then close the last record
        wait_cycles = 0;
        check_drained;
        while (wait_cycles < 30000 && !drained) begin
            @(posedge clk);
            #0.1;
            check_drained;
            wait_cycles = wait_cycles + 1;
        end
        if (!drained)
            fail("stream did not drain");

        // STATUS bit 4 shows whether blocks wait for a record
        repeat (20) @(posedge clk);
        #0.1;
        if (index_open !== (list_head != list_tail))
            fail("index_open differs from the blocks not yet listed");
        @(negedge clk);
        index_flush = 1'b1;
        flushes = flushes + 1;
        @(negedge clk);
        index_flush = 1'b0;
        repeat (400) @(posedge clk);

        if (list_head != list_tail)
            fail("blocks left out of the index");
        if (index_open)
            fail("index record still open after the final flush");
        if (close_unexplained)
            fail("last record closed without flush, time or size");
        // without flushes the jump must end a record by time
        if (jump_cycle >= 0 && flush_period == 0 && closed_by_time == 0)
            fail("time jump closed no record");
        if (full_load && drops != 0)
            fail("blocks dropped under full load");

        $display("blocks sent %0d, seen %0d, dropped in lanes %0d", blocks_sent, blocks_seen, drops);
        $display("coverage: buffer peak %0d beats, skid peak %0d, both halves closed %0d cycles,",
                 most_buffered, most_skid, both_halves_closed);
        $display("          longest wait of a page for its grant %0d cycles,", longest_wait);
        $display("          index queue full %0d cycles, bank conflicts %0d, grants held for room %0d cycles",
                 index_queue_full, bank_conflicts, grants_held);
        $display("records %0d (%0d short, %0d flushes, %0d closed by time)", records, short_records,
                 flushes, closed_by_time);
        if (full_load)
            $display("FIGURE stream_beats_per_1024_cycles %0d",
                     (moved_end - moved_start) * 1024 / (quiet_cycle - 8192));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
