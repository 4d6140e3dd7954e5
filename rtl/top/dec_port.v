// east end of the decision path: the port register at the pins, with a buffer behind it for every record that the
// credits allow in flight
module dec_port #(
    parameter DEPTH = 10
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rec_valid,
    input  wire [63:0] rec_data,
    output reg         credit,
    output reg         root,

    output reg         dec_valid,
    input  wire        dec_ready,
    output reg  [63:0] dec_data
);

    localparam ENTRIES = DEPTH - 1;
    localparam INDEX_BITS = $clog2(ENTRIES);
    localparam COUNT_BITS = $clog2(ENTRIES + 1);
    localparam [INDEX_BITS-1:0] LAST = ENTRIES - 1;

    reg [63:0]           entry [0:ENTRIES-1];
    reg [INDEX_BITS-1:0] read_index;
    reg [INDEX_BITS-1:0] write_index;
    reg [COUNT_BITS-1:0] count;

    wire take = dec_valid && dec_ready;
    wire load = !dec_valid || take;
    wire held = (count != {COUNT_BITS{1'b0}});
    wire pop = load && held;
    // a record that finds the buffer empty and the port register free goes straight to the port register
    wire push = rec_valid && !(load && !held);

    // An arriving record is written at write_index even when it goes straight on, which keeps dec_ready off the
    // entries' enables. That entry is free, since a full buffer means that every credit is spent.
    always @(posedge clk) begin
        if (rec_valid) begin
            entry[write_index] <= rec_data;
        end
        if (load) begin
            dec_data <= held ? entry[read_index] : rec_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            read_index <= {INDEX_BITS{1'b0}};
            write_index <= {INDEX_BITS{1'b0}};
            count <= {COUNT_BITS{1'b0}};
            credit <= 1'b0;
        end else begin
            if (load) begin
                dec_valid <= held || rec_valid;
            end
            if (pop) begin
                read_index <= (read_index == LAST) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
            end
            if (push) begin
                write_index <= (write_index == LAST) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
            end
            count <= count + {{(COUNT_BITS - 1){1'b0}}, push} - {{(COUNT_BITS - 1){1'b0}}, pop};
            credit <= take;
        end
    end

    // a depth-0 record taken at the edge at which the reset arrives is still reported
    always @(posedge clk) begin
        root <= take && (dec_data[61:59] == 3'd0);
    end

endmodule
