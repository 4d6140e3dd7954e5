module lane_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_hevc,
    input  wire         test_mode,
    input  wire         start_valid,
    input  wire [3:0]   start_tag,
    input  wire         beat_valid,
    output wire         beat_ready,
    output wire         beat_freed,
    // tag and type are the intake's, the slot reads bits [249:0]
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] beat_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         table_ready,
    output reg          rate_valid,
    input  wire         rate_ready,
    output reg  [3:0]   rate_tag,
    output wire [39:0]  rate_value,
    output reg          slot_busy,
    input  wire         xfer_read_enable,
    input  wire [6:0]   xfer_read_addr,
    output wire [127:0] xfer_read_data,
    input  wire         xfer_write_enable,
    input  wire [6:0]   xfer_write_addr,
    input  wire [127:0] xfer_write_data,
    input  wire         written_clear,
    output reg  [15:0]  written
);

    wire        gated_clk;
    wire        clock_enable;
    wire        pending;
    wire        beat_taken;
    wire        last_issued;
    wire        bin_valid;
    wire [8:0]  bin_ctx;
    wire        bin_value;
    wire [9:0]  bypass_count;
    wire        bypass_busy;
    wire        bins_busy;
    wire        cost_busy;
    wire        cost_valid;
    wire        cost_value;
    wire [14:0] cost_probability;
    wire [6:0]  cost_state;
    wire        bins_read_enable0;
    wire        bins_read_enable1;
    wire [6:0]  bins_read_addr;
    wire        bins_write_enable0;
    wire        bins_write_enable1;
    wire [6:0]  bins_write_addr;
    wire [63:0] bins_write_data;
    wire [63:0] bins_write_mask;
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    reg         last_done;

    // candidate state
    wire open = slot_busy & ~last_done & ~rate_valid;
    wire issue_enable = open & table_ready;
    wire drained = ~bin_valid & ~bins_busy & ~cost_busy & ~bypass_busy;
    wire rate_taken = rate_valid & rate_ready;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            slot_busy <= 1'b0;
            last_done <= 1'b0;
            rate_valid <= 1'b0;
        end else begin
            if (start_valid)
                slot_busy <= 1'b1;
            else if (rate_taken)
                slot_busy <= 1'b0;
            if (last_issued)
                last_done <= 1'b1;
            else if (drained)
                last_done <= 1'b0;
            if (last_done && drained)
                rate_valid <= 1'b1;
            else if (rate_ready)
                rate_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (start_valid)
            rate_tag <= start_tag;
    end

    // the gate also opens for a beat or a start that arrives while the slot is idle
    assign clock_enable = ~rst_n
                        | start_valid
                        | (beat_valid & beat_ready)
                        | (issue_enable & pending)
                        | bin_valid
                        | bins_busy
                        | cost_busy
                        | bypass_busy
                        | last_done
                        | rate_taken;

    // the buffer moves only on an edge that the gate passes, and each move returns a credit
    assign beat_freed = beat_taken & (clock_enable | test_mode);

    ctx_clk_gate u_clk_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    slot_bin u_bin (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_taken   (beat_taken),
        .beat_data    (beat_data[249:0]),
        .issue_enable (issue_enable),
        .pending      (pending),
        .last_issued  (last_issued),
        .bin_valid    (bin_valid),
        .bin_ctx      (bin_ctx),
        .bin_value    (bin_value),
        .bypass_count (bypass_count),
        .bypass_busy  (bypass_busy)
    );

    slot_bins u_bins (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .cfg_hevc         (cfg_hevc),
        .bin_valid        (bin_valid),
        .bin_ctx          (bin_ctx),
        .bin_value        (bin_value),
        .read_enable0     (bins_read_enable0),
        .read_enable1     (bins_read_enable1),
        .read_addr        (bins_read_addr),
        .read_data0       (read_data0),
        .read_data1       (read_data1),
        .write_enable0    (bins_write_enable0),
        .write_enable1    (bins_write_enable1),
        .write_addr       (bins_write_addr),
        .write_data       (bins_write_data),
        .write_mask       (bins_write_mask),
        .cost_valid       (cost_valid),
        .cost_value       (cost_value),
        .cost_probability (cost_probability),
        .cost_state       (cost_state),
        .busy             (bins_busy)
    );

    slot_cost u_cost (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .cfg_hevc     (cfg_hevc),
        .clear        (start_valid),
        .bin_valid    (cost_valid),
        .bin_value    (cost_value),
        .probability  (cost_probability),
        .state        (cost_state),
        .bypass_count (bypass_count),
        .rate         (rate_value),
        .busy         (cost_busy)
    );

    // context table, save and restore take the ports whenever they are enabled
    ctx_tbl_ram u_ram0 (
        .clk          (clk),
        .read_enable  (xfer_read_enable | bins_read_enable0),
        .read_addr    (xfer_read_enable ? xfer_read_addr : bins_read_addr),
        .read_data    (read_data0),
        .write_enable (xfer_write_enable | bins_write_enable0),
        .write_addr   (xfer_write_enable ? xfer_write_addr : bins_write_addr),
        .write_data   (xfer_write_enable ? xfer_write_data[63:0] : bins_write_data),
        .write_mask   (xfer_write_enable ? {64{1'b1}} : bins_write_mask)
    );

    ctx_tbl_ram u_ram1 (
        .clk          (clk),
        .read_enable  (xfer_read_enable | bins_read_enable1),
        .read_addr    (xfer_read_enable ? xfer_read_addr : bins_read_addr),
        .read_data    (read_data1),
        .write_enable (xfer_write_enable | bins_write_enable1),
        .write_addr   (xfer_write_enable ? xfer_write_addr : bins_write_addr),
        .write_data   (xfer_write_enable ? xfer_write_data[127:64] : bins_write_data),
        .write_mask   (xfer_write_enable ? {64{1'b1}} : bins_write_mask)
    );

    assign xfer_read_data = {read_data1, read_data0};

    // blocks written since the last restore, on the free-running clock since a restore clears them while the gate is shut
    wire bins_write = bins_write_enable0 | bins_write_enable1;

    always @(posedge clk) begin
        if (!rst_n)
            written <= 16'd0;
        else
            written <= (written & {16{~written_clear}}) | ({15'd0, bins_write} << bins_write_addr[6:3]);
    end

endmodule
