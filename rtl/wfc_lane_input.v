module wfc_lane_input #(
    parameter TAPS = 6
) (
    input                    clk,
    input                    rst_n,
    input                    s_axis_tvalid,
    // verilator lint_off UNUSEDSIGNAL
    input      [15:0]        s_axis_tdata,
    // verilator lint_on UNUSEDSIGNAL
    input      [1:0]         s_axis_tid,
    input                    lane_run,
    input                    lane_finish,
    input                    lane_abort,
    output reg               out_valid,
    output reg               out_first,
    output reg               out_last,
    output reg               out_abort,
    output reg [1:0]         out_channel,
    output reg [7:0]         out_index,
    output reg [13:0]        out_sample,
    output reg [14:0]        out_delta,
    output reg [TAPS*15-1:0] out_history,
    output reg               slot_error,
    output                   any_open
);

    // port registers
    reg        port_valid;
    reg [13:0] port_sample;
    reg [1:0]  port_tid;

    always @(posedge clk) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= s_axis_tvalid;
        port_sample <= s_axis_tdata[13:0];
        port_tid <= s_axis_tid;
    end

    // slot counter
    reg [1:0] slot;
    reg       slot_loaded;

    wire lane_active = lane_run | lane_finish | lane_abort;
    wire slot_load = port_valid & lane_run & ~slot_loaded;

    // The slot also names the channel whose ring state is at the head, and
    // the later units follow it even in cycles without a sample.
    always @(posedge clk) begin
        if (!rst_n || !lane_active)
            slot_loaded <= 1'b0;
        else if (slot_load)
            slot_loaded <= 1'b1;

        if (!rst_n)
            slot <= 2'd0;
        else if (slot_load)
            slot <= port_tid + 2'd1;
        else
            slot <= slot + 2'd1;
    end

    // channel state ring, head first
    reg [7:0]         index_head;
    reg [7:0]         index_ring1;
    reg [7:0]         index_ring2;
    reg [7:0]         index_ring3;
    reg [13:0]        previous_head;
    reg [13:0]        previous_ring1;
    reg [13:0]        previous_ring2;
    reg [13:0]        previous_ring3;
    reg [TAPS*15-1:0] history_head;
    reg [TAPS*15-1:0] history_ring1;
    reg [TAPS*15-1:0] history_ring2;
    reg [TAPS*15-1:0] history_ring3;

    wire        head_open = index_head != 8'd0;
    wire        slot_match = slot_loaded & (port_tid == slot);
    wire        take = port_valid & (slot_load | slot_match) & ~lane_abort
                     & (lane_run | (lane_finish & head_open));
    wire        drop = lane_abort & head_open;
    wire [14:0] delta = {1'b0, port_sample} - {1'b0, previous_head};

    wire [7:0]         index_next = drop ? 8'd0 : (take ? index_head + 8'd1 : index_head);
    wire [13:0]        previous_next = take ? port_sample : previous_head;
    wire [TAPS*15-1:0] history_shift = head_open ? {history_head[(TAPS-1)*15-1:0], delta} : {(TAPS*15){1'b0}};
    wire [TAPS*15-1:0] history_next = take ? history_shift : history_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            index_head <= 8'd0;
            index_ring1 <= 8'd0;
            index_ring2 <= 8'd0;
            index_ring3 <= 8'd0;
        end else begin
            index_head <= index_ring1;
            index_ring1 <= index_ring2;
            index_ring2 <= index_ring3;
            index_ring3 <= index_next;
        end
        previous_head <= previous_ring1;
        previous_ring1 <= previous_ring2;
        previous_ring2 <= previous_ring3;
        previous_ring3 <= previous_next;
        history_head <= history_ring1;
        history_ring1 <= history_ring2;
        history_ring2 <= history_ring3;
        history_ring3 <= history_next;
    end

    assign any_open = |{index_head, index_ring1, index_ring2, index_ring3};

    // sample to the predictor
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_abort <= 1'b0;
            slot_error <= 1'b0;
        end else begin
            out_valid <= take;
            out_first <= take & ~head_open;
            out_last <= take & (&index_head);
            out_abort <= drop;
            slot_error <= port_valid & slot_loaded & (port_tid != slot) & lane_active;
        end
        out_channel <= slot_load ? port_tid : slot;
        out_index <= index_head;
        out_sample <= port_sample;
        out_delta <= head_open ? delta : 15'd0;
        out_history <= head_open ? history_head : {(TAPS*15){1'b0}};
    end

endmodule
