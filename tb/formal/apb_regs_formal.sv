module apb_regs_formal (
    input wire step
);

    // steps, and pclk edges of an access
    localparam TICK_GAP = 3;
    localparam WAIT_LIMIT = 25;

    localparam STATE_REQUEST = 2'd1;

    localparam PHASE_IDLE   = 2'd0;
    localparam PHASE_SETUP  = 2'd1;
    localparam PHASE_ACCESS = 2'd2;

    localparam ADDRESS_CTRL       = 12'h000;
    localparam ADDRESS_LAMBDA     = 12'h008;
    localparam ADDRESS_INIT_INDEX = 12'h010;
    localparam ADDRESS_INIT_DATA  = 12'h014;

    // clocks
    // Each step is an instant at which pclk, clk, both or neither have an edge, and every
    // domain has an edge in any TICK_GAP steps in a row.
    wire pclk_tick = $anyseq;
    wire clk_tick = $anyseq;
    reg  [1:0] pclk_gap = 2'd0;
    reg  [1:0] clk_gap = 2'd0;

    always @(posedge step) begin
        pclk_gap <= pclk_tick ? 2'd0 : pclk_gap + 2'd1;
        clk_gap <= clk_tick ? 2'd0 : clk_gap + 2'd1;
    end

    always @* begin
        assume (pclk_tick || pclk_gap < TICK_GAP - 1);
        assume (clk_tick || clk_gap < TICK_GAP - 1);
    end

    // power-up
    // Both resets are held until each clock has had three edges, and the APB reset is then
    // released at a pclk edge. rst_n is free from then on, and the APB reset stays released.
    reg  [1:0] pclk_edges = 2'd0;
    reg  [1:0] clk_edges = 2'd0;
    reg        apb_rst_n = 1'b0;
    wire       starting = (pclk_edges != 2'd3) || (clk_edges != 2'd3);

    always @(posedge step) begin
        if (pclk_tick && pclk_edges != 2'd3)
            pclk_edges <= pclk_edges + 2'd1;
        if (clk_tick && clk_edges != 2'd3)
            clk_edges <= clk_edges + 2'd1;
        if (pclk_tick)
            apb_rst_n <= !starting;
    end

    // core reset tree of the top
    // rst_n clears the clk synchronizer at once, its output clears the pclk one, and each is
    // released by two edges of its own clock.
    wire       rst_n_pick = $anyseq;
    wire       rst_n = rst_n_pick && !starting;
    reg  [1:0] core_rst_sync = 2'd0;
    reg  [1:0] core_rst_pclk_sync = 2'd0;
    wire       core_rst_n = rst_n && core_rst_sync[1];
    wire       core_reset_pclk = !(core_rst_n && core_rst_pclk_sync[1]);

    always @(posedge step) begin
        if (!rst_n)
            core_rst_sync <= 2'd0;
        else if (clk_tick)
            core_rst_sync <= {core_rst_sync[0], 1'b1};
        if (!core_rst_n)
            core_rst_pclk_sync <= 2'd0;
        else if (pclk_tick)
            core_rst_pclk_sync <= {core_rst_pclk_sync[0], 1'b1};
    end

    // late views of the core reset
    // An assertion since the domain's last edge can still be missed by any flop at its next
    // edge. Releases follow an edge of the flops' own clock, so they are never seen late.
    reg  core_reset_pclk_sampled = 1'b1;
    reg  core_rst_n_sampled = 1'b0;
    wire core_reset_pclk_late = core_reset_pclk && core_reset_pclk_sampled;
    wire core_rst_n_late = core_rst_n || core_rst_n_sampled;

    always @(posedge step) begin
        if (pclk_tick)
            core_reset_pclk_sampled <= core_reset_pclk;
        if (clk_tick)
            core_rst_n_sampled <= core_rst_n;
    end

    // core inputs
    wire        busy = $anyseq;
    wire        ctu_done = $anyseq;
    wire [17:0] ctu_cycles = $anyseq;
    wire [15:0] ctu_count = $anyseq;
    wire [3:0]  init_target = $anyseq;

    // APB master
    wire        start_pick = $anyseq;
    wire        write_pick = $anyseq;
    wire [11:0] address_pick = $anyseq;
    wire [31:0] data_pick = $anyseq;
    reg  [1:0]  phase = PHASE_IDLE;
    reg         apb_pwrite;
    reg  [11:0] apb_paddr;
    reg  [31:0] apb_pwdata;
    wire        apb_psel = (phase != PHASE_IDLE);
    wire        apb_penable = (phase == PHASE_ACCESS);
    wire        access_end = pclk_tick && apb_rst_n && apb_penable && apb_pready;

    always @(posedge step) begin
        if (pclk_tick && apb_rst_n) begin
            if ((phase == PHASE_IDLE || access_end) && start_pick) begin
                phase <= PHASE_SETUP;
                apb_pwrite <= write_pick;
                apb_paddr <= address_pick;
                apb_pwdata <= data_pick;
            end else if (phase == PHASE_SETUP) begin
                phase <= PHASE_ACCESS;
            end else if (access_end) begin
                phase <= PHASE_IDLE;
            end
        end
    end

    // block under check
    `include "apb_regs_state.vh"

    // register writes seen in the core
    // A change at a clk edge outside the core reset is a write, and every raised init_valid is one.
    wire written_ctrl = clk_tick && core_rst_n && ({enable_next, hevc_next} != {enable, hevc});
    wire written_lambda = clk_tick && core_rst_n && (lambda_next != lambda);
    wire written_index = clk_tick && core_rst_n && (init_index_next != init_index);
    wire written_init = clk_tick && init_valid_next;
    wire written = written_ctrl || written_lambda || written_index || written_init;

    reg       performed = 1'b0;
    reg [5:0] wait_ticks = 6'd0;
    wire      open_write = apb_psel && apb_pwrite && !performed;

    always @(posedge step) begin
        if (access_end)
            performed <= 1'b0;
        else if (written)
            performed <= 1'b1;
        if (pclk_tick)
            wait_ticks <= (apb_psel && !access_end) ? wait_ticks + 6'd1 : 6'd0;
    end

    // properties
    always @* begin
        if (apb_rst_n) begin
            request_follows_state: assert (request == (state == STATE_REQUEST));
            access_ends: assert (wait_ticks < WAIT_LIMIT);
        end
        if (access_end && apb_pslverr)
            refused_access_changes_nothing: assert (!performed && !written);
        if (written_ctrl)
            ctrl_written_once_by_access: assert (open_write && apb_paddr == ADDRESS_CTRL);
        if (written_lambda)
            lambda_written_once_by_access: assert (open_write && apb_paddr == ADDRESS_LAMBDA);
        if (written_index)
            index_written_once_by_access: assert (open_write && (apb_paddr == ADDRESS_INIT_INDEX || apb_paddr == ADDRESS_INIT_DATA));
        if (written_init)
            init_written_once_by_access: assert (open_write && apb_paddr == ADDRESS_INIT_DATA);
    end

    // reachability
    always @* begin
        if (access_end) begin
            write_taken: cover (!apb_pslverr && performed);
            write_refused_in_reset: cover (apb_pslverr && apb_pwrite && apb_paddr == ADDRESS_CTRL && core_reset_pclk);
        end
        reset_during_request: cover (apb_rst_n && state == STATE_REQUEST && !core_rst_n);
        reset_seen_late: cover (pclk_tick && apb_psel && core_reset_pclk && !core_reset_pclk_late);
    end

endmodule
