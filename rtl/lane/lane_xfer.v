module lane_xfer #(
    parameter SLOTS = 4
) (
    input  wire                   clk,
    input  wire                   reset_n,

    input  wire                   restore_push,
    input  wire [SLOTS-1:0]       restore_slots,
    input  wire [15:0]            restore_blocks,
    input  wire [3:0]             restore_source,
    output wire                   restore_full,
    input  wire                   save_push,
    input  wire [2:0]             save_slot,
    input  wire [3:0]             save_destination,
    output wire                   save_full,

    output reg                    restore_req,
    output reg  [3:0]             restore_table,
    output reg  [15:0]            restore_mask,
    input  wire                   restore_valid,
    input  wire [3:0]             restore_block,
    input  wire                   restore_last,
    input  wire [127:0]           restore_data,
    output reg                    save_req,
    output reg  [3:0]             save_table,
    input  wire                   save_grant,
    output reg                    save_valid,
    output reg  [127:0]           save_data,

    input  wire [SLOTS-1:0]       slot_busy,
    input  wire [16*SLOTS-1:0]    slot_written,
    output wire [SLOTS-1:0]       written_clear,
    output reg  [16*SLOTS-1:0]    saved_blocks,
    output reg  [SLOTS-1:0]       table_ready,
    output reg  [SLOTS-1:0]       xfer_read_enable,
    output reg  [6:0]             xfer_read_addr,
    input  wire [128*SLOTS-1:0]   xfer_read_data,
    output wire [SLOTS-1:0]       xfer_write_enable,
    output wire [6:0]             xfer_write_addr,
    output wire [127:0]           xfer_write_data,

    output reg  [SLOTS-1:0]       restored,
    input  wire [SLOTS-1:0]       restored_taken,
    output reg  [SLOTS-1:0]       saved,
    input  wire [SLOTS-1:0]       saved_taken
);

    localparam [SLOTS-1:0] SLOT_ZERO = {{(SLOTS-1){1'b0}}, 1'b1};

    integer i;
    integer j;
    integer k;
    integer m;
    integer n;
    integer h;
    integer r;
    integer p;

    // highest block asked for, 0 for none
    function [3:0] highest;
        input [15:0] blocks;
        integer index;
        begin
            highest = 4'd0;
            for (index = 0; index < 16; index = index + 1) begin
                if (blocks[index])
                    highest = index[3:0];
            end
        end
    endfunction

    // blocks missing below the highest block asked for, as the blocks up to it less those asked for, which
    // is shallower than a count along the mask
    function [3:0] gaps;
        input [15:0] blocks;
        integer index;
        reg [4:0] count;
        begin
            count = 5'd0;
            for (index = 0; index < 16; index = index + 1)
                count = count + {4'd0, blocks[index]};
            gaps = (|blocks) ? 4'd1 + highest(blocks) - count[3:0] : 4'd0;
        end
    endfunction

    // link capture
    reg         restore_valid_in;
    reg         restore_last_in;
    reg [3:0]   restore_block_in;
    reg [127:0] restore_data_in;
    reg         save_grant_in;

    always @(posedge clk) begin
        restore_block_in <= restore_block;
        restore_data_in <= restore_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            restore_valid_in <= 1'b0;
            restore_last_in <= 1'b0;
            save_grant_in <= 1'b0;
        end else begin
            restore_valid_in <= restore_valid;
            restore_last_in <= restore_last;
            save_grant_in <= save_grant;
        end
    end

    // restore queue
    reg [SLOTS-1:0] restore_queue_mask [0:3];
    reg [15:0]      restore_queue_blocks [0:3];
    reg [3:0]       restore_queue_gap [0:3];
    reg [3:0]       restore_queue_top [0:3];
    reg [3:0]       restore_queue_source [0:3];
    reg [SLOTS-1:0] restore_queue_wait [0:3];
    reg [3:0]       restore_queue_valid;
    reg [3:0]       restore_queue_older [0:3];
    reg [1:0]       restore_queue_head;
    reg [1:0]       restore_queue_tail;

    // save queue
    reg [SLOTS-1:0] save_queue_select [0:3];
    reg [3:0]       save_queue_destination [0:3];
    reg [3:0]       save_queue_wait;
    reg [3:0]       save_queue_valid;
    reg [1:0]       save_queue_head;
    reg [1:0]       save_queue_tail;

    assign restore_full = &restore_queue_valid;

    // a pass takes queued restores out of order, so a push fills the lowest free entry and the head is the
    // entry with no older one
    always @* begin
        restore_queue_tail = 2'd0;
        restore_queue_head = 2'd0;
        for (h = 3; h >= 0; h = h - 1) begin
            if (!restore_queue_valid[h])
                restore_queue_tail = h[1:0];
            if (restore_queue_valid[h] && ~|(restore_queue_older[h] & restore_queue_valid))
                restore_queue_head = h[1:0];
        end
    end
    assign save_full = save_queue_valid[save_queue_tail];

    // restore state
    reg             restore_active;
    reg  [SLOTS-1:0] restore_merge_mask;
    reg  [15:0]      restore_merge_blocks;
    reg [SLOTS-1:0] restore_run_mask;
    reg [2:0]       restore_beat;

    // save state
    reg             save_active;
    reg             save_granted;
    reg [SLOTS-1:0] save_run_select;
    reg [SLOTS-1:0] save_lock;
    reg             fetch_valid;
    reg             fetch_last;
    reg             stage_valid;
    reg             stage_last;
    reg [127:0]     stage_data;
    reg             save_last;

    // restore write from the link capture registers, which drops the beats of blocks that another lane asked for
    wire restore_write = restore_active & restore_valid_in;
    wire restore_keep = restore_write & restore_mask[restore_block_in];
    wire restore_done = restore_write & restore_last_in;
    wire [SLOTS-1:0] restore_done_mask = restore_done ? restore_run_mask : {SLOTS{1'b0}};

    assign xfer_write_enable = restore_keep ? restore_run_mask : {SLOTS{1'b0}};
    assign xfer_write_addr = {restore_block_in, restore_beat};
    assign xfer_write_data = restore_data_in;

    // save read events
    wire save_read = |xfer_read_enable;
    wire save_last_read = save_read & (xfer_read_addr == 7'd127);
    wire [SLOTS-1:0] save_last_read_mask = save_last_read ? save_run_select : {SLOTS{1'b0}};
    wire save_done = save_valid & save_last;

    // per-slot view of the queues
    reg [SLOTS-1:0] restore_queued;
    reg [SLOTS-1:0] save_queued;

    always @* begin
        restore_queued = {SLOTS{1'b0}};
        save_queued = {SLOTS{1'b0}};
        for (i = 0; i < 4; i = i + 1) begin
            if (restore_queue_valid[i])
                restore_queued = restore_queued | restore_queue_mask[i];
            if (save_queue_valid[i])
                save_queued = save_queued | save_queue_select[i];
        end
    end

    wire [SLOTS-1:0] restore_open = restore_queued | (restore_active ? restore_run_mask : {SLOTS{1'b0}});
    wire [SLOTS-1:0] save_unread = save_queued | ((save_active & (~save_granted | save_read)) ? save_run_select : {SLOTS{1'b0}});
    wire [SLOTS-1:0] save_slot_select = SLOT_ZERO << save_slot;

    // a request also brings back every block that its slots have written since their last restore
    reg [15:0] push_blocks;

    always @* begin
        push_blocks = restore_blocks;
        for (n = 0; n < SLOTS; n = n + 1) begin
            if (restore_slots[n])
                push_blocks = push_blocks | slot_written[16 * n +: 16];
        end
    end

    // a restore waits until the save of its slots that came before it reads word 8g, where g is the number of blocks
    // missing below its highest block, since each missing block moves its later beats eight cycles earlier
    wire [3:0] push_gap = gaps(push_blocks);
    wire [6:0] push_word = {push_gap, 3'd0};
    wire push_word_read = save_read & (xfer_read_addr == push_word);
    wire save_short = (save_active & ~save_granted) | (save_read & (xfer_read_addr < push_word));
    wire [SLOTS-1:0] save_before_word = save_queued | (save_short ? save_run_select : {SLOTS{1'b0}});
    wire [SLOTS-1:0] restore_push_wait = restore_slots & save_before_word & ~(push_word_read ? save_run_select : {SLOTS{1'b0}});

    // a save waits for earlier restores
    wire save_push_wait = |(save_slot_select & restore_open & ~restore_done_mask);

    // restore issue
    wire [SLOTS-1:0] restore_head_mask = restore_queue_mask[restore_queue_head];
    wire [15:0] restore_head_blocks = restore_queue_blocks[restore_queue_head];
    wire restore_issue = ~restore_active & restore_queue_valid[restore_queue_head] & ~|restore_queue_wait[restore_queue_head] & ~|(restore_head_mask & restored);

    // The pass also serves every queued restore of the same table whose slots have no save left to read. While a save
    // of the head's slots is still reading, a joined request must not raise the head's gap, because every slot of the
    // pass takes every block of the union, so it may not reach above the head's highest block.
    wire head_reading = |(restore_head_mask & save_unread);
    reg [3:0] restore_join;

    always @* begin
        restore_join = 4'd0;
        restore_merge_mask = restore_head_mask;
        restore_merge_blocks = restore_head_blocks;
        for (m = 0; m < 4; m = m + 1) begin
            if (restore_queue_valid[m] && m[1:0] != restore_queue_head
                && restore_queue_source[m] == restore_queue_source[restore_queue_head]
                && ~|(restore_queue_mask[m] & (save_unread | restored))
                && (~head_reading || restore_queue_top[m] <= restore_queue_top[restore_queue_head]))
                restore_join[m] = 1'b1;
            if (restore_join[m]) begin
                restore_merge_mask = restore_merge_mask | restore_queue_mask[m];
                restore_merge_blocks = restore_merge_blocks | restore_queue_blocks[m];
            end
        end
    end

    wire [3:0] restore_taken = restore_issue ? (restore_join | (4'd1 << restore_queue_head)) : 4'd0;

    assign written_clear = restore_issue ? restore_merge_mask : {SLOTS{1'b0}};

    // save issue
    wire [SLOTS-1:0] save_head_select = save_queue_select[save_queue_head];
    wire save_issue = ~save_active & save_queue_valid[save_queue_head] & ~save_queue_wait[save_queue_head] & |(save_head_select & save_lock) & ~|(save_head_select & saved);

    // queue update
    always @(posedge clk) begin
        if (!reset_n) begin
            restore_queue_valid <= 4'd0;
            for (r = 0; r < 4; r = r + 1)
                restore_queue_older[r] <= 4'd0;
            save_queue_valid <= 4'd0;
            save_queue_head <= 2'd0;
            save_queue_tail <= 2'd0;
        end else begin
            restore_queue_valid <= (restore_queue_valid & ~restore_taken) | (restore_push ? (4'd1 << restore_queue_tail) : 4'd0);
            if (restore_push) begin
                for (r = 0; r < 4; r = r + 1)
                    restore_queue_older[r][restore_queue_tail] <= 1'b0;
                restore_queue_older[restore_queue_tail] <= restore_queue_valid & ~restore_taken;
            end
            if (save_push) begin
                save_queue_valid[save_queue_tail] <= 1'b1;
                save_queue_tail <= save_queue_tail + 2'd1;
            end
            if (save_issue) begin
                save_queue_valid[save_queue_head] <= 1'b0;
                save_queue_head <= save_queue_head + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            if (save_read & (xfer_read_addr == {restore_queue_gap[j], 3'd0}))
                restore_queue_wait[j] <= restore_queue_wait[j] & ~save_run_select;
            if (|(save_queue_select[j] & restore_done_mask))
                save_queue_wait[j] <= 1'b0;
        end
        if (restore_push) begin
            restore_queue_mask[restore_queue_tail] <= restore_slots;
            restore_queue_blocks[restore_queue_tail] <= push_blocks;
            restore_queue_gap[restore_queue_tail] <= push_gap;
            restore_queue_top[restore_queue_tail] <= highest(push_blocks);
            restore_queue_source[restore_queue_tail] <= restore_source;
            restore_queue_wait[restore_queue_tail] <= restore_push_wait;
        end
        if (save_push) begin
            save_queue_select[save_queue_tail] <= save_slot_select;
            save_queue_destination[save_queue_tail] <= save_destination;
            save_queue_wait[save_queue_tail] <= save_push_wait;
        end
    end

    // restore engine
    always @(posedge clk) begin
        if (!reset_n) begin
            restore_req <= 1'b0;
            restore_active <= 1'b0;
            restore_run_mask <= {SLOTS{1'b0}};
            restore_beat <= 3'd0;
        end else begin
            restore_req <= restore_issue;
            if (restore_issue) begin
                restore_active <= 1'b1;
                restore_run_mask <= restore_merge_mask;
            end else if (restore_done) begin
                restore_active <= 1'b0;
            end
            if (restore_write)
                restore_beat <= restore_beat + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            restore_table <= 4'd0;
            restore_mask <= 16'd0;
        end else if (restore_issue) begin
            restore_table <= restore_queue_source[restore_queue_head];
            restore_mask <= restore_merge_blocks;
        end
    end

    // save engine
    always @(posedge clk) begin
        if (!reset_n) begin
            save_req <= 1'b0;
            save_active <= 1'b0;
            save_granted <= 1'b0;
            save_run_select <= {SLOTS{1'b0}};
            xfer_read_enable <= {SLOTS{1'b0}};
            xfer_read_addr <= 7'd0;
        end else begin
            save_req <= save_issue;
            if (save_issue) begin
                save_active <= 1'b1;
                save_run_select <= save_head_select;
            end else if (save_done) begin
                save_active <= 1'b0;
            end
            if (save_active & ~save_granted & save_grant_in) begin
                save_granted <= 1'b1;
                xfer_read_enable <= save_run_select;
                xfer_read_addr <= 7'd0;
            end else if (save_last_read) begin
                xfer_read_enable <= {SLOTS{1'b0}};
            end else if (save_read) begin
                xfer_read_addr <= xfer_read_addr + 7'd1;
            end
            if (save_done)
                save_granted <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            save_table <= 4'd0;
        else if (save_issue)
            save_table <= save_queue_destination[save_queue_head];
    end

    // blocks that the saved slot wrote since its last restore, for its saved result; a later restore can clear
    // them before the save ends
    always @(posedge clk) begin
        if (!reset_n) begin
            saved_blocks <= {16*SLOTS{1'b0}};
        end else begin
            for (p = 0; p < SLOTS; p = p + 1) begin
                if (save_issue && save_head_select[p])
                    saved_blocks[16 * p +: 16] <= slot_written[16 * p +: 16];
            end
        end
    end

    // the macro output is unregistered in the slot, so the read word is staged once before the port register
    reg [127:0] read_word;

    always @* begin
        read_word = 128'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            if (save_run_select[k])
                read_word = read_word | xfer_read_data[128 * k +: 128];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_valid <= 1'b0;
            fetch_last <= 1'b0;
            stage_valid <= 1'b0;
            stage_last <= 1'b0;
            save_valid <= 1'b0;
            save_last <= 1'b0;
        end else begin
            fetch_valid <= save_read;
            fetch_last <= save_last_read;
            stage_valid <= fetch_valid;
            stage_last <= fetch_last;
            save_valid <= stage_valid;
            save_last <= stage_last;
        end
    end

    always @(posedge clk) begin
        stage_data <= read_word;
        save_data <= stage_data;
    end

    // a save holds its slot from the first idle cycle to the last read, to keep bins off a table that is being read
    wire [SLOTS-1:0] save_lock_next = (save_lock | (save_unread & ~slot_busy)) & ~save_last_read_mask;

    always @(posedge clk) begin
        if (!reset_n)
            save_lock <= {SLOTS{1'b0}};
        else
            save_lock <= save_lock_next;
    end

    // table state per slot
    wire [SLOTS-1:0] restore_push_mask = restore_push ? restore_slots : {SLOTS{1'b0}};
    wire [SLOTS-1:0] restore_open_next = restore_queued | restore_push_mask | ((restore_active & ~restore_done) ? restore_run_mask : {SLOTS{1'b0}});

    always @(posedge clk) begin
        if (!reset_n)
            table_ready <= {SLOTS{1'b1}};
        else
            table_ready <= ~restore_open_next & ~save_lock_next;
    end

    // result flags, held until the result port takes them
    always @(posedge clk) begin
        if (!reset_n) begin
            restored <= {SLOTS{1'b0}};
            saved <= {SLOTS{1'b0}};
        end else begin
            restored <= (restored & ~restored_taken) | restore_done_mask;
            saved <= (saved & ~saved_taken) | (save_done ? save_run_select : {SLOTS{1'b0}});
        end
    end

endmodule
