module store_group (
    input  wire         clk,
    input  wire         reset,
    input  wire         read_valid,
    input  wire [1:0]   read_macro,
    input  wire [5:0]   read_address,
    input  wire         write_valid,
    input  wire [1:0]   write_macro,
    input  wire [5:0]   write_address,
    input  wire [3:0]   write_source,
    input  wire [3:0]   buffer_load,
    input  wire [3:0]   lane_first,
    input  wire [15:0]  lane_select,
    output wire [127:0] restore_slice,
    input  wire [127:0] save_slice,
    input  wire [3:0]   hold_load,
    input  wire [7:0]   init_load,
    input  wire [31:0]  init_data
);

    wire [1023:0] read_word;
    wire [1023:0] hold_word;
    wire [127:0]  buffer_head;
    wire [255:0]  read_bus;
    wire [255:0]  write_bus;

    wire [3:0]    read_select;
    reg  [3:0]    source_q;

    genvar        index;

    // macros, every input but the write data from a register
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_macro
            localparam [1:0] MACRO = index;

            reg         enable_q;
            reg         write_q;
            reg  [5:0]  address_q;
            reg         read_q;
            wire        read_here;
            wire        write_here;

            assign read_here = read_valid && read_macro == MACRO;
            assign write_here = write_valid && write_macro == MACRO;

            always @(posedge clk) begin
                if (reset) begin
                    enable_q <= 1'b0;
                    write_q <= 1'b0;
                end else begin
                    enable_q <= read_here || write_here;
                    write_q <= write_here;
                end
            end

            always @(posedge clk) begin
                if (write_here)
                    address_q <= write_address;
                else
                    address_q <= read_address;
                read_q <= enable_q && !write_q;
            end

            assign read_select[index] = read_q;

            ckpt_ram u_ram (
                .clk         (clk),
                .enable      (enable_q),
                .write_enable(write_q),
                .addr        (address_q),
                .write_data  (write_bus),
                .read_data   (read_word[256*index +: 256])
            );
        end
    endgenerate

    // read bus, at most one macro read a cycle
    assign read_bus = ({256{read_select[0]}} & read_word[255:0])
                    | ({256{read_select[1]}} & read_word[511:256])
                    | ({256{read_select[2]}} & read_word[767:512])
                    | ({256{read_select[3]}} & read_word[1023:768]);

    // pass buffers, beat 8j+1 moves to the head first
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_pass
            reg  [223:0] buffer_q;

            always @(posedge clk) begin
                if (buffer_load[index])
                    buffer_q <= read_bus[255:32];
                else
                    buffer_q <= {32'd0, buffer_q[223:32]};
            end

            assign buffer_head[32*index +: 32] = buffer_q[31:0];
        end
    endgenerate

    // restore beats of the four lanes
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lane
            reg  [31:0] slice_q;

            always @(posedge clk) begin
                slice_q <= ({32{lane_first[index]}} & read_bus[31:0])
                         | ({32{lane_select[4*index]}} & buffer_head[31:0])
                         | ({32{lane_select[4*index+1]}} & buffer_head[63:32])
                         | ({32{lane_select[4*index+2]}} & buffer_head[95:64])
                         | ({32{lane_select[4*index+3]}} & buffer_head[127:96]);
            end

            assign restore_slice[32*index +: 32] = slice_q;
        end
    endgenerate

    // save gather, seven beats in a shift register and the eighth at the input
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_save
            reg  [31:0]  beat_q;
            reg  [223:0] gather_q;
            reg  [255:0] hold_q;

            always @(posedge clk) begin
                beat_q <= save_slice[32*index +: 32];
                gather_q <= {beat_q, gather_q[223:32]};
            end

            // lane 0 also gathers initial states, which never run beside a save
            if (index == 0) begin : g_init
                always @(posedge clk) begin : init_gather
                    integer slot;

                    if (hold_load[index]) begin
                        hold_q <= {beat_q, gather_q};
                    end else begin
                        for (slot = 0; slot < 8; slot = slot + 1) begin
                            if (init_load[slot])
                                hold_q[32*slot +: 32] <= init_data;
                        end
                    end
                end
            end else begin : g_hold
                always @(posedge clk) begin
                    if (hold_load[index])
                        hold_q <= {beat_q, gather_q};
                end
            end

            assign hold_word[256*index +: 256] = hold_q;
        end
    endgenerate

    // write bus
    always @(posedge clk) begin
        if (write_valid)
            source_q <= write_source;
        else
            source_q <= 4'd0;
    end

    assign write_bus = ({256{source_q[0]}} & hold_word[255:0])
                     | ({256{source_q[1]}} & hold_word[511:256])
                     | ({256{source_q[2]}} & hold_word[767:512])
                     | ({256{source_q[3]}} & hold_word[1023:768]);

endmodule
