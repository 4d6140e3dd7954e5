module ctx_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   restore_req,
    input  wire [15:0]  restore_table,
    input  wire [63:0]  restore_mask,
    output wire [3:0]   restore_valid,
    output wire [15:0]  restore_block,
    output wire [3:0]   restore_last,
    output wire [511:0] restore_data,
    input  wire [3:0]   save_req,
    input  wire [15:0]  save_table,
    output wire [3:0]   save_grant,
    input  wire [3:0]   save_valid,
    input  wire [511:0] save_data,
    input  wire         init_valid,
    input  wire [3:0]   init_table,
    input  wire [8:0]   init_entry,
    input  wire [31:0]  init_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    reg          reset_n_q;
    reg  [3:0]   restore_req_q;
    reg  [15:0]  restore_table_q;
    reg  [63:0]  restore_mask_q;
    reg  [3:0]   save_req_q;
    reg  [15:0]  save_table_q;
    reg  [3:0]   save_valid_q;
    reg          init_valid_q;
    reg  [3:0]   init_table_q;
    reg  [8:0]   init_entry_q;
    reg  [31:0]  init_data_q;

    reg  [2:0]   phase;
    reg          init_write;
    reg  [1:0]   init_macro;
    reg  [5:0]   init_address;

    wire         reset;
    wire         read_valid;
    wire [1:0]   read_macro;
    wire [5:0]   read_address;
    wire [3:0]   buffer_load;
    wire [3:0]   lane_first;
    wire [15:0]  lane_select;
    wire [31:0]  pass_phase_busy;
    wire [15:0]  pass_table_busy;
    wire [3:0]   pass_waiting_macro;
    wire [3:0]   hold_load;
    wire         save_write;
    wire [1:0]   save_macro;
    wire [5:0]   save_address;
    wire [3:0]   save_lane;
    wire [31:0]  save_phase_busy;
    wire [15:0]  save_table_busy;
    wire         write_valid;
    wire [1:0]   write_macro;
    wire [5:0]   write_address;
    wire [3:0]   write_source;
    wire [31:0]  init_load;
    wire         unused_scan;

    genvar       group;
    genvar       lane;

    // input registers
    always @(posedge clk) begin
        reset_n_q <= rst_n;
        restore_req_q <= restore_req;
        restore_table_q <= restore_table;
        restore_mask_q <= restore_mask;
        save_req_q <= save_req;
        save_table_q <= save_table;
        save_valid_q <= save_valid;
        init_valid_q <= init_valid;
        init_table_q <= init_table;
        init_entry_q <= init_entry;
        init_data_q <= init_data;
    end

    assign reset = !reset_n_q;

    // phase of the eight-cycle frame in which each stream uses its macro
    always @(posedge clk) begin
        if (reset)
            phase <= 3'd0;
        else
            phase <= phase + 3'd1;
    end

    store_pass u_pass (
        .clk               (clk),
        .reset             (reset),
        .phase             (phase),
        .request           (restore_req_q),
        .request_table     (restore_table_q),
        .request_mask      (restore_mask_q),
        .save_phase_busy   (save_phase_busy),
        .save_table_busy   (save_table_busy),
        .read_valid        (read_valid),
        .read_macro        (read_macro),
        .read_address      (read_address),
        .buffer_load       (buffer_load),
        .lane_first        (lane_first),
        .lane_select       (lane_select),
        .restore_valid     (restore_valid),
        .restore_block     (restore_block),
        .restore_last      (restore_last),
        .pass_phase_busy   (pass_phase_busy),
        .pass_table_busy   (pass_table_busy),
        .pass_waiting_macro(pass_waiting_macro)
    );

    store_save u_save (
        .clk               (clk),
        .reset             (reset),
        .phase             (phase),
        .request           (save_req_q),
        .request_table     (save_table_q),
        .beat_valid        (save_valid_q),
        .restore_request   (restore_req_q),
        .restore_table     (restore_table_q),
        .pass_phase_busy   (pass_phase_busy),
        .pass_table_busy   (pass_table_busy),
        .pass_waiting_macro(pass_waiting_macro),
        .grant             (save_grant),
        .hold_load         (hold_load),
        .write_valid       (save_write),
        .write_macro       (save_macro),
        .write_address     (save_address),
        .write_lane        (save_lane),
        .save_phase_busy   (save_phase_busy),
        .save_table_busy   (save_table_busy)
    );

    // initial states, a word is written from lane 0's gather once its 32nd entry is in
    always @(posedge clk) begin
        if (reset)
            init_write <= 1'b0;
        else
            init_write <= init_valid_q && init_entry_q[4:0] == 5'd31;
        init_macro <= init_table_q[3:2];
        init_address <= {init_table_q[1:0], init_entry_q[8:5]};
    end

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_init
            localparam [1:0] GROUP = group;

            assign init_load[8*group +: 8] = (init_valid_q && init_entry_q[1:0] == GROUP) ? (8'd1 << init_entry_q[4:2]) : 8'd0;
        end
    endgenerate

    // saves have the write port, initial states come only while no stream runs
    assign write_valid = save_write || init_write;
    assign write_macro = save_write ? save_macro : init_macro;
    assign write_address = save_write ? save_address : init_address;
    assign write_source = save_write ? save_lane : {3'd0, init_write};

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire [127:0] restore_slice;
            wire [127:0] save_slice;

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                assign restore_data[128*lane + 32*group +: 32] = restore_slice[32*lane +: 32];
                assign save_slice[32*lane +: 32] = save_data[128*lane + 32*group +: 32];
            end

            store_group u_group (
                .clk          (clk),
                .reset        (reset),
                .read_valid   (read_valid),
                .read_macro   (read_macro),
                .read_address (read_address),
                .write_valid  (write_valid),
                .write_macro  (write_macro),
                .write_address(write_address),
                .write_source (write_source),
                .buffer_load  (buffer_load),
                .lane_first   (lane_first),
                .lane_select  (lane_select),
                .restore_slice(restore_slice),
                .save_slice   (save_slice),
                .hold_load    (hold_load),
                .init_load    (init_load[8*group +: 8]),
                .init_data    (init_data_q)
            );
        end
    endgenerate

    assign scan_out = 2'b00;
    assign unused_scan = &{scan_en, test_mode, scan_in};

endmodule
