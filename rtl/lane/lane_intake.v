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
    output wire [SLOTS-1:0] restore_mask,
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

    // word queue
    reg [63:0] queue_word [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;

    wire        head_valid = (queue_count != 3'd0);
    wire [63:0] head_word = queue_word[queue_head];
    wire        word_pop;

    always @(posedge clk) begin
        if (word_in)
            queue_word[queue_tail] <= disp_data_in;
    end

    wire [2:0] queue_count_next = queue_count + {2'b00, word_in} - {2'b00, word_pop};
    wire [2:0] queue_claim = queue_count_next + {2'b00, disp_ready};

    // ready covers the word in the capture register and one more on the port
    always @(posedge clk) begin
        if (!reset_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            disp_ready <= 1'b0;
        end else begin
            if (word_in)
                queue_tail <= queue_tail + 2'd1;
            if (word_pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count_next;
            disp_ready <= (queue_claim < 3'd4);
        end
    end

    // command decode
    wire [3:0]       head_op = head_word[63:60];
    wire [SLOTS-1:0] head_mask = head_word[55 +: SLOTS];
    wire [2:0]       head_slot = head_word[54:52];
    wire [3:0]       head_table = head_word[51:48];
    wire [3:0]       head_tag = head_word[47:44];
    wire [SLOTS-1:0] head_slot_select = SLOT_ZERO << head_slot;
    wire             head_slot_known = |head_slot_select;

    reg             data_phase;
    reg [1:0]       data_count;
    reg [SLOTS-1:0] data_slot_select;

    wire beat_taken = |(beat_valid & beat_ready);
    wire beat_free = ~|beat_valid | beat_taken;

    wire is_restore = ~data_phase & (head_op == OP_RESTORE);
    wire is_save = ~data_phase & (head_op == OP_SAVE);
    wire is_start = ~data_phase & (head_op == OP_START);
    wire is_beat = ~data_phase & (head_op == OP_BEAT);

    // restores with no slot of this lane and saves of a missing slot are dropped
    wire restore_wanted = is_restore & (|head_mask);
    wire save_wanted = is_save & head_slot_known;

    wire word_blocked = (data_phase & ~beat_free) | (restore_wanted & restore_full) | (save_wanted & save_full);

    assign word_pop = head_valid & ~word_blocked;

    assign restore_push = word_pop & restore_wanted;
    assign restore_mask = head_mask;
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
        end else if (word_pop) begin
            if (is_beat) begin
                data_phase <= 1'b1;
                data_count <= 2'd0;
                data_slot_select <= head_slot_select;
            end else if (data_phase) begin
                data_count <= data_count + 2'd1;
                if (data_count == 2'd3)
                    data_phase <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (word_pop & data_phase)
            beat_data[64 * data_count +: 64] <= head_word;
    end

    // the beat of a missing slot is assembled and then dropped
    always @(posedge clk) begin
        if (!reset_n)
            beat_valid <= {SLOTS{1'b0}};
        else if (word_pop & data_phase & (data_count == 2'd3))
            beat_valid <= data_slot_select;
        else if (beat_taken)
            beat_valid <= {SLOTS{1'b0}};
    end

endmodule
