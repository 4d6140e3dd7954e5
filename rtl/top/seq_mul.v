module seq_mul (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [39:0] in_rate,
    input  wire [23:0] in_lambda,
    input  wire [39:0] in_dist,
    input  wire [4:0]  in_record,
    input  wire [3:0]  in_tag,

    output wire        out_valid,
    output wire [41:0] out_cost,
    output wire [4:0]  out_record,
    output wire [3:0]  out_tag
);

    integer i;

    // valid through the six stages
    reg [5:0] valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 6'd0;
        end else begin
            valid <= {valid[4:0], in_valid};
        end
    end

    // record and tag alongside
    reg [8:0] ident [0:5];

    always @(posedge clk) begin
        ident[0] <= {in_record, in_tag};
        for (i = 1; i < 6; i = i + 1) begin
            ident[i] <= ident[i - 1];
        end
    end

    // stage 1: operands
    reg [39:0] rate1;
    reg [23:0] lambda1;
    reg [39:0] dist1;

    always @(posedge clk) begin
        rate1 <= in_rate;
        lambda1 <= in_lambda;
        dist1 <= in_dist;
    end

    // stage 2: thirty 8 x 4 partial products
    // 8 x 8 products missed the clock at placement on their carry chains
    reg [11:0] part2 [0:29];
    reg [39:0] dist2;

    always @(posedge clk) begin
        for (i = 0; i < 30; i = i + 1) begin
            part2[i] <= {4'd0, lambda1[8 * (i % 3) +: 8]} * {8'd0, rate1[4 * (i / 3) +: 4]};
        end
        dist2 <= dist1;
    end

    // stage 3: carry-save sum of the products and the distance
    // the distance enters above the 23 dropped bits, since d + ((lambda r) >> 23) equals
    // (lambda r + (d << 23)) >> 23, and that sum stays below 2^65
    // rows are taken three at a time from the front and their results added at the back
    reg [64:0] row [0:88];

    always @(*) begin
        for (i = 0; i < 30; i = i + 1) begin
            row[i] = {53'd0, part2[i]} << (8 * (i % 3) + 4 * (i / 3));
        end
        row[30] = {2'b00, dist2, 23'd0};
        for (i = 0; i < 29; i = i + 1) begin
            row[31 + 2 * i] = row[3 * i] ^ row[3 * i + 1] ^ row[3 * i + 2];
            row[32 + 2 * i] = ((row[3 * i] & row[3 * i + 1]) | (row[3 * i] & row[3 * i + 2])
                | (row[3 * i + 1] & row[3 * i + 2])) << 1;
        end
    end

    reg [64:0] sum3;
    reg [64:0] carry3;

    always @(posedge clk) begin
        sum3 <= row[87];
        carry3 <= row[88];
    end

    // final add in three chunks, each carry registered
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] low = {1'b0, sum3[23:0]} + {1'b0, carry3[23:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg        bit4;
    reg        carry_in4;
    reg [40:0] sum4;
    reg [40:0] carry4;

    always @(posedge clk) begin
        bit4 <= low[23];
        carry_in4 <= low[24];
        sum4 <= sum3[64:24];
        carry4 <= carry3[64:24];
    end

    // the low bit of each add carries the chunk below in
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] middle = {1'b0, sum4[23:0], 1'b1} + {1'b0, carry4[23:0], carry_in4};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [24:0] bits5;
    reg        carry_in5;
    reg [16:0] sum5;
    reg [16:0] carry5;

    always @(posedge clk) begin
        bits5 <= {middle[24:1], bit4};
        carry_in5 <= middle[25];
        sum5 <= sum4[40:24];
        carry5 <= carry4[40:24];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] high = {sum5, 1'b1} + {carry5, carry_in5};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [41:0] cost6;

    always @(posedge clk) begin
        cost6 <= {high[17:1], bits5};
    end

    assign out_valid = valid[5];
    assign out_cost = cost6;
    assign out_record = ident[5][8:4];
    assign out_tag = ident[5][3:0];

endmodule
