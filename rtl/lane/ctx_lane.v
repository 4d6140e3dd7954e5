module ctx_lane #(
    parameter SLOTS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_hevc,

    input  wire         disp_valid,
    input  wire [255:0] disp_data,
    output wire         disp_out_valid,
    output wire [255:0] disp_out_data,
    input  wire [11:0]  disp_credit_in,
    output wire [15:0]  disp_credit,
    input  wire [1:0]   cfg_lane,

    output reg          res_valid,
    input  wire         res_ready,
    output reg  [1:0]   res_kind,
    output reg  [2:0]   res_slot,
    output reg  [3:0]   res_tag,
    output reg  [39:0]  res_rate,

    output wire         restore_req,
    output wire [3:0]   restore_table,
    output wire [15:0]  restore_mask,
    input  wire         restore_valid,
    input  wire [3:0]   restore_block,
    input  wire         restore_last,
    input  wire [127:0] restore_data,
    output wire         save_req,
    output wire [3:0]   save_table,
    input  wire         save_grant,
    output wire         save_valid,
    output wire [127:0] save_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    // three result sources per slot, in tie order: rate, restored, saved
    localparam SOURCES = 3 * SLOTS;
    localparam PAIRS = SOURCES * (SOURCES - 1) / 2;
    localparam ENTRY = 49;

    integer n;
    integer g;
    integer h;
    integer i;
    integer j;
    integer k;
    integer t;

    // scan is stitched after placement
    wire scan_unused = &{1'b0, scan_en, scan_in};

    assign scan_out = 2'b00;

    // reset and configuration capture
    reg lane_reset_n;
    reg hevc;

    always @(posedge clk) begin
        lane_reset_n <= rst_n;
        hevc <= cfg_hevc;
    end

    // slot wiring
    wire [SLOTS-1:0]       start_valid;
    wire [3:0]             start_tag;
    wire [SLOTS-1:0]       beat_valid;
    // the top's credits keep every buffer and queue from overflowing, so ready and the full flags are not read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SLOTS-1:0]       beat_ready;
    wire                   restore_full;
    wire                   save_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [SLOTS-1:0]       beat_freed;
    wire [255:0]           beat_data;
    wire [SLOTS-1:0]       table_ready;
    wire [SLOTS-1:0]       rate_valid;
    reg  [SLOTS-1:0]       rate_ready;
    wire [4*SLOTS-1:0]     rate_tag;
    wire [40*SLOTS-1:0]    rate_value;
    wire [SLOTS-1:0]       slot_busy;
    wire [SLOTS-1:0]       xfer_read_enable;
    wire [6:0]             xfer_read_addr;
    wire [128*SLOTS-1:0]   xfer_read_data;
    wire [SLOTS-1:0]       xfer_write_enable;
    wire [6:0]             xfer_write_addr;
    wire [127:0]           xfer_write_data;
    wire [16*SLOTS-1:0]    slot_written;
    wire [SLOTS-1:0]       written_clear;
    wire [16*SLOTS-1:0]    saved_blocks;

    wire                   restore_push;
    wire [SLOTS-1:0]       restore_slots;
    wire [15:0]            restore_blocks;
    wire [3:0]             restore_source;
    wire                   save_push;
    wire [2:0]             save_slot;
    wire [3:0]             save_destination;

    wire [SLOTS-1:0]       restored;
    reg  [SLOTS-1:0]       restored_taken;
    wire [SLOTS-1:0]       saved;
    reg  [SLOTS-1:0]       saved_taken;

    lane_intake #(
        .SLOTS(SLOTS)
    ) u_intake (
        .clk            (clk),
        .reset_n        (lane_reset_n),
        .disp_valid     (disp_valid),
        .disp_data      (disp_data),
        .disp_out_valid (disp_out_valid),
        .disp_out_data  (disp_out_data),
        .disp_credit_in (disp_credit_in),
        .disp_credit    (disp_credit),
        .cfg_lane       (cfg_lane),
        .start_valid    (start_valid),
        .start_tag      (start_tag),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_freed     (beat_freed),
        .restore_push   (restore_push),
        .restore_slots  (restore_slots),
        .restore_blocks (restore_blocks),
        .restore_table  (restore_source),
        .save_push      (save_push),
        .save_slot      (save_slot),
        .save_table     (save_destination)
    );

    lane_xfer #(
        .SLOTS(SLOTS)
    ) u_xfer (
        .clk              (clk),
        .reset_n          (lane_reset_n),
        .restore_push     (restore_push),
        .restore_slots    (restore_slots),
        .restore_blocks   (restore_blocks),
        .restore_source   (restore_source),
        .restore_full     (restore_full),
        .save_push        (save_push),
        .save_slot        (save_slot),
        .save_destination (save_destination),
        .save_full        (save_full),
        .restore_req      (restore_req),
        .restore_table    (restore_table),
        .restore_mask     (restore_mask),
        .restore_valid    (restore_valid),
        .restore_block    (restore_block),
        .restore_last     (restore_last),
        .restore_data     (restore_data),
        .save_req         (save_req),
        .save_table       (save_table),
        .save_grant       (save_grant),
        .save_valid       (save_valid),
        .save_data        (save_data),
        .slot_busy        (slot_busy),
        .slot_written     (slot_written),
        .written_clear    (written_clear),
        .saved_blocks     (saved_blocks),
        .table_ready      (table_ready),
        .xfer_read_enable (xfer_read_enable),
        .xfer_read_addr   (xfer_read_addr),
        .xfer_read_data   (xfer_read_data),
        .xfer_write_enable(xfer_write_enable),
        .xfer_write_addr  (xfer_write_addr),
        .xfer_write_data  (xfer_write_data),
        .restored         (restored),
        .restored_taken   (restored_taken),
        .saved            (saved),
        .saved_taken      (saved_taken)
    );

    genvar s;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            lane_slot u_slot (
                .clk              (clk),
                .rst_n            (lane_reset_n),
                .cfg_hevc         (hevc),
                .test_mode        (test_mode),
                .start_valid      (start_valid[s]),
                .start_tag        (start_tag),
                .beat_valid       (beat_valid[s]),
                .beat_ready       (beat_ready[s]),
                .beat_freed       (beat_freed[s]),
                .beat_data        (beat_data),
                .table_ready      (table_ready[s]),
                .rate_valid       (rate_valid[s]),
                .rate_ready       (rate_ready[s]),
                .rate_tag         (rate_tag[4 * s +: 4]),
                .rate_value       (rate_value[40 * s +: 40]),
                .slot_busy        (slot_busy[s]),
                .xfer_read_enable (xfer_read_enable[s]),
                .xfer_read_addr   (xfer_read_addr),
                .xfer_read_data   (xfer_read_data[128 * s +: 128]),
                .xfer_write_enable(xfer_write_enable[s]),
                .xfer_write_addr  (xfer_write_addr),
                .xfer_write_data  (xfer_write_data),
                .written_clear    (written_clear[s]),
                .written          (slot_written[16 * s +: 16])
            );
        end
    endgenerate

    // result sources
    reg [SOURCES-1:0]       pending;
    reg [ENTRY*SOURCES-1:0] source_entry;

    always @* begin
        for (n = 0; n < SLOTS; n = n + 1) begin
            pending[3 * n] = rate_valid[n];
            pending[3 * n + 1] = restored[n];
            pending[3 * n + 2] = saved[n];
            source_entry[ENTRY * (3 * n) +: ENTRY] = {2'd1, n[2:0], rate_tag[4 * n +: 4], rate_value[40 * n +: 40]};
            source_entry[ENTRY * (3 * n + 1) +: ENTRY] = {2'd2, n[2:0], 44'd0};
            source_entry[ENTRY * (3 * n + 2) +: ENTRY] = {2'd3, n[2:0], 28'd0, saved_blocks[16 * n +: 16]};
        end
    end

    // age order of the pending results
    reg  [SOURCES-1:0] seen;
    reg  [PAIRS-1:0]   ahead;
    wire [SOURCES-1:0] arrive = pending & ~seen;
    reg  [SOURCES-1:0] grant;
    reg                blocked;
    reg  [SOURCES-1:0] take;
    reg  [ENTRY-1:0]   grant_entry;

    // a source competes from the cycle after it arrives, once its order is recorded, and a seen source stays pending until taken
    always @* begin
        for (g = 0; g < SOURCES; g = g + 1) begin
            blocked = 1'b0;
            for (h = 0; h < SOURCES; h = h + 1) begin
                if (h < g)
                    blocked = blocked | (seen[h] & ahead[g * (g - 1) / 2 + h]);
                else if (h > g)
                    blocked = blocked | (seen[h] & ~ahead[h * (h - 1) / 2 + g]);
            end
            grant[g] = seen[g] & ~blocked;
        end
    end

    always @* begin
        grant_entry = {ENTRY{1'b0}};
        for (k = 0; k < SOURCES; k = k + 1) begin
            if (grant[k])
                grant_entry = grant_entry | source_entry[ENTRY * k +: ENTRY];
        end
    end

    // ahead[i*(i-1)/2 + j] set means source j is ahead of source i (j < i), and a tie goes to j
    always @(posedge clk) begin
        if (!lane_reset_n) begin
            seen <= {SOURCES{1'b0}};
            ahead <= {PAIRS{1'b0}};
        end else begin
            seen <= pending & ~take;
            for (i = 1; i < SOURCES; i = i + 1) begin
                for (j = 0; j < i; j = j + 1) begin
                    if (arrive[i])
                        ahead[i * (i - 1) / 2 + j] <= 1'b1;
                    else if (arrive[j])
                        ahead[i * (i - 1) / 2 + j] <= 1'b0;
                end
            end
        end
    end

    // result queue, two entries, filled from registered state only
    reg [ENTRY-1:0] result_queue [0:1];
    reg [1:0]       result_full;
    reg             result_head;
    reg             result_tail;

    // the age order is total, so a seen source always has a grant
    wire result_push = ~result_full[result_tail] & (|seen);
    wire result_pop = result_full[result_head] & (~res_valid | res_ready);

    always @* begin
        take = result_push ? grant : {SOURCES{1'b0}};
        for (t = 0; t < SLOTS; t = t + 1) begin
            rate_ready[t] = take[3 * t];
            restored_taken[t] = take[3 * t + 1];
            saved_taken[t] = take[3 * t + 2];
        end
    end

    always @(posedge clk) begin
        if (result_push)
            result_queue[result_tail] <= grant_entry;
    end

    always @(posedge clk) begin
        if (!lane_reset_n) begin
            result_full <= 2'b00;
            result_head <= 1'b0;
            result_tail <= 1'b0;
        end else begin
            if (result_push) begin
                result_full[result_tail] <= 1'b1;
                result_tail <= ~result_tail;
            end
            if (result_pop) begin
                result_full[result_head] <= 1'b0;
                result_head <= ~result_head;
            end
        end
    end

    // result port, the ready input steers only the load of these registers
    wire [ENTRY-1:0] result_word = result_queue[result_head];

    always @(posedge clk) begin
        if (!lane_reset_n) begin
            res_valid <= 1'b0;
            res_kind <= 2'd0;
            res_slot <= 3'd0;
            res_tag <= 4'd0;
        end else if (result_pop) begin
            res_valid <= 1'b1;
            res_kind <= result_word[48:47];
            res_slot <= result_word[46:44];
            res_tag <= result_word[43:40];
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (result_pop)
            res_rate <= result_word[39:0];
    end

endmodule
