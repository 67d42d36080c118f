module wfc_lane_bist (
    input             clk,
    input             rst_n,
    input             bist_start,
    output reg        bist_done,
    output reg [1:0]  bist_fail,
    output reg [7:0]  bist_fail_addr0,
    output reg [7:0]  bist_fail_addr1,
    output reg        sram_select,
    output reg        sram_ce,
    output reg        sram_we,
    output reg [7:0]  sram_addr,
    output reg        sram_data,
    input      [63:0] sram_rdata0,
    input      [63:0] sram_rdata1
);

    // March C-: w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); r0
    reg       running;
    reg       finishing;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;

    wire       paired = (element != 3'd0) & (element != 3'd5);
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire       write_step = (element == 3'd0) | second;
    wire       write_value = (element == 3'd1) | (element == 3'd3);
    wire       read_value = (element == 3'd2) | (element == 3'd4);
    wire       element_done = (paired ? second : 1'b1) & (address == (descending ? 8'd0 : 8'd255));
    wire [2:0] element_next = element + 3'd1;
    reg        start_previous;
    wire       begin_run = sram_select & ~start_previous;

    // read checks, in the cycle after the macro read
    reg       expect_value;
    reg       check_valid;
    reg       check_value;
    reg [7:0] check_address;

    wire [63:0] expected = {64{check_value}};
    wire        mismatch0 = check_valid & (sram_rdata0 != expected);
    wire        mismatch1 = check_valid & (sram_rdata1 != expected);

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_select <= 1'b0;
            start_previous <= 1'b0;
            running <= 1'b0;
            finishing <= 1'b0;
            sram_ce <= 1'b0;
            check_valid <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 2'd0;
            bist_fail_addr0 <= 8'd0;
            bist_fail_addr1 <= 8'd0;
        end else begin
            sram_select <= bist_start;
            start_previous <= sram_select;
            check_valid <= sram_ce & ~sram_we;

            if (begin_run) begin
                running <= 1'b1;
                bist_fail <= 2'd0;
                bist_fail_addr0 <= 8'd0;
                bist_fail_addr1 <= 8'd0;
            end else if (!sram_select) begin
                running <= 1'b0;
                finishing <= 1'b0;
                bist_done <= 1'b0;
            end else if (running & element_done & (element == 3'd5)) begin
                running <= 1'b0;
                finishing <= 1'b1;
            end else if (finishing & ~sram_ce & ~check_valid) begin
                finishing <= 1'b0;
                bist_done <= 1'b1;
            end

            sram_ce <= running & sram_select;

            if (mismatch0 & ~bist_fail[0]) begin
                bist_fail[0] <= 1'b1;
                bist_fail_addr0 <= check_address;
            end
            if (mismatch1 & ~bist_fail[1]) begin
                bist_fail[1] <= 1'b1;
                bist_fail_addr1 <= check_address;
            end
        end

        if (begin_run) begin
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
        end else if (running) begin
            if (paired & ~second)
                second <= 1'b1;
            else begin
                second <= 1'b0;
                if (element_done) begin
                    element <= element_next;
                    address <= ((element_next == 3'd3) | (element_next == 3'd4)) ? 8'd255 : 8'd0;
                end else
                    address <= descending ? address - 8'd1 : address + 8'd1;
            end
        end

        sram_we <= write_step;
        sram_addr <= address;
        sram_data <= write_value;
        expect_value <= read_value;
        check_value <= expect_value;
        check_address <= sram_addr;
    end

endmodule
