`timescale 1ps / 1ps

module ctrl_tb;

    localparam integer CLK_HIGH_PS = 470;
    localparam integer CLK_LOW_PS = 471;
    localparam integer REG_HALF_PS = 4000;
    localparam integer TCK_HALF_PS = 10000;

    localparam [31:0] ID_VALUE = 32'h5746_4331;
    localparam [31:0] IDCODE_VALUE = 32'h157F_C001;

    localparam [15:0] ADDR_ID = 16'h0000;
    localparam [15:0] ADDR_CTRL = 16'h0004;
    localparam [15:0] ADDR_CODE = 16'h0008;
    localparam [15:0] ADDR_CFG_COUNT = 16'h000C;
    localparam [15:0] ADDR_STATUS = 16'h0010;
    localparam [15:0] ADDR_INDEX_FLUSH = 16'h0014;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_SCAN_MODE = 4'b0100;
    localparam [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam [3:0] IR_BYPASS = 4'b1111;

    // stuck bit of sim/fakeram_256x64_stuck.v
    localparam [7:0] STUCK_ADDR = 8'h6B;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg trst_n = 1'b0;

    reg         s_valid = 1'b0;
    reg         lane2_valid = 1'b0;
    reg         m_axis_tready = 1'b1;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    reg         scan_en = 1'b0;
    reg  [27:0] scan_in = 28'd0;

    wire         m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire         tdo;
    wire [27:0]  scan_out;

    wfc_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis0_tvalid (s_valid),
        .s_axis0_tdata  (16'd0),
        .s_axis0_tid    (2'd0),
        .s_axis1_tvalid (s_valid),
        .s_axis1_tdata  (16'd0),
        .s_axis1_tid    (2'd0),
        .s_axis2_tvalid (lane2_valid),
        .s_axis2_tdata  (16'd0),
        .s_axis2_tid    (2'd0),
        .s_axis3_tvalid (s_valid),
        .s_axis3_tdata  (16'd0),
        .s_axis3_tid    (2'd0),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    integer seed;
    integer errors = 0;
    reg     stuck;

    task check(input condition, input [8*64-1:0] message);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t ps: %0s", $time, message);
            end
        end
    endtask

    // clocks at random phase

    integer clk_phase;
    integer reg_phase;
    integer tck_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        stuck = $test$plusargs("stuck");
        $display("seed %0d", seed);
        clk_phase = {$random(seed)} % (CLK_HIGH_PS + CLK_LOW_PS);
        reg_phase = {$random(seed)} % (2 * REG_HALF_PS);
        tck_phase = {$random(seed)} % (2 * TCK_HALF_PS);
        $display("phases clk %0d ps, reg_clk %0d ps, tck %0d ps", clk_phase, reg_phase, tck_phase);
    end

    initial begin
        #1;
        #(clk_phase);
        forever begin
            clk = 1'b1;
            #(CLK_HIGH_PS);
            clk = 1'b0;
            #(CLK_LOW_PS);
        end
    end

    initial begin
        #1;
        #(reg_phase);
        forever begin
            #(REG_HALF_PS) reg_clk = ~reg_clk;
        end
    end

    initial begin
        #1;
        #(tck_phase);
        forever begin
            #(TCK_HALF_PS) tck = ~tck;
        end
    end

    // watchdog

    initial begin
        #(400_000_000);
        $display("ERROR watchdog expired");
        $display("CTRL FAIL");
        $finish;
    end

    // port monitors

    reg core_reset_seen = 1'b0;
    reg reg_reset_seen = 1'b0;

    always @(posedge reg_clk) begin
        if (core_reset_seen && !rst_n) begin
            check(reg_ack === 1'b0, "reg_ack high while the core is in reset");
        end
        if (reg_reset_seen && !reg_rst_n) begin
            check(reg_ack === 1'b0, "reg_ack high while the port is in reset");
        end
        core_reset_seen <= !rst_n;
        reg_reset_seen <= !reg_rst_n;
    end

    reg stream_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (stream_reset_seen) begin
            check(m_axis_tvalid === 1'b0, "m_axis_tvalid high while the core is in reset");
        end
        stream_reset_seen <= !rst_n;
    end

    always @(tdo) begin
        if (trst_n && tck !== 1'b0) begin
            check(1'b0, "tdo changed outside the falling edge of tck");
        end
    end

    // reference TAP controller, used to check that tdo is low outside the shift states

    localparam [3:0] S_RESET = 4'd0;
    localparam [3:0] S_IDLE = 4'd1;
    localparam [3:0] S_SELECT_DR = 4'd2;
    localparam [3:0] S_CAPTURE_DR = 4'd3;
    localparam [3:0] S_SHIFT_DR = 4'd4;
    localparam [3:0] S_EXIT1_DR = 4'd5;
    localparam [3:0] S_PAUSE_DR = 4'd6;
    localparam [3:0] S_EXIT2_DR = 4'd7;
    localparam [3:0] S_UPDATE_DR = 4'd8;
    localparam [3:0] S_SELECT_IR = 4'd9;
    localparam [3:0] S_CAPTURE_IR = 4'd10;
    localparam [3:0] S_SHIFT_IR = 4'd11;
    localparam [3:0] S_EXIT1_IR = 4'd12;
    localparam [3:0] S_PAUSE_IR = 4'd13;
    localparam [3:0] S_EXIT2_IR = 4'd14;
    localparam [3:0] S_UPDATE_IR = 4'd15;

    reg [3:0] tap_state = S_RESET;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_state <= S_RESET;
        end else begin
            if (tap_state != S_SHIFT_DR && tap_state != S_SHIFT_IR) begin
                check(tdo === 1'b0, "tdo not low outside the shift states");
            end
            case (tap_state)
                S_RESET:      tap_state <= tms ? S_RESET : S_IDLE;
                S_IDLE:       tap_state <= tms ? S_SELECT_DR : S_IDLE;
                S_SELECT_DR:  tap_state <= tms ? S_SELECT_IR : S_CAPTURE_DR;
                S_CAPTURE_DR: tap_state <= tms ? S_EXIT1_DR : S_SHIFT_DR;
                S_SHIFT_DR:   tap_state <= tms ? S_EXIT1_DR : S_SHIFT_DR;
                S_EXIT1_DR:   tap_state <= tms ? S_UPDATE_DR : S_PAUSE_DR;
                S_PAUSE_DR:   tap_state <= tms ? S_EXIT2_DR : S_PAUSE_DR;
                S_EXIT2_DR:   tap_state <= tms ? S_UPDATE_DR : S_SHIFT_DR;
                S_UPDATE_DR:  tap_state <= tms ? S_SELECT_DR : S_IDLE;
                S_SELECT_IR:  tap_state <= tms ? S_RESET : S_CAPTURE_IR;
                S_CAPTURE_IR: tap_state <= tms ? S_EXIT1_IR : S_SHIFT_IR;
                S_SHIFT_IR:   tap_state <= tms ? S_EXIT1_IR : S_SHIFT_IR;
                S_EXIT1_IR:   tap_state <= tms ? S_UPDATE_IR : S_PAUSE_IR;
                S_PAUSE_IR:   tap_state <= tms ? S_EXIT2_IR : S_PAUSE_IR;
                S_EXIT2_IR:   tap_state <= tms ? S_UPDATE_IR : S_SHIFT_IR;
                default:      tap_state <= tms ? S_SELECT_DR : S_IDLE;
            endcase
        end
    end

    // register port host

    task reg_access(input write, input [15:0] addr, input [31:0] wdata, output [31:0] rdata);
        integer wait_cycles;
        begin
            @(posedge reg_clk);
            while (reg_ack) begin
                @(posedge reg_clk);
            end
            reg_we <= write;
            reg_addr <= addr;
            reg_wdata <= wdata;
            reg_req <= 1'b1;
            wait_cycles = 0;
            @(posedge reg_clk);
            while (!reg_ack && wait_cycles < 200) begin
                wait_cycles = wait_cycles + 1;
                @(posedge reg_clk);
            end
            check(reg_ack === 1'b1, "no reg_ack");
            rdata = reg_rdata;
            reg_req <= 1'b0;
            reg_we <= 1'bx;
            reg_addr <= 16'hxxxx;
            reg_wdata <= 32'hxxxx_xxxx;
            wait_cycles = 0;
            @(posedge reg_clk);
            while (reg_ack && wait_cycles < 200) begin
                wait_cycles = wait_cycles + 1;
                @(posedge reg_clk);
            end
            check(reg_ack === 1'b0, "reg_ack stuck high");
        end
    endtask

    reg [31:0] read_data;

    task reg_write(input [15:0] addr, input [31:0] wdata);
        begin
            reg_access(1'b1, addr, wdata, read_data);
        end
    endtask

    task reg_expect(input [15:0] addr, input [31:0] expected);
        begin
            reg_access(1'b0, addr, 32'hxxxx_xxxx, read_data);
            if (read_data !== expected) begin
                errors = errors + 1;
                $display("ERROR %0t ps: read 0x%04h gave 0x%08h, expected 0x%08h", $time, addr, read_data, expected);
            end
        end
    endtask

    // wait for the acknowledge of a request raised by the caller
    task reg_wait_ack;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            @(posedge reg_clk);
            while (!reg_ack && wait_cycles < 200) begin
                wait_cycles = wait_cycles + 1;
                @(posedge reg_clk);
            end
            check(reg_ack === 1'b1, "no reg_ack for a held request");
        end
    endtask

    task reg_release;
        integer wait_cycles;
        begin
            reg_req <= 1'b0;
            reg_we <= 1'bx;
            reg_addr <= 16'hxxxx;
            reg_wdata <= 32'hxxxx_xxxx;
            wait_cycles = 0;
            @(posedge reg_clk);
            while (reg_ack && wait_cycles < 200) begin
                wait_cycles = wait_cycles + 1;
                @(posedge reg_clk);
            end
            check(reg_ack === 1'b0, "reg_ack stuck high after release");
        end
    endtask

    // TAP host: inputs change on the falling edge, tdo is sampled on the rising edge

    task tap_clock(input tms_value, input tdi_value, output tdo_value);
        begin
            @(negedge tck);
            tms <= tms_value;
            tdi <= tdi_value;
            @(posedge tck);
            tdo_value = tdo;
        end
    endtask

    reg unused_bit;

    task tap_idle(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1) begin
                tap_clock(1'b0, 1'b0, unused_bit);
            end
        end
    endtask

    task tap_reset_by_tms;
        integer i;
        begin
            for (i = 0; i < 5; i = i + 1) begin
                tap_clock(1'b1, 1'b0, unused_bit);
            end
            tap_clock(1'b0, 1'b0, unused_bit);
        end
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task tap_shift_ir(input [3:0] instruction, output [3:0] captured);
        integer i;
        begin
            tap_clock(1'b1, 1'b0, unused_bit);
            tap_clock(1'b1, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
            for (i = 0; i < 4; i = i + 1) begin
                tap_clock(i == 3, instruction[i], captured[i]);
            end
            tap_clock(1'b1, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
        end
    endtask

    task tap_shift_dr(input integer length, input [127:0] data, output [127:0] captured);
        integer i;
        begin
            captured = 128'd0;
            tap_clock(1'b1, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
            for (i = 0; i < length; i = i + 1) begin
                tap_clock(i == length - 1, data[i], captured[i]);
            end
            tap_clock(1'b1, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
        end
    endtask

    reg [3:0]   ir_captured;
    reg [127:0] dr_captured;

    task tap_instruction(input [3:0] instruction);
        begin
            tap_shift_ir(instruction, ir_captured);
            check(ir_captured === 4'b0001, "Capture-IR did not load 0001");
        end
    endtask

    task expect_idcode;
        begin
            tap_shift_dr(32, 128'd0, dr_captured);
            if (dr_captured[31:0] !== IDCODE_VALUE) begin
                errors = errors + 1;
                $display("ERROR %0t ps: IDCODE 0x%08h, expected 0x%08h", $time, dr_captured[31:0], IDCODE_VALUE);
            end
        end
    endtask

    // a 1-bit register passes tdi through after the captured 0
    task expect_bypass;
        reg [127:0] pattern;
        begin
            pattern = 128'h00000000_00000000_00000000_000000B5;
            tap_shift_dr(9, pattern, dr_captured);
            check(dr_captured[8:0] === {pattern[7:0], 1'b0}, "bypass register is not one bit long capturing 0");
        end
    endtask

    // register port cases

    reg [31:0] count_before;
    reg [31:0] code_before;
    integer    wait_cycles;
    integer    i;

    task register_map;
        begin
            reg_expect(ADDR_ID, ID_VALUE);
            reg_expect(ADDR_CTRL, 32'h0);
            reg_expect(ADDR_CODE, 32'h0000_0412);
            reg_expect(ADDR_CFG_COUNT, 32'h0);
            reg_expect(ADDR_STATUS, 32'h0000_000F);
            reg_expect(ADDR_INDEX_FLUSH, 32'h0);
            for (i = 0; i < 4; i = i + 1) begin
                reg_expect(16'h0020 + 4 * i, 32'h0);
            end
            for (i = 0; i < 16; i = i + 1) begin
                reg_expect(16'h0040 + 4 * i, 32'h0);
            end
            reg_expect(16'h0018, 32'h0);
            reg_expect(16'h0080, 32'h0);
            reg_expect(16'h8008, 32'h0);
            reg_expect(16'h000B, 32'h0000_0412);

            reg_write(ADDR_CODE, 32'h0000_0A14);
            reg_expect(ADDR_CODE, 32'h0000_0A14);
            reg_write(ADDR_CODE, 32'hFFFF_FF3F);
            reg_expect(ADDR_CODE, 32'h0000_0C20);
            reg_write(ADDR_CODE, 32'h0000_0D03);
            reg_expect(ADDR_CODE, 32'h0000_0C08);
            reg_write(ADDR_CODE, 32'h0000_0021);
            reg_expect(ADDR_CODE, 32'h0000_0020);
            reg_write(ADDR_CODE, 32'h0000_0020);
            reg_expect(ADDR_CFG_COUNT, 32'h5);

            reg_write(ADDR_CTRL, 32'hFFFF_FFF5);
            reg_expect(ADDR_CTRL, 32'h5);
            reg_write(ADDR_CTRL, 32'h0);
            reg_expect(ADDR_CTRL, 32'h0);

            reg_write(ADDR_ID, 32'h1234_5678);
            reg_write(ADDR_CFG_COUNT, 32'hFF);
            reg_write(16'h0088, 32'hFFFF_FFFF);
            reg_write(16'h8004, 32'hF);
            reg_expect(ADDR_ID, ID_VALUE);
            reg_expect(ADDR_CFG_COUNT, 32'h5);
            reg_expect(ADDR_CTRL, 32'h0);
            reg_write(ADDR_INDEX_FLUSH, 32'h1);
            reg_expect(ADDR_INDEX_FLUSH, 32'h0);
        end
    endtask

    // lane 2 gets tid 0 in every cycle, so after the sample that loads the
    // slot counter three of every four samples fail the slot check
    task counter_cases;
        begin
            reg_write(ADDR_CTRL, 32'h4);
            reg_expect(ADDR_CTRL, 32'h4);
            reg_expect(ADDR_STATUS, 32'h0000_000B);
            @(posedge clk);
            lane2_valid <= 1'b1;
            repeat (20) @(posedge clk);
            lane2_valid <= 1'b0;
            reg_expect(16'h0028, 32'd15);
            reg_expect(16'h0020, 32'd0);
            reg_expect(16'h0024, 32'd0);
            reg_expect(16'h002C, 32'd0);

            // the open block of channel 8 is discarded once the lane has
            // been idle for 1,024 cycles with the disable pending
            reg_write(ADDR_CTRL, 32'h0);
            repeat (1500) @(posedge clk);
            reg_expect(16'h0060, 32'd1);
            reg_expect(16'h005C, 32'd0);
            reg_expect(16'h0064, 32'd0);
            reg_expect(ADDR_STATUS, 32'h0000_000F);
        end
    endtask

    task core_reset_pulse(input integer cycles);
        begin
            #({$random(seed)} % 3000);
            rst_n = 1'b0;
            repeat (cycles) @(posedge clk);
            #({$random(seed)} % 900);
            rst_n = 1'b1;
        end
    endtask

    task core_reset_cases;
        begin
            // request in flight when the core reset starts
            reg_write(ADDR_CODE, 32'h0000_0812);
            @(posedge reg_clk);
            reg_we <= 1'b1;
            reg_addr <= ADDR_CODE;
            reg_wdata <= 32'h0000_0A14;
            reg_req <= 1'b1;
            repeat ({$random(seed)} % 7) @(posedge reg_clk);
            core_reset_pulse(20 + {$random(seed)} % 20);
            reg_wait_ack;
            reg_release;
            reg_expect(ADDR_CFG_COUNT, 32'h1);
            reg_expect(ADDR_CODE, 32'h0000_0A14);

            // request already acknowledged and still held when the reset starts
            @(posedge reg_clk);
            reg_we <= 1'b1;
            reg_addr <= ADDR_CODE;
            reg_wdata <= 32'h0000_0310;
            reg_req <= 1'b1;
            reg_wait_ack;
            core_reset_pulse(30);
            @(posedge reg_clk);
            reg_wait_ack;
            reg_release;
            reg_expect(ADDR_CFG_COUNT, 32'h1);
            reg_expect(ADDR_CODE, 32'h0000_0310);

            // write in the first reg_clk cycle after the reset ends
            rst_n = 1'b0;
            repeat (10) @(posedge clk);
            rst_n = 1'b1;
            @(posedge reg_clk);
            reg_we <= 1'b1;
            reg_addr <= ADDR_CODE;
            reg_wdata <= 32'h0000_0516;
            reg_req <= 1'b1;
            reg_wait_ack;
            reg_release;
            reg_expect(ADDR_CODE, 32'h0000_0516);
            reg_expect(ADDR_CFG_COUNT, 32'h1);
        end
    endtask

    task port_reset_cases;
        begin
            reg_expect(16'h0028, 32'd0);
            reg_expect(16'h0060, 32'd0);
            reg_write(ADDR_CTRL, 32'h0000_0006);
            reg_expect(ADDR_CFG_COUNT, 32'h1);
            count_before = read_data;
            reg_expect(ADDR_CODE, 32'h0000_0516);
            code_before = read_data;

            // write in flight when the port reset starts, then held through it
            @(posedge reg_clk);
            reg_we <= 1'b1;
            reg_addr <= ADDR_CODE;
            reg_wdata <= 32'h0000_0718;
            reg_req <= 1'b1;
            repeat ({$random(seed)} % 6) @(posedge reg_clk);
            #({$random(seed)} % 8000);
            reg_rst_n = 1'b0;
            repeat (2 + {$random(seed)} % 4) @(posedge reg_clk);
            #({$random(seed)} % 8000);
            reg_rst_n = 1'b1;
            wait_cycles = 0;
            repeat (40) begin
                @(posedge reg_clk);
                if (reg_ack) begin
                    wait_cycles = wait_cycles + 1;
                end
            end
            check(wait_cycles == 0, "request held through the port reset was acknowledged");
            reg_release;
            reg_access(1'b0, ADDR_CFG_COUNT, 32'd0, read_data);
            if (read_data == count_before) begin
                reg_expect(ADDR_CODE, code_before);
            end else begin
                check(read_data == count_before + 1, "interrupted write performed more than once");
                reg_expect(ADDR_CODE, 32'h0000_0718);
            end
            reg_expect(ADDR_CTRL, 32'h0000_0006);

            // write in the first reg_clk cycle after the port reset ends
            reg_access(1'b0, ADDR_CFG_COUNT, 32'd0, read_data);
            count_before = read_data;
            @(posedge reg_clk);
            reg_rst_n <= 1'b0;
            repeat (3) @(posedge reg_clk);
            reg_rst_n <= 1'b1;
            @(posedge reg_clk);
            reg_we <= 1'b1;
            reg_addr <= ADDR_CODE;
            reg_wdata <= 32'h0000_0B1A;
            reg_req <= 1'b1;
            reg_wait_ack;
            reg_release;
            reg_expect(ADDR_CODE, 32'h0000_0B1A);
            reg_access(1'b0, ADDR_CFG_COUNT, 32'd0, read_data);
            check(read_data == count_before + 1, "write after the port reset not performed once");
            reg_write(ADDR_CTRL, 32'h0);
        end
    endtask

    task tap_cases;
        begin
            // IDCODE after a TAP reset, and Capture-IR
            expect_idcode;
            tap_idle(2);
            tap_instruction(IR_IDCODE);
            expect_idcode;

            tap_instruction(IR_BYPASS);
            expect_bypass;
            tap_instruction(4'b0000);
            expect_bypass;
            tap_instruction(4'b0010);
            expect_bypass;
            tap_instruction(4'b1110);
            expect_bypass;

            // scan mode and its end by a TMS reset
            check(dut.test_mode === 1'b0, "test_mode high before SCAN_MODE");
            tap_instruction(IR_SCAN_MODE);
            #(1000);
            check(dut.test_mode === 1'b1, "SCAN_MODE did not raise test_mode");
            expect_bypass;
            check(dut.test_mode === 1'b1, "test_mode fell during a shift");
            tap_reset_by_tms;
            #(1000);
            check(dut.test_mode === 1'b0, "TMS reset left test_mode high");
            expect_idcode;

            // TAP reset in the middle of a shift in scan mode
            tap_instruction(IR_SCAN_MODE);
            #(1000);
            check(dut.test_mode === 1'b1, "SCAN_MODE did not raise test_mode");
            tap_clock(1'b1, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b0, unused_bit);
            tap_clock(1'b0, 1'b1, unused_bit);
            #(3000);
            trst_n = 1'b0;
            #(1000);
            check(tdo === 1'b0, "tdo not low in the TAP reset");
            check(dut.test_mode === 1'b0, "TAP reset left test_mode high");
            #(25000);
            trst_n = 1'b1;
            tap_idle(1);
            expect_idcode;
            reg_expect(ADDR_CODE, 32'h0000_0B1A);
        end
    endtask

    task expect_status(input expect_done, input expect_stuck);
        reg [99:0] expected;
        integer m;
        begin
            expected = 100'd0;
            if (expect_done) begin
                expected[0] = 1'b1;
                if (expect_stuck) begin
                    for (m = 0; m < 11; m = m + 1) begin
                        if (m != 8 && m != 9) begin
                            expected[1 + m] = 1'b1;
                            expected[12 + 8 * m +: 8] = STUCK_ADDR;
                        end
                    end
                end
            end
            if (dr_captured[99:0] !== expected) begin
                errors = errors + 1;
                $display("ERROR %0t ps: MBIST_STATUS 0x%025h, expected 0x%025h", $time, dr_captured[99:0], expected);
            end
        end
    endtask

    task mbist_run;
        integer polls;
        begin
            tap_instruction(IR_MBIST_CTRL);
            tap_shift_dr(1, 128'd1, dr_captured);
            check(dr_captured[0] === 1'b0, "run bit not 0 before the run");
            tap_instruction(IR_MBIST_STATUS);
            polls = 0;
            dr_captured = 128'd0;
            while (dr_captured[0] !== 1'b1 && polls < 40) begin
                tap_shift_dr(100, 128'd0, dr_captured);
                if (dr_captured[0] !== 1'b1) begin
                    check(dr_captured[99:0] === 100'd0, "MBIST_STATUS not 0 before done");
                end
                polls = polls + 1;
            end
            expect_status(1'b1, stuck);
            tap_instruction(IR_MBIST_CTRL);
            tap_shift_dr(1, 128'd0, dr_captured);
            check(dr_captured[0] === 1'b1, "Capture-DR of MBIST_CTRL did not load the run bit");
            tap_idle(4);
            tap_instruction(IR_MBIST_STATUS);
            tap_shift_dr(100, 128'd0, dr_captured);
            expect_status(1'b0, 1'b0);
        end
    endtask

    // main sequence

    initial begin
        #(5000 + {$random(seed)} % 20000);
        trst_n = 1'b1;
        #({$random(seed)} % 10000);
        reg_rst_n = 1'b1;
        #({$random(seed)} % 10000);
        rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        tms <= 1'b0;

        register_map;
        counter_cases;

        // the TAP keeps its instruction through the other two resets
        tap_instruction(IR_BYPASS);
        core_reset_cases;
        port_reset_cases;
        expect_bypass;
        tap_reset_by_tms;
        tap_cases;

        tap_idle(2);
        reg_expect(ADDR_CTRL, 32'h0);
        mbist_run;
        mbist_run;

        // the TAP reset clears the run bit
        tap_instruction(IR_MBIST_CTRL);
        tap_shift_dr(1, 128'd1, dr_captured);
        #(5000);
        trst_n = 1'b0;
        #(30000);
        trst_n = 1'b1;
        tap_idle(1);
        tap_instruction(IR_MBIST_CTRL);
        tap_shift_dr(1, 128'd0, dr_captured);
        check(dr_captured[0] === 1'b0, "TAP reset left the run bit set");

        if (errors == 0) begin
            $display("CTRL PASS");
        end else begin
            $display("CTRL FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
