module slot_ctxsel (
    input  wire [47:0]  elem_kind,
    input  wire [23:0]  elem_inc,
    input  wire         chroma,
    input  wire [2:0]   group_x,
    input  wire [2:0]   group_y,
    input  wire         right_coded,
    input  wire         below_coded,
    input  wire [191:0] levels,
    output wire [35:0]  elem_cmax,
    output wire [35:0]  elem_ctxbin,
    output wire [23:0]  elem_suffix,
    output wire [71:0]  elem_ctx_first,
    output wire [71:0]  elem_ctx_rest,
    output wire [5:0]   flag_ctx,
    output wire [79:0]  sig_ctx,
    output wire [95:0]  gt1_class,
    output wire [31:0]  rice
);

    // element table, kind 15 in the top entry
    localparam [47:0] CMAX   = {3'd0, 3'd2, 3'd5, 3'd1, 3'd1, 3'd4, 3'd5, 3'd1,
                                3'd5, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1};
    localparam [47:0] CTXBIN = {3'd0, 3'd2, 3'd5, 3'd1, 3'd1, 3'd1, 3'd0, 3'd1,
                                3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1};
    localparam [95:0] BASE   = {6'd0, 6'd31, 6'd29, 6'd26, 6'd22, 6'd21, 6'd0, 6'd20,
                                6'd19, 6'd18, 6'd16, 6'd13, 6'd9, 6'd6, 6'd3, 6'd0};
    localparam [15:0] NCTX2  = 16'b0110_0000_0000_0000;
    // suffix code: 0 none, 1 EG0, 2 EG1
    localparam [31:0] SUFFIX = {2'd2, 2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
                                2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};

    // diagonal scan, x and y of position n at bits [2n+1:2n]
    localparam [31:0] SCAN_X = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2,
                                2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
    localparam [31:0] SCAN_Y = {2'd3, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
                                2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0};
    // scan index of position 4y + x
    localparam [63:0] SCAN_N = {4'd15, 4'd13, 4'd10, 4'd6, 4'd14, 4'd11, 4'd7, 4'd3,
                                4'd12, 4'd8, 4'd4, 4'd1, 4'd9, 4'd5, 4'd2, 4'd0};

    genvar i;
    genvar n;

    // cu syntax elements
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_elem
            wire [3:0] kind = elem_kind[4*i +: 4];
            wire [1:0] inc = elem_inc[2*i +: 2];
            wire [5:0] base = BASE[6*kind +: 6];
            assign elem_cmax[3*i +: 3] = CMAX[3*kind +: 3];
            assign elem_ctxbin[3*i +: 3] = CTXBIN[3*kind +: 3];
            assign elem_suffix[2*i +: 2] = SUFFIX[2*kind +: 2];
            assign elem_ctx_first[6*i +: 6] = base + {4'd0, inc};
            assign elem_ctx_rest[6*i +: 6] = base + {5'd0, NCTX2[kind]};
        end
    endgenerate

    // coded-group flag, whose code like every first-bin code of the residual is its entry less 33 (luma) or 112 (chroma)
    assign flag_ctx = (chroma ? 6'd24 : 6'd12) + {5'd0, right_coded | below_coded};

    // per-coefficient level classes
    wire [31:0] level_min3;
    wire [15:0] level_ge2;
    wire [15:0] level_ge3;
    wire [79:0] level_min31;

    generate
        for (n = 0; n < 16; n = n + 1) begin : g_level
            wire [11:0] level = levels[12*n+11:12*n];
            wire        high = |level[11:2];
            assign level_min3[2*n +: 2] = high ? 2'd3 : level[1:0];
            assign level_ge2[n] = |level[11:1];
            assign level_ge3[n] = high | (&level[1:0]);
            assign level_min31[5*n +: 5] = (|level[11:5]) ? 5'd31 : level[4:0];
        end
    endgenerate

    // local template and contexts
    wire [3:0] group_diagonal = {1'b0, group_x} + {1'b0, group_y};

    generate
        for (n = 0; n < 16; n = n + 1) begin : g_coef
            localparam [1:0] X = SCAN_X[2*n +: 2];
            localparam [1:0] Y = SCAN_Y[2*n +: 2];
            localparam [3:0] P = {Y, X};
            localparam [4:0] MASK = {X != 2'd3 && Y != 2'd3, !Y[1], Y != 2'd3, !X[1], X != 2'd3};
            localparam [3:0] P0 = P + 4'd1;
            localparam [3:0] P1 = P + 4'd2;
            localparam [3:0] P2 = P + 4'd4;
            localparam [3:0] P3 = P + 4'd8;
            localparam [3:0] P4 = P + 4'd5;
            localparam [3:0] N0 = SCAN_N[4*P0 +: 4];
            localparam [3:0] N1 = SCAN_N[4*P1 +: 4];
            localparam [3:0] N2 = SCAN_N[4*P2 +: 4];
            localparam [3:0] N3 = SCAN_N[4*P3 +: 4];
            localparam [3:0] N4 = SCAN_N[4*P4 +: 4];

            wire [2:0] t0 = MASK[0] ? {1'b0, level_min3[2*N0 +: 2]} : 3'd0;
            wire [2:0] t1 = MASK[1] ? {1'b0, level_min3[2*N1 +: 2]} : 3'd0;
            wire [2:0] t2 = MASK[2] ? {1'b0, level_min3[2*N2 +: 2]} : 3'd0;
            wire [2:0] t3 = MASK[3] ? {1'b0, level_min3[2*N3 +: 2]} : 3'd0;
            wire [2:0] t4 = MASK[4] ? {1'b0, level_min3[2*N4 +: 2]} : 3'd0;
            wire [3:0] sum_min3 = {1'b0, t0} + {1'b0, t1} + {1'b0, t2} + {1'b0, t3} + {1'b0, t4};

            // t - g counts the neighbours above 1 and above 2
            wire [4:0] above_one = MASK & {level_ge2[N4], level_ge2[N3], level_ge2[N2], level_ge2[N1], level_ge2[N0]};
            wire [4:0] above_two = MASK & {level_ge3[N4], level_ge3[N3], level_ge3[N2], level_ge3[N1], level_ge3[N0]};
            wire [3:0] excess = {3'd0, above_one[0]} + {3'd0, above_one[1]} + {3'd0, above_one[2]} + {3'd0, above_one[3]} + {3'd0, above_one[4]}
                              + {3'd0, above_two[0]} + {3'd0, above_two[1]} + {3'd0, above_two[2]} + {3'd0, above_two[3]} + {3'd0, above_two[4]};
            wire [2:0] excess_min4 = (excess > 4'd4) ? 3'd4 : excess[2:0];

            wire [4:0] s0 = MASK[0] ? level_min31[5*N0 +: 5] : 5'd0;
            wire [4:0] s1 = MASK[1] ? level_min31[5*N1 +: 5] : 5'd0;
            wire [4:0] s2 = MASK[2] ? level_min31[5*N2 +: 5] : 5'd0;
            wire [4:0] s3 = MASK[3] ? level_min31[5*N3 +: 5] : 5'd0;
            wire [4:0] s4 = MASK[4] ? level_min31[5*N4 +: 5] : 5'd0;
            wire [7:0] sum_level = {3'd0, s0} + {3'd0, s1} + {3'd0, s2} + {3'd0, s3} + {3'd0, s4};

            localparam [5:0] XY = {4'd0, X} + {4'd0, Y};
            wire [5:0] diagonal = {group_diagonal, 2'b00} + XY;
            wire [1:0] sig_step = (sum_min3 > 4'd4) ? 2'd3 : sum_min3[2:1] + {1'b0, sum_min3[0]};
            wire [1:0] sig_band = (diagonal < 6'd2) ? 2'd0 : (diagonal < 6'd5) ? 2'd1 : 2'd2;
            wire [1:0] gt1_band = (diagonal == 6'd0) ? 2'd0 : (diagonal < 6'd3) ? 2'd1 : (diagonal < 6'd10) ? 2'd2 : 2'd3;
            wire       chroma_far = (diagonal != 6'd0);
            wire       chroma_sig_far = (diagonal >= 6'd2);

            assign sig_ctx[5*n +: 5] = chroma ? {2'b10, chroma_sig_far, sig_step} : {1'b0, sig_band, sig_step};
            // gt1 class is the band (luma) or 4 + far (chroma), then the excess, and the entry is formed when the bin issues
            assign gt1_class[6*n +: 6] = {chroma ? {2'b10, chroma_far} : {1'b0, gt1_band}, excess_min4};
            // the rice parameter steps at template sums of 7, 14 and 28
            assign rice[2*n +: 2] = (sum_level >= 8'd28) ? 2'd3 : (sum_level >= 8'd14) ? 2'd2 : (sum_level >= 8'd7) ? 2'd1 : 2'd0;
        end
    endgenerate

endmodule
