module store_pass (
    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   phase,
    input  wire [3:0]   request,
    input  wire [15:0]  request_table,
    input  wire [63:0]  request_mask,
    input  wire [31:0]  save_phase_busy,
    input  wire [15:0]  save_table_busy,
    output reg          read_valid,
    output reg  [1:0]   read_macro,
    output reg  [5:0]   read_address,
    output reg  [3:0]   buffer_load,
    output reg  [3:0]   lane_first,
    output reg  [15:0]  lane_select,
    output reg  [3:0]   restore_valid,
    output reg  [15:0]  restore_block,
    output reg  [3:0]   restore_last,
    output reg  [31:0]  pass_phase_busy,
    output reg  [15:0]  pass_table_busy,
    output reg  [3:0]   pass_waiting_macro
);

    // pass engine e is created by lane e and serves every lane that joins it
    reg  [3:0]  waiting;
    reg  [3:0]  active;
    reg  [15:0] table_q;
    reg  [11:0] phase_q;
    reg  [11:0] count_q;
    reg  [15:0] older_q;

    // a waiting engine holds the blocks asked for, an active one the blocks after the one that it reads
    reg  [63:0] blocks_q;
    reg  [15:0] block_q;

    reg  [3:0]  lane_busy;
    reg  [7:0]  lane_engine;
    reg  [3:0]  beat_q;
    reg  [15:0] beat_block_q;
    reg  [3:0]  beat_last_q;

    reg         found;
    reg  [3:0]  create;
    reg  [7:0]  target;
    reg  [3:0]  waiting_now;
    reg  [15:0] table_now;
    reg  [63:0] asked;
    reg  [63:0] blocks_now;
    reg  [15:0] first_block;
    reg  [15:0] next_block;
    reg  [15:0] older_now;
    reg         bus_free;
    reg  [3:0]  eligible;
    reg  [3:0]  start;
    reg  [3:0]  next_read;
    reg  [3:0]  finish;
    reg  [1:0]  lane_pass;
    reg  [3:0]  beat;
    reg  [3:0]  first;
    reg  [3:0]  lane_done;

    function [3:0] lowest;
        input [15:0] blocks;
        integer index;
        begin
            lowest = 4'd0;
            for (index = 15; index >= 0; index = index - 1) begin
                if (blocks[index])
                    lowest = index[3:0];
            end
        end
    endfunction

    // join a waiting pass of the same table, else the lowest lane asking for it now
    always @* begin : join_pass
        integer lane;
        integer engine;
        integer other;

        create = 4'd0;
        target = 8'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            found = 1'b0;
            for (engine = 3; engine >= 0; engine = engine - 1) begin
                if (waiting[engine] && table_q[4*engine +: 4] == request_table[4*lane +: 4]) begin
                    found = 1'b1;
                    target[2*lane +: 2] = engine[1:0];
                end
            end
            if (!found) begin
                for (other = 3; other >= 0; other = other - 1) begin
                    if (other < lane && request[other] && request_table[4*other +: 4] == request_table[4*lane +: 4]) begin
                        found = 1'b1;
                        target[2*lane +: 2] = other[1:0];
                    end
                end
            end
            if (!found)
                target[2*lane +: 2] = lane[1:0];
            create[lane] = request[lane] && !found;
        end
    end

    // waiting passes, new ones included, and the table of an idle engine follows its lane's request
    always @* begin : waiting_pass
        integer engine;

        waiting_now = waiting | create;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (request[engine])
                table_now[4*engine +: 4] = request_table[4*engine +: 4];
            else
                table_now[4*engine +: 4] = table_q[4*engine +: 4];
        end
    end

    // a request with no block is served as one for block 0, so that its lane still sees a last beat
    always @* begin : pass_blocks
        integer lane;
        integer engine;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            asked[16*lane +: 16] = request_mask[16*lane +: 16];
            if (request_mask[16*lane +: 16] == 16'd0)
                asked[16*lane] = 1'b1;
        end
        for (engine = 0; engine < 4; engine = engine + 1) begin
            blocks_now[16*engine +: 16] = waiting[engine] ? blocks_q[16*engine +: 16] : 16'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (request[lane] && target[2*lane +: 2] == engine[1:0])
                    blocks_now[16*engine +: 16] = blocks_now[16*engine +: 16] | asked[16*lane +: 16];
            end
            first_block[4*engine +: 4] = lowest(blocks_now[16*engine +: 16]);
            next_block[4*engine +: 4] = lowest(blocks_q[16*engine +: 16]);
        end
    end

    // age order, passes created together ranked by index
    always @* begin : age_order
        integer engine;
        integer other;

        for (engine = 0; engine < 4; engine = engine + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                if (create[engine] && create[other])
                    older_now[4*engine + other] = engine < other;
                else if (create[engine])
                    older_now[4*engine + other] = 1'b0;
                else if (create[other])
                    older_now[4*engine + other] = 1'b1;
                else
                    older_now[4*engine + other] = older_q[4*engine + other];
            end
        end
    end

    // start at the current phase when it is free on the macro and among passes
    always @* begin : start_pass
        integer engine;
        integer other;

        bus_free = 1'b1;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (active[engine] && phase_q[3*engine +: 3] == phase)
                bus_free = 1'b0;
        end
        for (engine = 0; engine < 4; engine = engine + 1) begin
            eligible[engine] = waiting_now[engine] && bus_free && !save_phase_busy[{table_now[4*engine+2 +: 2], phase}] && !save_table_busy[table_now[4*engine +: 4]];
        end
        for (engine = 0; engine < 4; engine = engine + 1) begin
            start[engine] = eligible[engine];
            for (other = 0; other < 4; other = other + 1) begin
                if (other != engine && eligible[other] && older_now[4*other + engine])
                    start[engine] = 1'b0;
            end
        end
    end

    // macro read, the lowest block at the start and the next block asked for every eight cycles after
    always @* begin : read_setup
        integer engine;

        read_valid = 1'b0;
        read_macro = 2'd0;
        read_address = 6'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            next_read[engine] = active[engine] && count_q[3*engine +: 3] == 3'd7 && blocks_q[16*engine +: 16] != 16'd0;
            finish[engine] = active[engine] && count_q[3*engine +: 3] == 3'd7 && blocks_q[16*engine +: 16] == 16'd0;
            if (start[engine]) begin
                read_valid = 1'b1;
                read_macro = table_now[4*engine+2 +: 2];
                read_address = {table_now[4*engine +: 2], first_block[4*engine +: 4]};
            end
            if (next_read[engine]) begin
                read_valid = 1'b1;
                read_macro = table_q[4*engine+2 +: 2];
                read_address = {table_q[4*engine +: 2], next_block[4*engine +: 4]};
            end
        end
    end

    // beat of each lane, first beat of a word from the read bus
    always @* begin : lane_beat
        integer lane;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_pass = lane_engine[2*lane +: 2];
            beat[lane] = lane_busy[lane] && active[lane_pass];
            first[lane] = count_q[3*lane_pass +: 3] == 3'd0;
            lane_done[lane] = lane_busy[lane] && finish[lane_pass];
        end
    end

    // state seen by the save control
    always @* begin : busy_state
        integer engine;

        pass_phase_busy = 32'd0;
        pass_table_busy = 16'd0;
        pass_waiting_macro = 4'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (active[engine])
                pass_phase_busy[{table_q[4*engine+2 +: 2], phase_q[3*engine +: 3]}] = 1'b1;
            if (active[engine] || waiting[engine])
                pass_table_busy[table_q[4*engine +: 4]] = 1'b1;
            if (waiting[engine])
                pass_waiting_macro[table_q[4*engine+2 +: 2]] = 1'b1;
        end
    end

    always @(posedge clk) begin : pass_state
        integer lane;
        integer engine;

        if (reset) begin
            waiting <= 4'd0;
            active <= 4'd0;
            lane_busy <= 4'd0;
            beat_q <= 4'd0;
            beat_last_q <= 4'd0;
            restore_valid <= 4'd0;
            restore_last <= 4'd0;
        end else begin
            for (engine = 0; engine < 4; engine = engine + 1) begin
                if (start[engine]) begin
                    waiting[engine] <= 1'b0;
                    active[engine] <= 1'b1;
                end else if (create[engine]) begin
                    waiting[engine] <= 1'b1;
                end else if (finish[engine]) begin
                    active[engine] <= 1'b0;
                end
            end
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (request[lane])
                    lane_busy[lane] <= 1'b1;
                else if (lane_done[lane])
                    lane_busy[lane] <= 1'b0;
            end
            beat_q <= beat;
            beat_last_q <= lane_done;
            restore_valid <= beat_q;
            restore_last <= beat_last_q;
        end
    end

    always @(posedge clk) begin : pass_track
        integer lane;
        integer engine;

        table_q <= table_now;
        older_q <= older_now;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (start[engine]) begin
                phase_q[3*engine +: 3] <= phase;
                count_q[3*engine +: 3] <= 3'd0;
            end else begin
                count_q[3*engine +: 3] <= count_q[3*engine +: 3] + 3'd1;
            end
            if (start[engine]) begin
                block_q[4*engine +: 4] <= first_block[4*engine +: 4];
                blocks_q[16*engine +: 16] <= blocks_now[16*engine +: 16] & (blocks_now[16*engine +: 16] - 16'd1);
            end else if (next_read[engine]) begin
                block_q[4*engine +: 4] <= next_block[4*engine +: 4];
                blocks_q[16*engine +: 16] <= blocks_q[16*engine +: 16] & (blocks_q[16*engine +: 16] - 16'd1);
            end else if (waiting_now[engine]) begin
                blocks_q[16*engine +: 16] <= blocks_now[16*engine +: 16];
            end
            buffer_load[engine] <= active[engine] && count_q[3*engine +: 3] == 3'd0;
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (request[lane])
                lane_engine[2*lane +: 2] <= target[2*lane +: 2];
            lane_first[lane] <= beat[lane] && first[lane];
            for (engine = 0; engine < 4; engine = engine + 1) begin
                lane_select[4*lane + engine] <= beat[lane] && !first[lane] && lane_engine[2*lane +: 2] == engine[1:0];
                if (lane_engine[2*lane +: 2] == engine[1:0])
                    beat_block_q[4*lane +: 4] <= block_q[4*engine +: 4];
            end
            restore_block[4*lane +: 4] <= beat_block_q[4*lane +: 4];
        end
    end

endmodule
