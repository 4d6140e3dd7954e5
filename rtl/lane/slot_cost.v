module slot_cost (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_hevc,
    input  wire        clear,
    input  wire        bin_valid,
    input  wire        bin_value,
    input  wire [14:0] probability,
    input  wire [6:0]  state,
    input  wire [9:0]  bypass_count,
    output reg  [39:0] rate,
    output wire        busy
);

`include "slot_cost_rom.vh"

    // stage W: cost of the bin
    // (32768 - p) >> 7 is 256 less p / 128 rounded up
    wire [8:0]  rounded_up = {1'b0, probability[14:7]} + {8'd0, |probability[6:0]};
    wire [8:0]  scaled = bin_value ? {1'b0, probability[14:7]} : 9'd256 - rounded_up;
    wire [7:0]  index = scaled[8] ? 8'd255 : scaled[7:0];
    wire [18:0] vvc_cost = VVC_COST[19*index +: 19];
    wire [18:0] hevc_cost = (bin_value == state[6]) ? HEVC_MPS_COST[19*state[5:0] +: 19] : HEVC_LPS_COST[19*state[5:0] +: 19];

    reg        a_valid;
    reg [18:0] a_cost;

    always @(posedge clk) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= bin_valid;
    end

    always @(posedge clk) begin
        a_cost <= bin_valid ? (cfg_hevc ? hevc_cost : vvc_cost) : 19'd0;
    end

    // stage A: saturating rate, a bin and a beat add less than 2^26, so the upper bits only count carries
    wire [26:0] low_sum = {1'b0, rate[25:0]} + {8'd0, a_cost} + {2'd0, bypass_count, 15'd0};
    wire [13:0] high_next = rate[39:26] + 14'd1;
    wire        saturate = low_sum[26] & (&rate[39:26]);

    always @(posedge clk) begin
        if (clear)
            rate <= 40'd0;
        else if (saturate)
            rate <= {40{1'b1}};
        else
            rate <= {low_sum[26] ? high_next : rate[39:26], low_sum[25:0]};
    end

    assign busy = a_valid;

endmodule
