`timescale 1ns/1ps

module lane_tb;

    localparam START_LATENCY = 12;
    localparam MAX_SEQ = 8;
    localparam RECORD_WORDS = 65;
    localparam EXPECT_WORDS = 4 + 4 * MAX_SEQ * RECORD_WORDS;
    localparam MAX_LINES = 65536;
    // page and dropped flag are checked apart, bits 4:0 carry the record flags
    localparam [63:0] COMPARE_MASK = ~((64'd1 << 61) | (64'd1 << 22) | 64'h1f);

    reg clk = 1'b0;

    always begin
        #0.470 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    reg         rst_n = 1'b0;
    reg         s_axis_tvalid = 1'b0;
    reg  [15:0] s_axis_tdata = 16'd0;
    reg  [1:0]  s_axis_tid = 2'd0;
    reg         cfg_enable = 1'b0;
    reg  [5:0]  cfg_umax = 6'd18;
    reg  [3:0]  cfg_kinit = 4'd4;
    reg  [7:0]  cfg_count = 8'd0;
    reg         blk_ready = 1'b0;
    reg         bist_start = 1'b0;
    wire        blk_pending;
    wire        blk_valid;
    wire [63:0] blk_data;
    wire        blk_last;
    wire        blk_start_valid;
    wire [1:0]  blk_start_channel;
    wire        blk_start_page;
    wire        stat_drop_valid;
    wire [1:0]  stat_drop_channel;
    wire        stat_slot_error;
    wire        stat_idle;
    wire        bist_done;
    wire [1:0]  bist_fail;
    wire [7:0]  bist_fail_addr0;
    wire [7:0]  bist_fail_addr1;
    wire [5:0]  scan_out;

    wfc_lane dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tid        (s_axis_tid),
        .cfg_enable        (cfg_enable),
        .cfg_umax          (cfg_umax),
        .cfg_kinit         (cfg_kinit),
        .cfg_count         (cfg_count),
        .blk_pending       (blk_pending),
        .blk_ready         (blk_ready),
        .blk_valid         (blk_valid),
        .blk_data          (blk_data),
        .blk_last          (blk_last),
        .blk_start_valid   (blk_start_valid),
        .blk_start_channel (blk_start_channel),
        .blk_start_page    (blk_start_page),
        .stat_drop_valid   (stat_drop_valid),
        .stat_drop_channel (stat_drop_channel),
        .stat_slot_error   (stat_slot_error),
        .stat_idle         (stat_idle),
        .bist_start        (bist_start),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_addr0   (bist_fail_addr0),
        .bist_fail_addr1   (bist_fail_addr1),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (6'd0),
        .scan_out          (scan_out)
    );

    reg [31:0] stimulus [0:MAX_LINES-1];
    reg [63:0] expected [0:EXPECT_WORDS-1];
    reg [1023:0] case_name;
    reg [1023:0] stimulus_file;
    reg [1023:0] expected_file;

    integer errors = 0;
    integer edge_count = 0;
    integer drop_mode = 0;
    integer grant_delay = 0;
    integer grant_lag = 0;
    integer seed = 1;

    task fail;
        input [1023:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at edge %0d: %0s", edge_count, message);
        end
    endtask

    // edges, and the line applied at each
    reg [31:0] applied [0:63];

    always @(posedge clk)
        edge_count <= edge_count + 1;

    // block bookkeeping
    reg        started_seen [0:4*MAX_SEQ-1];
    reg        start_page [0:4*MAX_SEQ-1];
    reg        received [0:4*MAX_SEQ-1];
    integer    next_seq [0:3];
    integer    received_count [0:3];
    integer    drops [0:3];
    integer    starts = 0;
    integer    first_lines = 0;
    integer    slot_errors = 0;
    integer    blocks = 0;

    reg        hold = 1'b0;
    reg        receiving = 1'b0;
    reg [15:0] pending_seen = 16'd0;
    integer    wait_grant = 0;
    integer    beat = 0;
    reg [63:0] descriptor;
    reg [63:0] payload [0:63];

    task check_block;
        integer channel;
        integer seq;
        integer words;
        integer base;
        integer word;
        reg [63:0] record;
        begin
            channel = descriptor[63:62];
            seq = descriptor[20:5];
            words = descriptor[47:41];
            base = 4 + (channel * MAX_SEQ + seq) * RECORD_WORDS;
            blocks = blocks + 1;
            if (seq >= MAX_SEQ) begin
                fail("sequence number out of range");
            end else begin
                record = expected[base];
                if (!record[1])
                    fail("block that was never started");
                else if (record[0])
                    fail("block of a stopped lane was sent");
                else if ((descriptor & COMPARE_MASK) != (record & COMPARE_MASK)) begin
                    fail("descriptor differs");
                    $display("  got %016x expected %016x", descriptor, record & ~64'h1f);
                end
                if (received[channel*MAX_SEQ+seq])
                    fail("block sent twice");
                if (seq < next_seq[channel])
                    fail("blocks of a channel out of order");
                if (descriptor[22] != (seq != next_seq[channel]))
                    fail("dropped flag");
                if (!started_seen[channel*MAX_SEQ+seq])
                    fail("block without a start pulse");
                else if (start_page[channel*MAX_SEQ+seq] != descriptor[61])
                    fail("page differs from the start pulse");
                for (word = 0; word < words; word = word + 1)
                    if (payload[word] !== expected[base+1+word]) begin
                        fail("payload word differs");
                        $display("  channel %0d seq %0d word %0d got %016x expected %016x",
                                 channel, seq, word, payload[word], expected[base+1+word]);
                    end
                received[channel*MAX_SEQ+seq] = 1'b1;
                received_count[channel] = received_count[channel] + 1;
                next_seq[channel] = seq + 1;
            end
        end
    endtask

    // outputs of the edge just passed, then inputs for the next edge
    integer    line = 0;
    reg        ending = 1'b0;
    reg        stimulus_done = 1'b0;
    integer    quiet = 0;
    reg [31:0] entry;
    reg [31:0] source;
    reg        issued;

    always @(negedge clk) begin
        if (^{blk_pending, blk_valid, blk_last, blk_start_valid, stat_drop_valid, stat_slot_error,
              stat_idle, bist_done, bist_fail, scan_out} === 1'bx)
            fail("control output unknown");

        if (!stimulus_done) begin
            // slot check and start pulse
            source = applied[(edge_count - 1) & 63];
            if (stat_slot_error !== (source[21] & ~source[23] & ~source[19]))
                fail("slot error pulse");
            slot_errors = slot_errors + stat_slot_error;

            source = applied[(edge_count - START_LATENCY) & 63];
            if (blk_start_valid) begin
                starts = starts + 1;
                if (!source[20] || source[23] || source[17:16] != blk_start_channel)
                    fail("start pulse without a first sample at its latency");
                else if (source[31:24] >= MAX_SEQ)
                    fail("sequence number out of range");
                else begin
                    started_seen[blk_start_channel*MAX_SEQ+source[31:24]] = 1'b1;
                    start_page[blk_start_channel*MAX_SEQ+source[31:24]] = blk_start_page;
                end
            end else if (source[20] && !source[23] && !drop_mode)
                fail("missing start pulse");
            if (stat_drop_valid)
                drops[stat_drop_channel] = drops[stat_drop_channel] + 1;

            // block bus, granted from blk_pending as it was grant_lag cycles ago
            // and never from a value seen before the last block ended
            pending_seen = {pending_seen[14:0], blk_pending};
            if (blk_ready)
                blk_ready <= 1'b0;
            if (blk_valid) begin
                if (!receiving)
                    fail("beat without a grant");
                else if (beat == 0) begin
                    descriptor = blk_data;
                    if (blk_data[4:0] != 5'd0 || blk_last)
                        fail("descriptor beat");
                    beat = 1;
                end else begin
                    payload[beat-1] = blk_data;
                    if (blk_last != (beat == descriptor[47:41]))
                        fail("blk_last misplaced");
                    beat = beat + 1;
                    if (blk_last) begin
                        check_block;
                        receiving = 1'b0;
                        beat = 0;
                        pending_seen = 16'd0;
                    end
                end
            end
            if (!receiving && !hold && pending_seen[grant_lag]) begin
                if (wait_grant == 0) begin
                    blk_ready <= 1'b1;
                    receiving = 1'b1;
                    wait_grant = grant_delay > 0 ? $unsigned($random(seed)) % (grant_delay + 1) : 0;
                end else
                    wait_grant = wait_grant - 1;
            end

            // stimulus
            issued = 1'b0;
            s_axis_tvalid <= 1'b0;
            while (!issued && !ending) begin
                entry = stimulus[line];
                if (!entry[23]) begin
                    rst_n <= ~entry[19];
                    cfg_enable <= entry[22];
                    s_axis_tvalid <= entry[18];
                    s_axis_tid <= entry[17:16];
                    s_axis_tdata <= entry[15:0];
                    applied[(edge_count + 1) & 63] = entry;
                    first_lines = first_lines + entry[20];
                    line = line + 1;
                    issued = 1'b1;
                end else if (entry[31:24] == 8'd1) begin
                    applied[(edge_count + 1) & 63] = 32'h00800000;
                    issued = 1'b1;
                    if (stat_idle)
                        line = line + 1;
                end else if (entry[31:24] == 8'd2) begin
                    cfg_umax <= entry[5:0];
                    cfg_kinit <= entry[11:8];
                    cfg_count <= cfg_count + 8'd1;
                    line = line + 1;
                end else if (entry[31:24] == 8'd3) begin
                    hold = entry[0];
                    line = line + 1;
                end else
                    ending = 1'b1;
            end
            if (ending) begin
                applied[(edge_count + 1) & 63] = 32'h00800000;
                quiet = (blk_pending || receiving) ? 0 : quiet + 1;
                if (quiet > 200)
                    stimulus_done = 1'b1;
            end
        end
    end

    // memory test: a clean run, then one with a word changed in each macro
    task run_bist;
        input inject;
        integer cycles;
        begin
            @(negedge clk);
            bist_start = 1'b1;
            cycles = 0;
            while (!bist_done && cycles < 4000) begin
                @(negedge clk);
                cycles = cycles + 1;
                // after element 1 wrote ones and before element 2 reads address 77
                if (inject && cycles == 800)
                    dut.u_page_buffer.u_sram0.u_macro.mem[77] = 64'd0;
                // after element 2 wrote zeros and before element 3 reads address 200
                if (inject && cycles == 1300)
                    dut.u_page_buffer.u_sram1.u_macro.mem[200] = 64'h0000_0100_0000_0000;
            end
            $display("bist: done after %0d cycles, fail %b, addresses %0d %0d",
                     cycles, bist_fail, bist_fail_addr0, bist_fail_addr1);
            if (!bist_done)
                fail("bist never finished");
            if (cycles < 2560)
                fail("bist finished too early");
            if (!inject && (bist_fail != 2'b00 || bist_fail_addr0 != 8'd0 || bist_fail_addr1 != 8'd0))
                fail("bist reports a fault in good memories");
            if (inject && (bist_fail != 2'b11 || bist_fail_addr0 != 8'd77 || bist_fail_addr1 != 8'd200))
                fail("bist missed an injected fault or its address");
            repeat (5) @(negedge clk);
            if (!bist_done)
                fail("bist_done fell while bist_start is high");
            bist_start = 1'b0;
            repeat (3) @(negedge clk);
            if (bist_done)
                fail("bist_done stays high after bist_start fell");
        end
    endtask

    initial begin
        #60000;
        $display("LANE FAIL watchdog at edge %0d", edge_count);
        $finish;
    end

    integer channel;
    integer seq;
    integer started;
    integer aborted;
    reg [63:0] record;

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "waves";
        if ($value$plusargs("drops=%d", drop_mode) == 0)
            drop_mode = 0;
        if ($value$plusargs("grant_delay=%d", grant_delay) == 0)
            grant_delay = 0;
        if ($value$plusargs("grant_lag=%d", grant_lag) == 0)
            grant_lag = 0;
        if ($value$plusargs("stimulus=%s", stimulus_file) == 0)
            $sformat(stimulus_file, "tests/cases/lane_%0s_stim.hex", case_name);
        if ($value$plusargs("expected=%s", expected_file) == 0)
            $sformat(expected_file, "tests/cases/lane_%0s_exp.hex", case_name);
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        for (channel = 0; channel < 4; channel = channel + 1) begin
            next_seq[channel] = 0;
            received_count[channel] = 0;
            drops[channel] = 0;
            for (seq = 0; seq < MAX_SEQ; seq = seq + 1) begin
                started_seen[channel*MAX_SEQ+seq] = 1'b0;
                received[channel*MAX_SEQ+seq] = 1'b0;
            end
        end
        for (seq = 0; seq < 64; seq = seq + 1)
            applied[seq] = 32'h00800000;

        wait (stimulus_done);

        if (case_name == "bist") begin
            run_bist(1'b0);
            run_bist(1'b1);
        end

        for (channel = 0; channel < 4; channel = channel + 1) begin
            started = expected[channel];
            aborted = 0;
            for (seq = 0; seq < started; seq = seq + 1) begin
                record = expected[4 + (channel * MAX_SEQ + seq) * RECORD_WORDS];
                aborted = aborted + record[0];
                if (!drop_mode && !record[0] && !received[channel*MAX_SEQ+seq]) begin
                    fail("block never arrived");
                    $display("  channel %0d seq %0d", channel, seq);
                end
            end
            if (!drop_mode && drops[channel] != aborted)
                fail("drop pulses differ from the blocks discarded by the stop");
            if (received_count[channel] + drops[channel] != started)
                fail("blocks received and dropped do not add up to the blocks started");
            $display("channel %0d: %0d started, %0d received, %0d dropped",
                     channel, started, received_count[channel], drops[channel]);
        end
        if (!drop_mode && starts != first_lines)
            fail("start pulses differ from first samples");
        $display("%0d edges, %0d blocks, %0d start pulses, %0d slot errors", edge_count, blocks, starts, slot_errors);

        if (errors == 0)
            $display("LANE PASS %0s", case_name);
        else
            $display("LANE FAIL %0s: %0d errors", case_name, errors);
        $finish;
    end

endmodule
