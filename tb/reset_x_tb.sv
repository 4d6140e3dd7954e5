`timescale 1ns/1ps

// flags every unknown bit of its signals at each rising clock edge while armed
module reset_x_watch #(
    parameter int    WIDTH = 1,
    parameter string NAMES = ""
) (
    input logic             clk,
    input logic             armed,
    input logic [WIDTH-1:0] signals
);

    int edges = 0;
    int unknown = 0;

    always @(posedge clk) begin
        if (armed) begin
            edges++;
            if ($isunknown(signals)) begin
                unknown++;
                if (unknown <= 5)
                    $error("unknown control output at %0.3f ns: {%s} = %b", $realtime, NAMES, signals);
            end
        end
    end

endmodule

// clocks and the reset sequence of every level
module reset_x_clocks #(
    parameter real CLK_NS  = 0.8417,
    parameter real PCLK_NS = 10.0
) (
    output logic clk,
    output logic pclk,
    output logic rst_n,
    output logic presetn,
    output logic core_armed,
    output logic apb_armed
);

    // minimum reset lengths of the specification
    localparam int RST_CYCLES = 8;
    localparam int PRESET_CYCLES = 2;

    int watch_cycles = 400;

    initial clk = 1'b0;
    always #(CLK_NS / 2.0) clk = !clk;

    initial pclk = 1'b0;
    always #(PCLK_NS / 2.0) pclk = !pclk;

    // both resets assert at time 0 and each is released after exactly its minimum
    initial begin
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    end

    initial begin
        presetn = 1'b0;
        repeat (PRESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
    end

    // each domain is watched from its own release, until +cycles pclk periods after the later one
    initial begin
        core_armed = 1'b0;
        apb_armed = 1'b0;
        void'($value$plusargs("cycles=%d", watch_cycles));
        fork
            begin
                wait (rst_n === 1'b1);
                core_armed = 1'b1;
            end
            begin
                wait (presetn === 1'b1);
                apb_armed = 1'b1;
            end
        join
        #(watch_cycles * PCLK_NS);
        core_armed = 1'b0;
        apb_armed = 1'b0;
        #1;
        $display("resets held for %0d clk and %0d pclk cycles, watched until %0.1f ns",
                 RST_CYCLES, PRESET_CYCLES, $realtime - 1.0);
        $finish;
    end

endmodule

module reset_x_lane;

    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;
    logic core_armed;
    logic apb_armed;

    reset_x_clocks clocks (
        .clk        (clk),
        .pclk       (pclk),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .core_armed (core_armed),
        .apb_armed  (apb_armed)
    );

    wire         disp_out_valid;
    wire [255:0] disp_out_data;
    wire [15:0]  disp_credit;
    wire         res_valid;
    wire [1:0]   res_kind;
    wire [2:0]   res_slot;
    wire [3:0]   res_tag;
    wire [39:0]  res_rate;
    wire         restore_req;
    wire [3:0]   restore_table;
    wire         save_req;
    wire [3:0]   save_table;
    wire         save_valid;
    wire [127:0] save_data;
    wire [1:0]   scan_out;

    ctx_lane dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_hevc      (1'b0),
        .disp_valid     (1'b0),
        .disp_data      (256'd0),
        .disp_out_valid (disp_out_valid),
        .disp_out_data  (disp_out_data),
        .disp_credit_in (12'd0),
        .disp_credit    (disp_credit),
        .cfg_lane       (2'd0),
        .res_valid     (res_valid),
        .res_ready     (1'b0),
        .res_kind      (res_kind),
        .res_slot      (res_slot),
        .res_tag       (res_tag),
        .res_rate      (res_rate),
        .restore_req   (restore_req),
        .restore_table (restore_table),
        .restore_mask  (),
        .restore_valid (1'b0),
        .restore_block (4'd0),
        .restore_last  (1'b0),
        .restore_data  (128'd0),
        .save_req      (save_req),
        .save_table    (save_table),
        .save_grant    (1'b0),
        .save_valid    (save_valid),
        .save_data     (save_data),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out)
    );

    reset_x_watch #(
        .WIDTH (23),
        .NAMES ("disp_out_valid, disp_credit[15:0], res_valid, restore_req, save_req, save_valid, scan_out[1:0]")
    ) watch (
        .clk     (clk),
        .armed   (core_armed),
        .signals ({disp_out_valid, disp_credit, res_valid, restore_req, save_req, save_valid, scan_out})
    );

    final begin
        if (watch.unknown == 0 && watch.edges > 0)
            $display("RESET X PASS ctx_lane: %0d clk edges", watch.edges);
        else
            $error("RESET X FAIL ctx_lane: %0d of %0d clk edges with an unknown output", watch.unknown, watch.edges);
    end

endmodule

module reset_x_store;

    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;
    logic core_armed;
    logic apb_armed;

    reset_x_clocks clocks (
        .clk        (clk),
        .pclk       (pclk),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .core_armed (core_armed),
        .apb_armed  (apb_armed)
    );

    wire [3:0]   restore_valid;
    wire [15:0]  restore_block;
    wire [3:0]   restore_last;
    wire [511:0] restore_data;
    wire [3:0]   save_grant;
    wire [1:0]   scan_out;

    ctx_store dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .restore_req   (4'd0),
        .restore_table (16'd0),
        .restore_mask  (64'd0),
        .restore_valid (restore_valid),
        .restore_block (restore_block),
        .restore_last  (restore_last),
        .restore_data  (restore_data),
        .save_req      (4'd0),
        .save_table    (16'd0),
        .save_grant    (save_grant),
        .save_valid    (4'd0),
        .save_data     (512'd0),
        .init_valid    (1'b0),
        .init_table    (4'd0),
        .init_entry    (9'd0),
        .init_data     (32'd0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out)
    );

    reset_x_watch #(
        .WIDTH (14),
        .NAMES ("restore_valid[3:0], restore_last[3:0], save_grant[3:0], scan_out[1:0]")
    ) watch (
        .clk     (clk),
        .armed   (core_armed),
        .signals ({restore_valid, restore_last, save_grant, scan_out})
    );

    final begin
        if (watch.unknown == 0 && watch.edges > 0)
            $display("RESET X PASS ctx_store: %0d clk edges", watch.edges);
        else
            $error("RESET X FAIL ctx_store: %0d of %0d clk edges with an unknown output", watch.unknown, watch.edges);
    end

endmodule

module reset_x_top;

    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;
    logic core_armed;
    logic apb_armed;

    reset_x_clocks clocks (
        .clk        (clk),
        .pclk       (pclk),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .core_armed (core_armed),
        .apb_armed  (apb_armed)
    );

    wire         cand_ready;
    wire         dec_valid;
    wire [63:0]  dec_data;
    wire [543:0] pass_out;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [11:0]  scan_out;

    ctx_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .cand_valid  (1'b0),
        .cand_ready  (cand_ready),
        .cand_data   (256'd0),
        .dec_valid   (dec_valid),
        .dec_ready   (1'b0),
        .dec_data    (dec_data),
        .pass_in     (544'd0),
        .pass_out    (pass_out),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    reset_x_watch #(
        .WIDTH (14),
        .NAMES ("cand_ready, dec_valid, scan_out[11:0]")
    ) core_watch (
        .clk     (clk),
        .armed   (core_armed),
        .signals ({cand_ready, dec_valid, scan_out})
    );

    reset_x_watch #(
        .WIDTH (2),
        .NAMES ("apb_pready, apb_pslverr")
    ) apb_watch (
        .clk     (pclk),
        .armed   (apb_armed),
        .signals ({apb_pready, apb_pslverr})
    );

    final begin
        if (core_watch.unknown == 0 && apb_watch.unknown == 0 && core_watch.edges > 0 && apb_watch.edges > 0)
            $display("RESET X PASS ctx_top: %0d clk and %0d pclk edges", core_watch.edges, apb_watch.edges);
        else
            $error("RESET X FAIL ctx_top: %0d of %0d clk and %0d of %0d pclk edges with an unknown output",
                   core_watch.unknown, core_watch.edges, apb_watch.unknown, apb_watch.edges);
    end

endmodule
