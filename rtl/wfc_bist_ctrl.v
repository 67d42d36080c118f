module wfc_bist_ctrl (
    input          clk,
    input          rst_n,

    // run bit from the TAP, in tck
    input          bist_run,
    output         bist_active,
    output reg     done,
    output [10:0]  fail,
    output [87:0]  fail_addr,

    // top SRAMs, driven in lockstep
    output         bist_sel,
    output reg     bist_ce,
    output reg     bist_we,
    output reg [7:0] bist_addr,
    output [127:0] bist_buffer_wdata,
    output [63:0]  bist_index_wdata,
    input  [127:0] bist_buffer_rdata0,
    input  [127:0] bist_buffer_rdata1,
    input  [63:0]  bist_index_rdata,

    // lanes
    output         lane_bist_start,
    input  [3:0]   lane_bist_done,
    input  [7:0]   lane_bist_fail,
    input  [63:0]  lane_bist_fail_addr
);

    localparam [2:0] ELEMENT_W0    = 3'd0;
    localparam [2:0] ELEMENT_UP_R0 = 3'd1;
    localparam [2:0] ELEMENT_UP_R1 = 3'd2;
    localparam [2:0] ELEMENT_DN_R0 = 3'd3;
    localparam [2:0] ELEMENT_DN_R1 = 3'd4;
    localparam [2:0] ELEMENT_R0    = 3'd5;

    wfc_sync u_run_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_run),
        .q     (bist_active)
    );

    reg  active_last;
    wire start = bist_active & ~active_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            active_last <= 1'b0;
        end else begin
            active_last <= bist_active;
        end
    end

    // the muxes and the lanes follow one cycle after the clock gates open
    assign bist_sel = active_last;
    assign lane_bist_start = active_last;

    // march sequence

    reg       running;
    reg       finished;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;

    wire read_write_element = element != ELEMENT_W0 && element != ELEMENT_R0;
    wire descending = element == ELEMENT_DN_R0 || element == ELEMENT_DN_R1;
    wire op_write = element == ELEMENT_W0 || second;
    wire op_data = element == ELEMENT_UP_R0 || element == ELEMENT_DN_R0;
    wire op_expect = element == ELEMENT_UP_R1 || element == ELEMENT_DN_R1;
    wire step = !read_write_element || second;
    wire last_address = descending ? address == 8'd0 : address == 8'd255;

    always @(posedge clk) begin
        if (!rst_n || !bist_active) begin
            running <= 1'b0;
            finished <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            finished <= 1'b0;
        end else if (running && step && last_address && element == ELEMENT_R0) begin
            running <= 1'b0;
            finished <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            element <= ELEMENT_W0;
            address <= 8'd0;
            second <= 1'b0;
        end else if (running) begin
            if (read_write_element) begin
                second <= ~second;
            end
            if (step) begin
                if (last_address) begin
                    element <= element + 3'd1;
                    address <= (element == ELEMENT_UP_R1 || element == ELEMENT_DN_R0) ? 8'd255 : 8'd0;
                end else begin
                    address <= descending ? address - 8'd1 : address + 8'd1;
                end
            end
        end
    end

    // one operation per cycle to all three macros

    reg write_one;
    reg read_expect;

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_ce <= 1'b0;
        end else begin
            bist_ce <= running;
        end
    end

    always @(posedge clk) begin
        bist_we <= op_write;
        bist_addr <= address;
        write_one <= op_data;
        read_expect <= op_expect;
    end

    assign bist_buffer_wdata = {128{write_one}};
    assign bist_index_wdata = {64{write_one}};

    // read data is at the inputs in the cycle after the read

    reg       data_valid;
    reg       data_expect;
    reg [7:0] data_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= bist_ce & ~bist_we;
        end
    end

    always @(posedge clk) begin
        data_expect <= read_expect;
        data_addr <= bist_addr;
    end

    // compare in two stages: 16-bit groups, then the whole word

    reg [7:0] bank0_groups;
    reg [7:0] bank1_groups;
    reg [3:0] index_groups;
    reg       compare_valid;
    reg [7:0] compare_addr;

    wire [127:0] bank0_diff = bist_buffer_rdata0 ^ {128{data_expect}};
    wire [127:0] bank1_diff = bist_buffer_rdata1 ^ {128{data_expect}};
    wire [63:0]  index_diff = bist_index_rdata ^ {64{data_expect}};

    genvar group;

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_buffer_group
            always @(posedge clk) begin
                bank0_groups[group] <= |bank0_diff[16 * group +: 16];
                bank1_groups[group] <= |bank1_diff[16 * group +: 16];
            end
        end

        for (group = 0; group < 4; group = group + 1) begin : g_index_group
            always @(posedge clk) begin
                index_groups[group] <= |index_diff[16 * group +: 16];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        compare_addr <= data_addr;
    end

    // first failing address of each top macro

    wire [2:0] mismatch;
    reg  [2:0] top_fail;
    reg  [23:0] top_fail_addr;

    assign mismatch[0] = compare_valid & (|bank0_groups);
    assign mismatch[1] = compare_valid & (|bank1_groups);
    assign mismatch[2] = compare_valid & (|index_groups);

    genvar macro;

    generate
        for (macro = 0; macro < 3; macro = macro + 1) begin : g_top_fail
            always @(posedge clk) begin
                if (!rst_n || start) begin
                    top_fail[macro] <= 1'b0;
                    top_fail_addr[8 * macro +: 8] <= 8'd0;
                end else if (mismatch[macro] && !top_fail[macro]) begin
                    top_fail[macro] <= 1'b1;
                    top_fail_addr[8 * macro +: 8] <= compare_addr;
                end
            end
        end
    endgenerate

    // done once every read has been compared and every lane has finished

    wire top_done = finished & ~bist_ce & ~data_valid & ~compare_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= bist_active & lane_bist_start & top_done & (&lane_bist_done);
        end
    end

    assign fail = {top_fail, lane_bist_fail};
    assign fail_addr = {top_fail_addr, lane_bist_fail_addr};

endmodule
