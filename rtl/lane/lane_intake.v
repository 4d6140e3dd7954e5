module lane_intake #(
    parameter SLOTS = 4
) (
    input  wire             clk,
    input  wire             reset_n,

    input  wire             disp_valid,
    input  wire [255:0]     disp_data,
    output wire             disp_out_valid,
    output wire [255:0]     disp_out_data,
    input  wire [11:0]      disp_credit_in,
    output wire [15:0]      disp_credit,
    input  wire [1:0]       cfg_lane,

    output wire [SLOTS-1:0] start_valid,
    output wire [3:0]       start_tag,
    output wire [SLOTS-1:0] beat_valid,
    output wire [255:0]     beat_data,
    input  wire [SLOTS-1:0] beat_freed,

    output wire             restore_push,
    output wire [SLOTS-1:0] restore_slots,
    output wire [15:0]      restore_blocks,
    output wire [3:0]       restore_table,
    output wire             save_push,
    output wire [2:0]       save_slot,
    output wire [3:0]       save_table
);

    localparam [1:0] KIND_BEAT    = 2'd0;
    localparam [1:0] KIND_START   = 2'd1;
    localparam [1:0] KIND_RESTORE = 2'd2;
    localparam [1:0] KIND_SAVE    = 2'd3;

    localparam [SLOTS-1:0] SLOT_ZERO = {{(SLOTS-1){1'b0}}, 1'b1};

    // port capture
    reg         message_valid;
    reg [255:0] message;
    reg [11:0]  credit_east;
    reg [1:0]   lane_number;

    always @(posedge clk) begin
        message <= disp_data;
        lane_number <= cfg_lane;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            message_valid <= 1'b0;
            credit_east <= 12'd0;
        end else begin
            message_valid <= disp_valid;
            credit_east <= disp_credit_in;
        end
    end

    // every message passes on to the east unchanged
    assign disp_out_valid = message_valid;
    assign disp_out_data = message;

    // slot credits, one pulse for each freed buffer entry
    reg [SLOTS-1:0] slot_credit;

    always @(posedge clk) begin
        if (!reset_n)
            slot_credit <= {SLOTS{1'b0}};
        else
            slot_credit <= beat_freed;
    end

    assign disp_credit = {credit_east, slot_credit};

    // decode
    wire [1:0]       kind = message[255:254];
    wire             here = message_valid & (message[253:252] == lane_number);
    wire [SLOTS-1:0] slot_select = SLOT_ZERO << message[251:250];

    // the top sends a beat only against a credit, so the buffer always has room
    assign beat_valid = (here & (kind == KIND_BEAT)) ? slot_select : {SLOTS{1'b0}};
    assign beat_data = {6'd0, message[249:0]};

    assign start_valid = (here & (kind == KIND_START)) ? slot_select : {SLOTS{1'b0}};
    assign start_tag = message[3:0];

    assign restore_slots = message[16 +: SLOTS];
    assign restore_blocks = message[15:0];
    assign restore_table = message[23:20];
    assign restore_push = here & (kind == KIND_RESTORE) & (|restore_slots);

    assign save_push = here & (kind == KIND_SAVE);
    assign save_slot = {1'b0, message[251:250]};
    assign save_table = message[3:0];

endmodule
