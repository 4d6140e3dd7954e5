module slot_bins (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_hevc,
    input  wire        bin_valid,
    input  wire [8:0]  bin_ctx,
    input  wire        bin_value,
    output wire        read_enable0,
    output wire        read_enable1,
    output wire [6:0]  read_addr,
    input  wire [63:0] read_data0,
    input  wire [63:0] read_data1,
    output wire        write_enable0,
    output wire        write_enable1,
    output wire [6:0]  write_addr,
    output wire [63:0] write_data,
    output wire [63:0] write_mask,
    output wire        cost_valid,
    output wire        cost_value,
    output wire [14:0] cost_probability,
    output wire [6:0]  cost_state,
    output wire        busy
);

    // transIdxLps of the HEVC standard, state 63 in the top entry
    localparam [383:0] TRANS_LPS = {
        6'd63, 6'd38, 6'd38, 6'd37, 6'd37, 6'd37, 6'd36, 6'd36, 6'd36, 6'd35, 6'd35, 6'd35, 6'd34, 6'd34, 6'd33, 6'd33,
        6'd33, 6'd32, 6'd32, 6'd31, 6'd30, 6'd30, 6'd30, 6'd29, 6'd29, 6'd28, 6'd27, 6'd27, 6'd26, 6'd26, 6'd25, 6'd24,
        6'd24, 6'd23, 6'd22, 6'd22, 6'd21, 6'd21, 6'd19, 6'd19, 6'd18, 6'd18, 6'd16, 6'd16, 6'd15, 6'd15, 6'd13, 6'd13,
        6'd12, 6'd11, 6'd11, 6'd9, 6'd9, 6'd8, 6'd7, 6'd6, 6'd5, 6'd4, 6'd4, 6'd2, 6'd2, 6'd1, 6'd0, 6'd0
    };

    // the update as a base entry and a step that stage W adds, for bin 1 in the upper half and bin 0 in the lower
    function [113:0] advance;
        input [31:0] entry;
        input        hevc;
        reg   [9:0]  q0;
        reg   [13:0] q1;
        reg   [3:0]  coarse;
        reg   [3:0]  fine;
        reg   [9:0]  q0_down;
        reg   [9:0]  q0_up;
        reg   [13:0] q1_coarse_down;
        reg   [13:0] q1_coarse_up;
        reg   [13:0] q1_down;
        reg   [13:0] q1_up;
        reg   [5:0]  state;
        reg          mps;
        reg   [6:0]  after_mps;
        reg   [6:0]  after_lps;
        integer      i;
        begin
            q0 = entry[9:0];
            q1 = entry[23:10];

            // shifts as one-hot and-or selects, s0 = 2 + coarse and s1 = 5 + coarse + fine
            coarse = 4'b0001 << entry[27:26];
            fine = 4'b0001 << entry[25:24];
            q0_down = 10'd0;
            q0_up = 10'd0;
            q1_coarse_down = 14'd0;
            q1_coarse_up = 14'd0;
            for (i = 0; i < 4; i = i + 1) begin
                q0_down = q0_down | ({10{coarse[i]}} & (q0 >> (2 + i)));
                q0_up = q0_up | ({10{coarse[i]}} & (~q0 >> (2 + i)));
                q1_coarse_down = q1_coarse_down | ({14{coarse[i]}} & (q1 >> (5 + i)));
                q1_coarse_up = q1_coarse_up | ({14{coarse[i]}} & (~q1 >> (5 + i)));
            end
            q1_down = 14'd0;
            q1_up = 14'd0;
            for (i = 0; i < 4; i = i + 1) begin
                q1_down = q1_down | ({14{fine[i]}} & (q1_coarse_down >> i));
                q1_up = q1_up | ({14{fine[i]}} & (q1_coarse_up >> i));
            end

            state = entry[5:0];
            mps = entry[6];
            after_mps = {mps, (state >= 6'd62) ? 6'd62 : state + 6'd1};
            after_lps = {mps ^ (state == 6'd0), TRANS_LPS[6*state +: 6]};

            // a step down is added as its complement with a carry
            if (hevc)
                advance = {entry[31:7], mps ? after_mps : after_lps, 25'd0,
                           entry[31:7], mps ? after_lps : after_mps, 25'd0};
            else
                advance = {entry, q1_up, q0_up, 1'b0,
                           entry, ~q1_down, ~q0_down, 1'b1};
        end
    endfunction

    // stage I
    reg        s_valid;
    reg  [8:0] s_ctx;
    reg        s_value;
    reg        s_from_w;
    reg        s_from_a;
    reg  [3:0] s_half;
    reg        w_valid;
    reg  [8:0] w_ctx;
    reg        w_value;
    reg [31:0] w_base;
    reg [13:0] w_step1;
    reg  [9:0] w_step0;
    reg        w_carry;
    reg [14:0] w_probability;
    reg  [6:0] w_state;
    reg [31:0] a_entry;

    wire hit_s = s_valid & (bin_ctx == s_ctx);
    wire hit_w = w_valid & (bin_ctx == w_ctx);

    assign read_enable0 = bin_valid & ~bin_ctx[1];
    assign read_enable1 = bin_valid & bin_ctx[1];
    assign read_addr = bin_ctx[8:2];

    always @(posedge clk) begin
        if (!rst_n)
            s_valid <= 1'b0;
        else
            s_valid <= bin_valid;
    end

    always @(posedge clk) begin
        s_ctx <= bin_ctx;
        s_value <= bin_value;
        s_from_w <= hit_s;
        s_from_a <= hit_w & ~hit_s;
        s_half <= {bin_ctx[1] & bin_ctx[0], bin_ctx[1] & ~bin_ctx[0], ~bin_ctx[1] & bin_ctx[0], ~bin_ctx[1] & ~bin_ctx[0]};
    end

    // stage W sum, written back and forwarded
    wire [31:0] w_entry = {w_base[31:24], w_base[23:10] + w_step1 + {13'd0, w_carry}, w_base[9:0] + w_step0 + {9'd0, w_carry}};

    // stage S: the macro word and the forwarded entry are stepped apart and chosen late
    wire [31:0] memory_entry = ({32{s_half[0]}} & read_data0[31:0])
                             | ({32{s_half[1]}} & read_data0[63:32])
                             | ({32{s_half[2]}} & read_data1[31:0])
                             | ({32{s_half[3]}} & read_data1[63:32]);
    wire [31:0]  forward_entry = s_from_w ? w_entry : a_entry;
    wire         forward = s_from_w | s_from_a;
    wire [113:0] memory_next = advance(memory_entry, cfg_hevc);
    wire [113:0] forward_next = advance(forward_entry, cfg_hevc);
    wire [113:0] next = forward ? forward_next : memory_next;
    wire [56:0]  chosen = s_value ? next[113:57] : next[56:0];
    wire [23:0]  old_entry = forward ? forward_entry[23:0] : memory_entry[23:0];

    always @(posedge clk) begin
        if (!rst_n)
            w_valid <= 1'b0;
        else
            w_valid <= s_valid;
    end

    always @(posedge clk) begin
        w_ctx <= s_ctx;
        w_value <= s_value;
        w_base <= chosen[56:25];
        w_step1 <= chosen[24:11];
        w_step0 <= chosen[10:1];
        w_carry <= chosen[0];
        w_probability <= {old_entry[9:0], 4'd0} + {1'b0, old_entry[23:10]};
        w_state <= old_entry[6:0];
        a_entry <= w_entry;
    end

    // stage W
    assign write_enable0 = w_valid & ~w_ctx[1];
    assign write_enable1 = w_valid & w_ctx[1];
    assign write_addr = w_ctx[8:2];
    assign write_data = {w_entry, w_entry};
    assign write_mask = w_ctx[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    assign cost_valid = w_valid;
    assign cost_value = w_value;
    assign cost_probability = w_probability;
    assign cost_state = w_state;
    assign busy = s_valid | w_valid;

endmodule
