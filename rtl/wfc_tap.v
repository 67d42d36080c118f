module wfc_tap (
    input         tck,
    input         trst_n,
    input         tms,
    input         tdi,
    output reg    tdo,
    output reg    test_mode,
    output reg    bist_run,
    input         bist_done,
    input  [10:0] bist_fail,
    input  [87:0] bist_fail_addr
);

    localparam [31:0] IDCODE_VALUE = {4'h1, 16'h57FC, 11'd0, 1'b1};

    localparam [3:0] IR_CAPTURE      = 4'b0001;
    localparam [3:0] IR_IDCODE       = 4'b0001;
    localparam [3:0] IR_SCAN_MODE    = 4'b0100;
    localparam [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // instruction register

    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IR_IDCODE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
            test_mode <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
            test_mode <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
            test_mode <= ir_shift == IR_SCAN_MODE;
        end
    end

    wire select_idcode = instruction == IR_IDCODE;
    wire select_ctrl = instruction == IR_MBIST_CTRL;
    wire select_status = instruction == IR_MBIST_STATUS;

    // data registers share one shift register, with tdi entering at the
    // last bit of the selected register

    wire done_tck;
    reg  [99:0] dr;
    reg  [99:0] dr_shifted;

    // no reset here, because done is read only in Capture-DR and trst_n
    // acts asynchronously everywhere else in the TAP
    wfc_sync u_done_sync (
        .clk   (tck),
        .rst_n (1'b1),
        .d     (bist_done),
        .q     (done_tck)
    );

    always @(*) begin
        dr_shifted = {tdi, dr[99:1]};
        if (select_idcode) begin
            dr_shifted[31] = tdi;
        end else if (!select_status) begin
            dr_shifted[0] = tdi;
        end
    end

    // the status is stable while done is high, and captures 0 before that
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr <= {68'd0, IDCODE_VALUE};
            end else if (select_status) begin
                dr <= done_tck ? {bist_fail_addr, bist_fail, 1'b1} : 100'd0;
            end else if (select_ctrl) begin
                dr <= {99'd0, bist_run};
            end else begin
                dr <= 100'd0;
            end
        end else if (state == SHIFT_DR) begin
            dr <= dr_shifted;
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_run <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            bist_run <= 1'b0;
        end else if (state == UPDATE_DR && select_ctrl) begin
            bist_run <= dr[0];
        end
    end

    // tdo is low outside the shift states because the pin never floats
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
