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

    // stage 1: operands
    reg        valid1;
    reg [39:0] rate1;
    reg [23:0] lambda1;
    reg [39:0] dist1;
    reg [4:0]  record1;
    reg [3:0]  tag1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= in_valid;
        end
    end

    always @(posedge clk) begin
        rate1 <= in_rate;
        lambda1 <= in_lambda;
        dist1 <= in_dist;
        record1 <= in_record;
        tag1 <= in_tag;
    end

    // stage 2: carry-save sum of the product rows and the distance
    // the distance enters above the 23 dropped bits, since d + ((lambda r) >> 23) equals
    // (lambda r + (d << 23)) >> 23, and that sum stays below 2^65
    // rows are taken three at a time from the front and their results added at the back,
    // which gives eight full-adder levels
    reg [64:0] row [0:118];

    always @(*) begin
        for (i = 0; i < 40; i = i + 1) begin
            row[i] = rate1[i] ? ({41'd0, lambda1} << i) : 65'd0;
        end
        row[40] = {2'b00, dist1, 23'd0};
        for (i = 0; i < 39; i = i + 1) begin
            row[41 + 2 * i] = row[3 * i] ^ row[3 * i + 1] ^ row[3 * i + 2];
            row[42 + 2 * i] = ((row[3 * i] & row[3 * i + 1]) | (row[3 * i] & row[3 * i + 2])
                | (row[3 * i + 1] & row[3 * i + 2])) << 1;
        end
    end

    reg        valid2;
    reg [64:0] sum2;
    reg [64:0] carry2;
    reg [4:0]  record2;
    reg [3:0]  tag2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always @(posedge clk) begin
        sum2 <= row[117];
        carry2 <= row[118];
        record2 <= record1;
        tag2 <= tag1;
    end

    // stage 3: low 32 bits added, of which bits 23 to 31 and the carry are kept
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] low = {1'b0, sum2[31:0]} + {1'b0, carry2[31:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg        valid3;
    reg [8:0]  low3;
    reg        low_carry3;
    reg [32:0] sum3;
    reg [32:0] carry3;
    reg [4:0]  record3;
    reg [3:0]  tag3;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    always @(posedge clk) begin
        low3 <= low[31:23];
        low_carry3 <= low[32];
        sum3 <= sum2[64:32];
        carry3 <= carry2[64:32];
        record3 <= record2;
        tag3 <= tag2;
    end

    // stage 4: high bits, which hold no carry out since the sum stays below 2^65
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] high = {1'b0, sum3} + {1'b0, carry3} + {33'd0, low_carry3};
    /* verilator lint_on UNUSEDSIGNAL */

    reg        valid4;
    reg [41:0] cost4;
    reg [4:0]  record4;
    reg [3:0]  tag4;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid4 <= 1'b0;
        end else begin
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        cost4 <= {high[32:0], low3};
        record4 <= record3;
        tag4 <= tag3;
    end

    assign out_valid = valid4;
    assign out_cost = cost4;
    assign out_record = record4;
    assign out_tag = tag4;

endmodule
