module lane_intake #(
    parameter SLOTS = 4
) (
    input  wire             clk,
    input  wire             reset_n,

    input  wire             disp_valid,
    output reg              disp_ready,
    input  wire [63:0]      disp_data,

    output reg  [SLOTS-1:0] start_valid,
    output reg  [3:0]       start_tag,
    output reg  [SLOTS-1:0] beat_valid,
    input  wire [SLOTS-1:0] beat_ready,
    output reg  [255:0]     beat_data,

    output wire             restore_push,
    output wire [SLOTS-1:0] restore_slots,
    output wire [15:0]      restore_blocks,
    output wire [3:0]       restore_table,
    input  wire             restore_full,
    output wire             save_push,
    output wire [2:0]       save_slot,
    output wire [3:0]       save_table,
    input  wire             save_full
);

    localparam [3:0] OP_RESTORE = 4'd1;
    localparam [3:0] OP_SAVE    = 4'd2;
    localparam [3:0] OP_START   = 4'd3;
    localparam [3:0] OP_BEAT    = 4'd4;

    localparam [SLOTS-1:0] SLOT_ZERO = {{(SLOTS-1){1'b0}}, 1'b1};

    // port capture
    reg        disp_valid_in;
    reg        disp_ready_in;
    reg [63:0] disp_data_in;

    always @(posedge clk) begin
        disp_valid_in <= disp_valid;
        disp_data_in <= disp_data;
    end

    always @(posedge clk) begin
        if (!reset_n)
            disp_ready_in <= 1'b0;
        else
            disp_ready_in <= disp_ready;
    end

    wire word_in = disp_valid_in & disp_ready_in;

    // word queue behind a head register, so the decode starts at a flop
    reg [63:0] queue_word [0:3];
    reg [1:0]  queue_read;
    reg [1:0]  queue_write;
    reg [2:0]  queue_count;
    reg [63:0] head_word;
    reg        head_valid;
    wire       word_pop;

    wire queue_empty = (queue_count == 3'd0);
    wire head_load = ~head_valid | word_pop;
    wire word_bypass = head_load & queue_empty & word_in;
    wire word_push = word_in & ~word_bypass;
    wire word_refill = head_load & ~queue_empty;

    always @(posedge clk) begin
        if (word_push)
            queue_word[queue_write] <= disp_data_in;
    end

    always @(posedge clk) begin
        if (word_refill)
            head_word <= queue_word[queue_read];
        else if (word_bypass)
            head_word <= disp_data_in;
    end

    // ready ignores the pop, to keep the decode off this path, and still runs at one word a cycle
    wire [2:0] queue_claim = queue_count + {2'b00, head_valid} + {2'b00, word_in} + {2'b00, disp_ready};

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            head_valid <= 1'b0;
            disp_ready <= 1'b0;
        end else begin
            if (word_push)
                queue_write <= queue_write + 2'd1;
            if (word_refill)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'b00, word_push} - {2'b00, word_refill};
            if (head_load)
                head_valid <= word_refill | word_bypass;
            disp_ready <= (queue_claim < 3'd5);
        end
    end

    // command decode
    wire [3:0]       head_op = head_word[63:60];
    wire [SLOTS-1:0] head_mask = head_word[55 +: SLOTS];
    wire [2:0]       head_slot = head_word[54:52];
    wire [3:0]       head_table = head_word[51:48];
    wire [3:0]       head_tag = head_word[47:44];
    wire [15:0]      head_skip = head_word[43:28];
    wire [SLOTS-1:0] head_slot_select = SLOT_ZERO << head_slot;
    wire             head_slot_known = |head_slot_select;

    reg             data_phase;
    reg [1:0]       data_count;
    reg [SLOTS-1:0] data_slot_select;

    // the command word of the next beat covers the cycle in which the slot takes the last one
    wire beat_free = ~|beat_valid;

    wire is_restore = ~data_phase & (head_op == OP_RESTORE);
    wire is_save = ~data_phase & (head_op == OP_SAVE);
    wire is_start = ~data_phase & (head_op == OP_START);
    wire is_beat = ~data_phase & (head_op == OP_BEAT);

    // restores with no slot of this lane and saves of a missing slot are dropped
    wire restore_wanted = is_restore & (|head_mask);
    wire save_wanted = is_save & head_slot_known;

    wire word_blocked = (data_phase & ~beat_free) | (restore_wanted & restore_full) | (save_wanted & save_full);

    assign word_pop = head_valid & ~word_blocked;

    wire data_take = data_phase & head_valid & beat_free;

    assign restore_push = word_pop & restore_wanted;
    assign restore_slots = head_mask;
    assign restore_blocks = ~head_skip;
    assign restore_table = head_table;
    assign save_push = word_pop & save_wanted;
    assign save_slot = head_slot;
    assign save_table = head_table;

    // start pulse
    always @(posedge clk) begin
        if (!reset_n)
            start_valid <= {SLOTS{1'b0}};
        else if (word_pop & is_start)
            start_valid <= head_slot_select;
        else
            start_valid <= {SLOTS{1'b0}};
    end

    always @(posedge clk) begin
        if (word_pop & is_start)
            start_tag <= head_tag;
    end

    // beat assembly
    always @(posedge clk) begin
        if (!reset_n) begin
            data_phase <= 1'b0;
            data_count <= 2'd0;
            data_slot_select <= {SLOTS{1'b0}};
        end else if (data_take) begin
            data_count <= data_count + 2'd1;
            if (data_count == 2'd3)
                data_phase <= 1'b0;
        end else if (word_pop & is_beat) begin
            data_phase <= 1'b1;
            data_count <= 2'd0;
            data_slot_select <= head_slot_select;
        end
    end

    // fixed slices: the sign-off mutant flow misreads a variable part select here
    always @(posedge clk) begin
        if (data_take) begin
            case (data_count)
                2'd0: beat_data[63:0] <= head_word;
                2'd1: beat_data[127:64] <= head_word;
                2'd2: beat_data[191:128] <= head_word;
                default: beat_data[255:192] <= head_word;
            endcase
        end
    end

    // the beat of a missing slot is assembled and then dropped
    always @(posedge clk) begin
        if (!reset_n)
            beat_valid <= {SLOTS{1'b0}};
        else if (data_take & (data_count == 2'd3))
            beat_valid <= data_slot_select;
        else
            beat_valid <= beat_valid & ~beat_ready;
    end

endmodule
