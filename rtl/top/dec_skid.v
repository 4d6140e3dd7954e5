module dec_skid (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,

    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [63:0] dec_data,

    output reg         root_taken,
    output wire        idle
);

    // port register, and a skid register that catches the record sent while the port stalls
    reg        port_valid;
    reg [63:0] port_data;
    reg        skid_valid;
    reg [63:0] skid_data;

    wire port_take = port_valid && dec_ready;
    wire port_load = !port_valid || port_take;
    wire in_take = in_valid && !skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            root_taken <= 1'b0;
        end else begin
            if (port_load) begin
                port_valid <= skid_valid || in_take;
                skid_valid <= 1'b0;
            end else if (in_take) begin
                skid_valid <= 1'b1;
            end
            root_taken <= port_take && (port_data[61:59] == 3'd0);
        end
    end

    always @(posedge clk) begin
        if (port_load) begin
            port_data <= skid_valid ? skid_data : in_data;
        end
        if (!port_load && in_take) begin
            skid_data <= in_data;
        end
    end

    assign in_ready = !skid_valid;
    assign dec_valid = port_valid;
    assign dec_data = port_data;
    assign idle = !port_valid && !skid_valid;

endmodule
