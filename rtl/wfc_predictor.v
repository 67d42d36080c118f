module wfc_predictor #(
    parameter TAPS = 6
) (
    input                    clk,
    input                    rst_n,
    input                    in_valid,
    input                    in_first,
    input                    in_last,
    input                    in_abort,
    input      [1:0]         in_channel,
    input      [7:0]         in_index,
    input      [13:0]        in_sample,
    input      [14:0]        in_delta,
    input      [TAPS*15-1:0] in_history,
    output reg               out_valid,
    output reg               out_first,
    output reg               out_last,
    output reg               out_abort,
    output reg [1:0]         out_channel,
    output reg [13:0]        out_sample,
    output reg [13:0]        out_mapped
);

    // carry-save tree shape
    function integer tree_rows;
        input integer rows;
        input integer levels;
        integer level;
        begin
            tree_rows = rows;
            for (level = 0; level < levels; level = level + 1)
                tree_rows = 2 * (tree_rows / 3) + tree_rows % 3;
        end
    endfunction

    function integer tree_levels;
        input integer rows;
        integer level;
        begin
            tree_levels = 0;
            for (level = 0; level < 16; level = level + 1)
                if (tree_rows(rows, level) > 2)
                    tree_levels = level + 1;
        end
    endfunction

    function integer tree_base;
        input integer rows;
        input integer levels;
        integer level;
        begin
            tree_base = 0;
            for (level = 0; level < levels; level = level + 1)
                tree_base = tree_base + tree_rows(rows, level);
        end
    endfunction

    localparam DIGITS = 8;
    localparam WIDTH = 34;
    localparam ROWS = DIGITS * TAPS + 1;
    localparam LEVELS = tree_levels(ROWS);
    localparam SPLIT = (LEVELS + 1) / 2;
    localparam SPLIT_ROWS = tree_rows(ROWS, SPLIT);
    localparam SPLIT_BASE = tree_base(ROWS, SPLIT);
    localparam NODES = tree_base(ROWS, LEVELS + 1);

    // Every partial product row is kept as its value plus 2^17, so that its sign
    // extension is a constant. The sum of those constants is taken off here.
    function [WIDTH-1:0] sign_correction;
        input integer taps;
        integer tap;
        integer digit;
        begin
            sign_correction = {WIDTH{1'b0}};
            for (tap = 0; tap < taps; tap = tap + 1)
                for (digit = 0; digit < DIGITS; digit = digit + 1)
                    sign_correction = sign_correction - ({{(WIDTH-1){1'b0}}, 1'b1} << (17 + 2 * digit));
        end
    endfunction

    localparam [WIDTH-1:0] SIGN_CORRECTION = sign_correction(TAPS);

    genvar tap;
    genvar digit;
    genvar level;
    genvar group;
    genvar row;

    // initial weights
    wire [TAPS*16-1:0] initial_weights;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_initial
            assign initial_weights[tap*16 +: 16] = 16'd7168 >> (3 * tap);
        end
    endgenerate

    // The local differences are four times the sample differences in the
    // history. The products are formed from the sample differences, and the
    // whole sum is taken over 4.
    wire [TAPS*DIGITS-1:0] booth_one;
    wire [TAPS*DIGITS-1:0] booth_two;
    wire [TAPS*DIGITS-1:0] booth_neg;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_booth
            wire [16:0] multiplier = {in_history[tap*15+14], in_history[tap*15 +: 15], 1'b0};

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
                wire [2:0] triple = multiplier[2*digit +: 3];
                assign booth_one[tap*DIGITS+digit] = triple[1] ^ triple[0];
                assign booth_two[tap*DIGITS+digit] = (triple == 3'b011) | (triple == 3'b100);
                assign booth_neg[tap*DIGITS+digit] = triple[2];
            end
        end
    endgenerate

    // The offset row holds -2^13 (s_i - s_(i-1)), so the tree sums
    // (sr_i - 2^15 s_i - 2^14) / 4 before clipping. It is negative exactly
    // when the error sign is positive, and st_i is 2 s_i + 1 plus its floor
    // over 2^12, clipped. The +1 of a negated top digit has no free slot in
    // the rows and is counted into the offset row as well.
    reg [2:0] top_negations;
    integer count_tap;

    always @* begin
        top_negations = 3'd0;
        for (count_tap = 0; count_tap < TAPS; count_tap = count_tap + 1)
            top_negations = top_negations + {2'd0, booth_neg[count_tap*DIGITS+DIGITS-1]};
    end

    wire [14:0] threshold = 15'd0 - in_delta;
    wire [WIDTH-1:0] threshold_row = {{(WIDTH-28){threshold[14]}}, threshold, 13'd0};
    wire [WIDTH-1:0] negation_row = {{(WIDTH-17){1'b0}}, top_negations, 14'd0};
    wire [WIDTH-1:0] offset_row = SIGN_CORRECTION + threshold_row + negation_row;

    // rho = min((i - 1) / 16, 4)
    wire [3:0] interval = in_index[7:4] - {3'd0, in_index[3:0] == 4'd0};
    wire [2:0] rho = (interval > 4'd4) ? 3'd4 : interval[2:0];

    reg                     booth_valid;
    reg                     booth_first;
    reg                     booth_last;
    reg                     booth_abort;
    reg [1:0]               booth_channel;
    reg [13:0]              booth_sample;
    reg [2:0]               booth_rho;
    reg [TAPS*15-1:0]       booth_history;
    reg [TAPS*DIGITS-1:0]   booth_one_q;
    reg [TAPS*DIGITS-1:0]   booth_two_q;
    reg [TAPS*DIGITS-1:0]   booth_neg_q;
    reg [WIDTH-1:0]         booth_offset;

    always @(posedge clk) begin
        if (!rst_n) begin
            booth_valid <= 1'b0;
            booth_first <= 1'b0;
            booth_last <= 1'b0;
            booth_abort <= 1'b0;
        end else begin
            booth_valid <= in_valid;
            booth_first <= in_first;
            booth_last <= in_last;
            booth_abort <= in_abort;
        end
        booth_channel <= in_channel;
        booth_sample <= in_sample;
        booth_rho <= rho;
        booth_history <= in_history;
        booth_one_q <= booth_one;
        booth_two_q <= booth_two;
        booth_neg_q <= booth_neg;
        booth_offset <= offset_row;
    end

    // partial products and first compression
    reg  [TAPS*16-1:0] weights;
    wire [WIDTH-1:0]   tree_node [0:NODES-1] /* verilator split_var */;
    wire [SPLIT_ROWS*WIDTH-1:0] split_rows;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            wire [17:0] weight = {{2{weights[tap*16+15]}}, weights[tap*16 +: 16]};

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_product
                localparam SELECT = tap * DIGITS + digit;
                wire [17:0] magnitude = ({18{booth_one_q[SELECT]}} & weight)
                                      | ({18{booth_two_q[SELECT]}} & {weight[16:0], 1'b0});
                wire [17:0] product = magnitude ^ {18{booth_neg_q[SELECT]}};
                wire [WIDTH-1:0] product_row = {{(WIDTH-18){1'b0}}, ~product[17], product[16:0]} << (2 * digit);

                if (digit == 0) begin : g_plain
                    assign tree_node[SELECT] = product_row;
                end else begin : g_carry_in
                    // +1 of the digit below, in the empty slot under this row
                    assign tree_node[SELECT] = product_row
                                             | ({{(WIDTH-1){1'b0}}, booth_neg_q[SELECT-1]} << (2 * digit - 2));
                end
            end
        end
    endgenerate

    assign tree_node[ROWS-1] = booth_offset;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS = tree_rows(ROWS, level);
            localparam IN_BASE = tree_base(ROWS, level);
            localparam OUT_BASE = tree_base(ROWS, level + 1);
            localparam GROUPS = IN_ROWS / 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_csa
                wire [WIDTH-1:0] a = tree_node[IN_BASE + 3 * group];
                wire [WIDTH-1:0] b = tree_node[IN_BASE + 3 * group + 1];
                wire [WIDTH-1:0] c = tree_node[IN_BASE + 3 * group + 2];
                wire [WIDTH-1:0] sum = a ^ b ^ c;
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                          | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                wire [WIDTH-1:0] carry = {majority, 1'b0};

                if (level + 1 == SPLIT) begin : g_to_register
                    assign split_rows[(2 * group) * WIDTH +: WIDTH] = sum;
                    assign split_rows[(2 * group + 1) * WIDTH +: WIDTH] = carry;
                end else begin : g_to_level
                    assign tree_node[OUT_BASE + 2 * group] = sum;
                    assign tree_node[OUT_BASE + 2 * group + 1] = carry;
                end
            end

            for (row = 0; row < IN_ROWS % 3; row = row + 1) begin : g_pass
                if (level + 1 == SPLIT) begin : g_to_register
                    assign split_rows[(2 * GROUPS + row) * WIDTH +: WIDTH] = tree_node[IN_BASE + 3 * GROUPS + row];
                end else begin : g_to_level
                    assign tree_node[OUT_BASE + 2 * GROUPS + row] = tree_node[IN_BASE + 3 * GROUPS + row];
                end
            end
        end
    endgenerate

    reg                        tree1_valid;
    reg                        tree1_first;
    reg                        tree1_last;
    reg                        tree1_abort;
    reg [1:0]                  tree1_channel;
    reg [13:0]                 tree1_sample;
    reg [2:0]                  tree1_rho;
    reg [TAPS*15-1:0]          tree1_history;
    reg [TAPS*16-1:0]          tree1_weights;
    reg [SPLIT_ROWS*WIDTH-1:0] tree1_rows;

    always @(posedge clk) begin
        if (!rst_n) begin
            tree1_valid <= 1'b0;
            tree1_first <= 1'b0;
            tree1_last <= 1'b0;
            tree1_abort <= 1'b0;
        end else begin
            tree1_valid <= booth_valid;
            tree1_first <= booth_first;
            tree1_last <= booth_last;
            tree1_abort <= booth_abort;
        end
        tree1_channel <= booth_channel;
        tree1_sample <= booth_sample;
        tree1_rho <= booth_rho;
        tree1_history <= booth_history;
        tree1_weights <= weights;
        tree1_rows <= split_rows;
    end

    // rest of the tree, increments beside it
    generate
        for (row = 0; row < SPLIT_ROWS; row = row + 1) begin : g_split
            assign tree_node[SPLIT_BASE + row] = tree1_rows[row * WIDTH +: WIDTH];
        end
    endgenerate

    localparam FINAL_BASE = tree_base(ROWS, LEVELS);

    wire [TAPS*17-1:0] increment_up;
    wire [TAPS*17-1:0] increment_down;
    // increment (u + 2^rho) >> (rho + 1), formed from u / 2
    wire [3:0] rounding = 4'd8 >> (3'd4 - tree1_rho);

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_increment
            wire [16:0]        difference = {tree1_history[tap*15+14], tree1_history[tap*15 +: 15], 1'b0};
            wire signed [16:0] up_sum = {13'd0, rounding} + difference;
            wire signed [16:0] down_sum = {13'd0, rounding} - difference;
            wire signed [16:0] up = up_sum >>> tree1_rho;
            wire signed [16:0] down = down_sum >>> tree1_rho;
            assign increment_up[tap*17 +: 17] = tree1_valid ? up : 17'd0;
            assign increment_down[tap*17 +: 17] = tree1_valid ? down : 17'd0;
        end
    endgenerate

    reg               tree2_valid;
    reg               tree2_first;
    reg               tree2_last;
    reg               tree2_abort;
    reg [1:0]         tree2_channel;
    reg [13:0]        tree2_sample;
    reg [TAPS*16-1:0] tree2_weights;
    reg [TAPS*17-1:0] tree2_up;
    reg [TAPS*17-1:0] tree2_down;
    reg [WIDTH-1:0]   tree2_sum;
    reg [WIDTH-1:0]   tree2_carry;

    always @(posedge clk) begin
        if (!rst_n) begin
            tree2_valid <= 1'b0;
            tree2_first <= 1'b0;
            tree2_last <= 1'b0;
            tree2_abort <= 1'b0;
        end else begin
            tree2_valid <= tree1_valid;
            tree2_first <= tree1_first;
            tree2_last <= tree1_last;
            tree2_abort <= tree1_abort;
        end
        tree2_channel <= tree1_channel;
        tree2_sample <= tree1_sample;
        tree2_weights <= tree1_weights;
        tree2_up <= increment_up;
        tree2_down <= increment_down;
        tree2_sum <= tree_node[FINAL_BASE];
        tree2_carry <= tree_node[FINAL_BASE + 1];
    end

    // final addition, error sign, both candidates
    function [15:0] clip_weight;
        input [17:0] value;
        begin
            if (value[17] & ~(value[16] & value[15]))
                clip_weight = 16'h8000;
            else if (~value[17] & (value[16] | value[15]))
                clip_weight = 16'h7fff;
            else
                clip_weight = value[15:0];
        end
    endfunction

    wire [WIDTH-1:0] excess = tree2_sum + tree2_carry;

    wire [TAPS*16-1:0] candidate_up;
    wire [TAPS*16-1:0] candidate_down;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_candidate
            wire [17:0] weight = {{2{tree2_weights[tap*16+15]}}, tree2_weights[tap*16 +: 16]};
            wire [17:0] up = weight + {tree2_up[tap*17+16], tree2_up[tap*17 +: 17]};
            wire [17:0] down = weight + {tree2_down[tap*17+16], tree2_down[tap*17 +: 17]};
            assign candidate_up[tap*16 +: 16] = tree2_first ? initial_weights[tap*16 +: 16] : clip_weight(up);
            assign candidate_down[tap*16 +: 16] = tree2_first ? initial_weights[tap*16 +: 16] : clip_weight(down);
        end
    endgenerate

    reg               sum_valid;
    reg               sum_first;
    reg               sum_last;
    reg               sum_abort;
    reg [1:0]         sum_channel;
    reg [13:0]        sum_sample;
    reg [WIDTH-13:0]  sum_high;
    reg               sum_positive;
    reg [TAPS*16-1:0] sum_up;
    reg [TAPS*16-1:0] sum_down;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            sum_abort <= 1'b0;
        end else begin
            sum_valid <= tree2_valid;
            sum_first <= tree2_first;
            sum_last <= tree2_last;
            sum_abort <= tree2_abort;
        end
        sum_channel <= tree2_channel;
        sum_sample <= tree2_sample;
        sum_high <= excess[WIDTH-1:12];
        sum_positive <= excess[WIDTH-1];
        sum_up <= candidate_up;
        sum_down <= candidate_down;
    end

    // updated weights
    always @(posedge clk)
        weights <= sum_positive ? sum_up : sum_down;

    // double-resolution predicted sample
    wire [22:0] double_sum = {8'd0, sum_sample, 1'b1} + {{(23-(WIDTH-12)){sum_high[WIDTH-13]}}, sum_high};
    wire        double_low = double_sum[22];
    wire        double_high = ~double_sum[22] & (|double_sum[21:15]);
    wire [14:0] double = double_low ? 15'd0 : (double_high ? 15'h7fff : double_sum[14:0]);

    reg        double_valid;
    reg        double_first;
    reg        double_last;
    reg        double_abort;
    reg [1:0]  double_channel;
    reg [13:0] double_sample;
    reg [14:0] double_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            double_valid <= 1'b0;
            double_first <= 1'b0;
            double_last <= 1'b0;
            double_abort <= 1'b0;
        end else begin
            double_valid <= sum_valid;
            double_first <= sum_first;
            double_last <= sum_last;
            double_abort <= sum_abort;
        end
        double_channel <= sum_channel;
        double_sample <= sum_sample;
        double_q <= double;
    end

    // residual magnitude, theta and the parity case
    wire [13:0] predicted = double_q[14:1];
    wire [14:0] residual = {1'b0, double_sample} - {1'b0, predicted};
    wire [14:0] negated = {1'b0, predicted} - {1'b0, double_sample};
    wire [13:0] magnitude = residual[14] ? negated[13:0] : residual[13:0];
    wire [12:0] theta = predicted[13] ? ~predicted[12:0] : predicted[12:0];
    wire        even_case = double_q[0] ? ~negated[14] : ~residual[14];

    reg        residual_valid;
    reg        residual_first;
    reg        residual_last;
    reg        residual_abort;
    reg [1:0]  residual_channel;
    reg [13:0] residual_sample;
    reg [13:0] residual_magnitude;
    reg [12:0] residual_theta;
    reg        residual_even;

    always @(posedge clk) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
            residual_first <= 1'b0;
            residual_last <= 1'b0;
            residual_abort <= 1'b0;
        end else begin
            residual_valid <= double_valid;
            residual_first <= double_first;
            residual_last <= double_last;
            residual_abort <= double_abort;
        end
        residual_channel <= double_channel;
        residual_sample <= double_sample;
        residual_magnitude <= magnitude;
        residual_theta <= theta;
        residual_even <= even_case;
    end

    // mapped residual
    wire        beyond = residual_magnitude > {1'b0, residual_theta};
    wire [13:0] folded = residual_magnitude + {1'b0, residual_theta};
    wire [13:0] twice = {residual_magnitude[12:0], 1'b0};
    wire [13:0] mapped = beyond ? folded : (residual_even ? twice : twice - 14'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_abort <= 1'b0;
        end else begin
            out_valid <= residual_valid;
            out_first <= residual_first;
            out_last <= residual_last;
            out_abort <= residual_abort;
        end
        out_channel <= residual_channel;
        out_sample <= residual_sample;
        out_mapped <= mapped;
    end

endmodule
