module wfc_page_buffer (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             lane_stopped,
    input             notice_first,
    input      [1:0]  notice_channel,
    input             pack_write,
    input      [5:0]  pack_word,
    input      [63:0] pack_data,
    input             pack_first,
    input             pack_last,
    input             pack_end,
    input             pack_abort,
    input      [1:0]  pack_channel,
    input      [12:0] pack_bits,
    input             pack_guard,
    input      [5:0]  pack_umax,
    input      [3:0]  pack_kinit,
    input      [7:0]  pack_count,
    input             blk_ready,
    output reg        blk_pending,
    output reg        blk_valid,
    output reg [63:0] blk_data,
    output reg        blk_last,
    output reg        blk_start_valid,
    output reg [1:0]  blk_start_channel,
    output reg        blk_start_page,
    output reg        stat_drop_valid,
    output reg [1:0]  stat_drop_channel,
    output            idle,
    input             bist_sel,
    input             bist_ce,
    input             bist_we,
    input      [7:0]  bist_addr,
    input      [63:0] bist_wdata,
    output     [63:0] sram_rdata0,
    output     [63:0] sram_rdata1
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] OPEN = 2'd1;
    localparam [1:0] PENDING = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    // pages are numbered {channel, page}
    reg [15:0]   page_state;
    reg [7:0]    page_doomed;
    reg [103:0]  page_bits;
    reg [7:0]    page_guard;
    reg [47:0]   page_umax;
    reg [31:0]   page_kinit;
    reg [63:0]   page_count;
    reg [127:0]  page_seq;

    // per channel
    reg [3:0]    next_page;
    reg [3:0]    write_page;
    reg [3:0]    write_keep;
    reg [3:0]    older_page;
    reg [63:0]   seq_next;
    reg [63:0]   seq_expected;

    reg          grant;
    reg [1:0]    round_robin;
    reg          drain_busy;
    reg          drain_descriptor;
    reg [1:0]    drain_channel;
    reg          drain_page;
    reg [6:0]    drain_words;
    reg [6:0]    read_count;
    reg          read_valid;
    reg          read_last;
    reg          read_source;

    always @(posedge clk) begin
        if (!rst_n)
            grant <= 1'b0;
        else
            grant <= blk_ready;
    end

    // drain order, round robin over the channels and the older page of a channel first
    reg [3:0] waiting;
    reg [3:0] waiting_page;
    reg       select_any;
    reg [1:0] select_channel;
    reg       select_page;
    reg       advertise;
    integer   channel;
    integer   entry;
    integer   offset;

    always @* begin
        advertise = 1'b0;
        for (channel = 0; channel < 4; channel = channel + 1) begin
            waiting[channel] = (page_state[channel*4 +: 2] == PENDING) | (page_state[channel*4+2 +: 2] == PENDING);
            if ((page_state[channel*4 +: 2] == PENDING) & (page_state[channel*4+2 +: 2] == PENDING))
                waiting_page[channel] = older_page[channel];
            else
                waiting_page[channel] = page_state[channel*4+2 +: 2] == PENDING;
            advertise = advertise | (waiting[channel] & ~page_doomed[channel*2 + waiting_page[channel]]);
        end

        select_any = 1'b0;
        select_channel = 2'd0;
        select_page = 1'b0;
        for (offset = 3; offset >= 0; offset = offset - 1)
            if (waiting[round_robin + offset[1:0]]) begin
                select_any = 1'b1;
                select_channel = round_robin + offset[1:0];
                select_page = waiting_page[round_robin + offset[1:0]];
            end
    end

    wire       drain_start = grant & ~drain_busy & select_any;
    wire [2:0] select_index = {select_channel, select_page};

    // page of a starting block, where a page granted in this cycle counts as draining
    wire [2:0] current_index = {pack_channel, write_page[pack_channel]};
    wire       current_keep = write_keep[pack_channel];
    wire [2:0] decide_index = {pack_channel, next_page[pack_channel]};
    wire [1:0] decide_state = page_state[decide_index*2 +: 2];
    wire       decide_busy = (decide_state == DRAINING) | (drain_start & (select_index == decide_index));
    wire       decide_keep = pack_first & ~decide_busy;
    wire [2:0] notice_index = {notice_channel, next_page[notice_channel]};

    // SRAM access, a write before a drain read
    wire       write_enable = pack_write & current_keep;
    wire       write_sram0 = write_enable & ~write_page[pack_channel];
    wire       write_sram1 = write_enable & write_page[pack_channel];
    wire       read_sram0 = drain_busy & ~drain_page & ~write_sram0;
    wire       read_sram1 = drain_busy & drain_page & ~write_sram1;
    wire       read_issue = read_sram0 | read_sram1;
    wire       read_final = read_issue & (read_count + 7'd1 == drain_words);
    wire [7:0] write_address = {pack_channel, pack_word};
    wire [7:0] read_address = {drain_channel, read_count[5:0]};

    wfc_sram_256x64 u_sram0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .ce         (write_sram0 | read_sram0),
        .we         (write_sram0),
        .addr       (write_sram0 ? write_address : read_address),
        .wdata      (pack_data),
        .rdata      (sram_rdata0),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    wfc_sram_256x64 u_sram1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .ce         (write_sram1 | read_sram1),
        .we         (write_sram1),
        .addr       (write_sram1 ? write_address : read_address),
        .wdata      (pack_data),
        .rdata      (sram_rdata1),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    // A pending page that the channel's next block will reuse is no longer
    // offered from that block's first sample on, ten cycles before it is
    // dropped, so that a grant already on its way still finds it.
    always @(posedge clk) begin
        if (!rst_n) begin
            page_state <= 16'd0;
            page_doomed <= 8'd0;
            next_page <= 4'd0;
            write_page <= 4'd0;
            write_keep <= 4'd0;
            older_page <= 4'd0;
            seq_next <= 64'd0;
        end else begin
            if (notice_first & (page_state[notice_index*2 +: 2] == PENDING))
                page_doomed[notice_index] <= 1'b1;

            // indexed writes are loops over constant indices, because yosys's
            // read_slang loses writes to a part-select with a variable base
            if (drain_start) begin
                for (entry = 0; entry < 8; entry = entry + 1)
                    if (select_index == entry[2:0])
                        page_state[entry*2 +: 2] <= DRAINING;
            end
            if (read_final) begin
                for (entry = 0; entry < 8; entry = entry + 1)
                    if ({drain_channel, drain_page} == entry[2:0])
                        page_state[entry*2 +: 2] <= FREE;
            end

            if (pack_end & current_keep) begin
                for (entry = 0; entry < 8; entry = entry + 1)
                    if (current_index == entry[2:0])
                        page_state[entry*2 +: 2] <= PENDING;
                page_doomed[current_index] <= 1'b0;
                older_page[pack_channel] <= (page_state[{pack_channel, ~write_page[pack_channel]}*2 +: 2] == PENDING)
                                          ? ~write_page[pack_channel] : write_page[pack_channel];
            end

            if (pack_abort & current_keep) begin
                for (entry = 0; entry < 8; entry = entry + 1)
                    if (current_index == entry[2:0])
                        page_state[entry*2 +: 2] <= FREE;
                write_keep[pack_channel] <= 1'b0;
            end

            if (pack_first) begin
                for (entry = 0; entry < 4; entry = entry + 1)
                    if (pack_channel == entry[1:0])
                        seq_next[entry*16 +: 16] <= seq_next[pack_channel*16 +: 16] + 16'd1;
                write_keep[pack_channel] <= decide_keep;
            end

            if (decide_keep) begin
                for (entry = 0; entry < 8; entry = entry + 1)
                    if (decide_index == entry[2:0])
                        page_state[entry*2 +: 2] <= OPEN;
                write_page[pack_channel] <= next_page[pack_channel];
                next_page[pack_channel] <= ~next_page[pack_channel];
            end

            if (lane_stopped)
                next_page <= 4'd0;
        end
    end

    // descriptor fields
    always @(posedge clk) begin
        if (decide_keep) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (decide_index == entry[2:0]) begin
                    page_umax[entry*6 +: 6] <= pack_umax;
                    page_kinit[entry*4 +: 4] <= pack_kinit;
                    page_count[entry*8 +: 8] <= pack_count;
                    page_seq[entry*16 +: 16] <= seq_next[pack_channel*16 +: 16];
                end
            end
        end
        if (pack_last & current_keep) begin
            for (entry = 0; entry < 8; entry = entry + 1)
                if (current_index == entry[2:0])
                    page_bits[entry*13 +: 13] <= pack_bits;
            page_guard[current_index] <= pack_guard;
        end
    end

    // drain
    wire [2:0]  drain_index = {drain_channel, drain_page};
    wire [12:0] drain_bits = page_bits[drain_index*13 +: 13];
    wire [15:0] drain_seq = page_seq[drain_index*16 +: 16];
    wire        drain_dropped = drain_seq != seq_expected[drain_channel*16 +: 16];
    wire [63:0] descriptor = {drain_channel, drain_page, drain_bits, drain_words,
                              page_count[drain_index*8 +: 8], page_umax[drain_index*6 +: 6],
                              page_kinit[drain_index*4 +: 4], drain_dropped, page_guard[drain_index],
                              drain_seq, 5'd0};
    wire [12:0] select_bits = page_bits[select_index*13 +: 13];

    always @(posedge clk) begin
        if (!rst_n) begin
            round_robin <= 2'd0;
            drain_busy <= 1'b0;
            drain_descriptor <= 1'b0;
            read_valid <= 1'b0;
            seq_expected <= 64'd0;
        end else begin
            if (drain_start) begin
                round_robin <= select_channel + 2'd1;
                drain_busy <= 1'b1;
            end else if (read_final)
                drain_busy <= 1'b0;
            drain_descriptor <= drain_start;
            read_valid <= read_issue;
            if (drain_descriptor) begin
                    for (entry = 0; entry < 4; entry = entry + 1)
                        if (drain_channel == entry[1:0])
                            seq_expected[entry*16 +: 16] <= drain_seq + 16'd1;
            end
        end

        if (drain_start) begin
            drain_channel <= select_channel;
            drain_page <= select_page;
            drain_words <= select_bits[12:6] + {6'd0, select_bits[5:0] != 6'd0};
            read_count <= 7'd0;
        end else if (read_issue)
            read_count <= read_count + 7'd1;
        read_last <= read_final;
        read_source <= read_sram1;
    end

    // block bus, start pulse and drop pulse
    always @(posedge clk) begin
        if (!rst_n) begin
            blk_pending <= 1'b0;
            blk_valid <= 1'b0;
            blk_last <= 1'b0;
            blk_start_valid <= 1'b0;
            stat_drop_valid <= 1'b0;
        end else begin
            blk_pending <= advertise;
            blk_valid <= drain_descriptor | read_valid;
            blk_last <= read_valid & read_last;
            blk_start_valid <= decide_keep;
            stat_drop_valid <= (pack_first & (decide_busy | (decide_state == PENDING))) | (pack_abort & current_keep);
        end
        if (drain_descriptor)
            blk_data <= descriptor;
        else if (read_valid)
            blk_data <= read_source ? sram_rdata1 : sram_rdata0;
        blk_start_channel <= pack_channel;
        blk_start_page <= next_page[pack_channel];
        stat_drop_channel <= pack_channel;
    end

    assign idle = (page_state == 16'd0) & ~drain_busy & ~drain_descriptor & ~read_valid & ~blk_valid;

endmodule
