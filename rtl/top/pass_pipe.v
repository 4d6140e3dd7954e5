module pass_pipe #(
    parameter WIDTH = 544
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] pass_in,
    output wire [WIDTH-1:0] pass_out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= pass_in;
        stage2 <= stage1;
    end

    assign pass_out = stage2;

endmodule
