module store_pass (
    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   phase,
    input  wire [3:0]   request,
    input  wire [15:0]  request_table,
    input  wire [31:0]  save_phase_busy,
    input  wire [15:0]  save_table_busy,
    output reg          read_valid,
    output reg  [1:0]   read_macro,
    output reg  [5:0]   read_address,
    output reg  [3:0]   buffer_load,
    output reg  [3:0]   lane_first,
    output reg  [15:0]  lane_select,
    output reg  [3:0]   restore_valid,
    output reg  [31:0]  pass_phase_busy,
    output reg  [15:0]  pass_table_busy,
    output reg  [3:0]   pass_waiting_macro
);

    // pass engine e is created by lane e and serves every lane that joins it
    reg  [3:0]  waiting;
    reg  [3:0]  active;
    reg  [15:0] table_q;
    reg  [11:0] phase_q;
    reg  [27:0] count_q;
    reg  [15:0] older_q;

    reg  [3:0]  lane_busy;
    reg  [7:0]  lane_engine;
    reg  [3:0]  beat_q;

    reg         found;
    reg  [3:0]  create;
    reg  [7:0]  target;
    reg  [3:0]  waiting_now;
    reg  [15:0] table_now;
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

    // macro read, word 0 at the start and one word every eight cycles after
    always @* begin : read_setup
        integer engine;

        read_valid = 1'b0;
        read_macro = 2'd0;
        read_address = 6'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            next_read[engine] = active[engine] && count_q[7*engine +: 3] == 3'd7 && count_q[7*engine+3 +: 4] != 4'd15;
            finish[engine] = active[engine] && count_q[7*engine +: 7] == 7'd127;
            if (start[engine]) begin
                read_valid = 1'b1;
                read_macro = table_now[4*engine+2 +: 2];
                read_address = {table_now[4*engine +: 2], 4'd0};
            end
            if (next_read[engine]) begin
                read_valid = 1'b1;
                read_macro = table_q[4*engine+2 +: 2];
                read_address = {table_q[4*engine +: 2], count_q[7*engine+3 +: 4] + 4'd1};
            end
        end
    end

    // beat of each lane, first beat of a word from the read bus
    always @* begin : lane_beat
        integer lane;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_pass = lane_engine[2*lane +: 2];
            beat[lane] = lane_busy[lane] && active[lane_pass];
            first[lane] = count_q[7*lane_pass +: 3] == 3'd0;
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
            restore_valid <= 4'd0;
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
            restore_valid <= beat_q;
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
                count_q[7*engine +: 7] <= 7'd0;
            end else begin
                count_q[7*engine +: 7] <= count_q[7*engine +: 7] + 7'd1;
            end
            buffer_load[engine] <= active[engine] && count_q[7*engine +: 3] == 3'd0;
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (request[lane])
                lane_engine[2*lane +: 2] <= target[2*lane +: 2];
            lane_first[lane] <= beat[lane] && first[lane];
            for (engine = 0; engine < 4; engine = engine + 1) begin
                lane_select[4*lane + engine] <= beat[lane] && !first[lane] && lane_engine[2*lane +: 2] == engine[1:0];
            end
        end
    end

endmodule
