module store_save (
    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   phase,
    input  wire [3:0]   request,
    input  wire [15:0]  request_table,
    input  wire [3:0]   beat_valid,
    input  wire [3:0]   restore_request,
    input  wire [15:0]  restore_table,
    input  wire [31:0]  pass_phase_busy,
    input  wire [15:0]  pass_table_busy,
    input  wire [3:0]   pass_waiting_macro,
    output reg  [3:0]   grant,
    output reg  [3:0]   hold_load,
    output reg          write_valid,
    output reg  [1:0]   write_macro,
    output reg  [5:0]   write_address,
    output reg  [3:0]   write_lane,
    output reg  [31:0]  save_phase_busy,
    output reg  [15:0]  save_table_busy
);

    reg  [3:0]  pending;
    reg  [15:0] pending_table;
    reg  [3:0]  active;
    reg  [15:0] table_q;
    reg  [11:0] phase_q;
    reg  [11:0] beat_count;
    reg  [15:0] word_count;
    reg  [3:0]  word_ready;
    reg  [3:0]  phase_match;

    reg  [3:0]  incoming;
    reg  [3:0]  incoming_q;
    reg  [31:0] pass_phase_q;
    reg  [15:0] pass_table_q;
    reg  [3:0]  pass_waiting_q;
    reg  [7:0]  phase_mask;
    reg  [3:0]  wanted;
    reg  [15:0] table_now;
    reg  [1:0]  macro;
    reg  [31:0] free;
    reg  [11:0] pick;
    reg  [3:0]  eligible;
    reg  [3:0]  accept;
    reg  [3:0]  complete;
    reg  [3:0]  write_now;
    reg  [3:0]  last_write;

    // restore requests hold back saves on their macros
    always @* begin : macro_state
        integer lane;
        integer other;

        incoming = 4'd0;
        for (other = 0; other < 4; other = other + 1) begin
            if (restore_request[other])
                incoming[restore_table[4*other+2 +: 2]] = 1'b1;
        end
        phase_mask = 8'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (active[lane])
                phase_mask[phase_q[3*lane +: 3]] = 1'b1;
        end
    end

    // grant one lane a cycle, with a phase free on its macro and among saves
    always @* begin : grant_select
        integer lane;
        integer other;
        integer slot;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            wanted[lane] = request[lane] || pending[lane];
            if (request[lane])
                table_now[4*lane +: 4] = request_table[4*lane +: 4];
            else
                table_now[4*lane +: 4] = pending_table[4*lane +: 4];
            macro = table_now[4*lane+2 +: 2];
            free[8*lane +: 8] = ~(phase_mask | pass_phase_q[8*macro +: 8]);
            pick[3*lane +: 3] = 3'd0;
            for (slot = 7; slot >= 0; slot = slot - 1) begin
                if (free[8*lane + slot])
                    pick[3*lane +: 3] = slot[2:0];
            end
            eligible[lane] = wanted[lane] && !active[lane] && !pass_table_q[table_now[4*lane +: 4]] && !pass_waiting_q[macro] && !incoming[macro] && !incoming_q[macro] && free[8*lane +: 8] != 8'd0;
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            accept[lane] = eligible[lane];
            for (other = 0; other < 4; other = other + 1) begin
                if (other < lane && eligible[other])
                    accept[lane] = 1'b0;
            end
        end
    end

    // a word is written at the lane's phase, in the cycle its last beat is in or up to seven later
    always @* begin : write_setup
        integer lane;

        write_valid = 1'b0;
        write_macro = 2'd0;
        write_address = 6'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            complete[lane] = active[lane] && beat_valid[lane] && beat_count[3*lane +: 3] == 3'd7;
            write_now[lane] = active[lane] && phase_match[lane] && (word_ready[lane] || complete[lane]);
            last_write[lane] = write_now[lane] && word_count[4*lane +: 4] == 4'd15;
            if (write_now[lane]) begin
                write_valid = 1'b1;
                write_macro = table_q[4*lane+2 +: 2];
                write_address = {table_q[4*lane +: 2], word_count[4*lane +: 4]};
            end
        end
        hold_load = complete;
        write_lane = write_now;
    end

    // state seen by the pass control
    always @* begin : busy_state
        integer lane;

        save_phase_busy = 32'd0;
        save_table_busy = 16'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (active[lane]) begin
                save_phase_busy[{table_q[4*lane+2 +: 2], phase_q[3*lane +: 3]}] = 1'b1;
                save_table_busy[table_q[4*lane +: 4]] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin : save_state
        integer lane;

        if (reset) begin
            pending <= 4'd0;
            active <= 4'd0;
            grant <= 4'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (accept[lane]) begin
                    pending[lane] <= 1'b0;
                    active[lane] <= 1'b1;
                end else begin
                    if (request[lane])
                        pending[lane] <= 1'b1;
                    if (last_write[lane])
                        active[lane] <= 1'b0;
                end
            end
            grant <= accept;
        end
    end

    // the pass state is seen a cycle late, and the restore requests of two cycles cover the difference
    always @(posedge clk) begin
        incoming_q <= incoming;
        pass_phase_q <= pass_phase_busy;
        pass_table_q <= pass_table_busy;
        pass_waiting_q <= pass_waiting_macro;
    end

    // counters rest at zero while a lane is idle, so a grant need not clear them
    always @(posedge clk) begin : save_track
        integer lane;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (request[lane])
                pending_table[4*lane +: 4] <= request_table[4*lane +: 4];
            if (accept[lane]) begin
                table_q[4*lane +: 4] <= table_now[4*lane +: 4];
                phase_q[3*lane +: 3] <= pick[3*lane +: 3];
            end
            if (!active[lane]) begin
                beat_count[3*lane +: 3] <= 3'd0;
                word_count[4*lane +: 4] <= 4'd0;
                word_ready[lane] <= 1'b0;
            end else begin
                if (beat_valid[lane])
                    beat_count[3*lane +: 3] <= beat_count[3*lane +: 3] + 3'd1;
                if (write_now[lane])
                    word_count[4*lane +: 4] <= word_count[4*lane +: 4] + 4'd1;
                word_ready[lane] <= (word_ready[lane] || complete[lane]) && !write_now[lane];
            end

            // wrong for one cycle after a grant, when the lane has no word to write
            phase_match[lane] <= phase_q[3*lane +: 3] == phase + 3'd1;
        end
    end

endmodule
