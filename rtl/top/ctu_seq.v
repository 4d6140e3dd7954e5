module ctu_seq #(
    parameter SLOTS = 4,
    parameter DEC_CREDITS = 10,
    parameter DEC_RETURN = 3
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cand_valid,
    output wire         cand_ready,
    input  wire [255:0] cand_data,

    output reg          dec_valid,
    output reg  [63:0]  dec_data,
    input  wire         dec_credit,
    input  wire         dec_root,

    output wire         disp_valid,
    output wire [255:0] disp_data,
    input  wire [15:0]  disp_credit,

    input  wire [3:0]   res_valid,
    output wire [3:0]   res_ready,
    input  wire [7:0]   res_kind,
    input  wire [11:0]  res_slot,
    input  wire [15:0]  res_tag,
    input  wire [159:0] res_rate,

    input  wire         enable,
    input  wire [23:0]  lambda,
    input  wire         init_write,
    output wire [3:0]   init_table,
    output wire         busy,
    output wire         ctu_done,
    output reg  [17:0]  ctu_cycles,
    output reg  [15:0]  ctu_count
);

    localparam NS = 4 * SLOTS;
    localparam SW = (NS > 16) ? 5 : ((NS > 8) ? 4 : 3);

    localparam [1:0] KIND_BEAT    = 2'd0;
    localparam [1:0] KIND_START   = 2'd1;
    localparam [1:0] KIND_RESTORE = 2'd2;
    localparam [1:0] KIND_SAVE    = 2'd3;

    localparam POOL = 48;
    localparam HEADERS = 16;

    localparam KIND_RATE     = 2'd1;
    localparam KIND_RESTORED = 2'd2;
    localparam KIND_SAVED    = 2'd3;

    integer i;
    integer j;

    // candidate port
    // The pins meet registers alone: every cycle's cand_valid and cand_data are captured, and a beat counts as taken
    // when the captured valid meets the ready of that edge. The buffer behind holds three beats, so that the
    // registered ready keeps the full rate with a beat in the capture register.
    // The head beat always sits in the same register, since its fields fan out widely.
    reg         cand_seen;
    reg [255:0] cand_beat;
    reg         cand_open;
    reg [23:0]  cand_lambda;
    reg         ready_pin;
    reg [255:0] in_head;
    reg [255:0] in_next;
    reg [255:0] in_last;
    reg [1:0]   in_count;
    reg         in_ready;

    wire        in_push = cand_seen && cand_open;
    wire        in_pop;
    wire [1:0]  in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
    wire [1:0]  in_place = in_count - {1'b0, in_pop};

    always @(posedge clk) begin
        cand_seen <= cand_valid;
        cand_beat <= cand_data;
        cand_lambda <= lambda;
        if (in_push && in_place == 2'd0) begin
            in_head <= cand_beat;
        end else if (in_pop) begin
            in_head <= in_next;
        end
        if (in_push && in_place == 2'd1) begin
            in_next <= cand_beat;
        end else if (in_pop) begin
            in_next <= in_last;
        end
        if (in_push && in_place == 2'd2) begin
            in_last <= cand_beat;
        end
    end

    // a ready that was high may still bring a beat, so the count of the next edge leaves room for it
    wire ready_next = enable && ({1'b0, in_count_next} + {2'b00, in_ready} <= 3'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            cand_open <= 1'b0;
            in_count <= 2'd0;
            in_ready <= 1'b0;
            ready_pin <= 1'b0;
        end else begin
            cand_open <= in_ready;
            in_count <= in_count_next;
            in_ready <= ready_next;
            ready_pin <= ready_next;
        end
    end

    assign cand_ready = ready_pin;

    // head beat fields
    wire [255:0] head = in_head;
    wire         head_valid = (in_count != 2'd0);
    wire [3:0]   head_tag = head[255:252];
    wire [1:0]   head_type = head[251:250];
    wire         head_last = head[249];
    wire [2:0]   head_depth = head[248:246];
    wire [15:0]  head_geom = head[245:230];
    wire [2:0]   head_split = head[229:227];
    wire         head_close = head[226];
    wire [39:0]  head_dist = head[215:176];
    wire [1:0]   head_level = (head_depth > 3'd2) ? 2'd2 : head_depth[1:0];

    // event queue and evaluator
    wire         queue_full;
    wire [5:0]   write_index;
    wire         record_free;
    wire [4:0]   record_id;
    wire         notify_valid;
    wire [5:0]   notify_index;
    wire [3:0]   notify_entry;
    wire [3:0]   ctu_entry;
    wire [15:0]  free_mask;
    wire         eval_idle;
    wire         record_valid;
    wire         record_ready;
    wire [63:0]  record_data;
    wire         root_taken;
    wire         push_valid;
    wire         cost_valid;
    wire [41:0]  cost_value;
    wire [4:0]   cost_record;
    wire [3:0]   cost_tag;
    reg          table_valid;
    reg  [4:0]   table_record;
    reg  [3:0]   table_id;
    reg          saved_valid;
    reg  [4:0]   saved_record;

    // slot state, slot g is slot g mod SLOTS of lane g / SLOTS
    reg [NS-1:0] slot_busy;
    reg [NS-1:0] slot_need_save;
    reg [NS-1:0] slot_save_pending;
    reg [NS-1:0] slot_restore_pending;
    reg [NS-1:0] slot_hold_valid;
    reg [NS-1:0] slot_dirty;
    reg [NS-1:0] slot_kept;
    reg [3:0]    slot_hold [0:NS-1];
    reg [NS-1:0] slot_save_base_valid;
    reg [3:0]    slot_save_base [0:NS-1];
    reg [3:0]    slot_restore_table [0:NS-1];
    reg [3:0]    slot_save_table [0:NS-1];
    reg [2:0]    slot_depth [0:NS-1];
    reg [39:0]   slot_dist [0:NS-1];
    reg [4:0]    slot_record [0:NS-1];
    reg [1:0]    slot_ctu [0:NS-1];
    reg [4:0]    slot_save_record [0:NS-1];

    // lane and local number of each slot
    wire [1:0]    slot_lane [0:NS-1];
    wire [2:0]    slot_local [0:NS-1];
    wire [NS-1:0] lane_slots [0:3];

    genvar slot;
    generate
        for (slot = 0; slot < NS; slot = slot + 1) begin : g_slot_number
            localparam integer LANE = slot / SLOTS;
            localparam integer LOCAL = slot % SLOTS;
            assign slot_lane[slot] = LANE[1:0];
            assign slot_local[slot] = LOCAL[2:0];
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_lane_slots
            assign lane_slots[slot] = {{(NS - SLOTS){1'b0}}, {SLOTS{1'b1}}} << (slot * SLOTS);
        end
    endgenerate

    // table state
    reg [15:0]   table_alloc;
    reg          readers_add;
    reg  [3:0]   readers_table;
    reg  [4:0]   readers_mask;
    reg [4:0]    table_readers [0:15];

    // a saved table as its candidate's entry table and the blocks that the candidate's slot wrote
    reg [15:0]   table_known;
    reg [3:0]    table_base [0:15];
    reg [15:0]   table_mask [0:15];

    // tag table, each tag open at the port until its last beat is taken, with the record of its latest header
    reg [15:0]   tag_open;
    reg [4:0]    tag_candidate [0:15];

    // candidates by record, placed from their START until their last beat is sent
    reg [31:0]   candidate_placed;
    reg [1:0]    candidate_lane [0:31];
    reg [1:0]    candidate_local [0:31];

    // entry table of the latest node open at each depth up to 2, once the evaluator knows it
    reg [2:0]    open_pending;
    reg [5:0]    open_index [0:2];
    reg [3:0]    front_entry [0:2];

    // header queue, oldest at entry 0, with each header's entry table or the node open that will give it
    reg  [4:0]   hq_count;
    reg  [3:0]   hq_tag [0:HEADERS-1];
    reg  [2:0]   hq_depth [0:HEADERS-1];
    reg  [39:0]  hq_dist [0:HEADERS-1];
    reg  [4:0]   hq_record [0:HEADERS-1];
    reg  [1:0]   hq_ctu [0:HEADERS-1];
    reg  [3:0]   hq_entry [0:HEADERS-1];
    reg          hq_known [0:HEADERS-1];
    reg  [5:0]   hq_wait [0:HEADERS-1];

    wire [3:0]   want_tag = hq_tag[0];
    wire [4:0]   want_record = hq_record[0];
    wire [3:0]   want_entry = hq_entry[0];

    // the deepest node open up to depth 2, whose latest entry table is loaded ahead
    reg  [1:0]   front_open;
    reg  [1:0]   front_level;
    wire [3:0]   ahead_table = front_entry[front_level];
    reg  [2:0]   front_freed;
    wire         ahead_ready = (front_open != 2'd0) && !open_pending[front_level] && table_alloc[ahead_table]
        && !front_freed[front_level];

    // ctu bookkeeping
    reg [1:0]    front_ctu;
    reg [23:0]   ctu_lambda [0:3];
    reg [1:0]    arrive_ptr;
    reg [1:0]    done_ptr;
    reg [3:0]    ctu_running;
    reg [18:0]   ctu_counter [0:3];
    reg [2:0]    ctu_open;

    // dispatch
    wire [15:0]  slot_credit;
    wire         bus_idle;
    reg          send_valid;
    reg  [1:0]   send_kind;
    reg  [1:0]   send_lane;
    reg  [1:0]   send_slot;
    reg  [23:0]  send_args;
    reg          start_pending;
    reg  [1:0]   start_lane;
    reg  [1:0]   start_local;
    reg  [3:0]   start_tag;

    // save issue: a finished slot at depth 0 to 2 takes a free table
    reg          save_found;
    reg  [SW-1:0] save_slot;
    reg  [1:0]   save_lane;
    reg  [1:0]   save_local;
    reg          table_found;
    reg  [3:0]   free_table;

    always @(*) begin
        save_found = 1'b0;
        save_slot = {SW{1'b0}};
        save_lane = 2'd0;
        save_local = 2'd0;
        for (i = NS - 1; i >= 0; i = i - 1) begin
            if (slot_need_save[i] && !slot_save_pending[i]) begin
                save_found = 1'b1;
                save_slot = i[SW-1:0];
                save_lane = slot_lane[i];
                save_local = slot_local[i][1:0];
            end
        end
    end

    always @(*) begin
        table_found = 1'b0;
        free_table = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (!table_alloc[i] && table_readers[i] == 5'd0 && !(readers_add && readers_table == i[3:0])) begin
                table_found = 1'b1;
                free_table = i[3:0];
            end
        end
    end

    wire       save_issue = save_found && table_found && !start_pending;

    // header slot choice: a free slot that holds the entry table first
    reg        match_found;
    reg  [SW-1:0] match_slot;
    reg  [1:0] match_lane;
    reg  [2:0] match_local;
    reg  [1:0] next_lane;
    reg  [SW-1:0] idle_slot;
    reg  [1:0] idle_lane;
    reg  [2:0] idle_local;
    reg  [NS-1:0] slot_idle;
    reg  [NS-1:0] slot_match;
    reg  [NS-1:0] slot_stale;
    reg  [NS-1:0] want_same;
    reg  [NS-1:0] want_hop;
    reg  [NS-1:0] ahead_same;
    reg  [NS-1:0] ahead_hop;
    reg  [NS-1:0] slot_quiet;
    reg  [NS-1:0] slot_choice;
    reg  [3:0]    lane_restoring;

    // A slot that holds the table asks the lane only for the blocks that it wrote since. A slot that holds the
    // table's base also asks for the blocks in which the table differs from it.
    always @(*) begin
        lane_restoring = 4'd0;
        for (i = 0; i < NS; i = i + 1) begin
            if (slot_restore_pending[i]) begin
                lane_restoring[slot_lane[i]] = 1'b1;
            end
        end
        for (i = 0; i < NS; i = i + 1) begin
            slot_idle[i] = !slot_busy[i] && !slot_need_save[i] && !slot_restore_pending[i];
            want_same[i] = slot_hold_valid[i] && (slot_hold[i] == want_entry);
            want_hop[i] = slot_hold_valid[i] && table_known[want_entry] && (table_base[want_entry] == slot_hold[i]);
            ahead_same[i] = slot_hold_valid[i] && (slot_hold[i] == ahead_table);
            ahead_hop[i] = slot_hold_valid[i] && table_known[ahead_table] && (table_base[ahead_table] == slot_hold[i]);
            slot_match[i] = !slot_busy[i] && !slot_need_save[i] && want_same[i] && !slot_dirty[i];
            slot_stale[i] = slot_idle[i] && !(ahead_same[i] && !slot_dirty[i]);
            slot_quiet[i] = !lane_restoring[slot_lane[i]];
        end
    end

    // A lane that is not restoring is preferred, so that restores load more slots at once, and then the shortest
    // restore. The classes are formed side by side, since a search for the least cost would chain every slot.
    wire [NS-1:0] quiet_same = slot_idle & slot_quiet & want_same;
    wire [NS-1:0] quiet_hop = slot_idle & slot_quiet & ~want_same & want_hop;
    wire [NS-1:0] quiet_full = slot_idle & slot_quiet & ~want_same & ~want_hop;
    wire [NS-1:0] restoring_same = slot_idle & ~slot_quiet & want_same;
    wire [NS-1:0] restoring_hop = slot_idle & ~slot_quiet & ~want_same & want_hop;

    always @(*) begin
        if (quiet_same != {NS{1'b0}}) begin
            slot_choice = quiet_same;
        end else if (quiet_hop != {NS{1'b0}}) begin
            slot_choice = quiet_hop;
        end else if (quiet_full != {NS{1'b0}}) begin
            slot_choice = quiet_full;
        end else if (restoring_same != {NS{1'b0}}) begin
            slot_choice = restoring_same;
        end else if (restoring_hop != {NS{1'b0}}) begin
            slot_choice = restoring_hop;
        end else begin
            slot_choice = slot_idle;
        end
    end

    always @(*) begin
        match_found = 1'b0;
        match_slot = {SW{1'b0}};
        match_lane = 2'd0;
        match_local = 3'd0;
        idle_slot = {SW{1'b0}};
        idle_lane = 2'd0;
        idle_local = 3'd0;
        // lanes are tried in turn from the one after the last placement, to spread the beats
        for (j = 3; j >= 0; j = j - 1) begin
            for (i = NS - 1; i >= 0; i = i - 1) begin
                if (slot_lane[i] == next_lane + j[1:0]) begin
                    if (slot_match[i]) begin
                        match_found = 1'b1;
                        match_slot = i[SW-1:0];
                        match_lane = slot_lane[i];
                        match_local = slot_local[i];
                    end
                    if (slot_choice[i]) begin
                        idle_slot = i[SW-1:0];
                        idle_lane = slot_lane[i];
                        idle_local = slot_local[i];
                    end
                end
            end
        end
    end

    // whether a slot is found does not wait for the choice among them
    wire       idle_found = (slot_idle != {NS{1'b0}});
    wire       need_restore = !match_found;
    wire [SW-1:0] pick_slot = match_found ? match_slot : idle_slot;
    wire [1:0] pick_lane = match_found ? match_lane : idle_lane;
    wire [2:0] pick_local = match_found ? match_local : idle_local;

    // every idle slot of the lane that lacks the entry table is loaded by the same restore, and the block field
    // covers the slot that is furthest from it
    reg [4:0]  restore_mask;
    reg [3:0]  lane_full;
    reg [3:0]  lane_hop;

    always @(*) begin
        restore_mask = 5'd0;
        lane_full = 4'd0;
        lane_hop = 4'd0;
        for (i = 0; i < NS; i = i + 1) begin
            if (slot_lane[i] == pick_lane && slot_idle[i] && !slot_match[i]) begin
                restore_mask[slot_local[i]] = 1'b1;
            end
            if (slot_idle[i] && !slot_match[i] && !want_same[i]) begin
                lane_full[slot_lane[i]] = lane_full[slot_lane[i]] | !want_hop[i];
                lane_hop[slot_lane[i]] = lane_hop[slot_lane[i]] | want_hop[i];
            end
        end
    end

    wire [15:0] restore_blocks = lane_full[pick_lane] ? 16'hffff : (lane_hop[pick_lane] ? table_mask[want_entry] : 16'd0);

    // free slots of an idle lane are loaded with the latest entry table ahead of its headers
    reg        ahead_found;
    reg  [1:0] ahead_lane;
    reg  [4:0] ahead_mask;
    reg  [15:0] ahead_blocks;

    always @(*) begin
        ahead_found = 1'b0;
        ahead_lane = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (ahead_ready && !lane_restoring[i] && (slot_stale & lane_slots[i]) != {NS{1'b0}}) begin
                ahead_found = 1'b1;
                ahead_lane = i[1:0];
            end
        end
        ahead_mask = 5'd0;
        ahead_blocks = 16'd0;
        for (i = 0; i < NS; i = i + 1) begin
            if (slot_lane[i] == ahead_lane && slot_stale[i]) begin
                ahead_mask[slot_local[i]] = 1'b1;
                if (!ahead_same[i]) begin
                    ahead_blocks = ahead_blocks | (ahead_hop[i] ? table_mask[ahead_table] : 16'hffff);
                end
            end
        end
    end

    // port side of the front end
    wire is_header = (head_type == 2'd0);
    wire is_payload = (head_type == 2'd1);
    wire is_marker = head_type[1];
    wire is_root_open = (head_type == 2'd3) && !head_close && (head_depth == 3'd0);

    // at most two ctus between the front end and their depth-0 record, so that no more
    // than four have arrived; the older ctu has all its beats, so this wait ends
    wire root_wait = is_root_open && front_open[1];

    wire [5:0]  pool_used;
    wire [6:0]  pool_claim = {1'b0, pool_used} + {2'b00, hq_count};
    wire        pool_room = (pool_claim < POOL);
    wire        beat_open = tag_open[head_tag];

    // A node open up to depth 2 is notified by its place in the event queue, so the place is not written again
    // until that notice has been sent. The evaluator can still owe it after the front end and the headers have
    // moved on, and a later node open in the same place would take it.
    reg  [63:0] place_owed;

    wire event_room = !queue_full && !place_owed[write_index];

    // A header waits for its entry table and its slot in the header queue, not here, so the port goes on behind it.
    // A beat of a tag that no header opened is taken and dropped.
    wire take_marker = head_valid && is_marker && event_room && !root_wait;
    wire take_header = head_valid && is_header && event_room && record_free && pool_room && (hq_count != HEADERS);
    wire take_payload = head_valid && is_payload && (pool_room || !beat_open);
    wire pool_write = take_payload && beat_open;

    assign in_pop = take_marker || take_header || take_payload;
    assign push_valid = take_marker || take_header;

    wire        open_push = take_marker && head_type == 2'd3 && !head_close && head_depth <= 3'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            place_owed <= 64'd0;
        end else begin
            if (notify_valid) begin
                place_owed[notify_index] <= 1'b0;
            end
            if (open_push) begin
                place_owed[write_index] <= 1'b1;
            end
        end
    end

    // entry table of a new header, or the node open whose notice gives it
    wire        notify_now = notify_valid && notify_index == open_index[head_level];
    wire        header_known = !open_pending[head_level] || notify_now;
    wire [3:0]  header_entry = open_pending[head_level] ? notify_entry : front_entry[head_level];

    // bus side of the front end, one message a cycle in the order of the choice below
    wire        slot_found = match_found || idle_found;
    wire        header_ready = (hq_count != 5'd0) && hq_known[0];
    wire        place = !start_pending && !save_issue && header_ready && slot_found;

    wire        pick_valid;
    wire [4:0]  pick_record;
    wire [249:0] pick_data;
    wire        pick_last = pick_data[249];
    wire        beat_send = pick_valid && !start_pending && !save_issue && !place;
    wire        ahead_issue = ahead_found && !start_pending && !save_issue && !place && !pick_valid;

    // a candidate may take a beat once it is placed and its slot has a credit
    reg  [31:0] candidate_ready;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            candidate_ready[i] = candidate_placed[i] && slot_credit[{candidate_lane[i], candidate_local[i]}];
        end
    end

    seq_pool #(
        .ENTRIES (POOL)
    ) u_pool (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_valid  (pool_write),
        .write_record (tag_candidate[head_tag]),
        .write_data   (head[249:0]),
        .used         (pool_used),
        .record_ready (candidate_ready),
        .take         (beat_send),
        .pick_valid   (pick_valid),
        .pick_record  (pick_record),
        .pick_data    (pick_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            next_lane <= 2'd0;
        end else if (place) begin
            next_lane <= pick_lane + 2'd1;
        end
    end

    // the START of a header that needed a RESTORE leaves in the next cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= place && need_restore;
        end
    end

    always @(posedge clk) begin
        if (place) begin
            start_lane <= pick_lane;
            start_local <= pick_local[1:0];
            start_tag <= want_tag;
        end
    end

    wire [19:0]  push_body = is_marker ? {head_split, head_close, head_geom} : {15'd0, record_id};
    wire         push_need_save = (head_depth <= 3'd2);

    always @(*) begin
        send_valid = 1'b1;
        send_kind = KIND_BEAT;
        send_lane = 2'd0;
        send_slot = 2'd0;
        send_args = 24'd0;
        if (start_pending) begin
            send_kind = KIND_START;
            send_lane = start_lane;
            send_slot = start_local;
            send_args = {20'd0, start_tag};
        end else if (save_issue) begin
            send_kind = KIND_SAVE;
            send_lane = save_lane;
            send_slot = save_local;
            send_args = {20'd0, free_table};
        end else if (place && need_restore) begin
            send_kind = KIND_RESTORE;
            send_lane = pick_lane;
            send_args = {want_entry, restore_mask[3:0], restore_blocks};
        end else if (place) begin
            send_kind = KIND_START;
            send_lane = pick_lane;
            send_slot = pick_local[1:0];
            send_args = {20'd0, want_tag};
        end else if (beat_send) begin
            send_lane = candidate_lane[pick_record];
            send_slot = candidate_local[pick_record];
        end else if (ahead_issue) begin
            send_kind = KIND_RESTORE;
            send_lane = ahead_lane;
            send_args = {ahead_table, ahead_mask[3:0], ahead_blocks};
        end else begin
            send_valid = 1'b0;
        end
    end

    seq_dispatch u_dispatch (
        .clk         (clk),
        .rst_n       (rst_n),
        .send_valid  (send_valid),
        .send_kind   (send_kind),
        .send_lane   (send_lane),
        .send_slot   (send_slot),
        .send_args   (send_args),
        .beat_data   (pick_data),
        .slot_credit (slot_credit),
        .idle        (bus_idle),
        .disp_valid  (disp_valid),
        .disp_data   (disp_data),
        .disp_credit (disp_credit)
    );

    // header queue
    integer k;

    wire [4:0] hq_write = hq_count - {4'd0, place};

    always @(posedge clk) begin
        if (!rst_n) begin
            hq_count <= 5'd0;
        end else begin
            hq_count <= hq_count + {4'd0, take_header} - {4'd0, place};
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < HEADERS; k = k + 1) begin
            if (take_header && hq_write == k[4:0]) begin
                hq_tag[k] <= head_tag;
                hq_depth[k] <= head_depth;
                hq_dist[k] <= head_dist;
                hq_record[k] <= record_id;
                hq_ctu[k] <= front_ctu;
                hq_entry[k] <= header_entry;
                hq_known[k] <= header_known;
                hq_wait[k] <= open_index[head_level];
            end else if (place && k < HEADERS - 1) begin
                hq_tag[k] <= hq_tag[k + 1];
                hq_depth[k] <= hq_depth[k + 1];
                hq_dist[k] <= hq_dist[k + 1];
                hq_record[k] <= hq_record[k + 1];
                hq_ctu[k] <= hq_ctu[k + 1];
                hq_wait[k] <= hq_wait[k + 1];
                if (!hq_known[k + 1] && notify_valid && notify_index == hq_wait[k + 1]) begin
                    hq_entry[k] <= notify_entry;
                    hq_known[k] <= 1'b1;
                end else begin
                    hq_entry[k] <= hq_entry[k + 1];
                    hq_known[k] <= hq_known[k + 1];
                end
            end else if (!hq_known[k] && notify_valid && notify_index == hq_wait[k]) begin
                hq_entry[k] <= notify_entry;
                hq_known[k] <= 1'b1;
            end
        end
    end

    // results, one lane a cycle in turn
    reg [3:0]   cap_valid;
    reg [1:0]   cap_kind [0:3];
    reg [2:0]   cap_slot [0:3];
    reg [3:0]   cap_tag [0:3];
    reg [39:0]  cap_rate [0:3];
    reg [3:0]   cap_ready;
    reg [1:0]   turn;
    reg         grant_found;
    reg [1:0]   grant_lane;

    always @(*) begin
        grant_found = 1'b0;
        grant_lane = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (cap_valid[turn + i[1:0]]) begin
                grant_found = 1'b1;
                grant_lane = turn + i[1:0];
            end
        end
    end

    wire [3:0] cap_take = grant_found ? (4'd1 << grant_lane) : 4'd0;
    wire [3:0] cap_fill = res_valid & cap_ready;
    wire [3:0] cap_next = (cap_valid & ~cap_take) | cap_fill;

    always @(posedge clk) begin
        if (!rst_n) begin
            cap_valid <= 4'd0;
            cap_ready <= 4'd0;
            turn <= 2'd0;
        end else begin
            cap_valid <= cap_next;
            cap_ready <= ~cap_next;
            if (grant_found) begin
                turn <= grant_lane + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (cap_fill[i]) begin
                cap_kind[i] <= res_kind[2 * i +: 2];
                cap_slot[i] <= res_slot[3 * i +: 3];
                cap_tag[i] <= res_tag[4 * i +: 4];
                cap_rate[i] <= res_rate[40 * i +: 40];
            end
        end
    end

    assign res_ready = cap_ready;

    wire [1:0] grant_kind = cap_kind[grant_lane];
    reg  [SW-1:0] grant_slot;

    always @(*) begin
        grant_slot = {SW{1'b0}};
        for (i = 0; i < NS; i = i + 1) begin
            if (slot_lane[i] == grant_lane && slot_local[i] == cap_slot[grant_lane]) begin
                grant_slot = i[SW-1:0];
            end
        end
    end
    wire       got_rate = grant_found && (grant_kind == KIND_RATE);
    wire       got_restored = grant_found && (grant_kind == KIND_RESTORED);
    wire       got_saved = grant_found && (grant_kind == KIND_SAVED);

    // j = d + (lambda r >> 23)
    seq_mul u_mul (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (got_rate),
        .in_rate   (cap_rate[grant_lane]),
        .in_lambda (ctu_lambda[slot_ctu[grant_slot]]),
        .in_dist   (slot_dist[grant_slot]),
        .in_record  (slot_record[grant_slot]),
        .in_tag     (cap_tag[grant_lane]),
        .out_valid  (cost_valid),
        .out_cost   (cost_value),
        .out_record (cost_record),
        .out_tag    (cost_tag)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
            saved_valid <= 1'b0;
        end else begin
            table_valid <= save_issue;
            saved_valid <= got_saved;
        end
    end

    always @(posedge clk) begin
        table_record <= slot_record[save_slot];
        table_id <= free_table;
        saved_record <= slot_save_record[grant_slot];
    end

    // slot bookkeeping
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_busy <= {NS{1'b0}};
            slot_need_save <= {NS{1'b0}};
            slot_save_pending <= {NS{1'b0}};
            slot_restore_pending <= {NS{1'b0}};
            slot_hold_valid <= {NS{1'b0}};
            slot_dirty <= {NS{1'b0}};
            slot_kept <= {NS{1'b0}};
        end else begin
            for (i = 0; i < NS; i = i + 1) begin
                // a record stands until its table is written again, which a free does not do
                if (save_issue && slot_hold[i] == free_table) begin
                    slot_hold_valid[i] <= 1'b0;
                end
                if (init_write && slot_hold[i] == ctu_entry) begin
                    slot_hold_valid[i] <= 1'b0;
                end
                if (got_saved && grant_slot == i[SW-1:0]) begin
                    slot_save_pending[i] <= 1'b0;
                    if (slot_kept[i]) begin
                        slot_hold_valid[i] <= 1'b1;
                        slot_hold[i] <= slot_save_table[i];
                        slot_dirty[i] <= 1'b0;
                    end
                end
                if (got_restored && grant_slot == i[SW-1:0]) begin
                    slot_restore_pending[i] <= 1'b0;
                end
                if (got_rate && grant_slot == i[SW-1:0]) begin
                    slot_busy[i] <= 1'b0;
                    slot_need_save[i] <= (slot_depth[i] <= 3'd2);
                end
                // the slot's table stays its saved table until the slot is loaded again
                if (save_issue && save_slot == i[SW-1:0]) begin
                    slot_need_save[i] <= 1'b0;
                    slot_save_pending[i] <= 1'b1;
                    slot_save_table[i] <= free_table;
                    slot_save_record[i] <= slot_record[i];
                    slot_save_base[i] <= slot_hold[i];
                    slot_save_base_valid[i] <= slot_hold_valid[i];
                    slot_kept[i] <= 1'b1;
                end
                if (place && need_restore && slot_lane[i] == pick_lane && restore_mask[slot_local[i]]) begin
                    slot_restore_pending[i] <= 1'b1;
                    slot_restore_table[i] <= want_entry;
                    slot_hold[i] <= want_entry;
                    slot_hold_valid[i] <= 1'b1;
                    slot_dirty[i] <= 1'b0;
                    slot_kept[i] <= 1'b0;
                end
                // a table freed in this cycle is still restored, but never held
                if (ahead_issue && slot_lane[i] == ahead_lane && ahead_mask[slot_local[i]]) begin
                    slot_restore_pending[i] <= 1'b1;
                    slot_restore_table[i] <= ahead_table;
                    slot_hold[i] <= ahead_table;
                    slot_hold_valid[i] <= !free_mask[ahead_table];
                    slot_dirty[i] <= 1'b0;
                    slot_kept[i] <= 1'b0;
                end
                if (place && pick_slot == i[SW-1:0]) begin
                    slot_busy[i] <= 1'b1;
                    slot_dirty[i] <= 1'b1;
                    slot_kept[i] <= 1'b0;
                    slot_depth[i] <= hq_depth[0];
                    slot_dist[i] <= hq_dist[0];
                    slot_record[i] <= hq_record[0];
                    slot_ctu[i] <= hq_ctu[0];
                end
            end
        end
    end

    // table bookkeeping
    // a restore's readers are counted one cycle after its issue, out of the slot choice;
    // the table stays out of the free search meanwhile
    wire [2:0] readers_count = {2'b00, readers_mask[0]} + {2'b00, readers_mask[1]} + {2'b00, readers_mask[2]}
        + {2'b00, readers_mask[3]} + {2'b00, readers_mask[4]};

    always @(posedge clk) begin
        if (!rst_n) begin
            readers_add <= 1'b0;
        end else begin
            readers_add <= (place && need_restore) || ahead_issue;
        end
    end

    always @(posedge clk) begin
        readers_table <= ahead_issue ? ahead_table : want_entry;
        readers_mask <= ahead_issue ? ahead_mask : restore_mask;
    end

    // a finished restore is taken off its table's count one cycle late, which only holds
    // the table out of the free search a cycle longer
    reg       readers_done;
    reg [3:0] readers_done_table;

    always @(posedge clk) begin
        if (!rst_n) begin
            readers_done <= 1'b0;
        end else begin
            readers_done <= got_restored;
        end
    end

    always @(posedge clk) begin
        readers_done_table <= slot_restore_table[grant_slot];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            table_alloc <= 16'h0001;
            for (i = 0; i < 16; i = i + 1) begin
                table_readers[i] <= 5'd0;
            end
        end else begin
            table_alloc <= (table_alloc & ~free_mask) | ((save_issue ? 16'd1 : 16'd0) << free_table);
            for (i = 0; i < 16; i = i + 1) begin
                table_readers[i] <= table_readers[i]
                    + ((readers_add && readers_table == i[3:0]) ? {2'b00, readers_count} : 5'd0)
                    - ((readers_done && readers_done_table == i[3:0]) ? 5'd1 : 5'd0);
            end
        end
    end

    // A saved table records its base and mask. Every record that names a table, as the table or as its base,
    // is dropped when the table is saved into or written with initial states.
    always @(posedge clk) begin
        if (!rst_n) begin
            table_known <= 16'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (save_issue && (i[3:0] == free_table || (table_known[i] && table_base[i] == free_table))) begin
                    table_known[i] <= 1'b0;
                end
                if (init_write && (i[3:0] == ctu_entry || (table_known[i] && table_base[i] == ctu_entry))) begin
                    table_known[i] <= 1'b0;
                end
            end
            if (got_saved && slot_save_base_valid[grant_slot]) begin
                table_known[slot_save_table[grant_slot]] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (got_saved) begin
            table_base[slot_save_table[grant_slot]] <= slot_save_base[grant_slot];
            table_mask[slot_save_table[grant_slot]] <= cap_rate[grant_lane][15:0];
        end
    end

    // tags and placed candidates
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_open <= 16'd0;
            candidate_placed <= 32'd0;
        end else begin
            if (take_payload && head_last) begin
                tag_open[head_tag] <= 1'b0;
            end
            if (take_header) begin
                tag_open[head_tag] <= 1'b1;
            end
            if (beat_send && pick_last) begin
                candidate_placed[pick_record] <= 1'b0;
            end
            if (place) begin
                candidate_placed[want_record] <= 1'b1;
            end
        end
    end

    // a tag names its new candidate from the header on, while the beats of the one before may still be in the pool
    always @(posedge clk) begin
        if (take_header) begin
            tag_candidate[head_tag] <= record_id;
        end
        if (place) begin
            candidate_lane[want_record] <= pick_lane;
            candidate_local[want_record] <= pick_local[1:0];
        end
    end

    // entry table of the latest node open at each depth up to 2
    always @(posedge clk) begin
        if (!rst_n) begin
            open_pending <= 3'd0;
        end else begin
            for (i = 0; i < 3; i = i + 1) begin
                if (notify_valid && notify_index == open_index[i]) begin
                    open_pending[i] <= 1'b0;
                end
                if (take_marker && head_type == 2'd3 && !head_close && head_depth == i[2:0]) begin
                    open_pending[i] <= 1'b1;
                end
            end
        end
    end

    // a resolved node can free its entry table while it is still the deepest one open, and the table
    // can then go to a save; nothing is loaded ahead from it until the next node open is notified
    always @(posedge clk) begin
        if (!rst_n) begin
            front_freed <= 3'd0;
        end else begin
            for (i = 0; i < 3; i = i + 1) begin
                if (free_mask[front_entry[i]]) begin
                    front_freed[i] <= 1'b1;
                end
                if (notify_valid && notify_index == open_index[i] && open_pending[i]) begin
                    front_freed[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            front_level <= 2'd0;
        end else if (take_marker && head_type == 2'd3 && !head_close && head_depth <= 3'd2) begin
            front_level <= head_depth[1:0];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 3; i = i + 1) begin
            if (take_marker && head_type == 2'd3 && !head_close && head_depth == i[2:0]) begin
                open_index[i] <= write_index;
            end
            if (notify_valid && notify_index == open_index[i] && open_pending[i]) begin
                front_entry[i] <= notify_entry;
            end
        end
    end

    // lambda and cycle count per ctu, two ctus may overlap at the ports
    wire root_open = take_marker && is_root_open;
    wire root_arrive = in_push && (cand_beat[251:250] == 2'd3) && !cand_beat[226] && (cand_beat[248:246] == 3'd0);
    localparam [18:0] COUNT_LIMIT = 19'h3ffff + DEC_RETURN;
    localparam [17:0] RETURN_EDGES = DEC_RETURN;
    wire [17:0] ctu_done_count = ctu_counter[done_ptr][17:0] - RETURN_EDGES;

    always @(posedge clk) begin
        if (!rst_n) begin
            front_ctu <= 2'd3;
            front_open <= 2'd0;
            arrive_ptr <= 2'd0;
            done_ptr <= 2'd0;
            ctu_running <= 4'd0;
            ctu_open <= 3'd0;
            ctu_cycles <= 18'd0;
            ctu_count <= 16'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (ctu_running[i] && ctu_counter[i] != COUNT_LIMIT) begin
                    ctu_counter[i] <= ctu_counter[i] + 19'd1;
                end
            end
            // The taking of the depth-0 record comes back DEC_RETURN edges late through the channel, so the counter
            // has run on by that much. It saturates that much higher, so the count stays exact up to its limit.
            if (root_taken) begin
                done_ptr <= done_ptr + 2'd1;
                ctu_running[done_ptr] <= 1'b0;
                ctu_cycles <= ctu_done_count;
                ctu_count <= ctu_count + 16'd1;
            end
            // root_arrive acts an edge after the port took the marker, so the count starts at 1
            if (root_arrive) begin
                arrive_ptr <= arrive_ptr + 2'd1;
                ctu_running[arrive_ptr] <= 1'b1;
                ctu_counter[arrive_ptr] <= 19'd1;
            end
            if (root_open) begin
                front_ctu <= front_ctu + 2'd1;
            end
            front_open <= front_open + {1'b0, root_open} - {1'b0, root_taken};
            ctu_open <= ctu_open + {2'b00, root_arrive} - {2'b00, root_taken};
        end
    end

    // lambda of each ctu as it stood at the edge at which its first beat was taken
    always @(posedge clk) begin
        if (root_arrive) begin
            ctu_lambda[arrive_ptr] <= cand_lambda;
        end
    end

    seq_eval u_eval (
        .clk              (clk),
        .rst_n            (rst_n),
        .push_valid       (push_valid),
        .push_type        (head_type),
        .push_depth       (head_depth),
        .push_body        (push_body),
        .queue_full       (queue_full),
        .write_index      (write_index),
        .record_alloc     (take_header),
        .record_need_save (push_need_save),
        .record_free      (record_free),
        .record_id        (record_id),
        .cost_valid       (cost_valid),
        .cost_record      (cost_record),
        .cost_value       (cost_value),
        .cost_tag         (cost_tag),
        .table_valid      (table_valid),
        .table_record     (table_record),
        .table_id         (table_id),
        .saved_valid      (saved_valid),
        .saved_record     (saved_record),
        .notify_valid     (notify_valid),
        .notify_index     (notify_index),
        .notify_entry     (notify_entry),
        .ctu_entry        (ctu_entry),
        .free_mask        (free_mask),
        .idle             (eval_idle),
        .rec_valid        (record_valid),
        .rec_ready        (record_ready),
        .rec_data         (record_data)
    );

    // decision records
    // A record leaves for the east port only against a credit. The east buffer and the port register hold
    // DEC_CREDITS records, and a credit comes back through the channel when its record is taken at the port.
    localparam CREDIT_BITS = $clog2(DEC_CREDITS + 1);

    reg [CREDIT_BITS-1:0] dec_credits;
    reg                   dec_room;

    wire record_send = record_valid && dec_room;
    wire [CREDIT_BITS-1:0] credits_next = dec_credits - {{(CREDIT_BITS - 1){1'b0}}, record_send}
        + {{(CREDIT_BITS - 1){1'b0}}, dec_credit};

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_credits <= DEC_CREDITS[CREDIT_BITS-1:0];
            dec_room <= 1'b1;
        end else begin
            dec_valid <= record_send;
            dec_credits <= credits_next;
            dec_room <= (credits_next != {CREDIT_BITS{1'b0}});
        end
    end

    always @(posedge clk) begin
        if (record_send) begin
            dec_data <= record_data;
        end
    end

    assign record_ready = dec_room;
    assign root_taken = dec_root;

    assign init_table = ctu_entry;
    assign ctu_done = root_taken;
    // the work still in flight is registered, so busy falls one cycle after it ends
    reg busy_work;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_work <= 1'b0;
        end else begin
            busy_work <= !eval_idle || (dec_credits != DEC_CREDITS[CREDIT_BITS-1:0]) || !bus_idle || start_pending || (hq_count != 5'd0) || (pool_used != 6'd0) || (cap_valid != 4'd0)
                || (slot_busy != {NS{1'b0}}) || (slot_need_save != {NS{1'b0}})
                || (slot_save_pending != {NS{1'b0}}) || (slot_restore_pending != {NS{1'b0}});
        end
    end

    assign busy = (ctu_open != 3'd0) || root_arrive || busy_work;

endmodule
