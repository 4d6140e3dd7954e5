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
            back_root <= 1'b0;
        end else begin
            rec_valid <= rec_in_valid;
            back_credit <= back_in_credit;
            back_root <= back_in_root;
        end
    end

    always @(posedge clk) begin
        rst_out_n <= rst_n;
        if (rec_in_valid) begin
            rec_data <= rec_in_data;
        end
    end

endmodule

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
            root <= 1'b0;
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
            root <= take && (dec_data[61:59] == 3'd0);
        end
    end

endmodule
