module seq_eval (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [1:0]  push_type,
    input  wire [2:0]  push_depth,
    input  wire [19:0] push_body,
    output wire        queue_full,
    output wire [5:0]  write_index,

    input  wire        record_alloc,
    input  wire        record_need_save,
    output reg         record_free,
    output reg  [4:0]  record_id,
    input  wire        cost_valid,
    input  wire [4:0]  cost_record,
    input  wire [41:0] cost_value,
    input  wire [3:0]  cost_tag,
    input  wire        table_valid,
    input  wire [4:0]  table_record,
    input  wire [3:0]  table_id,
    input  wire        saved_valid,
    input  wire [4:0]  saved_record,

    output reg         notify_valid,
    output reg  [5:0]  notify_index,
    output reg  [3:0]  notify_entry,
    output reg  [3:0]  ctu_entry,
    output reg  [15:0] free_mask,
    output wire        idle,

    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [63:0] rec_data
);

    localparam TYPE_CAND  = 2'd0;
    localparam TYPE_SPLIT = 2'd2;

    localparam OP_FOLD        = 4'd0;
    localparam OP_SPLIT_DONE  = 4'd1;
    localparam OP_NODE_DONE   = 4'd2;
    localparam OP_NOTIFY      = 4'd3;
    localparam OP_CAND        = 4'd4;
    localparam OP_NODE_OPEN   = 4'd5;
    localparam OP_NODE_CLOSE  = 4'd6;
    localparam OP_SPLIT_OPEN  = 4'd7;
    localparam OP_SPLIT_CLOSE = 4'd8;
    localparam OP_PASS        = 4'd9;

    localparam [63:0] COST_MAX = {64{1'b1}};

    localparam NODES  = 24;
    localparam SPLITS = 12;

    integer i;

    // event queue
    reg [1:0]  q_type [0:63];
    reg [2:0]  q_depth [0:63];
    reg [19:0] q_body [0:63];
    reg [6:0]  write_ptr;
    reg [6:0]  scan_ptr;

    wire [6:0] used = write_ptr - scan_ptr;
    wire [5:0] head = scan_ptr[5:0];

    assign queue_full = used[6];
    assign write_index = write_ptr[5:0];

    always @(posedge clk) begin
        if (push_valid) begin
            q_type[write_ptr[5:0]] <= push_type;
            q_depth[write_ptr[5:0]] <= push_depth;
            q_body[write_ptr[5:0]] <= push_body;
        end
    end

    // candidate records
    reg [31:0] r_valid;
    reg [31:0] r_scanned;
    reg [31:0] r_cost_done;
    reg [31:0] r_need;
    reg [31:0] r_saved;
    reg [41:0] r_cost [0:31];
    reg [3:0]  r_tag [0:31];
    reg [3:0]  r_table [0:31];
    reg [4:0]  r_node [0:31];
    reg [7:0]  r_order [0:31];

    // node contexts
    reg [NODES-1:0] n_valid;
    reg [NODES-1:0] n_closed;
    reg [2:0]  n_depth [0:NODES-1];
    reg [63:0] n_best [0:NODES-1];
    reg [2:0]  n_choice [0:NODES-1];
    reg [3:0]  n_tag [0:NODES-1];
    reg [7:0]  n_best_order [0:NODES-1];
    reg [7:0]  n_order [0:NODES-1];
    reg [5:0]  n_pending [0:NODES-1];
    reg [4:0]  n_slot [0:NODES-1];
    reg [3:0]  n_split [0:NODES-1];
    reg [2:0]  n_tables [0:NODES-1];

    // table contexts of nodes at depths 0 to 2
    reg [7:0]  t_valid;
    reg [7:0]  t_known;
    reg [7:0]  t_new;
    reg [7:0]  t_from_best;
    reg [4:0]  t_node [0:7];
    reg [4:0]  t_source [0:7];
    reg [5:0]  t_index [0:7];
    reg [3:0]  t_entry [0:7];
    reg [7:0]  t_leaf_valid;
    reg [3:0]  t_leaf [0:7];
    reg [41:0] t_leaf_cost [0:7];
    reg [7:0]  t_leaf_order [0:7];
    reg [7:0]  t_win_valid;
    reg [7:0]  t_win_own;
    reg [3:0]  t_win [0:7];
    reg [7:0]  t_region;
    reg [7:0]  t_closed;
    reg [7:0]  t_passed;
    reg [7:0]  t_entry_own;
    reg [5:0]  t_leaves [0:7];

    // split contexts
    reg [SPLITS-1:0] s_valid;
    reg [SPLITS-1:0] s_closed;
    reg [4:0]  s_node [0:SPLITS-1];
    reg [2:0]  s_type [0:SPLITS-1];
    reg [63:0] s_sum [0:SPLITS-1];
    reg [2:0]  s_open [0:SPLITS-1];
    reg [2:0]  s_unpassed [0:SPLITS-1];
    reg [2:0]  s_children [0:SPLITS-1];
    reg [7:0]  s_order [0:SPLITS-1];
    reg [4:0]  s_last_child [0:SPLITS-1];
    reg [SPLITS-1:0] s_chain_valid;
    reg [SPLITS-1:0] s_chain_own;
    reg [3:0]  s_chain [0:SPLITS-1];

    // path of the scan
    reg [4:0]  path_node [0:7];
    reg [3:0]  path_split [0:7];

    // previous root, whose best table the next ctu starts from
    reg        root_known;
    reg [4:0]  root_node;

    // decision records in close order
    reg [31:0] rob_done;
    reg [18:0] rob_place [0:31];
    reg [42:0] rob_result [0:31];
    reg [5:0]  rob_tail;
    reg [5:0]  rob_head;

    wire [5:0] rob_used = rob_tail - rob_head;

    // stage a picks one operation, b reads its operands, c compares, d applies; a new
    // operation enters every second cycle, beside one in c or d
    reg        b_valid;
    reg        c_valid;
    reg        d_valid;
    reg [3:0]  b_op;
    reg [4:0]  b_record;
    reg [4:0]  b_node;
    reg [2:0]  b_tables;
    reg [3:0]  b_split;
    reg [2:0]  b_depth;
    reg [5:0]  b_index;
    reg [18:0] b_body;
    reg [3:0]  d_op;
    reg [4:0]  d_record;
    reg [4:0]  d_node;
    reg [5:0]  d_index;
    reg [18:0] d_body;

    always @(posedge clk) begin
        if (c_valid) begin
            d_op <= b_op;
            d_record <= b_record;
            d_node <= b_node;
            d_index <= b_index;
            d_body <= b_body;
        end
    end

    // the operation in c or d has not written its contexts yet when the next one is
    // picked, so its own entries are left out of the picks and free searches, and a path
    // entry that it opens is taken from it; stage b registers these masks, which clear
    // when the operation leaves d
    reg [31:0]       record_hold;
    reg [NODES-1:0]  node_hold;
    reg [SPLITS-1:0] split_hold;
    reg [7:0]        tables_hold;
    reg [NODES-1:0]  node_open_hold;
    reg [SPLITS-1:0] split_open_hold;
    reg [7:0]        tables_open_hold;
    reg              close_hold;
    reg              path_node_hold;
    reg              path_split_hold;

    // an operation in c writes a node's best result or a split's sum as the next one reads
    // its operands, so work on that node or on the split's other children waits a cycle
    reg [31:0]       record_wait;
    reg [NODES-1:0]  node_wait;
    reg [SPLITS-1:0] split_wait;
    reg [7:0]        tables_wait;

    wire [31:0]       record_held = record_hold | record_wait;
    wire [NODES-1:0]  node_held = node_hold | node_wait;
    wire [SPLITS-1:0] split_held = split_hold | split_wait;
    wire [7:0]        tables_held = tables_hold | tables_wait;
    wire [NODES-1:0]  node_taken = n_valid | node_open_hold;
    wire [SPLITS-1:0] split_taken = s_valid | split_open_hold;
    wire [7:0]        tables_taken = t_valid | tables_open_hold;

    wire rob_full = rob_used[5] || (close_hold && rob_used == 6'd31);

    // free entries
    reg        node_free;
    reg [4:0]  node_free_id;
    reg        tables_free;
    reg [2:0]  tables_free_id;
    reg        split_free;
    reg [3:0]  split_free_id;

    always @(*) begin
        record_free = 1'b0;
        record_id = 5'd0;
        node_free = 1'b0;
        node_free_id = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (!r_valid[i]) begin
                record_free = 1'b1;
                record_id = i[4:0];
            end
        end
        for (i = NODES - 1; i >= 0; i = i - 1) begin
            if (!node_taken[i]) begin
                node_free = 1'b1;
                node_free_id = i[4:0];
            end
        end
    end

    always @(*) begin
        tables_free = 1'b0;
        tables_free_id = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!tables_taken[i]) begin
                tables_free = 1'b1;
                tables_free_id = i[2:0];
            end
        end
    end

    always @(*) begin
        split_free = 1'b0;
        split_free_id = 4'd0;
        for (i = SPLITS - 1; i >= 0; i = i - 1) begin
            if (!split_taken[i]) begin
                split_free = 1'b1;
                split_free_id = i[3:0];
            end
        end
    end

    // work that resolves outstanding results comes first
    wire [31:0] fold_ready = r_valid & r_scanned & r_cost_done & (r_saved | ~r_need) & ~record_held;
    reg         fold_found;
    reg  [4:0]  fold_pick;
    reg         node_found;
    reg  [4:0]  node_pick;
    reg         split_found;
    reg  [3:0]  split_pick;
    reg         notify_found;
    reg  [2:0]  notify_pick;
    reg         pass_found;
    reg  [2:0]  pass_pick;

    // a node at depths 0 to 2 resolves only after its entry table's notice, which its resolve would
    // otherwise drop with the table context; a scan can now pass the notice while the open is in flight
    always @(*) begin
        fold_found = 1'b0;
        fold_pick = 5'd0;
        node_found = 1'b0;
        node_pick = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (fold_ready[i]) begin
                fold_found = 1'b1;
                fold_pick = i[4:0];
            end
        end
        for (i = NODES - 1; i >= 0; i = i - 1) begin
            if (n_valid[i] && n_closed[i] && n_pending[i] == 6'd0 && (n_depth[i] > 3'd2 || (t_known[n_tables[i]] && !t_new[n_tables[i]]))
                && !node_held[i]) begin
                node_found = 1'b1;
                node_pick = i[4:0];
            end
        end
    end

    always @(*) begin
        split_found = 1'b0;
        split_pick = 4'd0;
        for (i = SPLITS - 1; i >= 0; i = i - 1) begin
            if (s_valid[i] && s_closed[i] && s_open[i] == 3'd0 && !split_held[i]) begin
                split_found = 1'b1;
                split_pick = i[3:0];
            end
        end
    end

    always @(*) begin
        notify_found = 1'b0;
        notify_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (t_valid[i] && t_new[i] && !tables_held[i]) begin
                notify_found = 1'b1;
                notify_pick = i[2:0];
            end
        end
    end

    // a depth-2 node passes its best table on once its close is scanned and its leaves are
    // folded, since that table is its best leaf's whichever choice wins the node; one that
    // resolves first passes it on as it resolves
    always @(*) begin
        pass_found = 1'b0;
        pass_pick = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (t_valid[i] && t_region[i] && t_closed[i] && t_known[i] && !t_passed[i] && t_leaves[i] == 6'd0 && !tables_held[i]) begin
                pass_found = 1'b1;
                pass_pick = i[2:0];
            end
        end
    end

    // head of the scan; it waits only for a free context or record place, and rule 3
    // bounds what the nodes behind an incomplete candidate can hold
    // the head event is registered, so the scan takes at most every second cycle
    reg  [1:0]  head_type;
    reg  [2:0]  head_depth;
    reg  [19:0] head_body;
    reg         head_any;

    always @(posedge clk) begin
        head_type <= q_type[head];
        head_depth <= q_depth[head];
        head_body <= q_body[head];
    end

    wire        head_close = head_body[16];
    wire        head_shallow = (head_depth <= 3'd2);

    reg [3:0]   scan_op;
    reg         scan_go;

    always @(*) begin
        if (head_type == TYPE_CAND) begin
            scan_op = OP_CAND;
            scan_go = 1'b1;
        end else if (head_type == TYPE_SPLIT) begin
            scan_op = head_close ? OP_SPLIT_CLOSE : OP_SPLIT_OPEN;
            scan_go = head_close || split_free;
        end else begin
            scan_op = head_close ? OP_NODE_CLOSE : OP_NODE_OPEN;
            scan_go = head_close ? !rob_full : (node_free && (tables_free || !head_shallow));
        end
    end

    wire take_resolve = !b_valid && (fold_found || split_found || node_found || pass_found || notify_found);
    wire take_scan = !b_valid && !take_resolve && head_any && scan_go;
    wire take = take_resolve || take_scan;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_any <= 1'b0;
        end else begin
            head_any <= (used != 7'd0) && !take_scan;
        end
    end

    // stage a names the operation's record, node and split; a node's depth, tables and
    // split are looked up in stage b
    reg [3:0]  a_op;
    reg [4:0]  a_record;
    reg [4:0]  a_node;
    reg [3:0]  a_split;
    reg        a_resolve;

    reg  [2:0] path_depth;
    reg  [4:0] path_node_next;
    reg  [3:0] path_split_next;

    wire [4:0] head_node = (path_node_hold && path_depth == head_depth) ? path_node_next : path_node[head_depth];
    wire [3:0] head_split = (path_split_hold && path_depth == head_depth) ? path_split_next : path_split[head_depth];
    wire [3:0] parent_split = (path_split_hold && path_depth == head_depth - 3'd1) ? path_split_next : path_split[head_depth - 3'd1];

    always @(*) begin
        a_record = head_body[4:0];
        a_split = 4'd0;
        a_node = head_node;
        a_op = scan_op;
        a_resolve = 1'b1;
        if (fold_found) begin
            a_op = OP_FOLD;
            a_record = fold_pick;
            a_node = r_node[fold_pick];
        end else if (split_found) begin
            a_op = OP_SPLIT_DONE;
            a_split = split_pick;
            a_node = s_node[split_pick];
        end else if (node_found) begin
            a_op = OP_NODE_DONE;
            a_node = node_pick;
        end else if (pass_found) begin
            a_op = OP_PASS;
            a_node = t_node[pass_pick];
        end else if (notify_found) begin
            a_op = OP_NOTIFY;
            a_node = t_node[notify_pick];
        end else begin
            a_resolve = 1'b0;
            if (scan_op == OP_NODE_OPEN) begin
                a_node = node_free_id;
                a_split = parent_split;
            end else if (scan_op == OP_SPLIT_OPEN) begin
                a_split = split_free_id;
            end else if (scan_op == OP_SPLIT_CLOSE) begin
                a_split = head_split;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            b_valid <= take;
            c_valid <= b_valid;
            d_valid <= c_valid;
        end
    end

    reg [3:0]  pick_split;
    reg [2:0]  pick_tables;
    reg [2:0]  pick_depth;
    reg        pick_node_split;
    reg        pick_resolve;
    reg        pick_tables_given;

    always @(posedge clk) begin
        if (take) begin
            b_op <= a_op;
            b_record <= a_record;
            b_index <= head;
            b_body <= {head_body[19:17], head_body[15:0]};
            b_node <= a_node;
            pick_split <= a_split;
            pick_depth <= head_depth;
            pick_node_split <= !fold_found && !split_found && (node_found || pass_found);
            pick_resolve <= a_resolve;
            pick_tables_given <= (a_op == OP_NOTIFY) || (a_op == OP_NODE_OPEN);
            pick_tables <= (a_op == OP_NOTIFY) ? notify_pick : tables_free_id;
        end
    end

    // stage b lookups, held for stages c and d
    wire [3:0] split_b = pick_node_split ? n_split[b_node] : pick_split;
    wire       tables_open = d_valid && (d_op == OP_NODE_OPEN) && (d_node == b_node);
    wire [2:0] tables_b = pick_tables_given ? pick_tables : (tables_open ? b_tables : n_tables[b_node]);
    wire [2:0] depth_b = pick_resolve ? n_depth[b_node] : pick_depth;

    always @(posedge clk) begin
        if (b_valid) begin
            b_split <= split_b;
            b_tables <= tables_b;
            b_depth <= depth_b;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 7'd0;
            scan_ptr <= 7'd0;
        end else begin
            if (push_valid) begin
                write_ptr <= write_ptr + 7'd1;
            end
            if (take_scan) begin
                scan_ptr <= scan_ptr + 7'd1;
            end
        end
    end

    // operation applied in stage d
    wire        op_fold = d_valid && (d_op == OP_FOLD);
    wire        op_split_done = d_valid && (d_op == OP_SPLIT_DONE);
    wire        op_node_done = d_valid && (d_op == OP_NODE_DONE);
    wire        op_notify = d_valid && (d_op == OP_NOTIFY);
    wire        op_cand = d_valid && (d_op == OP_CAND);
    wire        op_node_open = d_valid && (d_op == OP_NODE_OPEN);
    wire        op_node_close = d_valid && (d_op == OP_NODE_CLOSE);
    wire        op_split_open = d_valid && (d_op == OP_SPLIT_OPEN);
    wire        op_split_close = d_valid && (d_op == OP_SPLIT_CLOSE);
    wire        op_pass = d_valid && (d_op == OP_PASS);

    // masks for the next pick, from the operation in b
    wire        b_best = (b_op == OP_FOLD) || (b_op == OP_SPLIT_DONE);
    wire        b_sum = (b_op == OP_NODE_DONE) && (depth_b != 3'd0);
    wire        b_tables_op = (b_op == OP_NODE_DONE) || (b_op == OP_PASS) || (b_op == OP_NOTIFY);

    always @(posedge clk) begin
        if (!rst_n) begin
            record_hold <= 32'd0;
            node_hold <= {NODES{1'b0}};
            split_hold <= {SPLITS{1'b0}};
            tables_hold <= 8'd0;
            node_open_hold <= {NODES{1'b0}};
            split_open_hold <= {SPLITS{1'b0}};
            tables_open_hold <= 8'd0;
            close_hold <= 1'b0;
            path_node_hold <= 1'b0;
            path_split_hold <= 1'b0;
            record_wait <= 32'd0;
            node_wait <= {NODES{1'b0}};
            split_wait <= {SPLITS{1'b0}};
            tables_wait <= 8'd0;
        end else begin
            if (b_valid) begin
                for (i = 0; i < 32; i = i + 1) begin
                    record_hold[i] <= (b_op == OP_FOLD) && (b_record == i[4:0]);
                    // a candidate scanned in d this cycle names its node only from the next edge
                    record_wait[i] <= b_best && (((op_cand && d_record == i[4:0]) ? d_node : r_node[i]) == b_node);
                end
                for (i = 0; i < NODES; i = i + 1) begin
                    node_hold[i] <= (b_op == OP_NODE_DONE) && (b_node == i[4:0]);
                    node_open_hold[i] <= (b_op == OP_NODE_OPEN) && (b_node == i[4:0]);
                    node_wait[i] <= (b_best && b_node == i[4:0]) || (b_sum && n_split[i] == split_b && n_depth[i] != 3'd0);
                end
                for (i = 0; i < SPLITS; i = i + 1) begin
                    split_hold[i] <= (b_op == OP_SPLIT_DONE) && (split_b == i[3:0]);
                    split_open_hold[i] <= (b_op == OP_SPLIT_OPEN) && (split_b == i[3:0]);
                    split_wait[i] <= b_best && (s_node[i] == b_node);
                end
                for (i = 0; i < 8; i = i + 1) begin
                    tables_hold[i] <= b_tables_op && (tables_b == i[2:0]);
                    tables_open_hold[i] <= (b_op == OP_NODE_OPEN) && (depth_b <= 3'd2) && (tables_b == i[2:0]);
                    tables_wait[i] <= b_best && (t_node[i] == b_node);
                end
                close_hold <= (b_op == OP_NODE_CLOSE);
                path_node_hold <= (b_op == OP_NODE_OPEN);
                path_split_hold <= (b_op == OP_SPLIT_OPEN);
            end else begin
                record_wait <= 32'd0;
                node_wait <= {NODES{1'b0}};
                split_wait <= {SPLITS{1'b0}};
                tables_wait <= 8'd0;
                if (!c_valid) begin
                    record_hold <= 32'd0;
                    node_hold <= {NODES{1'b0}};
                    split_hold <= {SPLITS{1'b0}};
                    tables_hold <= 8'd0;
                    node_open_hold <= {NODES{1'b0}};
                    split_open_hold <= {SPLITS{1'b0}};
                    tables_open_hold <= 8'd0;
                    close_hold <= 1'b0;
                    path_node_hold <= 1'b0;
                    path_split_hold <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (b_valid) begin
            path_depth <= depth_b;
            path_node_next <= b_node;
            path_split_next <= split_b;
        end
    end

    wire        shallow = (b_depth <= 3'd2);
    wire        chained = (b_depth <= 3'd1);
    wire [7:0]  order_next = (n_order[d_node] == 8'hff) ? 8'hff : n_order[d_node] + 8'd1;

    // operands of the compares, read in stage b
    reg [41:0] cost_o;
    reg [7:0]  order_o;
    reg [63:0] best_o;
    reg [7:0]  best_order_o;
    reg        leaf_valid_o;
    reg [41:0] leaf_cost_o;
    reg [7:0]  leaf_order_o;
    reg [63:0] sum_o;
    reg [7:0]  split_order_o;

    always @(posedge clk) begin
        if (b_valid) begin
            cost_o <= r_cost[b_record];
            order_o <= r_order[b_record];
            best_o <= n_best[b_node];
            best_order_o <= n_best_order[b_node];
            leaf_valid_o <= t_leaf_valid[tables_b];
            leaf_cost_o <= t_leaf_cost[tables_b];
            leaf_order_o <= t_leaf_order[tables_b];
            sum_o <= s_sum[split_b];
            split_order_o <= s_order[split_b];
        end
    end

    wire [41:0] fold_cost = cost_o;
    wire [63:0] fold_wide = {22'd0, fold_cost};
    wire [7:0]  fold_order = order_o;
    wire        fold_tables = shallow && r_need[d_record];
    wire [63:0] split_cost = sum_o;

    // compares in parts of at most 22 bits, whose results stage d joins
    wire [6:0]  fold_best_parts = {best_o[63:42] != 22'd0, best_o[63:42] == 22'd0,
        fold_wide[41:21] < best_o[41:21], fold_wide[41:21] == best_o[41:21],
        fold_wide[20:0] < best_o[20:0], fold_wide[20:0] == best_o[20:0], fold_order < best_order_o};
    wire [4:0]  fold_leaf_parts = {fold_cost[41:21] < leaf_cost_o[41:21], fold_cost[41:21] == leaf_cost_o[41:21],
        fold_cost[20:0] < leaf_cost_o[20:0], fold_cost[20:0] == leaf_cost_o[20:0], fold_order < leaf_order_o};
    wire [6:0]  split_best_parts = {split_cost[63:42] < best_o[63:42], split_cost[63:42] == best_o[63:42],
        split_cost[41:21] < best_o[41:21], split_cost[41:21] == best_o[41:21],
        split_cost[20:0] < best_o[20:0], split_cost[20:0] == best_o[20:0], split_order_o < best_order_o};

    wire [64:0] sum_wide = {1'b0, sum_o} + {1'b0, best_o};
    wire [63:0] sum_next = sum_wide[64] ? COST_MAX : sum_wide[63:0];

    // first child of a split starts from its parent's entry, later ones from the child before
    wire [4:0]  parent_node = path_node[b_depth - 3'd1];
    wire [2:0]  parent_tables = n_tables[parent_node];
    wire        first_child = (s_children[b_split] == 3'd0);
    reg         open_known;
    reg  [3:0]  open_entry;
    reg  [4:0]  open_source;
    reg         open_from_best;

    always @(*) begin
        open_known = 1'b0;
        open_entry = 4'd0;
        open_source = 5'd0;
        open_from_best = 1'b1;
        if (b_depth == 3'd0) begin
            open_known = root_known;
            open_entry = ctu_entry;
            open_source = root_node;
        end else if (first_child) begin
            open_known = t_known[parent_tables];
            open_entry = t_entry[parent_tables];
            open_source = parent_node;
            open_from_best = 1'b0;
        end else begin
            open_known = (s_unpassed[b_split] == 3'd0) && s_chain_valid[b_split];
            open_entry = s_chain[b_split];
            open_source = s_last_child[b_split];
        end
    end

    // best table of a node, at depth 2 its best leaf's whichever choice wins
    wire [2:0] node_choice = n_choice[b_node];
    wire [2:0] node_choice_d = n_choice[d_node];
    reg  [3:0] node_table;
    reg        node_own;

    always @(*) begin
        node_table = t_entry[b_tables];
        node_own = 1'b0;
        if (!chained) begin
            if (t_leaf_valid[b_tables]) begin
                node_table = t_leaf[b_tables];
                node_own = 1'b1;
            end
        end else if (node_choice == 3'd0) begin
            node_table = t_leaf[b_tables];
            node_own = 1'b1;
        end else if (node_choice != 3'd7) begin
            node_table = t_win[b_tables];
            node_own = t_win_own[b_tables];
        end
    end

    wire [35:0] record_cost = (best_o[63:36] != 28'd0) ? {36{1'b1}} : best_o[35:0];
    wire [3:0]  result_tag = (node_choice == 3'd0) ? n_tag[b_node] : 4'd0;

    // decisions of stage c, applied in stage d
    reg [6:0] fold_best_c;
    reg [4:0] fold_leaf_c;
    reg [6:0] split_best_c;
    reg leaf_valid_c;
    reg node_own_q;
    reg open_known_q;
    reg open_from_best_q;
    reg [63:0] sum_next_q;
    reg [3:0] node_table_q;
    reg [3:0] open_entry_q;
    reg [4:0] open_source_q;
    reg [35:0] record_cost_q;
    reg [3:0] result_tag_q;
    reg passed_q;
    reg entry_drop_q;
    reg [3:0] entry_table_q;

    always @(posedge clk) begin
        if (c_valid) begin
            fold_best_c <= fold_best_parts;
            fold_leaf_c <= fold_leaf_parts;
            split_best_c <= split_best_parts;
            leaf_valid_c <= leaf_valid_o;
            node_own_q <= node_own;
            open_known_q <= open_known;
            open_from_best_q <= open_from_best;
            sum_next_q <= sum_next;
            node_table_q <= node_table;
            open_entry_q <= open_entry;
            open_source_q <= open_source;
            record_cost_q <= record_cost;
            result_tag_q <= result_tag;
            passed_q <= (b_depth == 3'd2) && t_passed[b_tables];
            entry_drop_q <= t_entry_own[b_tables];
            entry_table_q <= t_entry[b_tables];
        end
    end

    wire pass_on = op_pass || (op_node_done && shallow && !passed_q);

    // less in the highest part that differs, or equal in all and earlier in order
    wire fold_best_d = fold_best_c[6] || (fold_best_c[5]
        && (fold_best_c[4] || (fold_best_c[3] && (fold_best_c[2] || (fold_best_c[1] && fold_best_c[0])))));
    wire fold_leaf_d = !leaf_valid_c
        || fold_leaf_c[4] || (fold_leaf_c[3] && (fold_leaf_c[2] || (fold_leaf_c[1] && fold_leaf_c[0])));
    wire split_best_d = split_best_c[6] || (split_best_c[5]
        && (split_best_c[4] || (split_best_c[3] && (split_best_c[2] || (split_best_c[1] && split_best_c[0])))));

    // table releases, in stage d
    reg [15:0] release_mask;

    always @(*) begin
        release_mask = 16'd0;
        if (op_fold && fold_tables) begin
            if (!fold_leaf_d) begin
                release_mask[r_table[d_record]] = 1'b1;
            end else if (t_leaf_valid[b_tables]) begin
                release_mask[t_leaf[b_tables]] = 1'b1;
            end
        end
        if (op_split_done && chained) begin
            if (!split_best_d) begin
                if (s_chain_valid[b_split] && s_chain_own[b_split]) begin
                    release_mask[s_chain[b_split]] = 1'b1;
                end
            end else if (t_win_valid[b_tables] && t_win_own[b_tables]) begin
                release_mask[t_win[b_tables]] = 1'b1;
            end
        end
        if (op_node_done && shallow) begin
            if (node_choice_d == 3'd0) begin
                if (chained && t_win_valid[b_tables] && t_win_own[b_tables]) begin
                    release_mask[t_win[b_tables]] = 1'b1;
                end
            end else if (node_choice_d != 3'd7 && chained && t_leaf_valid[b_tables]) begin
                release_mask[t_leaf[b_tables]] = 1'b1;
            end
            if (passed_q) begin
                if (entry_drop_q) begin
                    release_mask[entry_table_q] = 1'b1;
                end
            end else if (node_own_q) begin
                if (b_depth == 3'd0) begin
                    release_mask[ctu_entry] = 1'b1;
                end else if (s_chain_valid[b_split] && s_chain_own[b_split]) begin
                    release_mask[s_chain[b_split]] = 1'b1;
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

    // candidate records
    always @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 32'd0;
            r_scanned <= 32'd0;
            r_cost_done <= 32'd0;
            r_need <= 32'd0;
            r_saved <= 32'd0;
        end else begin
            for (i = 0; i < 32; i = i + 1) begin
                if (record_alloc && record_id == i[4:0]) begin
                    r_valid[i] <= 1'b1;
                    r_scanned[i] <= 1'b0;
                    r_cost_done[i] <= 1'b0;
                    r_need[i] <= record_need_save;
                    r_saved[i] <= 1'b0;
                end
                if (cost_valid && cost_record == i[4:0]) begin
                    r_cost_done[i] <= 1'b1;
                end
                if (saved_valid && saved_record == i[4:0]) begin
                    r_saved[i] <= 1'b1;
                end
                if (op_cand && d_record == i[4:0]) begin
                    r_scanned[i] <= 1'b1;
                end
                if (op_fold && d_record == i[4:0]) begin
                    r_valid[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (cost_valid) begin
            r_cost[cost_record] <= cost_value;
            r_tag[cost_record] <= cost_tag;
        end
        if (table_valid) begin
            r_table[table_record] <= table_id;
        end
        if (op_cand) begin
            r_node[d_record] <= d_node;
            r_order[d_record] <= n_order[d_node];
        end
    end

    // node contexts
    always @(posedge clk) begin
        if (!rst_n) begin
            n_valid <= {NODES{1'b0}};
            n_closed <= {NODES{1'b0}};
        end else begin
            if (op_node_open) begin
                n_valid[d_node] <= 1'b1;
                n_closed[d_node] <= 1'b0;
            end
            if (op_node_close) begin
                n_closed[d_node] <= 1'b1;
            end
            if (op_node_done) begin
                n_valid[d_node] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (op_node_open) begin
            n_depth[d_node] <= b_depth;
            n_best[d_node] <= COST_MAX;
            n_choice[d_node] <= 3'd7;
            n_tag[d_node] <= 4'd0;
            n_best_order[d_node] <= 8'd0;
            n_order[d_node] <= 8'd0;
            n_pending[d_node] <= 6'd0;
            n_split[d_node] <= b_split;
            n_tables[d_node] <= b_tables;
        end
        if (op_node_close) begin
            n_slot[d_node] <= rob_tail[4:0];
        end
        if (op_cand || op_split_open) begin
            n_pending[d_node] <= n_pending[d_node] + 6'd1;
        end
        if (op_cand || op_split_close) begin
            n_order[d_node] <= order_next;
        end
        if (op_fold) begin
            n_pending[d_node] <= n_pending[d_node] - 6'd1;
            if (fold_best_d) begin
                n_best[d_node] <= fold_wide;
                n_choice[d_node] <= 3'd0;
                n_tag[d_node] <= r_tag[d_record];
                n_best_order[d_node] <= fold_order;
            end
        end
        if (op_split_done) begin
            n_pending[d_node] <= n_pending[d_node] - 6'd1;
            if (split_best_d) begin
                n_best[d_node] <= split_cost;
                n_choice[d_node] <= s_type[b_split];
                n_tag[d_node] <= 4'd0;
                n_best_order[d_node] <= s_order[b_split];
            end
        end
    end

    // split contexts
    always @(posedge clk) begin
        if (!rst_n) begin
            s_valid <= {SPLITS{1'b0}};
            s_closed <= {SPLITS{1'b0}};
            s_chain_valid <= {SPLITS{1'b0}};
            s_chain_own <= {SPLITS{1'b0}};
        end else begin
            if (op_split_open) begin
                s_valid[b_split] <= 1'b1;
                s_closed[b_split] <= 1'b0;
                s_chain_valid[b_split] <= 1'b0;
                s_chain_own[b_split] <= 1'b0;
            end
            if (op_split_close) begin
                s_closed[b_split] <= 1'b1;
            end
            if (op_split_done) begin
                s_valid[b_split] <= 1'b0;
            end
            if (pass_on && b_depth != 3'd0) begin
                if (node_own_q) begin
                    s_chain_valid[b_split] <= 1'b1;
                    s_chain_own[b_split] <= 1'b1;
                end else if (!s_chain_valid[b_split]) begin
                    s_chain_valid[b_split] <= 1'b1;
                    s_chain_own[b_split] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (op_split_open) begin
            s_node[b_split] <= d_node;
            s_type[b_split] <= d_body[18:16];
            s_sum[b_split] <= 64'd0;
            s_open[b_split] <= 3'd0;
            s_unpassed[b_split] <= 3'd0;
            s_children[b_split] <= 3'd0;
        end
        if (op_split_close) begin
            s_order[b_split] <= n_order[d_node];
        end
        if (op_node_open && b_depth != 3'd0) begin
            s_open[b_split] <= s_open[b_split] + 3'd1;
            s_children[b_split] <= s_children[b_split] + 3'd1;
            s_last_child[b_split] <= d_node;
        end
        if (op_node_done && b_depth != 3'd0) begin
            s_open[b_split] <= s_open[b_split] - 3'd1;
            s_sum[b_split] <= sum_next_q;
        end
        if (op_node_open && shallow && b_depth != 3'd0) begin
            s_unpassed[b_split] <= s_unpassed[b_split] + 3'd1;
        end
        if (pass_on && b_depth != 3'd0) begin
            s_unpassed[b_split] <= s_unpassed[b_split] - 3'd1;
            if (node_own_q || !s_chain_valid[b_split]) begin
                s_chain[b_split] <= node_table_q;
            end
        end
    end

    // table contexts
    always @(posedge clk) begin
        if (!rst_n) begin
            t_valid <= 8'd0;
            t_known <= 8'd0;
            t_new <= 8'd0;
            t_leaf_valid <= 8'd0;
            t_win_valid <= 8'd0;
            t_win_own <= 8'd0;
            t_region <= 8'd0;
            t_closed <= 8'd0;
            t_passed <= 8'd0;
            t_entry_own <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                // a node that waited for this entry table gets it now
                if (op_notify && t_valid[i] && !t_known[i] && !t_from_best[i] && t_source[i] == d_node) begin
                    t_known[i] <= 1'b1;
                    t_new[i] <= 1'b1;
                end
                if (pass_on && t_valid[i] && !t_known[i] && t_from_best[i] && t_source[i] == d_node) begin
                    t_known[i] <= 1'b1;
                    t_new[i] <= 1'b1;
                end
            end
            if (op_notify) begin
                t_new[b_tables] <= 1'b0;
            end
            if (op_node_open && shallow) begin
                t_valid[b_tables] <= 1'b1;
                t_known[b_tables] <= open_known_q;
                t_new[b_tables] <= open_known_q;
                t_leaf_valid[b_tables] <= 1'b0;
                t_win_valid[b_tables] <= 1'b0;
                t_region[b_tables] <= (b_depth == 3'd2);
                t_closed[b_tables] <= 1'b0;
                t_passed[b_tables] <= 1'b0;
                t_entry_own[b_tables] <= 1'b0;
            end
            if (op_node_close && shallow) begin
                t_closed[b_tables] <= 1'b1;
            end
            // the entry table that a passed table replaces is freed only when the node resolves,
            // since the node's deeper candidates start from it
            if (op_pass) begin
                t_passed[b_tables] <= 1'b1;
                t_entry_own[b_tables] <= node_own_q && s_chain_valid[b_split] && s_chain_own[b_split];
            end
            if (op_fold && fold_tables && fold_leaf_d) begin
                t_leaf_valid[b_tables] <= 1'b1;
            end
            if (op_split_done && chained && split_best_d) begin
                t_win_valid[b_tables] <= s_chain_valid[b_split];
                t_win_own[b_tables] <= s_chain_own[b_split];
            end
            if (op_node_done && shallow) begin
                t_valid[b_tables] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (op_notify && t_valid[i] && !t_known[i] && !t_from_best[i] && t_source[i] == d_node) begin
                t_entry[i] <= t_entry[b_tables];
            end
            if (pass_on && t_valid[i] && !t_known[i] && t_from_best[i] && t_source[i] == d_node) begin
                t_entry[i] <= node_table_q;
            end
        end
        if (op_node_open && shallow) begin
            t_node[b_tables] <= d_node;
            t_source[b_tables] <= open_source_q;
            t_from_best[b_tables] <= open_from_best_q;
            t_index[b_tables] <= d_index;
            t_entry[b_tables] <= open_entry_q;
        end
        if (op_fold && fold_tables && fold_leaf_d) begin
            t_leaf[b_tables] <= r_table[d_record];
            t_leaf_cost[b_tables] <= fold_cost;
            t_leaf_order[b_tables] <= fold_order;
        end
        if (op_split_done && chained && split_best_d) begin
            t_win[b_tables] <= s_chain[b_split];
        end
        if (op_node_open && shallow) begin
            t_leaves[b_tables] <= 6'd0;
        end
        if (op_cand && shallow) begin
            t_leaves[b_tables] <= t_leaves[b_tables] + 6'd1;
        end
        if (op_fold && shallow) begin
            t_leaves[b_tables] <= t_leaves[b_tables] - 6'd1;
        end
    end

    // scan path and the root's best table
    always @(posedge clk) begin
        if (!rst_n) begin
            root_known <= 1'b1;
            root_node <= 5'd0;
            ctu_entry <= 4'd0;
        end else begin
            if (op_node_open && b_depth == 3'd0) begin
                root_known <= 1'b0;
                root_node <= d_node;
            end
            if (op_node_done && b_depth == 3'd0) begin
                ctu_entry <= node_table_q;
                if (root_node == d_node) begin
                    root_known <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (op_node_open) begin
            path_node[b_depth] <= d_node;
        end
        if (op_split_open) begin
            path_split[b_depth] <= b_split;
        end
    end

    // the front end learns an entry table once it is known
    always @(posedge clk) begin
        if (!rst_n) begin
            notify_valid <= 1'b0;
        end else begin
            notify_valid <= op_notify;
        end
    end

    always @(posedge clk) begin
        if (op_notify) begin
            notify_index <= t_index[b_tables];
            notify_entry <= t_entry[b_tables];
        end
    end

    // decision records
    always @(posedge clk) begin
        if (!rst_n) begin
            rob_done <= 32'd0;
            rob_tail <= 6'd0;
        end else begin
            if (op_node_close) begin
                rob_tail <= rob_tail + 6'd1;
                rob_done[rob_tail[4:0]] <= 1'b0;
            end
            if (op_node_done) begin
                rob_done[n_slot[d_node]] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (op_node_close) begin
            rob_place[rob_tail[4:0]] <= {b_depth, d_body[15:0]};
        end
        if (op_node_done) begin
            rob_result[n_slot[d_node]] <= {node_choice_d, result_tag_q, record_cost_q};
        end
    end

    // the head record goes to the port's buffer, whose ready is a register
    wire rob_ready = (rob_used != 6'd0) && rob_done[rob_head[4:0]];

    always @(posedge clk) begin
        if (!rst_n) begin
            rob_head <= 6'd0;
        end else if (rob_ready && rec_ready) begin
            rob_head <= rob_head + 6'd1;
        end
    end

    assign rec_valid = rob_ready;
    assign rec_data = {2'b01, rob_place[rob_head[4:0]], rob_result[rob_head[4:0]]};
    assign idle = (used == 7'd0) && (r_valid == 32'd0) && (n_valid == {NODES{1'b0}}) && (rob_used == 6'd0);

endmodule
