module seq_eval (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [1:0]  push_type,
    input  wire [2:0]  push_depth,
    input  wire [41:0] push_body,
    input  wire        push_need_save,
    output wire        queue_full,
    output wire        queue_empty,
    output wire [5:0]  write_index,

    input  wire        cost_valid,
    input  wire [5:0]  cost_index,
    input  wire [41:0] cost_value,
    input  wire [3:0]  cost_tag,
    input  wire        table_valid,
    input  wire [5:0]  table_index,
    input  wire [3:0]  table_id,
    input  wire        saved_valid,
    input  wire [5:0]  saved_index,

    output wire [11:0] entry_tables,
    output reg         open_seen,
    output reg  [5:0]  open_seen_index,
    output reg  [15:0] free_mask,

    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [63:0] dec_data,
    output wire        root_taken
);

    localparam TYPE_CAND  = 2'd0;
    localparam TYPE_SPLIT = 2'd2;
    localparam TYPE_NODE  = 2'd3;

    localparam OP_FOLD        = 3'd0;
    localparam OP_DEFER       = 3'd1;
    localparam OP_NODE_OPEN   = 3'd2;
    localparam OP_NODE_CLOSE  = 3'd3;
    localparam OP_SPLIT_OPEN  = 3'd4;
    localparam OP_SPLIT_CLOSE = 3'd5;

    localparam [63:0] COST_MAX = {64{1'b1}};

    integer i;

    // event queue
    reg [1:0]  q_type [0:63];
    reg [2:0]  q_depth [0:63];
    reg [3:0]  q_tag [0:63];
    reg [41:0] q_body [0:63];
    reg [3:0]  q_table [0:63];
    reg [63:0] q_need;
    reg [63:0] q_cost_done;
    reg [63:0] q_saved;
    reg [63:0] q_deferred;
    reg [63:0] q_done;

    reg [6:0]  write_ptr;
    reg [6:0]  scan_ptr;
    reg [6:0]  free_ptr;

    // stage b operation
    reg        b_valid;
    reg [2:0]  b_op;
    reg        b_deferred;
    reg [5:0]  b_index;
    reg [2:0]  b_depth;
    reg [3:0]  b_tag;
    reg [41:0] b_body;
    reg [3:0]  b_table;
    reg        b_need;

    // per-depth walk state
    reg [63:0] best [0:7];
    reg [2:0]  choice [0:7];
    reg [3:0]  best_tag [0:7];
    reg [5:0]  best_index [0:7];
    reg [7:0]  best_queued;
    reg [63:0] split_sum [0:7];
    reg [5:0]  pending [0:7];

    // table pointers, depths 0 to 2
    reg [3:0]  entry [0:2];
    reg [3:0]  leaf_table [0:2];
    reg [41:0] leaf_cost [0:2];
    reg [5:0]  leaf_index [0:2];
    reg [2:0]  leaf_valid;
    reg [2:0]  leaf_queued;
    reg [3:0]  chain [0:1];
    reg [1:0]  chain_own;
    reg [3:0]  split_table [0:1];
    reg [1:0]  split_valid;
    reg [1:0]  split_own;

    reg        out_valid;
    reg [63:0] out_data;

    wire [5:0] write_slot = write_ptr[5:0];
    wire [5:0] scan_slot = scan_ptr[5:0];
    wire [5:0] free_slot = free_ptr[5:0];
    wire [6:0] used = write_ptr - free_ptr;

    assign queue_full = used[6];
    assign queue_empty = (used == 7'd0);
    assign write_index = write_slot;

    // deferred candidates whose results are in
    wire [63:0] fold_ready = q_deferred & ~q_done & q_cost_done & (q_saved | ~q_need);

    reg        fold_found;
    reg [5:0]  fold_slot;

    always @(*) begin
        fold_found = 1'b0;
        fold_slot = 6'd0;
        for (i = 63; i >= 0; i = i - 1) begin
            if (fold_ready[i]) begin
                fold_found = 1'b1;
                fold_slot = i[5:0];
            end
        end
    end

    // head of the scan
    wire       scan_any = (scan_ptr != write_ptr);
    wire [1:0] head_type = q_type[scan_slot];
    wire [2:0] head_depth = q_depth[scan_slot];
    wire       head_close = q_body[scan_slot][16];
    wire       head_ready = q_cost_done[scan_slot] && (q_saved[scan_slot] || !q_need[scan_slot]);

    // a node close waits for its own deferred candidates and for the record register
    wire       head_blocked = (head_type == TYPE_NODE) && head_close && ((pending[head_depth] != 6'd0) || out_valid);

    wire       take_fold = !b_valid && fold_found;
    wire       take_scan = !b_valid && !fold_found && scan_any && !head_blocked;
    wire [5:0] take_slot = take_fold ? fold_slot : scan_slot;

    reg [2:0]  take_op;

    always @(*) begin
        if (take_fold) begin
            take_op = OP_FOLD;
        end else if (head_type == TYPE_CAND) begin
            take_op = head_ready ? OP_FOLD : OP_DEFER;
        end else if (head_type == TYPE_SPLIT) begin
            take_op = head_close ? OP_SPLIT_CLOSE : OP_SPLIT_OPEN;
        end else begin
            take_op = head_close ? OP_NODE_CLOSE : OP_NODE_OPEN;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= take_fold || take_scan;
        end
    end

    always @(posedge clk) begin
        if (take_fold || take_scan) begin
            b_op <= take_op;
            b_deferred <= take_fold;
            b_index <= take_slot;
            b_depth <= q_depth[take_slot];
            b_tag <= q_tag[take_slot];
            b_body <= q_body[take_slot];
            b_table <= q_table[take_slot];
            b_need <= q_need[take_slot];
        end
    end

    // queue pointers
    wire free_step = (free_ptr != scan_ptr) && q_done[free_slot];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 7'd0;
            scan_ptr <= 7'd0;
            free_ptr <= 7'd0;
        end else begin
            if (push_valid) begin
                write_ptr <= write_ptr + 7'd1;
            end
            if (take_scan) begin
                scan_ptr <= scan_ptr + 7'd1;
            end
            if (free_step) begin
                free_ptr <= free_ptr + 7'd1;
            end
        end
    end

    // queue storage
    always @(posedge clk) begin
        if (push_valid) begin
            q_type[write_slot] <= push_type;
            q_depth[write_slot] <= push_depth;
        end
        if (cost_valid) begin
            q_tag[cost_index] <= cost_tag;
        end
        if (push_valid) begin
            q_body[write_slot] <= push_body;
        end else if (cost_valid) begin
            q_body[cost_index] <= cost_value;
        end
        if (table_valid) begin
            q_table[table_index] <= table_id;
        end
    end

    wire b_done = b_valid && (b_op != OP_DEFER);
    wire b_defer = b_valid && (b_op == OP_DEFER);

    always @(posedge clk) begin
        if (!rst_n) begin
            q_need <= 64'd0;
            q_cost_done <= 64'd0;
            q_saved <= 64'd0;
            q_deferred <= 64'd0;
            q_done <= 64'd0;
        end else begin
            for (i = 0; i < 64; i = i + 1) begin
                if (push_valid && write_slot == i[5:0]) begin
                    q_need[i] <= push_need_save;
                    q_cost_done[i] <= (push_type != TYPE_CAND);
                    q_saved[i] <= 1'b0;
                    q_deferred[i] <= 1'b0;
                    q_done[i] <= 1'b0;
                end else begin
                    if (cost_valid && cost_index == i[5:0]) begin
                        q_cost_done[i] <= 1'b1;
                    end
                    if (saved_valid && saved_index == i[5:0]) begin
                        q_saved[i] <= 1'b1;
                    end
                    if (b_defer && b_index == i[5:0]) begin
                        q_deferred[i] <= 1'b1;
                    end
                    if (b_done && b_index == i[5:0]) begin
                        q_done[i] <= 1'b1;
                    end
                end
            end
        end
    end

    // stage b operands
    wire [2:0]  d = b_depth;
    wire [2:0]  parent = b_depth - 3'd1;
    wire [1:0]  d2 = (b_depth > 3'd2) ? 2'd2 : b_depth[1:0];
    wire        shallow = (b_depth <= 3'd2);
    wire        chained = (b_depth <= 3'd1);
    wire [63:0] cost = {22'd0, b_body[41:0]};
    wire [2:0]  b_split = b_body[19:17];
    wire [15:0] b_geom = b_body[15:0];

    wire [5:0]  rel_self = b_index - free_slot;
    wire [5:0]  rel_best = best_index[d] - free_slot;
    wire [5:0]  rel_leaf = leaf_index[d2] - free_slot;

    wire        before_best = best_queued[d] && (rel_self < rel_best);
    wire        before_leaf = leaf_queued[d2] && (rel_self < rel_leaf);
    wire        beats_best = (cost < best[d]) || ((cost == best[d]) && before_best);
    wire        beats_leaf = !leaf_valid[d2] || (b_body < leaf_cost[d2]) || ((b_body == leaf_cost[d2]) && before_leaf);
    wire        split_wins = (split_sum[d] < best[d]);

    wire [64:0] sum_wide = {1'b0, split_sum[parent]} + {1'b0, best[d]};
    wire [63:0] sum_next = sum_wide[64] ? COST_MAX : sum_wide[63:0];

    // best table of a closing node
    reg [3:0]  node_best;
    reg        node_own;

    always @(*) begin
        node_best = entry[d2];
        node_own = 1'b0;
        if (choice[d] == 3'd0) begin
            node_best = leaf_table[d2];
            node_own = 1'b1;
        end else if (choice[d] != 3'd7) begin
            if (chained) begin
                node_best = split_table[d[0]];
                node_own = split_own[d[0]];
            end else if (leaf_valid[2]) begin
                node_best = leaf_table[2];
                node_own = 1'b1;
            end
        end
    end

    wire [35:0] record_cost = (best[d][63:36] != 28'd0) ? {36{1'b1}} : best[d][35:0];
    wire [3:0]  record_tag = (choice[d] == 3'd0) ? best_tag[d] : 4'd0;

    // table releases
    reg [15:0] release_mask;

    always @(*) begin
        release_mask = 16'd0;
        if (b_valid && b_op == OP_FOLD && shallow && b_need) begin
            if (beats_leaf) begin
                if (leaf_valid[d2]) begin
                    release_mask[leaf_table[d2]] = 1'b1;
                end
            end else begin
                release_mask[b_table] = 1'b1;
            end
        end
        if (b_valid && b_op == OP_SPLIT_CLOSE && chained) begin
            if (split_wins) begin
                if (split_valid[d[0]] && split_own[d[0]]) begin
                    release_mask[split_table[d[0]]] = 1'b1;
                end
            end else if (chain_own[d[0]]) begin
                release_mask[chain[d[0]]] = 1'b1;
            end
        end
        if (b_valid && b_op == OP_NODE_CLOSE && shallow) begin
            if (choice[d] == 3'd0) begin
                if (chained && split_valid[d[0]] && split_own[d[0]]) begin
                    release_mask[split_table[d[0]]] = 1'b1;
                end
            end else if (choice[d] != 3'd7) begin
                if (chained && leaf_valid[d2]) begin
                    release_mask[leaf_table[d2]] = 1'b1;
                end
            end
            if (node_own) begin
                if (d == 3'd0) begin
                    release_mask[entry[0]] = 1'b1;
                end else if (chain_own[parent[0]]) begin
                    release_mask[chain[parent[0]]] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            free_mask <= 16'd0;
        end else begin
            free_mask <= release_mask;
        end
    end

    // walk state update
    always @(posedge clk) begin
        if (!rst_n) begin
            best_queued <= 8'd0;
            leaf_valid <= 3'd0;
            leaf_queued <= 3'd0;
            chain_own <= 2'd0;
            split_valid <= 2'd0;
            split_own <= 2'd0;
            for (i = 0; i < 8; i = i + 1) begin
                pending[i] <= 6'd0;
            end
            entry[0] <= 4'd0;
            entry[1] <= 4'd0;
            entry[2] <= 4'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (free_step && best_index[i] == free_slot) begin
                    best_queued[i] <= 1'b0;
                end
            end
            for (i = 0; i < 3; i = i + 1) begin
                if (free_step && leaf_index[i] == free_slot) begin
                    leaf_queued[i] <= 1'b0;
                end
            end

            if (b_valid) begin
                case (b_op)
                    OP_DEFER: begin
                        pending[d] <= pending[d] + 6'd1;
                    end

                    OP_FOLD: begin
                        if (b_deferred) begin
                            pending[d] <= pending[d] - 6'd1;
                        end
                        if (beats_best) begin
                            best_queued[d] <= 1'b1;
                        end
                        if (shallow && b_need && beats_leaf) begin
                            leaf_valid[d2] <= 1'b1;
                            leaf_queued[d2] <= 1'b1;
                        end
                    end

                    OP_NODE_OPEN: begin
                        best_queued[d] <= 1'b0;
                        if (shallow) begin
                            leaf_valid[d2] <= 1'b0;
                            leaf_queued[d2] <= 1'b0;
                        end
                        if (chained) begin
                            split_valid[d[0]] <= 1'b0;
                        end
                        if (d == 3'd1) begin
                            entry[1] <= chain[0];
                        end
                        if (d == 3'd2) begin
                            entry[2] <= chain[1];
                        end
                    end

                    OP_SPLIT_OPEN: begin
                        if (chained) begin
                            chain[d[0]] <= entry[d2];
                            chain_own[d[0]] <= 1'b0;
                        end
                    end

                    OP_SPLIT_CLOSE: begin
                        if (split_wins) begin
                            best_queued[d] <= 1'b1;
                        end
                        if (chained) begin
                            chain_own[d[0]] <= 1'b0;
                            if (split_wins) begin
                                split_table[d[0]] <= chain[d[0]];
                                split_own[d[0]] <= chain_own[d[0]];
                                split_valid[d[0]] <= 1'b1;
                            end
                        end
                    end

                    OP_NODE_CLOSE: begin
                        if (shallow && node_own) begin
                            if (d == 3'd0) begin
                                entry[0] <= node_best;
                            end else begin
                                chain[parent[0]] <= node_best;
                                chain_own[parent[0]] <= 1'b1;
                            end
                        end
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // costs and choices
    always @(posedge clk) begin
        if (b_valid) begin
            case (b_op)
                OP_FOLD: begin
                    if (beats_best) begin
                        best[d] <= cost;
                        choice[d] <= 3'd0;
                        best_tag[d] <= b_tag;
                        best_index[d] <= b_index;
                    end
                    if (shallow && b_need && beats_leaf) begin
                        leaf_table[d2] <= b_table;
                        leaf_cost[d2] <= b_body;
                        leaf_index[d2] <= b_index;
                    end
                end

                OP_NODE_OPEN: begin
                    best[d] <= COST_MAX;
                    choice[d] <= 3'd7;
                    best_tag[d] <= 4'd0;
                end

                OP_SPLIT_OPEN: begin
                    split_sum[d] <= 64'd0;
                end

                OP_SPLIT_CLOSE: begin
                    if (split_wins) begin
                        best[d] <= split_sum[d];
                        choice[d] <= b_split;
                        best_tag[d] <= 4'd0;
                        best_index[d] <= b_index;
                    end
                end

                OP_NODE_CLOSE: begin
                    if (d != 3'd0) begin
                        split_sum[parent] <= sum_next;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // entry table known to the front end once its node open is scanned
    always @(posedge clk) begin
        if (!rst_n) begin
            open_seen <= 1'b0;
        end else begin
            open_seen <= b_valid && (b_op == OP_NODE_OPEN);
        end
    end

    always @(posedge clk) begin
        open_seen_index <= b_index;
    end

    // decision records
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (b_valid && b_op == OP_NODE_CLOSE) begin
            out_valid <= 1'b1;
        end else if (dec_ready) begin
            out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (b_valid && b_op == OP_NODE_CLOSE) begin
            out_data <= {2'b01, d, b_geom, choice[d], record_tag, record_cost};
        end
    end

    assign dec_valid = out_valid;
    assign dec_data = out_data;
    assign root_taken = out_valid && dec_ready && (out_data[61:59] == 3'd0);
    assign entry_tables = {entry[2], entry[1], entry[0]};

endmodule
