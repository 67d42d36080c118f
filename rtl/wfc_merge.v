module wfc_merge (
    input          clk,
    input          rst_n,

    // block buses of the four lanes
    input  [3:0]   lane_blk_pending,
    output [3:0]   lane_blk_ready,
    input  [3:0]   lane_blk_valid,
    input  [255:0] lane_blk_data,
    input  [3:0]   lane_blk_last,

    // header time lookup
    output [3:0]   time_channel,
    output         time_page,
    input  [63:0]  time_value,

    // index entries
    output         entry_valid,
    output [3:0]   entry_channel,
    output [5:0]   entry_beats,
    output [51:0]  entry_offset,
    output [63:0]  entry_time,
    input  [1:0]   entry_room,

    // index records
    input          record_ready,
    input  [7:0]   record_entries,
    input  [51:0]  record_offset,
    input  [63:0]  record_time,
    output         record_grant,
    input          record_word_valid,
    input  [63:0]  record_word,
    input          record_word_last,

    // output buffer writes, two slots
    output [1:0]   write_valid,
    output [17:0]  write_addr,
    output [255:0] write_data,
    input  [1:0]   write_accept,
    output [9:0]   commit_pointer,
    input  [9:0]   read_pointer
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] GRANTED = 2'd1;
    localparam [1:0] ACTIVE = 2'd2;
    localparam [2:0] RECORD_SOURCE = 3'd4;
    localparam [7:0] BLOCK_BEATS_MAX = 8'd33;
    localparam [9:0] BUFFER_BEATS = 10'd512;

    // bus input registers
    reg  [3:0]   pending_q;
    reg  [3:0]   bus_valid_q;
    reg  [255:0] bus_data_q;
    reg  [3:0]   bus_last_q;
    reg          record_valid_q;
    reg  [63:0]  record_word_q;
    reg          record_last_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_q <= 4'd0;
            bus_valid_q <= 4'd0;
            record_valid_q <= 1'b0;
        end else begin
            pending_q <= lane_blk_pending;
            bus_valid_q <= lane_blk_valid;
            record_valid_q <= record_word_valid;
        end
    end

    always @(posedge clk) begin
        bus_data_q <= lane_blk_data;
        bus_last_q <= lane_blk_last;
        record_word_q <= record_word;
        record_last_q <= record_word_last;
    end

    // slot signals
    wire [1:0]   slot_idle;
    wire [1:0]   slot_granted;
    wire [1:0]   slot_active;
    wire [1:0]   slot_request;
    wire [5:0]   slot_source;
    wire [15:0]  slot_beats;
    wire [15:0]  slot_refund;
    wire [19:0]  slot_start;
    wire [115:0] slot_fields;
    wire [127:0] slot_time;
    wire [1:0]   reserve_win;
    wire [1:0]   grant_take;
    wire [2:0]   grant_source;
    wire [7:0]   grant_promise;

    // a slot reads its header time in the cycle after its descriptor arrived, from
    // the registered copy, so that the 32-entry time table is the only logic before
    // block_time. when both slots wait, slot 0 reads first.
    wire [1:0]   slot_lookup;
    wire [9:0]   slot_time_key;
    wire [1:0]   time_taken;

    assign time_taken[0] = slot_lookup[0];
    assign time_taken[1] = slot_lookup[1] & ~slot_lookup[0];

    wire         time_slot = time_taken[1];
    wire [4:0]   time_key = time_slot ? slot_time_key[9:5] : slot_time_key[4:0];

    assign time_channel = time_key[4:1];
    assign time_page = time_key[0];

    // reservation, one per cycle, slot 0 first
    assign reserve_win[0] = slot_request[0];
    assign reserve_win[1] = slot_request[1] & ~slot_request[0];

    wire         reserve_any = |slot_request;
    wire [2:0]   reserve_source = reserve_win[1] ? slot_source[5:3] : slot_source[2:0];
    wire [57:0]  reserve_fields = reserve_win[1] ? slot_fields[115:58] : slot_fields[57:0];
    wire [7:0]   reserve_refund = reserve_win[1] ? slot_refund[15:8] : slot_refund[7:0];
    wire [7:0]   reserve_beats = reserve_win[1] ? slot_beats[15:8] : slot_beats[7:0];
    wire [63:0]  reserve_time = reserve_win[1] ? slot_time[127:64] : slot_time[63:0];
    wire         reserve_record = reserve_source == RECORD_SOURCE;

    // descriptor fields less the page
    wire [127:0] block_header = {4'd1, reserve_source[1:0], reserve_fields[57:56], reserve_fields[15:0],
                                 reserve_fields[55:16], reserve_time};
    wire [127:0] record_header = {4'd2, record_entries, record_offset, record_time};
    wire [127:0] reserve_header = reserve_record ? record_header : block_header;

    // the stream offset adds in its low 10 bits, the buffer address, and carries into
    // the upper bits a cycle later. those are then exact when the index entry shows them.
    reg  [9:0]   offset_low;
    reg          offset_carry;
    reg  [20:0]  offset_mid;
    reg  [20:0]  offset_high;
    reg          mid_full;

    wire [10:0]  offset_sum = {1'b0, offset_low} + {3'd0, reserve_beats};

    always @(posedge clk) begin
        if (!rst_n) begin
            offset_low <= 10'd0;
            offset_carry <= 1'b0;
            offset_mid <= 21'd0;
            offset_high <= 21'd0;
            mid_full <= 1'b0;
        end else begin
            if (reserve_any)
                offset_low <= offset_sum[9:0];
            offset_carry <= reserve_any & offset_sum[10];
            mid_full <= offset_mid == 21'h1FFFFF;
            if (offset_carry)
                offset_mid <= offset_mid + 21'd1;
            if (offset_carry & mid_full)
                offset_high <= offset_high + 21'd1;
        end
    end

    // index entry
    reg          entry_valid_q;
    reg  [3:0]   entry_channel_q;
    reg  [5:0]   entry_beats_q;
    reg  [9:0]   entry_offset_low;
    reg  [63:0]  entry_time_q;

    always @(posedge clk) begin
        if (!rst_n)
            entry_valid_q <= 1'b0;
        else
            entry_valid_q <= reserve_any & ~reserve_record;
    end

    always @(posedge clk) begin
        if (reserve_any) begin
            entry_channel_q <= {reserve_source[1:0], reserve_fields[57:56]};
            entry_beats_q <= reserve_beats[5:0];
            entry_offset_low <= offset_low;
            entry_time_q <= reserve_time;
        end
    end

    assign entry_valid = entry_valid_q;
    assign entry_channel = entry_channel_q;
    assign entry_beats = entry_beats_q;
    assign entry_offset = {offset_high, offset_mid, entry_offset_low};
    assign entry_time = entry_time_q;

    reg  [9:0]   room;
    reg  [9:0]   read_pointer_q;

    // grants
    reg  [1:0]   last_lane;
    reg  [3:0]   ready_q;
    reg          record_grant_q;
    reg  [1:0]   grant_lane;
    reg          grant_found;
    integer      step;

    wire [3:0]   lane_busy;
    wire         record_in_slot = (~slot_idle[0] & slot_source[2:0] == RECORD_SOURCE)
                                | (~slot_idle[1] & slot_source[5:3] == RECORD_SOURCE);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_state
            assign lane_busy[lane] = (~slot_idle[0] & slot_source[2:0] == lane)
                                   | (~slot_idle[1] & slot_source[5:3] == lane);
        end
    endgenerate

    wire [3:0]   candidates = pending_q & ~lane_busy;

    always @(*) begin
        grant_lane = last_lane;
        grant_found = 1'b0;
        for (step = 4; step >= 1; step = step - 1) begin
            if (candidates[last_lane + step[1:0]]) begin
                grant_lane = last_lane + step[1:0];
                grant_found = 1'b1;
            end
        end
    end

    // the index queue must hold every granted block, and the entry on its way
    wire [1:0]   unreserved_blocks = {1'b0, slot_granted[0] & slot_source[2:0] != RECORD_SOURCE}
                                   + {1'b0, slot_granted[1] & slot_source[5:3] != RECORD_SOURCE}
                                   + {1'b0, entry_valid_q};
    wire         any_slot_idle = |slot_idle;
    wire         record_waiting = record_ready & ~record_in_slot;

    // a record waits a cycle before its grant so that the registered length is its own
    reg          record_seen;
    reg  [7:0]   record_beats;

    always @(posedge clk) begin
        if (!rst_n)
            record_seen <= 1'b0;
        else
            record_seen <= record_waiting;
    end

    always @(posedge clk) begin
        record_beats <= 8'd1 + ((record_entries + 8'd1) >> 1);
    end

    wire         grant_record = record_waiting & record_seen & any_slot_idle & room >= {2'd0, record_beats};

    // a waiting record goes first to free its half of the index
    wire         grant_block = ~record_waiting & any_slot_idle & grant_found
                             & room >= {2'd0, BLOCK_BEATS_MAX} & entry_room > unreserved_blocks;
    wire         grant_any = grant_record | grant_block;

    assign grant_take[0] = grant_any & slot_idle[0];
    assign grant_take[1] = grant_any & ~slot_idle[0] & slot_idle[1];
    assign grant_source = grant_record ? RECORD_SOURCE : {1'b0, grant_lane};
    assign grant_promise = grant_record ? record_beats : BLOCK_BEATS_MAX;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_lane <= 2'd3;
            ready_q <= 4'd0;
            record_grant_q <= 1'b0;
        end else begin
            if (grant_block)
                last_lane <= grant_lane;
            ready_q <= grant_block ? (4'd1 << grant_lane) : 4'd0;
            record_grant_q <= grant_record;
        end
    end

    // room is the free beats less the greatest length for every grant not yet
    // reserved. the reservation returns what the block does not use, a cycle late.
    reg  [7:0]   room_return;

    wire         read_advance = read_pointer != read_pointer_q;
    wire [9:0]   room_kept = room + {9'd0, read_advance} + {2'd0, room_return};
    wire [9:0]   room_after_block = room_kept - {2'd0, BLOCK_BEATS_MAX};
    wire [9:0]   room_after_record = room_kept - {2'd0, record_beats};

    always @(posedge clk) begin
        if (!rst_n) begin
            room <= BUFFER_BEATS;
            room_return <= 8'd0;
            read_pointer_q <= 10'd0;
        end else begin
            room <= grant_record ? room_after_record : grant_block ? room_after_block : room_kept;
            room_return <= reserve_any ? reserve_refund : 8'd0;
            read_pointer_q <= read_pointer;
        end
    end

    assign lane_blk_ready = ready_q;
    assign record_grant = record_grant_q;

    // two slots, grant to last beat
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot
            reg  [1:0]   state;
            reg  [2:0]   source;
            reg  [7:0]   promise;
            reg  [7:0]   beats;
            reg  [7:0]   refund;
            reg  [9:0]   start;
            reg  [8:0]   next_addr;
            reg          descriptor_valid;
            reg  [63:5]  descriptor;
            reg          time_valid;
            reg  [63:0]  block_time;
            reg  [64:0]  queue [0:3];
            reg  [1:0]   queue_write;
            reg  [1:0]   queue_read;
            reg  [2:0]   queue_count;
            reg          hold_valid;
            reg  [63:0]  hold_word;
            reg          beat_valid;
            reg          beat_final;
            reg  [8:0]   beat_addr;
            reg  [127:0] beat_data;

            wire         from_record = source == RECORD_SOURCE;
            wire         push_valid = from_record ? record_valid_q : bus_valid_q[source[1:0]];
            wire         push_last = from_record ? record_last_q : bus_last_q[source[1:0]];
            wire [63:0]  push_word = from_record ? record_word_q : bus_data_q[64*source[1:0] +: 64];
            wire         take_descriptor = state == GRANTED & ~from_record & ~descriptor_valid & push_valid;
            wire         push = state != IDLE & push_valid & ~take_descriptor;
            wire [7:0]   payload_beats = {2'd0, push_word[47:42]} + {7'd0, push_word[41]};

            wire [64:0]  head = queue[queue_read];
            wire         head_last = head[64];
            wire         queue_empty = queue_count == 3'd0;
            wire         beat_free = ~beat_valid | write_accept[s];
            wire         word_to_beat = hold_valid | head_last;
            wire         take_word = state == ACTIVE & ~queue_empty & (~word_to_beat | beat_free);
            wire         pop = take_word;
            wire         beat_load = take_word & word_to_beat;
            wire [127:0] packed_beat = hold_valid ? {hold_word, head[63:0]} : {head[63:0], 64'd0};
            wire         frame_done = beat_valid & beat_final & write_accept[s];

            // descriptor, length and time
            always @(posedge clk) begin
                if (take_descriptor) begin
                    descriptor <= push_word[63:5];
                    beats <= 8'd1 + payload_beats;
                    refund <= promise - 8'd1 - payload_beats;
                end else if (grant_take[s]) begin
                    beats <= grant_promise;
                    refund <= 8'd0;
                end

                if (time_taken[s])
                    block_time <= time_value;
            end

            // payload skid queue. it fills from the descriptor to the reservation, three
            // words at most when slot 1 loses the time lookup to slot 0 or the reservation
            // to a record in slot 0, and then drains a word every cycle, because a beat held
            // by a bank conflict is written before the next two words are packed.
            always @(posedge clk) begin
                if (push)
                    queue[queue_write] <= {push_last, push_word};
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    queue_write <= 2'd0;
                    queue_read <= 2'd0;
                    queue_count <= 3'd0;
                end else begin
                    if (push)
                        queue_write <= queue_write + 2'd1;
                    if (pop)
                        queue_read <= queue_read + 2'd1;
                    queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
                end
            end

            // slot state
            always @(posedge clk) begin
                if (!rst_n) begin
                    descriptor_valid <= 1'b0;
                    time_valid <= 1'b0;
                    state <= IDLE;
                    hold_valid <= 1'b0;
                    beat_valid <= 1'b0;
                end else begin
                    if (take_descriptor)
                        descriptor_valid <= 1'b1;
                    else if (reserve_win[s])
                        descriptor_valid <= 1'b0;

                    if (time_taken[s])
                        time_valid <= 1'b1;
                    else if (reserve_win[s])
                        time_valid <= 1'b0;

                    if (grant_take[s])
                        state <= GRANTED;
                    else if (reserve_win[s])
                        state <= ACTIVE;
                    else if (frame_done)
                        state <= IDLE;

                    if (take_word)
                        hold_valid <= ~hold_valid & ~head_last;

                    if (reserve_win[s] | beat_load)
                        beat_valid <= 1'b1;
                    else if (write_accept[s])
                        beat_valid <= 1'b0;
                end
            end

            // header, then packed payload
            always @(posedge clk) begin
                if (grant_take[s]) begin
                    source <= grant_source;
                    promise <= grant_promise;
                end

                if (reserve_win[s]) begin
                    start <= offset_low;
                    next_addr <= offset_low[8:0] + 9'd1;
                    beat_addr <= offset_low[8:0];
                    beat_data <= reserve_header;
                    beat_final <= 1'b0;
                end else if (beat_load) begin
                    next_addr <= next_addr + 9'd1;
                    beat_addr <= next_addr;
                    beat_data <= packed_beat;
                    beat_final <= head_last;
                end

                if (take_word & ~hold_valid)
                    hold_word <= head[63:0];
            end

            assign slot_idle[s] = state == IDLE;
            assign slot_granted[s] = state == GRANTED;
            assign slot_active[s] = state == ACTIVE;
            assign slot_lookup[s] = state == GRANTED & descriptor_valid & ~time_valid;
            assign slot_time_key[5*s +: 5] = {source[1:0], descriptor[63:61]};
            assign slot_request[s] = state == GRANTED & (from_record | (descriptor_valid & time_valid));
            assign slot_source[3*s +: 3] = source;
            assign slot_beats[8*s +: 8] = beats;
            assign slot_refund[8*s +: 8] = refund;
            assign slot_start[10*s +: 10] = start;
            assign slot_fields[58*s +: 58] = {descriptor[63:62], descriptor[60:5]};
            assign slot_time[64*s +: 64] = block_time;

            assign write_valid[s] = beat_valid;
            assign write_addr[9*s +: 9] = beat_addr;
            assign write_data[128*s +: 128] = beat_data;
        end
    endgenerate

    // the read side stops at the oldest frame still being written
    reg          older_one;
    reg  [9:0]   commit_q;

    wire         slot0_oldest = slot_active[0] & ~(slot_active[1] & older_one);
    wire [9:0]   commit_next = slot0_oldest ? slot_start[9:0]
                             : slot_active[1] ? slot_start[19:10]
                             : offset_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            older_one <= 1'b0;
            commit_q <= 10'd0;
        end else begin
            if (reserve_win[0] & slot_active[1])
                older_one <= 1'b1;
            else if (reserve_win[1] & slot_active[0])
                older_one <= 1'b0;
            commit_q <= commit_next;
        end
    end

    assign commit_pointer = commit_q;

endmodule
