module wfc_packer (
    input             clk,
    input             rst_n,
    input             in_valid,
    input             in_first,
    input             in_last,
    input             in_abort,
    input      [1:0]  in_channel,
    input      [13:0] in_code,
    input      [5:0]  in_length,
    input      [5:0]  in_umax,
    input      [3:0]  in_kinit,
    input      [7:0]  in_count,
    input             in_guard,
    output reg        out_write,
    output reg [5:0]  out_word,
    output reg [63:0] out_data,
    output reg        out_first,
    output reg        out_last,
    output reg        out_end,
    output reg        out_abort,
    output reg [1:0]  out_channel,
    output reg [12:0] out_bits,
    output reg        out_guard,
    output reg [5:0]  out_umax,
    output reg [3:0]  out_kinit,
    output reg [7:0]  out_count
);

    // left-justify the codeword
    wire [6:0]  justify = 7'd64 - {1'b0, in_length};
    wire [63:0] justified = {50'd0, in_code} << justify;

    reg        align_valid;
    reg        align_first;
    reg        align_last;
    reg        align_abort;
    reg [1:0]  align_channel;
    reg [63:0] align_code;
    reg [5:0]  align_length;
    reg [5:0]  align_umax;
    reg [3:0]  align_kinit;
    reg [7:0]  align_count;
    reg        align_guard;

    always @(posedge clk) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            align_first <= 1'b0;
            align_last <= 1'b0;
            align_abort <= 1'b0;
        end else begin
            align_valid <= in_valid;
            align_first <= in_first;
            align_last <= in_last;
            align_abort <= in_abort;
        end
        align_channel <= in_channel;
        align_code <= justified;
        align_length <= in_length;
        align_umax <= in_umax;
        align_kinit <= in_kinit;
        align_count <= in_count;
        align_guard <= in_guard;
    end

    // Partial word ring, head first. After a block's last codeword the partial
    // word stays in the ring as the flush word, with the fill cleared, and is
    // written in the channel's next slot, where the next block's first
    // codeword (14 bits) cannot complete a word.
    reg [63:0] partial_head;
    reg [63:0] partial_ring1;
    reg [63:0] partial_ring2;
    reg [63:0] partial_ring3;
    reg [5:0]  fill_head;
    reg [5:0]  fill_ring1;
    reg [5:0]  fill_ring2;
    reg [5:0]  fill_ring3;
    reg [6:0]  word_head;
    reg [6:0]  word_ring1;
    reg [6:0]  word_ring2;
    reg [6:0]  word_ring3;
    reg        ending_head;
    reg        ending_ring1;
    reg        ending_ring2;
    reg        ending_ring3;
    reg        flush_head;
    reg        flush_ring1;
    reg        flush_ring2;
    reg        flush_ring3;

    wire [63:0]  kept = (fill_head != 6'd0) ? partial_head : 64'd0;
    wire [127:0] window = {align_code, 64'd0} >> fill_head;
    wire [63:0]  upper = kept | window[127:64];
    wire [6:0]   total = {1'b0, fill_head} + {1'b0, align_length};
    wire         complete = align_valid & total[6];
    wire [6:0]   word_base = ending_head ? 7'd0 : word_head;
    wire [6:0]   word_after = word_base + {6'd0, complete};
    wire [63:0]  partial_after = complete ? window[63:0] : upper;
    wire         flush_write = ending_head & flush_head;

    reg [63:0] partial_next;
    reg [5:0]  fill_next;
    reg [6:0]  word_next;
    reg        ending_next;
    reg        flush_next;

    always @* begin
        partial_next = partial_head;
        fill_next = fill_head;
        word_next = word_base;
        ending_next = 1'b0;
        flush_next = 1'b0;
        if (align_abort) begin
            fill_next = 6'd0;
            word_next = 7'd0;
        end else if (align_valid) begin
            partial_next = partial_after;
            word_next = word_after;
            if (align_last) begin
                fill_next = 6'd0;
                ending_next = 1'b1;
                flush_next = total[5:0] != 6'd0;
            end else
                fill_next = total[5:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_head <= 6'd0;
            fill_ring1 <= 6'd0;
            fill_ring2 <= 6'd0;
            fill_ring3 <= 6'd0;
            word_head <= 7'd0;
            word_ring1 <= 7'd0;
            word_ring2 <= 7'd0;
            word_ring3 <= 7'd0;
            ending_head <= 1'b0;
            ending_ring1 <= 1'b0;
            ending_ring2 <= 1'b0;
            ending_ring3 <= 1'b0;
            flush_head <= 1'b0;
            flush_ring1 <= 1'b0;
            flush_ring2 <= 1'b0;
            flush_ring3 <= 1'b0;
        end else begin
            fill_head <= fill_ring1;
            fill_ring1 <= fill_ring2;
            fill_ring2 <= fill_ring3;
            fill_ring3 <= fill_next;
            word_head <= word_ring1;
            word_ring1 <= word_ring2;
            word_ring2 <= word_ring3;
            word_ring3 <= word_next;
            ending_head <= ending_ring1;
            ending_ring1 <= ending_ring2;
            ending_ring2 <= ending_ring3;
            ending_ring3 <= ending_next;
            flush_head <= flush_ring1;
            flush_ring1 <= flush_ring2;
            flush_ring2 <= flush_ring3;
            flush_ring3 <= flush_next;
        end
        partial_head <= partial_ring1;
        partial_ring1 <= partial_ring2;
        partial_ring2 <= partial_ring3;
        partial_ring3 <= partial_next;
    end

    // word writes and block events to the page buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            out_write <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_end <= 1'b0;
            out_abort <= 1'b0;
        end else begin
            out_write <= flush_write | complete;
            out_first <= align_valid & align_first;
            out_last <= align_valid & align_last;
            out_end <= ending_head;
            out_abort <= align_abort;
        end
        out_word <= flush_write ? word_head[5:0] : word_base[5:0];
        out_data <= flush_write ? partial_head : upper;
        out_channel <= align_channel;
        out_bits <= {word_after, total[5:0]};
        out_guard <= align_guard;
        out_umax <= align_umax;
        out_kinit <= align_kinit;
        out_count <= align_count;
    end

endmodule
