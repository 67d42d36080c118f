module wfc_timebase #(
    parameter START_LATENCY = 16
) (
    input         clk,
    input         rst_n,

    // start pulses of the four lanes
    input  [3:0]  lane_start_valid,
    input  [7:0]  lane_start_channel,
    input  [3:0]  lane_start_page,

    // header time lookup
    input  [3:0]  read_channel,
    input         read_page,
    output [63:0] read_time
);

    // the counter lags the timebase by START_LATENCY + 1 edges, so a registered start
    // pulse stores its block's time. the reset value makes the timebase 0 at E0 when
    // rst_n comes straight from the two-flop synchroniser and first reads high at E2.
    localparam [63:0] STAMP_RESET = 64'd0 - START_LATENCY;

    reg  [3:0]  start_valid_q;
    reg  [7:0]  start_channel_q;
    reg  [3:0]  start_page_q;

    // 16-bit segments keep the carries short. the flags are a cycle old, which is
    // safe because the upper segments change once in 65,536 cycles.
    reg  [15:0] stamp0;
    reg  [15:0] stamp1;
    reg  [15:0] stamp2;
    reg  [15:0] stamp3;
    reg         last0;
    reg         full1;
    reg         full2;

    wire [63:0] stamp = {stamp3, stamp2, stamp1, stamp0};

    always @(posedge clk) begin
        if (!rst_n) begin
            start_valid_q <= 4'd0;
            stamp0 <= STAMP_RESET[15:0];
            stamp1 <= STAMP_RESET[31:16];
            stamp2 <= STAMP_RESET[47:32];
            stamp3 <= STAMP_RESET[63:48];
            last0 <= STAMP_RESET[15:0] == 16'hFFFF;
            full1 <= STAMP_RESET[31:16] == 16'hFFFF;
            full2 <= STAMP_RESET[47:32] == 16'hFFFF;
        end else begin
            start_valid_q <= lane_start_valid;
            stamp0 <= stamp0 + 16'd1;
            last0 <= stamp0 == 16'hFFFE;
            full1 <= stamp1 == 16'hFFFF;
            full2 <= stamp2 == 16'hFFFF;
            if (last0)
                stamp1 <= stamp1 + 16'd1;
            if (last0 & full1)
                stamp2 <= stamp2 + 16'd1;
            if (last0 & full1 & full2)
                stamp3 <= stamp3 + 16'd1;
        end
    end

    always @(posedge clk) begin
        start_channel_q <= lane_start_channel;
        start_page_q <= lane_start_page;
    end

    // start times by {channel, page}
    reg  [63:0] start_time [0:31];
    wire [31:0] write_select;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : lane_select
            wire [2:0] page_slot = {start_channel_q[2*index +: 2], start_page_q[index]};

            assign write_select[8*index +: 8] = start_valid_q[index] ? (8'd1 << page_slot) : 8'd0;
        end

        for (index = 0; index < 32; index = index + 1) begin : page_time
            always @(posedge clk) begin
                if (write_select[index])
                    start_time[index] <= stamp;
            end
        end
    endgenerate

    assign read_time = start_time[{read_channel, read_page}];

endmodule
