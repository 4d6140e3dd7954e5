// one stage of the decision path in the channel: a record and the core reset east, a credit and the CTU's end west
module dec_stage (
    input  wire        clk,
    input  wire        rst_n,
    output reg         rst_out_n,

    input  wire        rec_in_valid,
    input  wire [63:0] rec_in_data,
    output reg         rec_valid,
    output reg  [63:0] rec_data,

    input  wire        back_in_credit,
    input  wire        back_in_root,
    output reg         back_credit,
    output reg         back_root
);

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            back_credit <= 1'b0;
        end else begin
            rec_valid <= rec_in_valid;
            back_credit <= back_in_credit;
        end
    end

    // The end of a CTU whose record the port has taken still reaches the register block through a core reset, which
    // lasts longer than the flag's trip back, so ctu_done is set for it.
    always @(posedge clk) begin
        back_root <= back_in_root;
    end

    always @(posedge clk) begin
        rst_out_n <= rst_n;
        if (rec_in_valid) begin
            rec_data <= rec_in_data;
        end
    end

endmodule
