module apb_regs (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        core_reset_pclk,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    input  wire        clk,
    input  wire        core_rst_n,
    output reg         enable,
    output reg         hevc,
    output reg  [23:0] lambda,
    input  wire        busy,
    input  wire        ctu_done,
    input  wire [17:0] ctu_cycles,
    input  wire [15:0] ctu_count,
    input  wire [3:0]  init_target,
    output reg         init_valid,
    output reg  [3:0]  init_table,
    output reg  [8:0]  init_entry,
    output reg  [31:0] init_data
);

    localparam REG_CTRL       = 3'd0;
    localparam REG_STATUS     = 3'd1;
    localparam REG_LAMBDA     = 3'd2;
    localparam REG_CTU_CYCLES = 3'd3;
    localparam REG_INIT_INDEX = 3'd4;
    localparam REG_INIT_DATA  = 3'd5;
    localparam REG_CTU_COUNT  = 3'd6;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_REQUEST = 2'd1;
    localparam STATE_DRAIN   = 2'd2;

    // pclk side
    reg  [1:0]  state;
    reg         request;
    reg  [2:0]  request_reg;
    reg         request_write;
    reg  [31:0] request_data;
    reg         done_sticky;
    reg         done_seen;

    wire        acknowledge_pclk;
    wire        busy_pclk;
    wire        done_toggle_pclk;
    wire        core_reset_seen;

    // core side
    wire        request_core;
    reg         acknowledge;
    reg  [31:0] read_core;
    reg         error_core;
    reg         core_live;
    reg         done_toggle;
    reg         done_pending;
    wire        done_seen_core;
    wire        apb_rst_core_n;
    reg  [8:0]  init_index;

    // address decode
    wire [2:0]  address_reg = apb_paddr[4:2];
    wire        address_ok = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0) && (address_reg != 3'd7);
    wire        is_status = (address_reg == REG_STATUS);

    wire        start = apb_psel && !apb_pready && (state != STATE_REQUEST);
    wire        start_local = start && (!address_ok || is_status || core_reset_seen);
    wire        start_core = start && !start_local && (state == STATE_IDLE) && !acknowledge_pclk;

    wire [31:0] status_word = {28'd0, core_reset_seen, 1'b0, done_sticky, busy_pclk};

    // The core reset clears the pclk copy asynchronously, which stretches a short reset to a pclk edge, and the state
    // machine sees it only through a second synchronizer, so that its flops never take the reset at different edges.
    ctx_sync2 u_sync_core_reset (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (core_reset_pclk),
        .data_out (core_reset_seen)
    );

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            state <= STATE_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            // the response stays up until the access phase ends, so a master that samples
            // late still sees it, and the access is not started a second time
            if (!(apb_psel && apb_penable)) begin
                apb_pready <= 1'b0;
                apb_pslverr <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (start_core) begin
                        state <= STATE_REQUEST;
                        request <= 1'b1;
                    end
                end

                STATE_REQUEST: begin
                    // the core answers every request, refusing it while in reset, so only its answer ends the access
                    if (acknowledge_pclk) begin
                        state <= STATE_DRAIN;
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= error_core;
                    end
                end

                default: begin
                    if (!acknowledge_pclk) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
            if (start_local) begin
                apb_pready <= 1'b1;
                apb_pslverr <= !address_ok || !is_status;
            end
        end
    end

    always @(posedge pclk) begin
        if (start_core) begin
            request_reg <= address_reg;
            request_write <= apb_pwrite;
            request_data <= apb_pwdata;
        end
    end

    always @(posedge pclk) begin
        if (start_local) begin
            apb_prdata <= (address_ok && is_status) ? status_word : 32'd0;
        end else if (state == STATE_REQUEST && acknowledge_pclk) begin
            apb_prdata <= read_core;
        end
    end

    // ctu_done
    // The core flips the toggle for a CTU end only once the pclk side has seen its last flip, and holds a later end
    // until then, so ends closer than a pclk period are kept. Only the APB reset returns both sides to 0 together;
    // the core reset leaves the crossing alone.
    wire clear_done = start_local && apb_pwrite && address_ok && is_status && apb_pwdata[1];

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            done_seen <= 1'b0;
            done_sticky <= 1'b0;
        end else begin
            done_seen <= done_toggle_pclk;
            if (done_toggle_pclk != done_seen) begin
                done_sticky <= 1'b1;
            end else if (clear_done) begin
                done_sticky <= 1'b0;
            end
        end
    end

    ctx_sync2 u_sync_done (
        .clk      (pclk),
        .reset_n  (apb_rst_n),
        .data_in  (done_toggle),
        .data_out (done_toggle_pclk)
    );

    ctx_sync2 u_sync_done_seen (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (done_seen),
        .data_out (done_seen_core)
    );

    ctx_sync2 u_sync_apb_reset (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (apb_rst_n),
        .data_out (apb_rst_core_n)
    );

    wire done_want = ctu_done || done_pending;
    wire done_flip = done_want && (done_toggle == done_seen_core);

    always @(posedge clk) begin
        if (!apb_rst_core_n) begin
            done_toggle <= 1'b0;
            done_pending <= 1'b0;
        end else begin
            done_toggle <= done_toggle ^ done_flip;
            done_pending <= done_want && !done_flip;
        end
    end

    // the acknowledge and busy follow the core through an APB reset, so the first access after it sees them as they are
    ctx_sync2 u_sync_acknowledge (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_pclk)
    );

    // busy is an OR of several core registers, which can glitch as they change, so it crosses from a register
    reg         busy_core;

    always @(posedge clk) begin
        if (!core_rst_n)
            busy_core <= 1'b0;
        else
            busy_core <= busy;
    end

    ctx_sync2 u_sync_busy (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (busy_core),
        .data_out (busy_pclk)
    );

    // core side of the handshake
    // The responder is left out of the core reset and refuses a request that it sees during the reset, so every access
    // ends and one that ends with an error has changed nothing. core_live is the one flop that samples the reset for
    // it, so the answer and the register writes take the same decision.
    ctx_sync2 u_sync_request (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (request),
        .data_out (request_core)
    );

    always @(posedge clk) begin
        core_live <= core_rst_n;
    end

    // request fields are stable while request is high
    wire access = request_core && !acknowledge;
    wire perform = access && core_live;
    wire write_ctrl = perform && request_write && (request_reg == REG_CTRL);
    wire write_lambda = perform && request_write && (request_reg == REG_LAMBDA);
    wire write_index = perform && request_write && (request_reg == REG_INIT_INDEX);
    wire write_init = perform && request_write && (request_reg == REG_INIT_DATA);
    wire refuse_ctrl = busy && (request_data[1] != hevc);

    always @(posedge clk) begin
        if (access) begin
            acknowledge <= 1'b1;
            error_core <= !core_live || (write_ctrl && refuse_ctrl) || (write_init && busy);
        end else if (!request_core) begin
            acknowledge <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
            hevc <= 1'b0;
            lambda <= 24'd0;
            init_index <= 9'd0;
            init_valid <= 1'b0;
        end else begin
            init_valid <= 1'b0;
            if (write_ctrl && !refuse_ctrl) begin
                enable <= request_data[0];
                hevc <= request_data[1];
            end
            if (write_lambda) begin
                lambda <= request_data[23:0];
            end
            if (write_index) begin
                init_index <= request_data[8:0];
            end
            if (write_init && !busy) begin
                init_valid <= 1'b1;
                init_index <= init_index + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (write_init && !busy) begin
            init_table <= init_target;
            init_entry <= init_index;
            init_data <= request_data;
        end
    end

    always @(posedge clk) begin
        if (access && !core_live) begin
            read_core <= 32'd0;
        end else if (access) begin
            case (request_reg)
                REG_CTRL: read_core <= {30'd0, hevc, enable};
                REG_LAMBDA: read_core <= {8'd0, lambda};
                REG_CTU_CYCLES: read_core <= {14'd0, ctu_cycles};
                REG_INIT_INDEX: read_core <= {23'd0, init_index};
                REG_CTU_COUNT: read_core <= {16'd0, ctu_count};
                default: read_core <= 32'd0;
            endcase
        end
    end

endmodule
