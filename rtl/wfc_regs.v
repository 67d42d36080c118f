module wfc_regs (
    input             clk,
    input             rst_n,
    input             reg_clk,
    input             reg_rst_n,
    input             core_ready,
    input             test_mode,
    input             bist_active,
    input             reg_req,
    input             reg_we,
    // address bits 1:0 and unnamed data bits are ignored
    // verilator lint_off UNUSEDSIGNAL
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg [31:0] reg_rdata,
    output reg        reg_ack,
    output reg [3:0]  cfg_enable,
    output reg [5:0]  cfg_umax,
    output reg [3:0]  cfg_kinit,
    output reg [7:0]  cfg_count,
    output reg        index_flush,
    input      [3:0]  stat_slot_error,
    input      [3:0]  stat_drop_valid,
    input      [7:0]  stat_drop_channel,
    input      [3:0]  stat_idle,
    input             index_open
);

    localparam [31:0] ID_VALUE = 32'h5746_4331;

    localparam [4:0] WORD_ID          = 5'd0;
    localparam [4:0] WORD_CTRL        = 5'd1;
    localparam [4:0] WORD_CODE        = 5'd2;
    localparam [4:0] WORD_CFG_COUNT   = 5'd3;
    localparam [4:0] WORD_STATUS      = 5'd4;
    localparam [4:0] WORD_INDEX_FLUSH = 5'd5;

    // request side, reg_clk

    wire req_sync;
    wire ack_sync;
    reg  armed;
    reg  redo;
    reg  repeat_open;
    reg  request;
    reg  held;
    reg  [31:0] rdata_hold;

    // the access fields of the request being served, taken from the pins when it starts
    reg         request_we;
    reg  [15:2] request_addr;
    reg  [5:0]  request_low;
    reg  [3:0]  request_high;

    // reg_req is treated as asynchronous. Its synchroniser keeps running
    // through the port reset, so that armed ends the reset knowing whether
    // the request was low (a later rise is a new request) or held high.
    wfc_sync u_req_sync (
        .clk   (reg_clk),
        .rst_n (1'b1),
        .d     (reg_req),
        .q     (req_sync)
    );

    // A new request starts once reg_req has been seen low since the last start.
    // A core reset ends the request being served (core_ready, from rst_n, falls
    // at once and rises two reg_clk edges after rst_n rises, together with
    // req_sync's view of reg_req at the first edge after the reset). The request
    // is served once more, with the fields it started with, only if reg_req has
    // been high at every edge since. redo looks at the pin as well as at
    // req_sync, because req_sync lags by two edges and would repeat a request
    // that the host has already lowered and replaced with its next one.
    // A repeated access may be lowered before its acknowledge comes, so the
    // next start also waits until that acknowledge has been seen (repeat_open).
    wire idle = ~request & ~ack_sync & ~repeat_open & core_ready;
    wire start = armed & req_sync & idle;
    wire restart = redo & req_sync & idle;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            armed <= ~req_sync;
        end else if (!req_sync) begin
            armed <= 1'b1;
        end else if (start) begin
            armed <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            redo <= 1'b0;
        end else if (!req_sync | !reg_req) begin
            redo <= 1'b0;
        end else if (!core_ready) begin
            redo <= redo | request;
        end else if (restart) begin
            redo <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            repeat_open <= 1'b0;
        end else if (!core_ready) begin
            repeat_open <= 1'b0;
        end else if (restart) begin
            repeat_open <= 1'b1;
        end else if (ack_sync) begin
            repeat_open <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
        end else if (!core_ready) begin
            request <= 1'b0;
        end else if (start | restart) begin
            request <= 1'b1;
        end else if (!req_sync) begin
            request <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (start) begin
            request_we <= reg_we;
            request_addr <= reg_addr[15:2];
            request_low <= reg_wdata[5:0];
            request_high <= reg_wdata[11:8];
        end
    end

    // held: reg_req, a signal of the reg_clk domain, has stayed high at every
    // edge since the request started, so that reg_ack rises only while the
    // request that it answers is still held
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            held <= 1'b0;
        end else begin
            held <= (start | restart | held) & reg_req;
        end
    end

    // core_ready keeps the acknowledge low while the core is in reset,
    // including a stale one still in the synchroniser
    wire ack_next = request & held & reg_req & ack_sync & core_ready;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= ack_next;
        end
    end

    always @(posedge reg_clk) begin
        if (ack_next & ~reg_ack) begin
            reg_rdata <= rdata_hold;
        end
    end

    // access side, clk

    wire req_core;
    reg  req_core_last;
    reg  access;
    reg  ack_core;
    reg  access_we;
    reg  [15:2] access_addr;
    reg  [5:0]  access_low;
    reg  [3:0]  access_high;

    // The synchroniser and the last value leave the core reset high, so that an
    // access needs a rise of request seen after the reset: a request still high
    // from before it is not taken again until the request side has ended it
    // (core_ready) and started it once more.
    wfc_sync #(
        .RESET_VALUE (1'b1)
    ) u_req_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (req_core)
    );

    wire capture = req_core & ~req_core_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_core_last <= 1'b1;
            access <= 1'b0;
        end else begin
            req_core_last <= req_core;
            access <= capture;
        end
    end

    // the request side's fields hold from its start until the next start, which
    // waits for the acknowledge of this one to fall
    always @(posedge clk) begin
        if (capture) begin
            access_we <= request_we;
            access_addr <= request_addr;
            access_low <= request_low;
            access_high <= request_high;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_core <= 1'b0;
        end else if (access) begin
            ack_core <= 1'b1;
        end else if (!req_core) begin
            ack_core <= 1'b0;
        end
    end

    wfc_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (ack_core),
        .q     (ack_sync)
    );

    // address decode

    wire mapped = access_addr[15:7] == 9'd0;
    wire [4:0] word = access_addr[6:2];
    wire write = access & access_we & mapped;
    wire write_ctrl = write & (word == WORD_CTRL);
    wire write_code = write & (word == WORD_CODE);
    wire write_flush = write & (word == WORD_INDEX_FLUSH);

    // configuration registers

    wire config_clk;
    wire config_enable = write_ctrl | write_code | ~rst_n | bist_active;

    wfc_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (test_mode),
        .gclk        (config_clk)
    );

    wire [5:0] umax_clipped = (access_low < 6'd8) ? 6'd8 : (access_low > 6'd32) ? 6'd32 : access_low;
    wire [3:0] kinit_clipped = (access_high > 4'd12) ? 4'd12 : access_high;

    always @(posedge config_clk) begin
        if (!rst_n) begin
            cfg_enable <= 4'd0;
        end else if (write_ctrl) begin
            cfg_enable <= access_low[3:0];
        end
    end

    always @(posedge config_clk) begin
        if (!rst_n) begin
            cfg_umax <= 6'd18;
            cfg_kinit <= 4'd4;
            cfg_count <= 8'd0;
        end else if (write_code) begin
            cfg_umax <= umax_clipped;
            cfg_kinit <= kinit_clipped;
            cfg_count <= cfg_count + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            index_flush <= 1'b0;
        end else begin
            index_flush <= write_flush & access_low[0];
        end
    end

    // status inputs

    reg [3:0] slot_error_q;
    reg [3:0] drop_valid_q;
    reg [7:0] drop_channel_q;
    reg [3:0] idle_q;
    reg       index_open_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_error_q <= 4'd0;
            drop_valid_q <= 4'd0;
        end else begin
            slot_error_q <= stat_slot_error;
            drop_valid_q <= stat_drop_valid;
        end
    end

    always @(posedge clk) begin
        drop_channel_q <= stat_drop_channel;
        idle_q <= stat_idle;
        index_open_q <= index_open;
    end

    // saturating counters

    wire [63:0]  slot_error_counts;
    wire [255:0] drop_counts;

    genvar lane;
    genvar channel;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_slot_error
            reg [15:0] count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (slot_error_q[lane] && count != 16'hFFFF) begin
                    count <= count + 16'd1;
                end
            end

            assign slot_error_counts[16 * lane +: 16] = count;
        end

        for (channel = 0; channel < 16; channel = channel + 1) begin : g_drop
            localparam integer LANE = channel / 4;
            localparam integer SLOT = channel % 4;

            reg [15:0] count;
            wire hit = drop_valid_q[LANE] && drop_channel_q[2 * LANE +: 2] == SLOT[1:0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (hit && count != 16'hFFFF) begin
                    count <= count + 16'd1;
                end
            end

            assign drop_counts[16 * channel +: 16] = count;
        end
    endgenerate

    // read data, held until the next access

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (mapped) begin
            if (word[4]) begin
                read_value = {16'd0, drop_counts[16 * word[3:0] +: 16]};
            end else if (word[4:2] == 3'b010) begin
                read_value = {16'd0, slot_error_counts[16 * word[1:0] +: 16]};
            end else begin
                case (word)
                    WORD_ID:        read_value = ID_VALUE;
                    WORD_CTRL:      read_value = {28'd0, cfg_enable};
                    WORD_CODE:      read_value = {20'd0, cfg_kinit, 2'd0, cfg_umax};
                    WORD_CFG_COUNT: read_value = {24'd0, cfg_count};
                    WORD_STATUS:    read_value = {27'd0, index_open_q, idle_q};
                    default:        read_value = 32'd0;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (access & ~access_we) begin
            rdata_hold <= read_value;
        end
    end

endmodule
