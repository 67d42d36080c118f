`timescale 1ns / 1ps

module wfc_scan_tb;

    localparam WIDTH = `SCAN_WIDTH;
    localparam CYCLES_MAX = 8192;
    localparam WINDOW = 128;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b0;
    reg [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
    wire [WIDTH-1:0] scan_out;

`ifdef WFC_LANE

    wfc_lane dut (
        .clk (clk),
        .rst_n (rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tdata (16'h0000),
        .s_axis_tid (2'b00),
        .cfg_enable (1'b0),
        .cfg_umax (6'd18),
        .cfg_kinit (4'd4),
        .cfg_count (8'd0),
        .blk_pending (),
        .blk_ready (1'b0),
        .blk_valid (),
        .blk_data (),
        .blk_last (),
        .blk_start_valid (),
        .blk_start_channel (),
        .blk_start_page (),
        .stat_drop_valid (),
        .stat_drop_channel (),
        .stat_slot_error (),
        .stat_idle (),
        .bist_start (1'b0),
        .bist_done (),
        .bist_fail (),
        .bist_fail_addr0 (),
        .bist_fail_addr1 (),
        .scan_en (scan_en),
        .test_mode (1'b1),
        .scan_in (scan_in),
        .scan_out (scan_out)
    );

    task scan_mode;
        begin
        end
    endtask

`else

    reg tck = 1'b0;
    reg trst_n = 1'b0;
    reg tms = 1'b1;
    reg tdi = 1'b0;

    wfc_top dut (
        .clk (clk),
        .rst_n (rst_n),
        .s_axis0_tvalid (1'b0),
        .s_axis0_tdata (16'h0000),
        .s_axis0_tid (2'b00),
        .s_axis1_tvalid (1'b0),
        .s_axis1_tdata (16'h0000),
        .s_axis1_tid (2'b00),
        .s_axis2_tvalid (1'b0),
        .s_axis2_tdata (16'h0000),
        .s_axis2_tid (2'b00),
        .s_axis3_tvalid (1'b0),
        .s_axis3_tdata (16'h0000),
        .s_axis3_tid (2'b00),
        .m_axis_tvalid (),
        .m_axis_tready (1'b1),
        .m_axis_tdata (),
        .m_axis_tlast (),
        .reg_clk (1'b0),
        .reg_rst_n (rst_n),
        .reg_req (1'b0),
        .reg_we (1'b0),
        .reg_addr (16'h0000),
        .reg_wdata (32'h00000000),
        .reg_rdata (),
        .reg_ack (),
        .tck (tck),
        .tms (tms),
        .tdi (tdi),
        .tdo (),
        .trst_n (trst_n),
        .scan_en (scan_en),
        .scan_in (scan_in),
        .scan_out (scan_out)
    );

    always #10 tck = ~tck;

    task tap_cycle;
        input tms_value;
        input tdi_value;
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
        end
    endtask

    // SCAN_MODE (0100) through Shift-IR, bit 0 first, then back to Run-Test/Idle
    task scan_mode;
        begin
            trst_n = 1'b1;
            repeat (6) tap_cycle(1'b1, 1'b0);
            tap_cycle(1'b0, 1'b0);
            tap_cycle(1'b1, 1'b0);
            tap_cycle(1'b1, 1'b0);
            tap_cycle(1'b0, 1'b0);
            tap_cycle(1'b0, 1'b0);
            tap_cycle(1'b0, 1'b0);
            tap_cycle(1'b0, 1'b0);
            tap_cycle(1'b0, 1'b1);
            tap_cycle(1'b1, 1'b0);
            tap_cycle(1'b1, 1'b0);
            tap_cycle(1'b0, 1'b0);
            #1;
        end
    endtask

`endif

    // scan clock at 100 MHz
    always #5 clk = ~clk;

    // one word a chain: {scan_in bit, scan_out bit, length}
    reg [31:0] chains [0:WIDTH-1];
    reg [8*256-1:0] chain_file;
    integer chain_count;
    reg [CYCLES_MAX-1:0] sent [0:WIDTH-1];
    reg [CYCLES_MAX-1:0] seen [0:WIDTH-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer length;
    integer longest;
    integer same;
    integer inverted;
    integer failures;
    integer seed;

    initial begin
        if (!$value$plusargs("chain_count=%d", chain_count) || !$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FAIL no +chain_count or +chains");
            $finish;
        end
        $readmemh(chain_file, chains, 0, chain_count - 1);
        longest = 0;
        for (chain = 0; chain < chain_count; chain = chain + 1)
            if (chains[chain][15:0] > longest)
                longest = chains[chain][15:0];
        cycles = longest + WINDOW;
        if (chain_count == 0 || cycles > CYCLES_MAX) begin
            $display("SCAN FAIL chain table of %0d chains, longest %0d", chain_count, longest);
            $finish;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        scan_mode;
        @(negedge clk);
        scan_en = 1'b1;

        // a random bit into every chain at each falling edge, scan_out taken just before each rising edge
        seed = 1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < chain_count; chain = chain + 1) begin
                sent[chain][cycle] = $random(seed);
                scan_in[chains[chain][31:24]] = sent[chain][cycle];
            end
            @(posedge clk);
            @(negedge clk);
            #4;
            for (chain = 0; chain < chain_count; chain = chain + 1)
                seen[chain][cycle] = scan_out[chains[chain][23:16]];
        end

        // the bit sent at cycle c reaches the last flop at rising edge c + length - 1, inverted or not
        failures = 0;
        for (chain = 0; chain < chain_count; chain = chain + 1) begin
            length = chains[chain][15:0];
            same = 0;
            inverted = 0;
            for (cycle = length - 1; cycle < length - 1 + WINDOW; cycle = cycle + 1) begin
                if (seen[chain][cycle] !== sent[chain][cycle - length + 1])
                    same = same + 1;
                if (seen[chain][cycle] !== ~sent[chain][cycle - length + 1])
                    inverted = inverted + 1;
            end
            if (same != 0 && inverted != 0) begin
                failures = failures + 1;
                $display("chain scan_in[%0d] to scan_out[%0d], length %0d: %0d of %0d bits differ",
                         chains[chain][31:24], chains[chain][23:16], length, (same < inverted) ? same : inverted, WINDOW);
            end else begin
                $display("chain scan_in[%0d] to scan_out[%0d], length %0d: %0d bits arrived%0s",
                         chains[chain][31:24], chains[chain][23:16], length, WINDOW, (same != 0) ? " inverted" : "");
            end
        end
        if (failures == 0)
            $display("SCAN PASS %0d chains", chain_count);
        else
            $display("SCAN FAIL %0d of %0d chains", failures, chain_count);
        $finish;
    end

endmodule
