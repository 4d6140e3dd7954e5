module slot_bin (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         beat_valid,
    output wire         beat_ready,
    output wire         beat_taken,
    input  wire [249:0] beat_data,
    input  wire         issue_enable,
    output wire         pending,
    output wire         last_issued,
    output reg          bin_valid,
    output reg  [8:0]   bin_ctx,
    output reg          bin_value,
    output reg  [9:0]   bypass_count,
    output wire         bypass_busy
);

    localparam ITEMS = 17;

    // beat buffer, three entries, head first
    reg  [249:0] head;
    reg  [249:0] second;
    reg  [249:0] third;
    reg  [1:0]   fill;
    wire         load;
    wire         push = beat_valid & beat_ready;
    wire         head_valid = (fill != 2'd0);

    assign beat_ready = (fill != 2'd3);
    assign beat_taken = load;

    always @(posedge clk) begin
        if (!rst_n)
            fill <= 2'd0;
        else if (push && !load)
            fill <= fill + 2'd1;
        else if (load && !push)
            fill <= fill - 2'd1;
    end

    always @(posedge clk) begin
        if (push && (fill == 2'd0 || (fill == 2'd1 && load)))
            head <= beat_data;
        else if (load && fill != 2'd1)
            head <= second;
        if (push && ((fill == 2'd1 && !load) || (fill == 2'd2 && load)))
            second <= beat_data;
        else if (load && fill == 2'd3)
            second <= third;
        if (push && fill == 2'd2 && !load)
            third <= beat_data;
    end

    // beat fields
    wire         head_last = head[249];
    wire         head_residual = head[248];
    wire         head_packed = head[238];
    wire [3:0]   element_count = head[247:244];
    wire [4:0]   group_count = (&head[237:233]) ? 5'd30 : head[237:233];
    wire [191:0] levels;
    wire [47:0]  elem_kind;
    wire [23:0]  elem_inc;

    genvar j;

    generate
        for (j = 0; j < 16; j = j + 1) begin : g_levels
            assign levels[12*j +: 12] = head[13*j +: 12];
        end
        for (j = 0; j < 12; j = j + 1) begin : g_elements
            assign elem_kind[4*j +: 4] = head[20*j+16 +: 4];
            assign elem_inc[2*j +: 2] = head[20*j+14 +: 2];
        end
    endgenerate

    wire [35:0] elem_cmax;
    wire [35:0] elem_ctxbin;
    wire [23:0] elem_suffix;
    wire [71:0] elem_ctx_first;
    wire [71:0] elem_ctx_rest;
    wire [5:0]  flag_ctx;
    wire [79:0] sig_ctx;
    wire [95:0] gt1_class;
    wire [31:0] rice;

    slot_ctxsel u_ctxsel (
        .elem_kind      (elem_kind),
        .elem_inc       (elem_inc),
        .chroma         (head[247]),
        .group_x        (head[246:244]),
        .group_y        (head[243:241]),
        .right_coded    (head[240]),
        .below_coded    (head[239]),
        .levels         (levels),
        .elem_cmax      (elem_cmax),
        .elem_ctxbin    (elem_ctxbin),
        .elem_suffix    (elem_suffix),
        .elem_ctx_first (elem_ctx_first),
        .elem_ctx_rest  (elem_ctx_rest),
        .flag_ctx       (flag_ctx),
        .sig_ctx        (sig_ctx),
        .gt1_class      (gt1_class),
        .rice           (rice)
    );

    wire group_coded = |levels;

    // right OR below of each group of a packed beat, group 0 first
    wire [29:0] next_flags;

    assign next_flags[0] = head[240] | head[239];

    generate
        for (j = 1; j < 30; j = j + 1) begin : g_group
            assign next_flags[j] = head[8*j-7] | head[8*j-8];
        end
    endgenerate

    // item list of the head beat: cu element j, or coefficient 16 - j after the group flag
    wire [ITEMS-1:0]    next_mask;
    wire [ITEMS*6-1:0]  next_first;
    wire [ITEMS*6-1:0]  next_rest;
    wire [ITEMS*3-1:0]  next_last;
    wire [ITEMS*5-1:0]  next_values;
    wire [ITEMS*19-1:0] next_info;

    generate
        for (j = 0; j < ITEMS; j = j + 1) begin : g_item
            wire        cu_mask;
            wire [5:0]  cu_first;
            wire [5:0]  cu_rest;
            wire [2:0]  cu_last;
            wire [4:0]  cu_values;
            wire [18:0] cu_info;
            wire        res_mask;
            wire [5:0]  res_first;
            wire [5:0]  res_rest;
            wire [2:0]  res_last;
            wire [4:0]  res_values;
            wire [18:0] res_info;

            if (j < 12) begin : g_cu
                wire [13:0] value = head[20*j +: 14];
                wire [2:0]  cmax = elem_cmax[3*j +: 3];
                wire [2:0]  ctxbin = elem_ctxbin[3*j +: 3];
                localparam [3:0] INDEX = j;
                wire        present = (element_count > INDEX);
                wire        capped = (value >= {11'd0, cmax});
                wire [2:0]  clipped = capped ? cmax : value[2:0];
                wire [2:0]  unary_length = capped ? cmax : value[2:0] + 3'd1;
                wire [2:0]  coded = (ctxbin < unary_length) ? ctxbin : unary_length;
                wire [2:0]  unary_bypass = unary_length - coded;
                wire [1:0]  suffix = capped ? elem_suffix[2*j +: 2] : 2'd0;
                assign cu_mask = present & (coded != 3'd0);
                assign cu_first = elem_ctx_first[6*j +: 6];
                assign cu_rest = elem_ctx_rest[6*j +: 6];
                assign cu_last = coded - 3'd1;
                assign cu_values = {clipped > 3'd4, clipped > 3'd3, clipped > 3'd2, clipped > 3'd1, clipped > 3'd0};
                assign cu_info = present ? {suffix, unary_bypass, value} : 19'd0;
            end else begin : g_no_cu
                assign cu_mask = 1'b0;
                assign cu_first = 6'd0;
                assign cu_rest = 6'd0;
                assign cu_last = 3'd0;
                assign cu_values = 5'd0;
                assign cu_info = 19'd0;
            end

            // a packed beat codes its groups as item 0, and item 1 is set only to show that more follow
            if (j == 0) begin : g_flag
                assign res_mask = ~head_packed | (group_count != 5'd0);
                assign res_first = flag_ctx;
                assign res_rest = 6'd0;
                assign res_last = 3'd0;
                assign res_values = {4'd0, group_coded & ~head_packed};
                assign res_info = 19'd0;
            end else begin : g_coef
                wire [11:0] level = levels[12*(16-j) +: 12];
                wire        above0 = |level;
                wire        above1 = |level[11:1];
                wire        above3 = |level[11:2];
                wire [10:0] remainder = level[11:1] - 11'd2;
                assign res_mask = head_packed ? (j == 1) && (group_count > 5'd1) : group_coded;
                assign res_first = {1'b0, sig_ctx[5*(16-j) +: 5]};
                assign res_rest = gt1_class[6*(16-j) +: 6];
                assign res_last = above1 ? 3'd3 : {2'd0, above0};
                assign res_values = {1'b0, above3, level[0], above1, above0};
                assign res_info = {rice[2*(16-j) +: 2], 6'd0, remainder};
            end

            assign next_mask[j] = head_residual ? res_mask : cu_mask;
            assign next_first[6*j +: 6] = head_residual ? res_first : cu_first;
            assign next_rest[6*j +: 6] = head_residual ? res_rest : cu_rest;
            assign next_last[3*j +: 3] = head_residual ? res_last : cu_last;
            assign next_values[5*j +: 5] = head_residual ? res_values : cu_values;
            assign next_info[19*j +: 19] = head_residual ? res_info : cu_info;
        end
    endgenerate

    function [ITEMS-1:0] lowest;
        input [ITEMS-1:0] mask;
        begin
            lowest = mask & (~mask + 1'b1);
        end
    endfunction

    // beat being issued, the item in progress is held one-hot apart from the later ones
    reg                 issue_valid;
    reg                 issue_residual;
    reg                 issue_packed;
    reg                 issue_last;
    reg                 issue_first;
    reg                 issue_empty;
    reg  [ITEMS-1:0]    current;
    reg  [ITEMS-1:0]    later;
    reg                 final_item;
    reg                 finishing;
    reg  [2:0]          current_last;
    reg  [2:0]          bin_index;
    reg  [ITEMS*6-1:0]  item_first;
    reg  [ITEMS*6-1:0]  item_rest;
    reg  [ITEMS*3-1:0]  item_last;
    reg  [ITEMS*5-1:0]  item_values;
    reg  [ITEMS*19-1:0] item_info;
    reg  [29:0]         group_flags;
    reg  [4:0]          group_left;

    wire [ITEMS-1:0] next_current = lowest(next_mask);
    wire [ITEMS-1:0] next_later = next_mask & ~next_current;
    wire [ITEMS-1:0] following = lowest(later);
    wire [ITEMS-1:0] after_following = later & ~following;

    reg  [5:0] select_first;
    reg  [5:0] select_rest;
    reg  [4:0] select_values;
    reg  [2:0] next_current_last;
    reg  [2:0] following_last;
    integer    k;

    always @(*) begin
        select_first = 6'd0;
        select_rest = 6'd0;
        select_values = 5'd0;
        next_current_last = 3'd0;
        following_last = 3'd0;
        for (k = 0; k < ITEMS; k = k + 1) begin
            select_first = select_first | ({6{current[k]}} & item_first[6*k +: 6]);
            select_rest = select_rest | ({6{current[k]}} & item_rest[6*k +: 6]);
            select_values = select_values | ({5{current[k]}} & item_values[5*k +: 5]);
            next_current_last = next_current_last | ({3{next_current[k]}} & next_last[3*k +: 3]);
            following_last = following_last | ({3{following[k]}} & item_last[3*k +: 3]);
        end
    end

    wire issue = issue_valid & issue_enable;
    wire item_done = (bin_index == current_last);
    wire [2:0] bin_next = bin_index + 3'd1;

    // a later group of a packed beat changes only right OR below, which the flag context adds to its base,
    // so the context is stepped by the change rather than rebuilt from the entry numbering
    wire [5:0] flag_step = {{5{group_flags[0] & ~group_flags[1]}}, group_flags[0] ^ group_flags[1]};

    // finishing is 1 when the next bin to issue ends the beat, so that the reload does not wait for the compare
    wire beat_done = issue & finishing;

    assign load = head_valid & (~issue_valid | beat_done);
    assign last_issued = beat_done & issue_last;
    assign pending = head_valid | issue_valid;

    always @(posedge clk) begin
        if (!rst_n)
            issue_valid <= 1'b0;
        else if (load)
            issue_valid <= 1'b1;
        else if (beat_done)
            issue_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            issue_residual <= head_residual;
            issue_packed <= head_residual & head_packed;
            issue_last <= head_last;
            issue_first <= 1'b1;
            issue_empty <= ~|next_mask;
            current <= next_current;
            later <= next_later;
            final_item <= ~|next_later;
            finishing <= ~|next_later & (next_current_last == 3'd0);
            current_last <= next_current_last;
            bin_index <= 3'd0;
            item_first <= next_first;
            item_rest <= next_rest;
            item_last <= next_last;
            item_values <= next_values;
            item_info <= next_info;
            group_flags <= next_flags;
            group_left <= group_count;
        end else if (issue) begin
            issue_first <= 1'b0;
            if (issue_packed) begin
                finishing <= (group_left == 5'd2);
                group_flags <= {1'b0, group_flags[29:1]};
                group_left <= group_left - 5'd1;
                item_first[5:0] <= item_first[5:0] + flag_step;
            end else if (item_done) begin
                current <= following;
                later <= after_following;
                final_item <= ~|after_following;
                finishing <= ~|after_following & (following_last == 3'd0);
                current_last <= following_last;
                bin_index <= 3'd0;
            end else begin
                finishing <= final_item & (bin_next == current_last);
                bin_index <= bin_next;
            end
        end
    end

    // context index and bin value
    // a later bin of an item issues a cycle or more after the item's first bin, so it takes the class from a register
    reg  [5:0] issued_rest;

    always @(posedge clk) begin
        issued_rest <= select_rest;
    end

    // first entry of each gt1 class (luma bands 0 to 3, chroma far 0 and 1) for gt1, par and gt3
    localparam [47:0] GT1_ENTRY = {8'd143, 8'd138, 8'd62, 8'd57, 8'd52, 8'd47};
    localparam [47:0] PAR_ENTRY = {8'd153, 8'd148, 8'd82, 8'd77, 8'd72, 8'd67};
    localparam [47:0] GT3_ENTRY = {8'd163, 8'd158, 8'd102, 8'd97, 8'd92, 8'd87};

    wire [2:0] level_class = issued_rest[5:3];
    wire [7:0] class_entry = bin_index[1] ? (bin_index[0] ? GT3_ENTRY[8*level_class +: 8] : PAR_ENTRY[8*level_class +: 8])
                                          : GT1_ENTRY[8*level_class +: 8];
    wire [8:0] first_entry = select_first[4] ? {5'b01000, select_first[3:0]} : 9'd33 + {5'd0, select_first[3:0]};
    wire [8:0] residual_ctx = (bin_index == 3'd0) ? first_entry : {1'b0, class_entry + {5'd0, issued_rest[2:0]}};
    wire [8:0] syntax_ctx = {3'b000, (bin_index == 3'd0) ? select_first : select_rest};
    wire       select_value = |(select_values & (5'd1 << bin_index));

    always @(posedge clk) begin
        if (!rst_n)
            bin_valid <= 1'b0;
        else
            bin_valid <= issue & ~issue_empty;
    end

    always @(posedge clk) begin
        bin_ctx <= issue_residual ? residual_ctx : syntax_ctx;
        bin_value <= select_value;
    end

    // bypass bins of each item
    wire [ITEMS*6-1:0] item_bypass;

    generate
        for (j = 0; j < ITEMS; j = j + 1) begin : g_bypass
            wire [18:0] info = item_info[19*j +: 19];
            wire [1:0]  code = info[18:17];
            wire [2:0]  unary = info[16:14];
            wire [13:0] value = info[13:0];
            wire [10:0] quotient = info[10:0] >> info[18:17];
            // exp-golomb prefix lengths: the thresholds met form a thermometer code, and its top step is the order
            wire [15:0] eg0_reached;
            wire [15:0] eg1_reached;
            wire [11:0] rice_reached;
            reg  [3:0]  eg0_order;
            reg  [3:0]  eg1_order;
            reg  [3:0]  rice_order;
            integer     m;

            genvar t;
            assign eg0_reached[0] = 1'b1;
            assign eg0_reached[15] = 1'b0;
            assign eg1_reached[1:0] = 2'b11;
            assign eg1_reached[15] = 1'b0;
            assign rice_reached[0] = 1'b1;
            assign rice_reached[11] = 1'b0;
            for (t = 1; t < 15; t = t + 1) begin : g_eg
                localparam [14:0] EG0_LIMIT = (15'd1 << t) + 15'd4;
                assign eg0_reached[t] = ({1'b0, value} >= EG0_LIMIT);
                if (t > 1) begin : g_eg1
                    localparam [14:0] EG1_LIMIT = (15'd1 << t) - 15'd2;
                    assign eg1_reached[t] = ({1'b0, value} >= EG1_LIMIT);
                end
            end
            for (t = 1; t < 11; t = t + 1) begin : g_rice
                localparam [10:0] RICE_LIMIT = (11'd1 << t) + 11'd3;
                assign rice_reached[t] = (quotient >= RICE_LIMIT);
            end

            always @(*) begin
                eg0_order = 4'd0;
                eg1_order = 4'd0;
                rice_order = 4'd0;
                for (m = 0; m < 15; m = m + 1) begin
                    eg0_order = eg0_order | ({4{eg0_reached[m] & ~eg0_reached[m+1]}} & m[3:0]);
                    eg1_order = eg1_order | ({4{eg1_reached[m] & ~eg1_reached[m+1]}} & m[3:0]);
                end
                for (m = 0; m < 11; m = m + 1) begin
                    rice_order = rice_order | ({4{rice_reached[m] & ~rice_reached[m+1]}} & m[3:0]);
                end
            end

            wire [5:0] syntax_suffix = (code == 2'd1) ? {1'b0, eg0_order, 1'b1} : (code == 2'd2) ? {1'b0, eg1_order, 1'b0} : 6'd0;
            wire [5:0] syntax_bypass = syntax_suffix + {3'd0, unary};

            // the group flag has no bypass bins, a coefficient has its remainder and sign
            if (j == 0) begin : g_flag
                assign item_bypass[6*j +: 6] = issue_residual ? 6'd0 : syntax_bypass;
            end else begin : g_coef
                wire       above0 = item_values[5*j];
                wire       above3 = item_values[5*j+3];
                wire [5:0] escape = (quotient < 11'd5) ? {3'd0, quotient[2:0]} + 6'd1 : {1'b0, rice_order, 1'b0} + 6'd5;
                wire [5:0] remainder_bypass = above3 ? escape + {4'd0, code} : 6'd0;
                assign item_bypass[6*j +: 6] = issue_residual ? remainder_bypass + {5'd0, above0} : syntax_bypass;
            end
        end
    endgenerate

    reg [ITEMS*6-1:0] bypass_length;
    reg               bypass_length_valid;
    reg               bypass_count_valid;
    reg [9:0]         bypass_sum;
    integer           l;

    always @(*) begin
        bypass_sum = 10'd0;
        for (l = 0; l < ITEMS; l = l + 1) begin
            bypass_sum = bypass_sum + {4'd0, bypass_length[6*l +: 6]};
        end
    end

    always @(posedge clk) begin
        bypass_length <= item_bypass;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bypass_length_valid <= 1'b0;
            bypass_count_valid <= 1'b0;
            bypass_count <= 10'd0;
        end else begin
            bypass_length_valid <= issue & issue_first & ~issue_packed;
            bypass_count_valid <= bypass_length_valid;
            bypass_count <= bypass_length_valid ? bypass_sum : 10'd0;
        end
    end

    assign bypass_busy = bypass_length_valid | bypass_count_valid;

endmodule
