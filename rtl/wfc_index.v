module wfc_index (
    input          clk,
    input          rst_n,
    input          test_mode,

    // INDEX_FLUSH pulse and STATUS bit 4
    input          index_flush,
    output         index_open,

    // entries from the merge, in stream order
    input          entry_valid,
    input  [3:0]   entry_channel,
    input  [5:0]   entry_beats,
    input  [51:0]  entry_offset,
    input  [63:0]  entry_time,
    output [1:0]   entry_room,

    // closed record to the merge
    output         record_ready,
    output [7:0]   record_entries,
    output [51:0]  record_offset,
    output [63:0]  record_time,
    input          record_grant,
    output         record_word_valid,
    output [63:0]  record_word,
    output         record_word_last,

    // bist access
    input          bist_sel,
    input          bist_ce,
    input          bist_we,
    input  [7:0]   bist_addr,
    input  [63:0]  bist_wdata,
    output [63:0]  bist_rdata
);

    localparam [7:0] RECORD_ENTRIES_MAX = 8'd128;

    wire         gclk;
    wire         busy;

    // the enable takes every input that changes state, and the reset too because
    // it is synchronous
    wfc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~rst_n | bist_sel | index_flush | entry_valid | record_grant | busy),
        .test_enable (test_mode),
        .gclk        (gclk)
    );

    // entry queue, head in entry 0
    reg  [1:0]   queue_count;
    reg  [125:0] queue_entry0;
    reg  [125:0] queue_entry1;
    reg          queue_close0;
    reg          queue_close1;

    wire [3:0]   head_channel = queue_entry0[125:122];
    wire [5:0]   head_beats = queue_entry0[121:116];
    wire [51:0]  head_offset = queue_entry0[115:64];
    wire [63:0]  head_time = queue_entry0[63:0];
    wire         head_valid = queue_count != 2'd0;

    // halves of the SRAM
    reg          fill;
    wire [1:0]   half_closed;
    wire [15:0]  half_count;
    wire [103:0] half_offset;
    wire [127:0] half_time;

    wire         fill_open = ~half_closed[fill];
    wire [7:0]   fill_count = half_count[8*fill +: 8];
    wire [12:0]  fill_offset = half_offset[52*fill +: 13];
    wire [63:0]  fill_time = half_time[64*fill +: 64];

    // an entry takes nine cycles. eight subtract the record base from its time a byte
    // at a time to keep the borrow short, and the ninth writes it or closes the record.
    reg          drain_busy;
    reg  [2:0]   drain_piece;
    reg          drain_write;
    reg          drain_first;
    reg  [12:0]  drain_offset;
    reg  [63:0]  drain_time;
    reg          drain_borrow;

    wire         drain_start = head_valid & fill_open & ~drain_busy & ~drain_write;
    wire [2:0]   piece = drain_busy ? drain_piece : 3'd0;
    wire         borrow_in = drain_busy & drain_borrow;
    wire [8:0]   time_piece = {1'b0, head_time[8*piece +: 8]} - {1'b0, fill_time[8*piece +: 8]}
                            - {8'd0, borrow_in};
    wire [12:0]  offset_delta = head_offset[12:0] - fill_offset;
    wire         drain_overflow = drain_time[63:40] != {24{drain_time[40]}};

    always @(posedge gclk) begin
        if (!rst_n) begin
            drain_busy <= 1'b0;
            drain_piece <= 3'd0;
            drain_write <= 1'b0;
        end else begin
            if (drain_start)
                drain_busy <= 1'b1;
            else if (drain_piece == 3'd7)
                drain_busy <= 1'b0;
            if (drain_start | drain_busy)
                drain_piece <= drain_piece + 3'd1;
            drain_write <= drain_busy & drain_piece == 3'd7;
        end
    end

    integer      byte_index;

    always @(posedge gclk) begin
        if (drain_start) begin
            drain_first <= fill_count == 8'd0;
            drain_offset <= fill_count == 8'd0 ? 13'd0 : offset_delta;
        end

        // a loop over constant indices, because yosys's read_slang loses writes to a
        // part-select with a variable base
        if (drain_start | drain_busy) begin
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                if (piece == byte_index[2:0])
                    drain_time[8*byte_index +: 8] <= time_piece[7:0];
            drain_borrow <= time_piece[8];
        end
    end

    // an entry whose time does not fit stays queued and starts the next record
    wire         overflow_close = drain_write & ~drain_first & drain_overflow;
    wire         pop = drain_write & ~overflow_close;
    wire [7:0]   next_count = fill_count + 8'd1;

    // INDEX_FLUSH closes the record after the last entry queued, counting one that
    // arrives in the same cycle
    wire [1:0]   kept = queue_count - {1'b0, pop};
    wire         flush_tail = index_flush & ~entry_valid;
    wire         flush_on_pop = flush_tail & kept == 2'd0 & pop;
    wire         flush_now = flush_tail & queue_count == 2'd0 & fill_open & fill_count != 8'd0;
    wire         close_after_write = pop & (next_count == RECORD_ENTRIES_MAX | queue_close0 | flush_on_pop);
    wire         close_fill = overflow_close | close_after_write | flush_now;

    wire [125:0] push_entry = {entry_channel, entry_beats, entry_offset, entry_time};

    always @(posedge gclk) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else
            queue_count <= kept + {1'b0, entry_valid};
    end

    always @(posedge gclk) begin
        if (pop & queue_count == 2'd2) begin
            queue_entry0 <= queue_entry1;
            queue_close0 <= queue_close1 | (flush_tail & kept == 2'd1);
        end else if (kept == 2'd0) begin
            queue_entry0 <= push_entry;
            queue_close0 <= index_flush;
        end else if (flush_tail & kept == 2'd1) begin
            queue_close0 <= 1'b1;
        end

        if (entry_valid & kept == 2'd1) begin
            queue_entry1 <= push_entry;
            queue_close1 <= index_flush;
        end else if (flush_tail & kept == 2'd2) begin
            queue_close1 <= 1'b1;
        end
    end

    assign entry_room = 2'd2 - queue_count;

    // record readout
    reg          sending;
    reg          send_select;
    reg  [7:0]   read_left;
    reg  [6:0]   read_index;
    reg          read_issued;
    reg          read_last;
    reg          word_valid_q;
    reg          word_last_q;
    reg  [63:0]  word_q;

    wire [63:0]  sram_rdata;
    wire         read_issue = sending & read_left != 8'd0 & ~pop;
    wire         send_done = read_issued & read_last;

    // with both halves closed the one not filling is older
    wire         send_half = half_closed[~fill] ? ~fill : fill;
    wire         record_half = sending ? send_select : send_half;

    always @(posedge gclk) begin
        if (!rst_n) begin
            sending <= 1'b0;
            read_issued <= 1'b0;
            word_valid_q <= 1'b0;
        end else begin
            if (record_grant)
                sending <= 1'b1;
            else if (send_done)
                sending <= 1'b0;
            read_issued <= read_issue;
            word_valid_q <= read_issued;
        end
    end

    always @(posedge gclk) begin
        if (record_grant) begin
            send_select <= send_half;
            read_left <= half_count[8*send_half +: 8];
            read_index <= 7'd0;
        end else if (read_issue) begin
            read_left <= read_left - 8'd1;
            read_index <= read_index + 7'd1;
        end

        if (read_issue)
            read_last <= read_left == 8'd1;

        if (read_issued) begin
            word_q <= sram_rdata;
            word_last_q <= read_last;
        end
    end

    // halves
    wire         switch_fill = half_closed[fill] & ~half_closed[~fill];

    always @(posedge gclk) begin
        if (!rst_n)
            fill <= 1'b0;
        else if (switch_fill)
            fill <= ~fill;
    end

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : half
            reg          closed;
            reg  [7:0]   count;
            reg  [51:0]  base_offset;
            reg  [63:0]  base_time;

            wire         filling = fill == h;

            always @(posedge gclk) begin
                if (!rst_n) begin
                    closed <= 1'b0;
                    count <= 8'd0;
                end else if (send_done & send_select == h) begin
                    closed <= 1'b0;
                    count <= 8'd0;
                end else if (filling) begin
                    if (close_fill)
                        closed <= 1'b1;
                    if (pop)
                        count <= next_count;
                end
            end

            always @(posedge gclk) begin
                if (filling & pop & drain_first) begin
                    base_offset <= head_offset;
                    base_time <= head_time;
                end
            end

            assign half_closed[h] = closed;
            assign half_count[8*h +: 8] = count;
            assign half_offset[52*h +: 52] = base_offset;
            assign half_time[64*h +: 64] = base_time;
        end
    endgenerate

    // SRAM, writes before reads
    wire [63:0]  entry_word = {head_channel, head_beats, drain_offset, drain_first ? 41'd0 : drain_time[40:0]};
    wire [7:0]   sram_addr = pop ? {fill, fill_count[6:0]} : {send_select, read_index};

    wfc_sram_256x64 u_sram (
        .clk        (gclk),
        .test_mode  (test_mode),
        .ce         (pop | read_issue),
        .we         (pop),
        .addr       (sram_addr),
        .wdata      (entry_word),
        .rdata      (sram_rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    assign bist_rdata = sram_rdata;

    assign busy = (head_valid & fill_open) | drain_busy | drain_write | sending | read_issued | word_valid_q | switch_fill;

    assign record_ready = ~sending & (|half_closed);
    assign record_entries = half_count[8*record_half +: 8];
    assign record_offset = half_offset[52*record_half +: 52];
    assign record_time = half_time[64*record_half +: 64];
    assign record_word_valid = word_valid_q;
    assign record_word = word_q;
    assign record_word_last = word_last_q;

    assign index_open = head_valid | (fill_open & fill_count != 8'd0);

endmodule
