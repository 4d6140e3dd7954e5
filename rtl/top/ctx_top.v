module ctx_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         cand_valid,
    output wire         cand_ready,
    input  wire [255:0] cand_data,

    output wire         dec_valid,
    input  wire         dec_ready,
    output wire [63:0]  dec_data,

    input  wire [543:0] pass_in,
    output wire [543:0] pass_out,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [11:0]  scan_out
);

    // resets
    wire core_rst_n;
    wire apb_rst_n;
    wire core_rst_pclk_n;

    rst_sync u_core_rst (
        .clk       (clk),
        .arst_n    (rst_n),
        .rst_n_out (core_rst_n)
    );

    rst_sync u_apb_rst (
        .clk       (pclk),
        .arst_n    (presetn),
        .rst_n_out (apb_rst_n)
    );

    // core reset seen in pclk: asserts with rst_n, releases two pclk edges after the core
    rst_sync u_core_rst_pclk (
        .clk       (pclk),
        .arst_n    (core_rst_n),
        .rst_n_out (core_rst_pclk_n)
    );

    // reference-pixel bus
    pass_pipe u_pass (
        .clk      (clk),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

    // registers
    wire        enable;
    wire        hevc;
    wire [23:0] lambda;
    wire        busy;
    wire        ctu_done;
    wire [17:0] ctu_cycles;
    wire [15:0] ctu_count;
    wire [3:0]  init_target;
    wire        init_valid;
    wire [3:0]  init_table;
    wire [8:0]  init_entry;
    wire [31:0] init_data;
    wire        pready;

    apb_regs u_regs (
        .pclk            (pclk),
        .apb_rst_n       (apb_rst_n),
        .core_reset_pclk (!core_rst_pclk_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (pready),
        .apb_pslverr     (apb_pslverr),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .enable          (enable),
        .hevc            (hevc),
        .lambda          (lambda),
        .busy            (busy),
        .ctu_done        (ctu_done),
        .ctu_cycles      (ctu_cycles),
        .ctu_count       (ctu_count),
        .init_target     (init_target),
        .init_valid      (init_valid),
        .init_table      (init_table),
        .init_entry      (init_entry),
        .init_data       (init_data)
    );

    assign apb_pready = pready && apb_rst_n;

    // decision path
    // The record crosses the channel through DEC_STAGES register stages, and its credit and the CTU's end come back
    // through the same stages. A credit is away from the edge at which the sequencer sends its record to the first
    // edge at which it can send again on it: the sequencer's record register, the stages east, the port register,
    // the port's return register, the stages west and the sequencer's credit count.
    // The core reset travels east with the records, a stage an edge, because rst_n could not reach a synchronizer
    // beside the port within the period that bounds it (1,010 ps at the clock tree stage).
    localparam DEC_STAGES = 3;
    localparam DEC_CREDITS = 2 * DEC_STAGES + 4;

    wire [DEC_STAGES:0]        stage_rst_n;
    wire [DEC_STAGES:0]        stage_valid;
    wire [64*DEC_STAGES+63:0]  stage_data;
    wire [DEC_STAGES:0]        stage_credit;
    wire [DEC_STAGES:0]        stage_root;

    // sequencer
    wire         disp_valid;
    wire [255:0] disp_data;
    wire [15:0]  disp_credit;
    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [7:0]   res_kind;
    wire [11:0]  res_slot;
    wire [15:0]  res_tag;
    wire [159:0] res_rate;

    ctu_seq #(
        .DEC_CREDITS (DEC_CREDITS),
        .DEC_RETURN  (DEC_STAGES)
    ) u_seq (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .cand_valid (cand_valid),
        .cand_ready (cand_ready),
        .cand_data  (cand_data),
        .dec_valid  (stage_valid[0]),
        .dec_data   (stage_data[63:0]),
        .dec_credit (stage_credit[0]),
        .dec_root   (stage_root[0]),
        .disp_valid  (disp_valid),
        .disp_data   (disp_data),
        .disp_credit (disp_credit),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_kind   (res_kind),
        .res_slot   (res_slot),
        .res_tag    (res_tag),
        .res_rate   (res_rate),
        .enable     (enable),
        .lambda     (lambda),
        .init_write (init_valid),
        .init_table (init_target),
        .busy       (busy),
        .ctu_done   (ctu_done),
        .ctu_cycles (ctu_cycles),
        .ctu_count  (ctu_count)
    );

    assign stage_rst_n[0] = core_rst_n;

    genvar stage;
    generate
        for (stage = 0; stage < DEC_STAGES; stage = stage + 1) begin : g_dec
            dec_stage u_stage (
                .clk            (clk),
                .rst_n          (stage_rst_n[stage]),
                .rst_out_n      (stage_rst_n[stage+1]),
                .rec_in_valid   (stage_valid[stage]),
                .rec_in_data    (stage_data[64*stage +: 64]),
                .rec_valid      (stage_valid[stage+1]),
                .rec_data       (stage_data[64*stage+64 +: 64]),
                .back_in_credit (stage_credit[stage+1]),
                .back_in_root   (stage_root[stage+1]),
                .back_credit    (stage_credit[stage]),
                .back_root      (stage_root[stage])
            );
        end
    endgenerate

    dec_port #(
        .DEPTH (DEC_CREDITS)
    ) u_dec_port (
        .clk       (clk),
        .rst_n     (stage_rst_n[DEC_STAGES]),
        .rec_valid (stage_valid[DEC_STAGES]),
        .rec_data  (stage_data[64*DEC_STAGES +: 64]),
        .credit    (stage_credit[DEC_STAGES]),
        .root      (stage_root[DEC_STAGES]),
        .dec_valid (dec_valid),
        .dec_ready (dec_ready),
        .dec_data  (dec_data)
    );

    // codec setting to the lanes
    reg cfg_hevc;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_hevc <= 1'b0;
        end else begin
            cfg_hevc <= hevc;
        end
    end

    // dispatch bus from the top through lanes 0 to 3, credits back the other way
    // lane 3 passes the bus on to nothing, and the top bits of the far lanes' credits carry no slot
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]    bus_valid;
    wire [1023:0] bus_data;
    wire [63:0]   bus_credit;
    /* verilator lint_on UNUSEDSIGNAL */

    assign disp_credit = bus_credit[15:0];

    // lanes and store, save and restore links connected straight
    wire [3:0]   restore_req;
    wire [15:0]  restore_table;
    wire [63:0]  restore_mask;
    wire [3:0]   restore_valid;
    wire [15:0]  restore_block;
    wire [3:0]   restore_last;
    wire [511:0] restore_data;
    wire [3:0]   save_req;
    wire [15:0]  save_table;
    wire [3:0]   save_grant;
    wire [3:0]   save_valid;
    wire [511:0] save_data;

    ctx_lane u_lane0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_hevc      (cfg_hevc),
        .disp_valid     (disp_valid),
        .disp_data      (disp_data),
        .disp_out_valid (bus_valid[0]),
        .disp_out_data  (bus_data[255:0]),
        .disp_credit_in (bus_credit[27:16]),
        .disp_credit    (bus_credit[15:0]),
        .cfg_lane       (2'd0),
        .res_valid     (res_valid[0]),
        .res_ready     (res_ready[0]),
        .res_kind      (res_kind[1:0]),
        .res_slot      (res_slot[2:0]),
        .res_tag       (res_tag[3:0]),
        .res_rate      (res_rate[39:0]),
        .restore_req   (restore_req[0]),
        .restore_table (restore_table[3:0]),
        .restore_mask  (restore_mask[15:0]),
        .restore_valid (restore_valid[0]),
        .restore_block (restore_block[3:0]),
        .restore_last  (restore_last[0]),
        .restore_data  (restore_data[127:0]),
        .save_req      (save_req[0]),
        .save_table    (save_table[3:0]),
        .save_grant    (save_grant[0]),
        .save_valid    (save_valid[0]),
        .save_data     (save_data[127:0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    ctx_lane u_lane1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_hevc      (cfg_hevc),
        .disp_valid     (bus_valid[0]),
        .disp_data      (bus_data[255:0]),
        .disp_out_valid (bus_valid[1]),
        .disp_out_data  (bus_data[511:256]),
        .disp_credit_in (bus_credit[43:32]),
        .disp_credit    (bus_credit[31:16]),
        .cfg_lane       (2'd1),
        .res_valid     (res_valid[1]),
        .res_ready     (res_ready[1]),
        .res_kind      (res_kind[3:2]),
        .res_slot      (res_slot[5:3]),
        .res_tag       (res_tag[7:4]),
        .res_rate      (res_rate[79:40]),
        .restore_req   (restore_req[1]),
        .restore_table (restore_table[7:4]),
        .restore_mask  (restore_mask[31:16]),
        .restore_valid (restore_valid[1]),
        .restore_block (restore_block[7:4]),
        .restore_last  (restore_last[1]),
        .restore_data  (restore_data[255:128]),
        .save_req      (save_req[1]),
        .save_table    (save_table[7:4]),
        .save_grant    (save_grant[1]),
        .save_valid    (save_valid[1]),
        .save_data     (save_data[255:128]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    ctx_lane u_lane2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_hevc      (cfg_hevc),
        .disp_valid     (bus_valid[1]),
        .disp_data      (bus_data[511:256]),
        .disp_out_valid (bus_valid[2]),
        .disp_out_data  (bus_data[767:512]),
        .disp_credit_in (bus_credit[59:48]),
        .disp_credit    (bus_credit[47:32]),
        .cfg_lane       (2'd2),
        .res_valid     (res_valid[2]),
        .res_ready     (res_ready[2]),
        .res_kind      (res_kind[5:4]),
        .res_slot      (res_slot[8:6]),
        .res_tag       (res_tag[11:8]),
        .res_rate      (res_rate[119:80]),
        .restore_req   (restore_req[2]),
        .restore_table (restore_table[11:8]),
        .restore_mask  (restore_mask[47:32]),
        .restore_valid (restore_valid[2]),
        .restore_block (restore_block[11:8]),
        .restore_last  (restore_last[2]),
        .restore_data  (restore_data[383:256]),
        .save_req      (save_req[2]),
        .save_table    (save_table[11:8]),
        .save_grant    (save_grant[2]),
        .save_valid    (save_valid[2]),
        .save_data     (save_data[383:256]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    ctx_lane u_lane3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_hevc      (cfg_hevc),
        .disp_valid     (bus_valid[2]),
        .disp_data      (bus_data[767:512]),
        .disp_out_valid (bus_valid[3]),
        .disp_out_data  (bus_data[1023:768]),
        .disp_credit_in (12'd0),
        .disp_credit    (bus_credit[63:48]),
        .cfg_lane       (2'd3),
        .res_valid     (res_valid[3]),
        .res_ready     (res_ready[3]),
        .res_kind      (res_kind[7:6]),
        .res_slot      (res_slot[11:9]),
        .res_tag       (res_tag[15:12]),
        .res_rate      (res_rate[159:120]),
        .restore_req   (restore_req[3]),
        .restore_table (restore_table[15:12]),
        .restore_mask  (restore_mask[63:48]),
        .restore_valid (restore_valid[3]),
        .restore_block (restore_block[15:12]),
        .restore_last  (restore_last[3]),
        .restore_data  (restore_data[511:384]),
        .save_req      (save_req[3]),
        .save_table    (save_table[15:12]),
        .save_grant    (save_grant[3]),
        .save_valid    (save_valid[3]),
        .save_data     (save_data[511:384]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    ctx_store u_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .restore_req   (restore_req),
        .restore_table (restore_table),
        .restore_mask  (restore_mask),
        .restore_valid (restore_valid),
        .restore_block (restore_block),
        .restore_last  (restore_last),
        .restore_data  (restore_data),
        .save_req      (save_req),
        .save_table    (save_table),
        .save_grant    (save_grant),
        .save_valid    (save_valid),
        .save_data     (save_data),
        .init_valid    (init_valid),
        .init_table    (init_table),
        .init_entry    (init_entry),
        .init_data     (init_data),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8])
    );

    // the top's own chains are stitched after placement
    assign scan_out[11:10] = 2'b00;

endmodule
