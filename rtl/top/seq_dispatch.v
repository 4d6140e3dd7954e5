module seq_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         send_valid,
    input  wire [1:0]   send_kind,
    input  wire [1:0]   send_lane,
    input  wire [1:0]   send_slot,
    input  wire [23:0]  send_args,
    input  wire [249:0] beat_data,
    output wire [15:0]  slot_credit,
    output wire         idle,

    output reg          disp_valid,
    output reg  [255:0] disp_data,
    input  wire [15:0]  disp_credit
);

    localparam [1:0] KIND_BEAT = 2'd0;

    integer i;

    // bus register
    always @(posedge clk) begin
        if (!rst_n)
            disp_valid <= 1'b0;
        else
            disp_valid <= send_valid;
    end

    always @(posedge clk) begin
        if (send_valid) begin
            disp_data[255:250] <= {send_kind, send_lane, send_slot};
            disp_data[249:0] <= (send_kind == KIND_BEAT) ? beat_data : {226'd0, send_args};
        end
    end

    // credits, three a slot after reset, with lane 0's returns captured once
    reg [15:0] credit_back;
    reg [1:0]  credit [0:15];
    reg [1:0]  credit_next [0:15];
    reg [15:0] credit_ok;

    wire [3:0]  beat_slot = {send_lane, send_slot};
    wire        beat_sent = send_valid && (send_kind == KIND_BEAT);

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            credit_next[i] = credit[i] + {1'b0, credit_back[i]} - {1'b0, beat_sent && beat_slot == i[3:0]};
        end
    end

    // a slot's nonzero count is registered beside the count, since the pool's pick starts from it
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_back <= 16'd0;
            credit_ok <= 16'hffff;
            for (i = 0; i < 16; i = i + 1) begin
                credit[i] <= 2'd3;
            end
        end else begin
            credit_back <= disp_credit;
            for (i = 0; i < 16; i = i + 1) begin
                credit[i] <= credit_next[i];
                credit_ok[i] <= (credit_next[i] != 2'd0);
            end
        end
    end

    assign slot_credit = credit_ok;

    assign idle = !disp_valid;

endmodule
