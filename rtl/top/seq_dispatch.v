module seq_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         push_one,
    input  wire         push_two,
    input  wire [19:0]  cmd_first,
    input  wire [19:0]  cmd_second,
    input  wire         beat_load,
    input  wire [255:0] beat_data,
    output wire         room_one,
    output wire         room_two,
    output wire         data_free,
    output wire         idle,

    output wire         disp_valid,
    input  wire         disp_ready,
    output wire [63:0]  disp_data
);

    localparam OP_BEAT = 4'd4;

    reg [19:0]  fifo [0:3];
    reg [1:0]   write_ptr;
    reg [1:0]   read_ptr;
    reg [2:0]   count;
    reg [255:0] data_buf;
    reg         data_valid;
    reg [2:0]   phase;
    reg         out_valid;
    reg [63:0]  out_data;
    reg         link_valid;
    reg [63:0]  link_data;
    reg         skid_valid;
    reg [63:0]  skid_data;

    wire        link_room = !skid_valid;
    wire        word_take = out_valid && link_room;
    wire        link_load = !link_valid || disp_ready;
    wire        load = !out_valid || link_room;
    wire [19:0] head = fifo[read_ptr];
    wire        send_data = load && (phase != 3'd0);
    wire        pop = load && (phase == 3'd0) && (count != 3'd0);
    wire [2:0]  pushed = push_two ? 3'd2 : (push_one ? 3'd1 : 3'd0);
    wire [1:0]  write_next = write_ptr + 2'd1;

    // command fifo
    always @(posedge clk) begin
        if (push_one || push_two) begin
            fifo[write_ptr] <= cmd_first;
        end
        if (push_two) begin
            fifo[write_next] <= cmd_second;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            count <= 3'd0;
        end else begin
            write_ptr <= write_ptr + pushed[1:0];
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count <= count + pushed - {2'b00, pop};
        end
    end

    // beat data
    always @(posedge clk) begin
        if (beat_load) begin
            data_buf <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else if (beat_load) begin
            data_valid <= 1'b1;
        end else if (send_data && phase == 3'd4) begin
            data_valid <= 1'b0;
        end
    end

    // word serializer
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            phase <= 3'd0;
        end else if (load) begin
            if (phase != 3'd0) begin
                out_valid <= 1'b1;
                phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
            end else if (count != 3'd0) begin
                out_valid <= 1'b1;
                phase <= (head[19:16] == OP_BEAT) ? 3'd1 : 3'd0;
            end else begin
                out_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            case (phase)
                3'd1: out_data <= data_buf[63:0];
                3'd2: out_data <= data_buf[127:64];
                3'd3: out_data <= data_buf[191:128];
                3'd4: out_data <= data_buf[255:192];
                default: out_data <= {head, 44'd0};
            endcase
        end
    end

    // link stage
    // the far lanes stand too far from the beat buffer for one cycle, so each word passes a register and a skid
    // register on its way, and disp_ready loads only those
    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (link_load) begin
            link_valid <= skid_valid || word_take;
            skid_valid <= 1'b0;
        end else if (word_take) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (link_load) begin
            link_data <= skid_valid ? skid_data : out_data;
        end
        if (word_take && !link_load) begin
            skid_data <= out_data;
        end
    end

    assign room_one = (count != 3'd4);
    assign room_two = (count < 3'd3);
    assign data_free = !data_valid;
    assign idle = (count == 3'd0) && !out_valid && !data_valid && !link_valid && !skid_valid;
    assign disp_valid = link_valid;
    assign disp_data = link_data;

endmodule
