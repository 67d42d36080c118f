module wfc_lane #(
    parameter TAPS = 6
) (
    input         clk,
    input         rst_n,
    input         s_axis_tvalid,
    input  [15:0] s_axis_tdata,
    input  [1:0]  s_axis_tid,
    input         cfg_enable,
    input  [5:0]  cfg_umax,
    input  [3:0]  cfg_kinit,
    input  [7:0]  cfg_count,
    output        blk_pending,
    input         blk_ready,
    output        blk_valid,
    output [63:0] blk_data,
    output        blk_last,
    output        blk_start_valid,
    output [1:0]  blk_start_channel,
    output        blk_start_page,
    output        stat_drop_valid,
    output [1:0]  stat_drop_channel,
    output        stat_slot_error,
    output reg    stat_idle,
    input         bist_start,
    output        bist_done,
    output [1:0]  bist_fail,
    output [7:0]  bist_fail_addr0,
    output [7:0]  bist_fail_addr1,
    // verilator lint_off UNUSEDSIGNAL
    input         scan_en,
    input  [5:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    input         test_mode,
    output [5:0]  scan_out
);

    // verilator lint_off UNUSEDPARAM
    // blk_start_valid is high in the cycle that starts this many edges after
    // the edge at which the block's first sample was transferred
    localparam START_LATENCY = 12;
    // verilator lint_on UNUSEDPARAM

    // A stopping lane waits this long before it checks the pages, so that the
    // flush and abort events still in the pipeline have reached them.
    localparam [4:0] SETTLE_CYCLES = 5'd16;

    assign scan_out = 6'd0;

    // configuration port registers
    reg       enable;
    reg [5:0] umax;
    reg [3:0] kinit;
    reg [7:0] count;

    always @(posedge clk) begin
        if (!rst_n)
            enable <= 1'b0;
        else
            enable <= cfg_enable;
        umax <= cfg_umax;
        kinit <= cfg_kinit;
        count <= cfg_count;
    end

    // lane enable, stop and restart
    localparam [2:0] STOPPED = 3'd0;
    localparam [2:0] RUNNING = 3'd1;
    localparam [2:0] FINISHING = 3'd2;
    localparam [2:0] ABORTING = 3'd3;
    localparam [2:0] DRAINING = 3'd4;

    reg  [2:0] state;
    reg  [9:0] quiet;
    reg  [4:0] settle;
    wire       any_open;
    wire       accepted;
    wire       buffer_idle;

    wire lane_run = (state == RUNNING) | ((state == STOPPED) & enable);
    wire lane_finish = state == FINISHING;
    wire lane_abort = state == ABORTING;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STOPPED;
            quiet <= 10'd0;
            settle <= 5'd0;
            stat_idle <= 1'b0;
        end else begin
            case (state)
                STOPPED:
                    if (enable)
                        state <= RUNNING;
                RUNNING:
                    if (!enable)
                        state <= FINISHING;
                FINISHING:
                    if (!any_open)
                        state <= DRAINING;
                    else if (&quiet & ~accepted)
                        state <= ABORTING;
                ABORTING:
                    if (&quiet[1:0])
                        state <= DRAINING;
                default:
                    if ((settle == SETTLE_CYCLES) & buffer_idle)
                        state <= STOPPED;
            endcase

            // timeout, then one abort cycle for each ring slot
            if ((state == FINISHING) & ~accepted & ~(&quiet))
                quiet <= quiet + 10'd1;
            else if (state == ABORTING)
                quiet <= {8'd0, quiet[1:0] + 2'd1};
            else
                quiet <= 10'd0;

            if (state != DRAINING)
                settle <= 5'd0;
            else if (settle != SETTLE_CYCLES)
                settle <= settle + 5'd1;

            stat_idle <= (state == STOPPED) & ~enable;
        end
    end

    // sample path
    wire               input_valid;
    wire               input_first;
    wire               input_last;
    wire               input_abort;
    wire [1:0]         input_channel;
    wire [7:0]         input_index;
    wire [13:0]        input_sample;
    wire [14:0]        input_delta;
    wire [TAPS*15-1:0] input_history;

    wfc_lane_input #(
        .TAPS (TAPS)
    ) u_input (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tid    (s_axis_tid),
        .lane_run      (lane_run),
        .lane_finish   (lane_finish),
        .lane_abort    (lane_abort),
        .out_valid     (input_valid),
        .out_first     (input_first),
        .out_last      (input_last),
        .out_abort     (input_abort),
        .out_channel   (input_channel),
        .out_index     (input_index),
        .out_sample    (input_sample),
        .out_delta     (input_delta),
        .out_history   (input_history),
        .slot_error    (stat_slot_error),
        .any_open      (any_open)
    );

    assign accepted = input_valid;

    wire        predict_valid;
    wire        predict_first;
    wire        predict_last;
    wire        predict_abort;
    wire [1:0]  predict_channel;
    wire [13:0] predict_sample;
    wire [13:0] predict_mapped;

    wfc_predictor #(
        .TAPS (TAPS)
    ) u_predictor (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (input_valid),
        .in_first    (input_first),
        .in_last     (input_last),
        .in_abort    (input_abort),
        .in_channel  (input_channel),
        .in_index    (input_index),
        .in_sample   (input_sample),
        .in_delta    (input_delta),
        .in_history  (input_history),
        .out_valid   (predict_valid),
        .out_first   (predict_first),
        .out_last    (predict_last),
        .out_abort   (predict_abort),
        .out_channel (predict_channel),
        .out_sample  (predict_sample),
        .out_mapped  (predict_mapped)
    );

    wire        code_valid;
    wire        code_first;
    wire        code_last;
    wire        code_abort;
    wire [1:0]  code_channel;
    wire [13:0] code_bits;
    wire [5:0]  code_length;
    wire [5:0]  code_umax;
    wire [3:0]  code_kinit;
    wire [7:0]  code_count;
    wire        code_guard;

    wfc_coder u_coder (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_umax    (umax),
        .cfg_kinit   (kinit),
        .cfg_count   (count),
        .in_valid    (predict_valid),
        .in_first    (predict_first),
        .in_last     (predict_last),
        .in_abort    (predict_abort),
        .in_channel  (predict_channel),
        .in_sample   (predict_sample),
        .in_mapped   (predict_mapped),
        .out_valid   (code_valid),
        .out_first   (code_first),
        .out_last    (code_last),
        .out_abort   (code_abort),
        .out_channel (code_channel),
        .out_code    (code_bits),
        .out_length  (code_length),
        .out_umax    (code_umax),
        .out_kinit   (code_kinit),
        .out_count   (code_count),
        .out_guard   (code_guard)
    );

    wire        pack_write;
    wire [5:0]  pack_word;
    wire [63:0] pack_data;
    wire        pack_first;
    wire        pack_last;
    wire        pack_end;
    wire        pack_abort;
    wire [1:0]  pack_channel;
    wire [12:0] pack_bits;
    wire        pack_guard;
    wire [5:0]  pack_umax;
    wire [3:0]  pack_kinit;
    wire [7:0]  pack_count;

    wfc_packer u_packer (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (code_valid),
        .in_first    (code_first),
        .in_last     (code_last),
        .in_abort    (code_abort),
        .in_channel  (code_channel),
        .in_code     (code_bits),
        .in_length   (code_length),
        .in_umax     (code_umax),
        .in_kinit    (code_kinit),
        .in_count    (code_count),
        .in_guard    (code_guard),
        .out_write   (pack_write),
        .out_word    (pack_word),
        .out_data    (pack_data),
        .out_first   (pack_first),
        .out_last    (pack_last),
        .out_end     (pack_end),
        .out_abort   (pack_abort),
        .out_channel (pack_channel),
        .out_bits    (pack_bits),
        .out_guard   (pack_guard),
        .out_umax    (pack_umax),
        .out_kinit   (pack_kinit),
        .out_count   (pack_count)
    );

    // pages, drain and memory test
    wire        bist_select;
    wire        bist_ce;
    wire        bist_we;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire [63:0] sram_rdata0;
    wire [63:0] sram_rdata1;

    wfc_page_buffer u_page_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .lane_stopped      (state == STOPPED),
        .notice_first      (input_first),
        .notice_channel    (input_channel),
        .pack_write        (pack_write),
        .pack_word         (pack_word),
        .pack_data         (pack_data),
        .pack_first        (pack_first),
        .pack_last         (pack_last),
        .pack_end          (pack_end),
        .pack_abort        (pack_abort),
        .pack_channel      (pack_channel),
        .pack_bits         (pack_bits),
        .pack_guard        (pack_guard),
        .pack_umax         (pack_umax),
        .pack_kinit        (pack_kinit),
        .pack_count        (pack_count),
        .blk_ready         (blk_ready),
        .blk_pending       (blk_pending),
        .blk_valid         (blk_valid),
        .blk_data          (blk_data),
        .blk_last          (blk_last),
        .blk_start_valid   (blk_start_valid),
        .blk_start_channel (blk_start_channel),
        .blk_start_page    (blk_start_page),
        .stat_drop_valid   (stat_drop_valid),
        .stat_drop_channel (stat_drop_channel),
        .idle              (buffer_idle),
        .bist_sel          (bist_select),
        .bist_ce           (bist_ce),
        .bist_we           (bist_we),
        .bist_addr         (bist_addr),
        .bist_wdata        ({64{bist_data}}),
        .sram_rdata0       (sram_rdata0),
        .sram_rdata1       (sram_rdata1)
    );

    wfc_lane_bist u_bist (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_start      (bist_start),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_fail_addr0 (bist_fail_addr0),
        .bist_fail_addr1 (bist_fail_addr1),
        .sram_select     (bist_select),
        .sram_ce         (bist_ce),
        .sram_we         (bist_we),
        .sram_addr       (bist_addr),
        .sram_data       (bist_data),
        .sram_rdata0     (sram_rdata0),
        .sram_rdata1     (sram_rdata1)
    );

endmodule
