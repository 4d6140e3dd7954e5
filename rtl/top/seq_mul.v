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

    // stage 2: four 24x10 partial products
    reg        valid2;
    reg [33:0] part0;
    reg [33:0] part1;
    reg [33:0] part2;
    reg [33:0] part3;
    reg [39:0] dist2;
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
        part0 <= {10'd0, lambda1} * {24'd0, rate1[9:0]};
        part1 <= {10'd0, lambda1} * {24'd0, rate1[19:10]};
        part2 <= {10'd0, lambda1} * {24'd0, rate1[29:20]};
        part3 <= {10'd0, lambda1} * {24'd0, rate1[39:30]};
        dist2 <= dist1;
        record2 <= record1;
        tag2 <= tag1;
    end

    // stage 3: pairs
    reg        valid3;
    reg [43:0] low3;
    reg [43:0] high3;
    reg [39:0] dist3;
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
        low3 <= {10'd0, part0} + {part1, 10'd0};
        high3 <= {10'd0, part2} + {part3, 10'd0};
        dist3 <= dist2;
        record3 <= record2;
        tag3 <= tag2;
    end

    // stage 4: full product, scaled
    reg        valid4;
    reg [40:0] scaled4;
    reg [39:0] dist4;
    reg [4:0]  record4;
    reg [3:0]  tag4;

    // the 23 fraction bits are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] product = {20'd0, low3} + {high3, 20'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            valid4 <= 1'b0;
        end else begin
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        scaled4 <= product[63:23];
        dist4 <= dist3;
        record4 <= record3;
        tag4 <= tag3;
    end

    // stage 5: cost
    reg        valid5;
    reg [41:0] cost5;
    reg [4:0]  record5;
    reg [3:0]  tag5;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid5 <= 1'b0;
        end else begin
            valid5 <= valid4;
        end
    end

    always @(posedge clk) begin
        cost5 <= {2'b00, dist4} + {1'b0, scaled4};
        record5 <= record4;
        tag5 <= tag4;
    end

    assign out_valid = valid5;
    assign out_cost = cost5;
    assign out_record = record5;
    assign out_tag = tag5;

endmodule
