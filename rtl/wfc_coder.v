module wfc_coder (
    input             clk,
    input             rst_n,
    input      [5:0]  cfg_umax,
    input      [3:0]  cfg_kinit,
    input      [7:0]  cfg_count,
    input             in_valid,
    input             in_first,
    input             in_last,
    input             in_abort,
    input      [1:0]  in_channel,
    input      [13:0] in_sample,
    input      [13:0] in_mapped,
    output reg        out_valid,
    output reg        out_first,
    output reg        out_last,
    output reg        out_abort,
    output reg [1:0]  out_channel,
    output reg [13:0] out_code,
    output reg [5:0]  out_length,
    output reg [5:0]  out_umax,
    output reg [3:0]  out_kinit,
    output reg [7:0]  out_count,
    output reg        out_guard
);

    // Slack is 4096 - b - 14 (255 - i), the room left in the page once every
    // later sample is counted raw, so the guard test needs no multiplier.
    localparam [11:0] SLACK_START = 12'd526;

    // statistics ring, in the order update, slack, bound, parameter
    reg [19:0] accumulator_update;
    reg [19:0] accumulator_slack;
    reg [19:0] accumulator_bound;
    reg [19:0] accumulator_parameter;
    reg [5:0]  counter_update;
    reg [5:0]  counter_slack;
    reg [5:0]  counter_bound;
    reg [5:0]  counter_parameter;
    reg [11:0] slack_update;
    reg [11:0] slack_slack;
    reg [11:0] slack_bound;
    reg [11:0] slack_parameter;
    reg        guarded_update;
    reg        guarded_slack;
    reg        guarded_bound;
    reg        guarded_parameter;
    reg [5:0]  umax_update;
    reg [5:0]  umax_slack;
    reg [5:0]  umax_bound;
    reg [5:0]  umax_parameter;
    reg [20:0] bound;
    reg [3:0]  parameter_k;
    reg        guard;

    // codeword
    wire [13:0] unary = in_mapped >> parameter_k;
    wire        escape = unary >= {8'd0, umax_parameter};
    wire        raw = in_first | guard;
    wire [13:0] low_mask = ~(14'h3fff << parameter_k);
    wire [13:0] coded = (in_mapped & low_mask) | (14'd1 << parameter_k);
    wire [5:0]  coded_length = unary[5:0] + {2'd0, parameter_k} + 6'd1;

    wire [13:0] code = raw ? in_sample : (escape ? in_mapped : coded);
    wire [5:0]  code_length = raw ? 6'd14 : (escape ? umax_parameter + 6'd14 : coded_length);

    // statistics update
    wire        rescale = &counter_parameter;
    wire [20:0] accumulated = {1'b0, accumulator_parameter} + {7'd0, in_mapped} + {20'd0, rescale};
    wire [19:0] accumulator_start = (20'd3 << cfg_kinit) - 20'd1;

    always @(posedge clk) begin
        if (in_valid & in_first) begin
            accumulator_update <= accumulator_start;
            counter_update <= 6'd2;
            guarded_update <= 1'b0;
            umax_update <= cfg_umax;
        end else if (in_valid) begin
            accumulator_update <= rescale ? accumulated[20:1] : accumulated[19:0];
            counter_update <= rescale ? 6'd32 : counter_parameter + 6'd1;
            guarded_update <= guarded_parameter | guard;
            umax_update <= umax_parameter;
        end else begin
            accumulator_update <= accumulator_parameter;
            counter_update <= counter_parameter;
            guarded_update <= guarded_parameter;
            umax_update <= umax_parameter;
        end
        slack_update <= slack_parameter;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_abort <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_first <= in_valid & in_first;
            out_last <= in_valid & in_last;
            out_abort <= in_abort;
        end
        out_channel <= in_channel;
        out_code <= code;
        out_length <= code_length;
        out_umax <= cfg_umax;
        out_kinit <= cfg_kinit;
        out_count <= cfg_count;
        out_guard <= guarded_parameter | guard;
    end

    // slack after the codeword
    always @(posedge clk) begin
        if (out_valid & out_first)
            slack_slack <= SLACK_START;
        else if (out_valid)
            slack_slack <= slack_update + 12'd14 - {6'd0, out_length};
        else
            slack_slack <= slack_update;
        accumulator_slack <= accumulator_update;
        counter_slack <= counter_update;
        guarded_slack <= guarded_update;
        umax_slack <= umax_update;
    end

    // right-hand side of the parameter test
    // verilator lint_off UNUSEDSIGNAL
    wire [11:0] counter_scaled = {counter_slack, 5'd0} + {1'b0, counter_slack, 4'd0} + {6'd0, counter_slack};
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        bound <= {1'b0, accumulator_slack} + {16'd0, counter_scaled[11:7]};
        accumulator_bound <= accumulator_slack;
        counter_bound <= counter_slack;
        slack_bound <= slack_slack;
        guarded_bound <= guarded_slack;
        umax_bound <= umax_slack;
    end

    // largest k with counter 2^k <= bound, and the page guard
    reg [3:0] largest;
    integer   step;

    always @* begin
        largest = 4'd0;
        for (step = 1; step <= 12; step = step + 1)
            if (({15'd0, counter_bound} << step) <= bound)
                largest = step[3:0];
    end

    always @(posedge clk) begin
        parameter_k <= largest;
        guard <= slack_bound < {6'd0, umax_bound} + 12'd14;
        accumulator_parameter <= accumulator_bound;
        counter_parameter <= counter_bound;
        slack_parameter <= slack_bound;
        guarded_parameter <= guarded_bound;
        umax_parameter <= umax_bound;
    end

endmodule
