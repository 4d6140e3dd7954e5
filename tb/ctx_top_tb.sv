`timescale 1ns/1ps

module ctx_top_tb;

    localparam int MAX_BEATS = 16384;
    localparam int MAX_RECORDS = 1024;
    localparam int MAX_CTUS = 16;

    localparam logic [11:0] ADDR_CTRL = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [11:0] ADDR_LAMBDA = 12'h008;
    localparam logic [11:0] ADDR_CTU_CYCLES = 12'h00C;
    localparam logic [11:0] ADDR_INIT_INDEX = 12'h010;
    localparam logic [11:0] ADDR_INIT_DATA = 12'h014;
    localparam logic [11:0] ADDR_CTU_COUNT = 12'h018;

    // ports
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic cand_valid = 1'b0;
    wire cand_ready;
    logic [255:0] cand_data = '0;
    wire dec_valid;
    logic dec_ready = 1'b0;
    wire [63:0] dec_data;
    logic [543:0] pass_in = '0;
    wire [543:0] pass_out;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [11:0] scan_in = '0;
    wire [11:0] scan_out;

    ctx_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .cand_valid  (cand_valid),
        .cand_ready  (cand_ready),
        .cand_data   (cand_data),
        .dec_valid   (dec_valid),
        .dec_ready   (dec_ready),
        .dec_data    (dec_data),
        .pass_in     (pass_in),
        .pass_out    (pass_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run settings
    string test_name;
    string case_name;
    int seed = 1;
    real clk_period = 0.8417;
    real pclk_period = 10.0;
    real pclk_phase = 0.0;
    int errors = 0;
    bit done = 1'b0;
    bit verbose = 1'b0;
    bit crossing = 1'b0;

    // case
    logic [255:0] beat_mem [0:MAX_BEATS-1];
    logic [63:0] record_mem [0:MAX_RECORDS-1];
    logic [31:0] table_mem [0:1023];
    logic [31:0] meta_mem [0:20];
    int beat_count;
    int record_count;
    int ctu_count;
    int rewrite_ctu;
    bit case_hevc;
    int ctu_first [0:MAX_CTUS];
    int ctu_records [0:MAX_CTUS];

    // traffic state
    int cycle = 0;
    int send_index = 0;
    int send_limit = 0;
    int gap_percent = 0;
    int ready_percent = 100;
    bit ready_hold = 1'b0;
    bit traffic_on = 1'b0;
    int first_taken = 0;
    int last_taken = 0;
    int record_index = 0;
    int ctus_started = 0;
    int ctus_finished = 0;
    int ctu_start [0:MAX_CTUS-1];
    int last_ctu_cycles = 0;
    int ctu_cycles [0:MAX_CTUS-1];
    int last_progress = 0;
    realtime open_time = 0;
    realtime end_time = 0;
    int end_cycles [0:1];
    int ready_edges [0:1] = '{-1, -1};
    int progress_limit = 60000;
    int cycle_limit = 400000;
    bit check_pass = 1'b0;
    bit check_known = 1'b0;
    logic [543:0] pass_history [0:3];
    int pass_filled = 0;

    function automatic void fail(string message);
        errors++;
        $error("%s", message);
    endfunction

    function automatic bit is_ctu_open(logic [255:0] beat);
        return beat[251:250] == 2'd3 && beat[248:246] == 3'd0 && beat[226] == 1'b0;
    endfunction

    function automatic string record_text(logic [63:0] record);
        return $sformatf("kind %0d depth %0d x %0d y %0d lw %0d lh %0d choice %0d tag %0d cost %0d",
                         record[63:62], record[61:59], record[58:54], record[53:49], record[48:46],
                         record[45:43], record[42:40], record[39:36], record[35:0]);
    endfunction

    task automatic load_case(string name);
        int k;
        case_name = name;

        // a missing file leaves the arrays as the case before left them, so clear the header first
        foreach (meta_mem[i]) meta_mem[i] = 'x;
        $readmemh({"tests/cases/", name, ".meta.hex"}, meta_mem);
        $readmemh({"tests/cases/", name, ".beats.hex"}, beat_mem);
        $readmemh({"tests/cases/", name, ".records.hex"}, record_mem);
        $readmemh({"tests/cases/", name, ".table.hex"}, table_mem);
        if ($isunknown(meta_mem[0]) || meta_mem[0] == 0 || meta_mem[0] > MAX_BEATS || meta_mem[1] > MAX_RECORDS) begin
            fail($sformatf("case %s cannot be read", name));
            $display("BENCH FAIL");
            $finish;
        end
        beat_count = meta_mem[0];
        record_count = meta_mem[1];
        case_hevc = meta_mem[2][0];
        ctu_count = meta_mem[3];
        rewrite_ctu = meta_mem[20];
        k = 0;
        for (int i = 0; i < beat_count; i++) begin
            if (is_ctu_open(beat_mem[i]) && k < MAX_CTUS) begin
                ctu_first[k] = i;
                k++;
            end
        end
        ctu_first[k] = beat_count;
        if (k != ctu_count) fail($sformatf("case %s: %0d CTUs in the beats, %0d in the header", name, k, ctu_count));

        // first record of each CTU
        k = 0;
        ctu_records[0] = 0;
        for (int i = 0; i < record_count && k < MAX_CTUS; i++) begin
            if (record_mem[i][61:59] == 3'd0) begin
                k++;
                ctu_records[k] = i + 1;
            end
        end
        if (rewrite_ctu >= ctu_count || (rewrite_ctu > 0 && $isunknown(table_mem[1023])))
            fail($sformatf("case %s: no initial states to write ahead of CTU %0d", name, rewrite_ctu));
        $display("case %s: %0d beats, %0d records, %0d CTUs, hevc %0d", name, beat_count, record_count, ctu_count, case_hevc);
    endtask

    // clocks
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        #0.001;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #0.002;
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // candidate beats
    always @(posedge clk) begin
        bit taken;
        taken = cand_valid && cand_ready;
        if (taken) begin
            if (is_ctu_open(cand_data)) begin
                open_time = $realtime;
                if (ctus_started < MAX_CTUS) ctu_start[ctus_started] = cycle;
                ctus_started++;
            end
            if (send_index == 0) first_taken = cycle;
            last_taken = cycle;
            send_index++;
            last_progress = cycle;
        end
        if (!rst_n && traffic_on) begin
            cand_valid <= 1'b0;
        end else if (cand_valid && !taken) begin
            cand_valid <= 1'b1;
        end else if (traffic_on && send_index < send_limit && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
            cand_valid <= 1'b1;
            cand_data <= beat_mem[send_index];
        end else begin
            cand_valid <= 1'b0;
        end
    end

    // decision records
    always @(posedge clk) begin
        if (dec_valid && dec_ready) begin
            last_progress = cycle;
            if (record_index >= record_count) begin
                fail($sformatf("case %s: record %0d not expected: %s", case_name, record_index, record_text(dec_data)));
            end else if (dec_data !== record_mem[record_index]) begin
                fail($sformatf("case %s: record %0d expected %016h (%s) seen %016h (%s)", case_name, record_index,
                               record_mem[record_index], record_text(record_mem[record_index]),
                               dec_data, record_text(dec_data)));
            end
            if (dec_data[61:59] == 3'd0) begin
                end_time = $realtime;
                if (ctus_finished < 2) end_cycles[ctus_finished] = cycle;
                last_ctu_cycles = cycle - ctu_start[ctus_finished < MAX_CTUS ? ctus_finished : 0];
                if (ctus_finished < MAX_CTUS) ctu_cycles[ctus_finished] = last_ctu_cycles;
                $display("CTU %0d of case %s: %0d cycles", ctus_finished, case_name, last_ctu_cycles);
                ctus_finished++;
            end
            if (verbose) $display("record %0d at cycle %0d: %s", record_index, cycle, record_text(dec_data));
            record_index++;
        end
        // ready_edges take a held record at those edges alone
        dec_ready <= port_cleared && ((!ready_hold && $urandom_range(99) < ready_percent) ||
                                      cycle + 1 == ready_edges[0] || cycle + 1 == ready_edges[1]);
    end

    // a record offered and not taken stays as it is until it is taken
    bit dec_stalled = 1'b0;
    logic [63:0] dec_held;

    always @(posedge clk) begin
        if (dec_stalled && rst_n === 1'b1 && (dec_valid !== 1'b1 || dec_data !== dec_held))
            fail($sformatf("dec_valid %b dec_data %016h at cycle %0d, after %016h was offered and not taken",
                           dec_valid, dec_data, cycle, dec_held));
        dec_stalled = rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b0;
        dec_held = dec_data;
    end

    // reference-pixel bus
    always @(posedge clk) begin
        logic [543:0] next_value;
        if (check_pass && pass_filled >= 3 && pass_out !== pass_history[1])
            fail($sformatf("pass_out at cycle %0d is not pass_in of two cycles before", cycle));
        for (int i = 0; i < 17; i++) next_value[32*i +: 32] = $urandom;
        pass_history[1] <= pass_history[0];
        pass_history[0] <= pass_in;
        pass_in <= next_value;
        if (pass_filled < 3) pass_filled <= pass_filled + 1;
    end

    // outputs after reset
    always @(posedge clk) begin
        if (check_known) begin
            if ($isunknown({cand_ready, dec_valid}))
                fail($sformatf("cand_ready or dec_valid unknown at cycle %0d", cycle));
            if (scan_out !== 12'd0)
                fail($sformatf("scan_out %h in functional mode at cycle %0d", scan_out, cycle));
        end
    end

    // cand_ready and dec_valid stand in registers that the core reset clears, cand_ready at its first clk edge and
    // dec_valid at its fourth, once the reset has passed the decision path's three stages
    // A reset that is low from the start clears the simulator's synchronizers only at the first edge, not at once as
    // the flops' clear does, so there the ports are checked an edge later.
    bit reset_fell = 1'b0;
    int reset_edges = 0;
    always @(negedge rst_n) reset_fell <= 1'b1;
    always @(posedge clk) reset_edges <= rst_n ? 0 : reset_edges + 1;
    always @(negedge clk) begin
        int late;
        late = reset_fell ? 0 : 1;
        if (!rst_n && reset_edges >= 1 + late && cand_ready !== 1'b0)
            fail($sformatf("cand_ready %b after %0d clk edges of the core reset, cycle %0d", cand_ready, reset_edges, cycle));
        if (!rst_n && reset_edges >= 4 + late && dec_valid !== 1'b0)
            fail($sformatf("dec_valid %b after %0d clk edges of the core reset, cycle %0d", dec_valid, reset_edges, cycle));
    end

    // at power-up the decision port is unknown until the fourth clk edge of the core reset, so the receiver takes
    // nothing before then
    bit port_cleared = 1'b0;
    always @(posedge clk) begin
        if (!rst_n && reset_edges >= 4)
            port_cleared <= 1'b1;
    end

    // watchdog
    always @(posedge clk) begin
        if (!done && traffic_on && cycle - last_progress > progress_limit) begin
            fail($sformatf("no beat or record for %0d cycles: case %s, beat %0d of %0d, record %0d of %0d",
                           progress_limit, case_name, send_index, beat_count, record_index, record_count));
            $display("BENCH FAIL");
            $finish;
        end
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog at cycle %0d", cycle));
            $display("BENCH FAIL");
            $finish;
        end
    end

    // APB
    int apb_resets = 0;
    int apb_wait = 0;
    bit apb_dropped = 1'b0;
    realtime apb_sampled;

    // an access that an APB reset cuts is dropped without a result
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
        int resets;
        resets = apb_resets;
        rdata = 'x;
        slverr = 1'b0;
        apb_wait = 0;
        @(posedge pclk);
        if (apb_resets == resets) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= wdata;
        end
        @(posedge pclk);
        if (apb_resets == resets) apb_penable <= 1'b1;
        apb_sampled = $realtime;
        @(posedge pclk);
        while (apb_resets == resets && apb_pready !== 1'b1) begin
            apb_wait++;
            if (apb_wait > 2000) begin
                fail($sformatf("APB access to %h never ends", address));
                $display("BENCH FAIL");
                $finish;
            end
            @(posedge pclk);
        end
        apb_dropped = apb_resets != resets;
        if (!apb_dropped) begin
            rdata = apb_prdata;
            slverr = apb_pslverr;
            if (!write && $isunknown({apb_pslverr, apb_prdata}))
                fail($sformatf("APB read of %h returns unknown data", address));
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end
        last_progress = cycle;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit error_expected = 1'b0);
        logic [31:0] rdata;
        bit slverr;
        apb_access(1'b1, address, wdata, rdata, slverr);
        if (slverr !== error_expected)
            fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", wdata, address, slverr, error_expected));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit error_expected = 1'b0);
        bit slverr;
        apb_access(1'b0, address, 32'd0, rdata, slverr);
        if (slverr !== error_expected)
            fail($sformatf("APB read of %h: pslverr %b, expected %b", address, slverr, error_expected));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] value;
        apb_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    task automatic wait_core_ready();
        logic [31:0] value;
        int tries = 0;
        do begin
            apb_read(ADDR_STATUS, value);
            tries++;
            if (tries > 200) begin
                fail("STATUS.core_reset stays 1");
                $display("BENCH FAIL");
                $finish;
            end
        end while (value[3] !== 1'b0);
    endtask

    task automatic write_table();
        apb_write(ADDR_INIT_INDEX, 32'd0);
        for (int i = 0; i < 512; i++) apb_write(ADDR_INIT_DATA, table_mem[i]);
    endtask

    // a read whose sampling edge comes this long after the event shows it in STATUS, for a CTU end with no other
    // end in the 9 pclk cycles before it
    function automatic realtime busy_bound();
        return 2 * clk_period + 4 * pclk_period;
    endfunction

    function automatic realtime done_bound();
        return 4 * clk_period + 5 * pclk_period;
    endfunction

    // CTU 1 of the inflight case is a depth-0 leaf of bypass bins alone, so its record does not depend on the table
    // that it starts from, and it can be sent again at any time
    task automatic add_leaf_copy();
        int length;
        length = ctu_first[2] - ctu_first[1];
        for (int i = 0; i < length; i++) beat_mem[beat_count + i] = beat_mem[ctu_first[1] + i];
        record_mem[record_count] = record_mem[record_count - 1];
        beat_count += length;
        record_count++;
        ctu_count = 3;
        ctu_first[3] = beat_count;
        ctu_records[3] = record_count;
    endtask

    // the leaf's record is held at the port until ready_edges or ready_hold let it go
    task automatic send_leaf(input int copies = 1);
        traffic_on = 1'b0;
        ready_hold = 1'b1;
        send_index = ctu_first[1];
        send_limit = ctu_first[1 + copies];
        record_index = ctu_records[1];
        ctus_started = 0;
        ctus_finished = 0;
        last_progress = cycle;
        traffic_on = 1'b1;
    endtask

    // takes the held record at the second clk edge from now, and returns at that edge
    task automatic take_leaf();
        @(posedge clk);
        ready_edges[0] = cycle + 2;
        wait (ctus_finished >= 1);
        ready_edges[0] = -1;
    endtask

    // A write cut by a reset may take effect or not, but one that ends with apb_pslverr must not. One that ends
    // normally has taken effect, though a core reset may clear it again afterwards.
    function automatic logic [31:0] written_value(logic [11:0] address, logic [31:0] data, logic [31:0] old_value);
        case (address)
            ADDR_CTRL: return data & 32'h0000_0003;
            ADDR_LAMBDA: return data & 32'h00FF_FFFF;
            ADDR_INIT_INDEX: return data & 32'h0000_01FF;
            default: return (old_value + 1) & 32'h0000_01FF;
        endcase
    endfunction

    task automatic check_cut_write(input string where, input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] old_value, input bit slverr, input bit dropped, input bit core);
        logic [31:0] value;
        logic [31:0] new_value;
        bit good;
        string ending;
        ending = dropped ? "an APB reset" : slverr ? "pslverr" : "pready";
        new_value = written_value(address, data, old_value);
        apb_read(address == ADDR_INIT_DATA ? ADDR_INIT_INDEX : address, value);
        if (dropped) good = value === old_value || value === new_value;
        else if (slverr) good = value === old_value;
        else good = value === new_value || (core && value === old_value);
        if (!good)
            fail($sformatf("%s: write of %h to %h ended with %s, and %h then reads %h (%h before, %h written)",
                           where, data, address, ending,
                           address == ADDR_INIT_DATA ? ADDR_INIT_INDEX : address, value, old_value, new_value));
    endtask

    task automatic configure();
        wait_core_ready();
        apb_write(ADDR_CTRL, {30'd0, case_hevc, 1'b0});
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        write_table();
        apb_write(ADDR_CTRL, {30'd0, case_hevc, 1'b1});
    endtask

    // INIT_DATA is refused while the block is still busy after the depth-0 record, and retried
    task automatic rewrite_table();
        logic [31:0] rdata;
        bit slverr;
        int refused = 0;
        for (int i = 0; i < 512; i++) begin
            apb_access(1'b1, ADDR_INIT_DATA, table_mem[512 + i], rdata, slverr);
            while (slverr === 1'b1 && refused <= 200) begin
                if (i > 0) fail($sformatf("INIT_DATA write %0d refused with no CTU in flight", i));
                refused++;
                expect_register(ADDR_INIT_INDEX, 32'd0);
                apb_access(1'b1, ADDR_INIT_DATA, table_mem[512 + i], rdata, slverr);
            end
            if (slverr !== 1'b0) fail($sformatf("INIT_DATA write %0d: pslverr %b", i, slverr));
        end
        $display("%0d INIT_DATA writes refused after the depth-0 record", refused);
        if (refused == 0) fail("no INIT_DATA write was refused after the depth-0 record, so the busy window was not seen");
        expect_register(ADDR_INIT_INDEX, 32'd0);
    endtask

    // sends the case one CTU at a time, writing each CTU's LAMBDA once the CTU before it has begun,
    // or once it has ended when each CTU is sent alone
    task automatic send_case(input int first_ctu = 0, input bit alone = 1'b0);
        for (int k = first_ctu; k < ctu_count; k++) begin
            if (k > first_ctu && k == rewrite_ctu) begin
                wait (ctus_finished >= k);
                rewrite_table();
                apb_write(ADDR_LAMBDA, meta_mem[4 + k]);
            end else if (k > first_ctu) begin
                // the CTU ahead of a rewrite starts with the lanes idle, so that they load its table
                if (alone || k + 1 == rewrite_ctu) wait (ctus_finished >= k);
                else wait (ctus_started >= k);
                apb_write(ADDR_LAMBDA, meta_mem[4 + k]);
            end
            send_limit = ctu_first[k + 1];
        end
    endtask

    task automatic start_traffic();
        send_index = 0;
        send_limit = 0;
        record_index = 0;
        ctus_started = 0;
        ctus_finished = 0;
        last_progress = cycle;
        traffic_on = 1'b1;
    endtask

    task automatic wait_records(input int count);
        while (record_index < count) @(posedge clk);
        repeat (20) @(posedge clk);
    endtask

    task automatic finish_case();
        wait_records(record_count);
        if (send_index != beat_count)
            fail($sformatf("case %s: %0d of %0d beats taken", case_name, send_index, beat_count));
        if (dec_valid === 1'b1)
            fail($sformatf("case %s: a record beyond the expected %0d", case_name, record_count));
    endtask

    task automatic core_reset_pulse(input int cycles);
        @(negedge clk);
        #(clk_period * 0.21);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(clk_period * 0.37);
        rst_n = 1'b1;
    endtask

    // a reset of N periods holds exactly N rising edges, since it starts between edges
    task automatic apb_reset_pulse(input int cycles);
        #(pclk_period * 0.29);
        presetn = 1'b0;
        apb_resets++;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        #(pclk_period * cycles);
        presetn = 1'b1;
    endtask

    task automatic core_reset_minimum();
        #(clk_period * 0.3);
        rst_n = 1'b0;
        #(clk_period * 8);
        rst_n = 1'b1;
    endtask

    task automatic check_status_idle(input int finished);
        logic [31:0] value;
        repeat (200) @(posedge clk);
        apb_read(ADDR_STATUS, value);
        if (value[0] !== 1'b0) fail($sformatf("STATUS.busy is 1 after the last CTU (%h)", value));
        if (value[1] !== 1'b1) fail($sformatf("STATUS.ctu_done is 0 after a CTU (%h)", value));
        if (value[3] !== 1'b0) fail($sformatf("STATUS.core_reset is 1 (%h)", value));
        expect_register(ADDR_CTU_COUNT, finished, 32'h0000FFFF);
        expect_register(ADDR_CTU_CYCLES, last_ctu_cycles, 32'h0003FFFF);
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (12) @(posedge clk);
        repeat (3) @(posedge pclk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        #(pclk_period * 0.45);
        presetn = 1'b1;
        repeat (4) @(posedge clk);
        check_known = 1'b1;
        check_pass = 1'b1;
    endtask

    // runs

    task automatic run_case(string name, int gaps, int ready);
        load_case(name);
        configure();
        gap_percent = gaps;
        ready_percent = ready;
        start_traffic();
        send_case();
        finish_case();
    endtask

    task automatic test_workload();
        run_case("reference", 0, 100);
        check_status_idle(1);
        $display("FIGURE ctu_cycles %0d", ctu_cycles[0]);
    endtask

    task automatic test_hevc();
        run_case("hevc", 0, 100);
        check_status_idle(ctu_count);
    endtask

    // Twelve candidates are open in turn and one of them codes 26 bins a beat. A port that waited for that slot at
    // each of its turns would take twelve payload beats in 26 cycles, about 0.5 beats a cycle with the headers and
    // markers, so the run asks for 0.6 at least.
    task automatic slow_candidate();
        real rate;

        $display("phase slow");
        run_case("slow", 0, 100);
        rate = real'(beat_count) / real'(last_taken - first_taken + 1);
        $display("slow: %0d beats taken in %0d cycles", beat_count, last_taken - first_taken + 1);
        $display("FIGURE slow_beat_rate %.3f", rate);
        if (rate < 0.6)
            fail($sformatf("slow: the port took %.3f beats a cycle behind the slow candidate, 0.6 at least", rate));
    endtask

    // dec_ready is held low until a record has waited for 64 cycles and the port has taken no beat for 200 cycles,
    // so that every stage between the evaluator and the port is full
    task automatic held_port();
        int start;
        int offered = 0;
        int stopped = 0;

        $display("phase backlog");
        load_case("backlog");
        configure();
        gap_percent = 0;
        ready_percent = 100;
        ready_hold = 1'b1;
        start_traffic();
        send_case();
        start = cycle;
        while (offered < 64 || stopped < 200) begin
            @(posedge clk);
            if (dec_valid === 1'b1) offered++;
            stopped = (cand_valid && cand_ready !== 1'b1) ? stopped + 1 : 0;
            if (cycle - start > 40000) begin
                fail($sformatf("backlog: the port still takes beats after %0d cycles of dec_ready low", cycle - start));
                break;
            end
        end
        $display("backlog: dec_ready low for %0d cycles, a record offered in %0d, beat %0d of %0d taken", cycle - start,
                 offered, send_index, beat_count);
        if (record_index != 0) fail("backlog: a record was taken while dec_ready was low");

        // The port drains the backlog slowly at first, so that records released by the returned credits arrive while
        // others still wait behind the port register, some of them at the edge at which the port is taken.
        ready_percent = 30;
        ready_hold = 1'b0;
        repeat (200) @(posedge clk);
        ready_percent = 100;
        finish_case();
    endtask

    task automatic test_stalls();
        int finished;
        run_case("sequence", 35, 60);
        check_status_idle(3);
        finished = 3;
        slow_candidate();
        finished += ctu_count;
        check_status_idle(finished);
        held_port();
        check_status_idle(finished + ctu_count);
    endtask

    task automatic test_corners();
        int finished;
        run_case("corners", 0, 100);
        check_status_idle(ctu_count);
        finished = ctu_count;
        run_case("edges", 0, 100);
        finished += ctu_count;
        check_status_idle(finished);
        $display("phase lengths");
        run_case("lengths", 0, 100);
        check_status_idle(finished + ctu_count);
    endtask

    // The second candidate of the stray case waits for the table that the first one saves, and its header and 47
    // beats fill the pool of 48 meanwhile. A beat of a tag that no header opened follows, and must be taken and
    // dropped while the pool is still full, so the markers behind it pass within 64 cycles, well ahead of the
    // 128-cycle save. The case codes bypass bins alone, so it starts from whatever table the run left.
    task automatic stray_beat(input int finished);
        int stray = -1;
        int taken;
        bit [15:0] open_tags = '0;

        $display("phase stray");
        load_case("stray");
        for (int i = 0; i < beat_count && stray < 0; i++) begin
            if (beat_mem[i][251:250] == 2'd0) open_tags[beat_mem[i][255:252]] = 1'b1;
            else if (beat_mem[i][251:250] == 2'd1 && !open_tags[beat_mem[i][255:252]]) stray = i;
            else if (beat_mem[i][251:250] == 2'd1 && beat_mem[i][249]) open_tags[beat_mem[i][255:252]] = 1'b0;
        end
        if (stray < 0) begin
            fail("case stray has no beat of an unopened tag");
            return;
        end
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        start_traffic();
        send_case();
        wait (send_index > stray);
        taken = cycle;
        wait (send_index == beat_count);
        $display("stray: the %0d beats after the stray beat taken in %0d cycles", beat_count - stray - 1, cycle - taken);
        if (cycle - taken > 64)
            fail($sformatf("stray: the %0d markers after a stray beat took %0d cycles, so the beat waited for the pool",
                           beat_count - stray - 1, cycle - taken));
        finish_case();
        check_status_idle(finished + 1);
    endtask

    task automatic test_protocol();
        run_case("protocol", 0, 100);
        check_status_idle(ctu_count);
        stray_beat(ctu_count);
    endtask

    task automatic test_packed();
        run_case("packed", 0, 100);
        check_status_idle(ctu_count);
    endtask

    task automatic test_masks();
        int finished;
        run_case("masks", 0, 100);
        check_status_idle(ctu_count);
        finished = ctu_count;
        $display("phase rebase");
        run_case("rebase", 0, 100);
        check_status_idle(finished + ctu_count);
    endtask

    // resave sends each CTU alone, so that no depth-0 node open marker moves the front end off the
    // last node of the CTU before
    task automatic test_race();
        int finished;
        run_case("race", 0, 100);
        check_status_idle(ctu_count);
        finished = ctu_count;
        load_case("resave");
        configure();
        start_traffic();
        send_case(0, 1'b1);
        finish_case();
        check_status_idle(finished + ctu_count);
        finished = finished + ctu_count;
        joined_pass(finished);
        finished = finished + ctu_count;
        store_meeting("meets", finished);
        finished = finished + ctu_count;
        store_meeting("waits", finished);
    endtask

    // Every leaf of the joins case is a node of one candidate, so a slot that a restore left with wrong blocks
    // changes a record. Lane 0 joins a pass that lane 1 created while it waits for a phase, and must take each
    // beat with the block of that pass. The case starts from the table that resave leaves.
    task automatic joined_pass(input int finished);
        $display("phase joins");
        load_case("joins");
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        start_traffic();
        send_case();
        finish_case();
        check_status_idle(finished + ctu_count);
    endtask

    // In the meets and waits cases a restore request and a save request for one macro reach the store within a
    // few cycles of each other. In meets lane 0 asks a cycle after a restore whose pass begins at once, and in
    // waits lane 1 asks while a restore waits a cycle for its phase. Either save must take a phase other than
    // that pass's, or the pass reads no data where the save writes and a later record changes. The sequencer's
    // timing decides where they meet, as for joins. Each case starts from the table that the one before leaves.
    task automatic store_meeting(input string name, input int finished);
        $display("phase %s", name);
        load_case(name);
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        start_traffic();
        send_case();
        finish_case();
        check_status_idle(finished + ctu_count);
    endtask

    logic [11:0] undefined_addresses [0:5] = '{12'h01C, 12'h020, 12'h100, 12'hFFC, 12'h002, 12'h005};

    task automatic test_apb();
        logic [31:0] value;
        logic [31:0] previous;
        bit slverr;
        int set_latency;

        // reset values and widths
        wait_core_ready();
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_LAMBDA, 32'd0);
        expect_register(ADDR_INIT_INDEX, 32'd0);
        expect_register(ADDR_CTU_COUNT, 32'd0);
        expect_register(ADDR_STATUS, 32'd0);
        apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
        expect_register(ADDR_CTRL, 32'd0);
        apb_write(ADDR_CTRL, 32'h0000_0002);
        expect_register(ADDR_CTRL, 32'h0000_0002);
        apb_write(ADDR_CTRL, 32'd0);
        apb_write(ADDR_LAMBDA, 32'hFFFF_FFFF);
        expect_register(ADDR_LAMBDA, 32'h00FF_FFFF);
        apb_write(ADDR_LAMBDA, 32'h00A5_5A5A);
        expect_register(ADDR_LAMBDA, 32'h00A5_5A5A);
        apb_write(ADDR_INIT_INDEX, 32'hFFFF_FFFF);
        expect_register(ADDR_INIT_INDEX, 32'h0000_01FF);
        apb_write(ADDR_INIT_INDEX, 32'h0000_0155);
        expect_register(ADDR_INIT_INDEX, 32'h0000_0155);
        apb_write(ADDR_INIT_DATA, 32'h1234_5678);
        expect_register(ADDR_INIT_INDEX, 32'h0000_0156);
        apb_write(ADDR_INIT_INDEX, 32'h0000_01FF);
        apb_write(ADDR_INIT_DATA, 32'h1234_5678);
        expect_register(ADDR_INIT_INDEX, 32'h0000_0000);
        expect_register(ADDR_INIT_DATA, 32'd0);
        expect_register(ADDR_INIT_INDEX, 32'h0000_0000);

        // read-only registers ignore writes
        apb_write(ADDR_CTU_CYCLES, 32'hFFFF_FFFF);
        expect_register(ADDR_CTU_CYCLES, 32'd0);
        apb_write(ADDR_CTU_COUNT, 32'hFFFF_FFFF);
        expect_register(ADDR_CTU_COUNT, 32'd0);
        apb_write(ADDR_STATUS, 32'hFFFF_FFF5);
        expect_register(ADDR_STATUS, 32'd0);

        // undefined addresses
        foreach (undefined_addresses[i]) begin
            apb_write(undefined_addresses[i], 32'hFFFF_FFFF, 1'b1);
            apb_read(undefined_addresses[i], value, 1'b1);
        end
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_LAMBDA, 32'h00A5_5A5A);

        // two CTUs, LAMBDA of the second written during the first
        load_case("lambda");
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        write_table();
        expect_register(ADDR_INIT_INDEX, 32'd0);
        apb_write(ADDR_CTRL, 32'h0000_0001);
        gap_percent = 0;
        ready_percent = 100;
        start_traffic();
        send_limit = ctu_first[1];
        wait (ctus_started >= 1);
        repeat (200) @(posedge clk);
        apb_read(ADDR_STATUS, value);
        if (value[0] !== 1'b1) fail($sformatf("STATUS.busy is 0 during a CTU (%h)", value));

        // refused while busy
        apb_write(ADDR_CTRL, 32'h0000_0003, 1'b1);
        expect_register(ADDR_CTRL, 32'h0000_0001);
        apb_read(ADDR_INIT_INDEX, previous);
        expect_register(ADDR_INIT_DATA, 32'd0);
        apb_write(ADDR_INIT_DATA, 32'hDEAD_BEEF, 1'b1);
        expect_register(ADDR_INIT_INDEX, previous);
        apb_write(ADDR_CTRL, 32'h0000_0001);

        // enable cleared and set again
        apb_write(ADDR_CTRL, 32'h0000_0000);
        repeat (60) @(posedge clk);
        previous = send_index;
        repeat (300) @(posedge clk);
        if (send_index != previous)
            fail($sformatf("%0d beats taken with CTRL.enable at 0", send_index - previous));
        if (previous >= ctu_first[1])
            fail("the CTU had no beats left when CTRL.enable was cleared, so the stop was not seen");
        apb_write(ADDR_CTRL, 32'h0000_0001);

        apb_write(ADDR_LAMBDA, meta_mem[5]);
        expect_register(ADDR_LAMBDA, meta_mem[5]);
        send_limit = ctu_first[2];
        finish_case();
        check_status_idle(2);

        // W1C of ctu_done, and a clear swept over its set
        apb_write(ADDR_STATUS, 32'h0000_0002);
        expect_register(ADDR_STATUS, 32'd0, 32'h0000_0002);
        load_case("corners");
        apb_write(ADDR_CTRL, 32'h0000_0000);
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        write_table();
        apb_write(ADDR_CTRL, 32'h0000_0001);
        start_traffic();
        send_limit = ctu_first[1];
        wait (ctus_finished >= 1);
        set_latency = 0;
        do begin
            apb_read(ADDR_STATUS, value);
            set_latency++;
        end while (value[1] !== 1'b1 && set_latency < 400);
        $display("ctu_done seen %0d STATUS reads after the depth-0 record", set_latency);
        for (int k = 1; k < ctu_count; k++) begin
            int offset;
            repeat (400) @(posedge clk);
            apb_write(ADDR_STATUS, 32'h0000_0002);
            apb_write(ADDR_LAMBDA, meta_mem[4 + k]);
            offset = set_latency * 3 - 12 + 3 * k;
            send_limit = ctu_first[k + 1];
            wait (ctus_finished > k);
            repeat (offset > 0 ? offset : 0) @(posedge pclk);
            apb_write(ADDR_STATUS, 32'h0000_0002);
            repeat (400) @(posedge clk);
            apb_read(ADDR_STATUS, value);
            $display("clear %0d pclk cycles after the record: ctu_done %b", offset, value[1]);
            if (k == 1 && value[1] !== 1'b1) fail("a clear taken before the set of ctu_done reaches pclk loses the set");
            if (k == ctu_count - 1 && value[1] !== 1'b0) fail("a clear well after the set of ctu_done leaves it set");
        end
        finish_case();

        load_case("inflight");
        add_leaf_copy();
        apb_write(ADDR_LAMBDA, meta_mem[5]);
        status_delays();
        close_ends();
    endtask

    // STATUS is read back to back around a depth-0 leaf. For busy's rise (from the open marker), ctu_done's set
    // and busy's fall (both from the record), the largest delay is printed from the event to the sampling edge of
    // the last read that missed it and of the first that showed it.
    realtime busy_missed = 0;
    realtime busy_shown = 0;
    realtime done_missed = 0;
    realtime done_shown = 0;
    realtime idle_shown = 0;

    task automatic status_delays();
        realtime sample_times [$];
        logic [31:0] samples [$];
        logic [31:0] value;
        bit polling;

        $display("phase status_delays");
        for (int i = 0; i < 8; i++) begin
            realtime shown [0:2];
            realtime missed [0:1];

            apb_write(ADDR_STATUS, 32'h0000_0002);
            expect_register(ADDR_STATUS, 32'd0);
            sample_times.delete();
            samples.delete();
            polling = 1'b1;
            fork
                while (polling) begin
                    apb_read(ADDR_STATUS, value);
                    sample_times.push_back(apb_sampled);
                    samples.push_back(value);
                end
                begin
                    repeat ($urandom_range(40)) @(posedge clk);
                    send_leaf(1);
                    wait (send_index == ctu_first[2] && dec_valid === 1'b1);
                    repeat (60 + $urandom_range(40)) @(posedge clk);
                    take_leaf();
                    repeat (600) @(posedge clk);
                    polling = 1'b0;
                end
            join

            shown = '{-1.0, -1.0, -1.0};
            missed = '{0.0, 0.0};
            foreach (samples[j]) begin
                realtime after_open;
                realtime after_end;
                after_open = sample_times[j] - open_time;
                after_end = sample_times[j] - end_time;
                if (after_open > 0 && after_end < 0) begin
                    if (samples[j][0] === 1'b1 && shown[0] < 0) shown[0] = after_open;
                    if (samples[j][0] !== 1'b1 && after_open > missed[0]) missed[0] = after_open;
                end
                if (after_end > 0) begin
                    if (samples[j][1] === 1'b1 && shown[1] < 0) shown[1] = after_end;
                    if (samples[j][1] !== 1'b1 && after_end > missed[1]) missed[1] = after_end;
                    if (samples[j][0] === 1'b0 && shown[2] < 0) shown[2] = after_end;
                end
            end
            if (shown[0] < 0 || shown[1] < 0 || shown[2] < 0)
                fail($sformatf("status_delays: busy's rise, ctu_done or busy's fall never showed (%.2f %.2f %.2f ns)",
                               shown[0], shown[1], shown[2]));
            if (missed[0] >= busy_bound())
                fail($sformatf("status_delays: a read %.2f ns after the open marker missed busy, past 2 clk and 4 pclk cycles",
                               missed[0]));
            if (missed[1] >= done_bound())
                fail($sformatf("status_delays: a read %.2f ns after the record missed ctu_done, past 4 clk and 5 pclk cycles",
                               missed[1]));
            if (missed[0] > busy_missed) busy_missed = missed[0];
            if (shown[0] > busy_shown) busy_shown = shown[0];
            if (missed[1] > done_missed) done_missed = missed[1];
            if (shown[1] > done_shown) done_shown = shown[1];
            if (shown[2] > idle_shown) idle_shown = shown[2];
        end
        print_delay("busy rise, from the open marker", busy_missed, busy_shown);
        print_delay("ctu_done set, from the depth-0 record", done_missed, done_shown);
        $display("status delay busy fall, from the depth-0 record (with the leaf's drain): first read showing it %.2f ns",
                 idle_shown);
        ready_hold = 1'b0;
    endtask

    task automatic print_delay(input string what, input realtime missed, input realtime shown);
        $display("status delay %s: last read missing it %.2f ns (%.1f clk, %.2f pclk), first showing it %.2f ns (%.1f clk, %.2f pclk)",
                 what, missed, missed / clk_period, missed / pclk_period, shown, shown / clk_period, shown / pclk_period);
    endtask

    // Two CTU ends, k clk edges apart, must both reach ctu_done. Its first set is cleared ahead, and each pair
    // of held depth-0 records is then taken k edges apart.
    task automatic close_ends();
        logic [31:0] value;

        $display("phase close_ends");
        for (int k = 1; k <= 14; k++) begin
            send_leaf(2);
            wait (send_index == ctu_first[3] && dec_valid === 1'b1);
            repeat (300) @(posedge clk);
            apb_write(ADDR_STATUS, 32'h0000_0002);
            expect_register(ADDR_STATUS, 32'h0000_0001);
            @(posedge clk);
            ready_edges[0] = cycle + 2;
            ready_edges[1] = cycle + 2 + k;
            wait (ctus_finished >= 2);
            ready_edges = '{-1, -1};
            if (end_cycles[1] - end_cycles[0] != k)
                fail($sformatf("close_ends: the depth-0 records were taken %0d edges apart, not %0d",
                               end_cycles[1] - end_cycles[0], k));
            repeat (200) @(posedge clk);
            apb_read(ADDR_STATUS, value);
            $display("close_ends: ends %0d clk edges apart, STATUS %h", k, value);
            if (value !== 32'h0000_0002)
                fail($sformatf("close_ends: STATUS reads %h after two CTU ends %0d clk edges apart, expected 00000002",
                               value, k));
        end
        ready_hold = 1'b0;
    endtask

    task automatic test_core_reset();
        logic [31:0] value;
        bit slverr;
        int start;

        credits_reset();

        $display("phase mid_traffic");
        load_case("small");
        configure();
        start_traffic();
        send_case();
        wait (record_index >= record_count / 2);
        repeat (37) @(posedge clk);

        // core reset alone, in traffic
        // The beats pause until cand_ready has stayed high for two cycles, after which it stays high, and a record is
        // held at the port, so that the reset is seen to clear both ports.
        traffic_on = 1'b0;
        ready_percent = 0;
        begin
            int steady = 0;
            while (steady < 2 || dec_valid !== 1'b1) begin
                @(posedge clk);
                #(clk_period * 0.1);
                steady = (cand_ready === 1'b1 && cand_valid === 1'b0) ? steady + 1 : 0;
            end
        end
        $display("core reset in cycle %0d, with record %0d waiting", cycle, record_index);
        check_known = 1'b0;
        fork
            core_reset_pulse(240);
            begin
                int reads = 0;
                #(clk_period * 2.0);
                do begin
                    apb_read(ADDR_STATUS, value);
                    reads++;
                end while (value[3] !== 1'b1 && reads < 4);
                $display("STATUS.core_reset read 1 in read %0d after rst_n fell", reads);
                if (value[3] !== 1'b1) fail($sformatf("STATUS.core_reset is 0 during the core reset (%h)", value));
                apb_access(1'b1, ADDR_LAMBDA, 32'h0000_1234, value, slverr);
                if (slverr !== 1'b1 || apb_wait != 0)
                    fail($sformatf("APB write during the core reset: pslverr %b after %0d wait cycles", slverr, apb_wait));
                apb_read(ADDR_STATUS, value);
                if (value[3] !== 1'b1) fail($sformatf("STATUS.core_reset is 0 during the core reset (%h)", value));
            end
        join
        traffic_on = 1'b0;
        ready_percent = 100;

        // every port in the first cycle after the reset
        send_index = 0;
        send_limit = ctu_first[1];
        record_index = 0;
        ctus_started = 0;
        ctus_finished = 0;
        cand_valid <= 1'b1;
        cand_data <= beat_mem[0];
        traffic_on = 1'b1;
        fork
            begin
                @(posedge clk);
                check_known = 1'b1;
                if (dec_valid !== 1'b0) fail("dec_valid high after the core reset");
            end
            begin
                apb_access(1'b0, ADDR_CTRL, 32'd0, value, slverr);
                if (!slverr && value !== 32'd0) fail($sformatf("CTRL reads %h after the core reset", value));
            end
        join
        wait_core_ready();
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_LAMBDA, 32'd0);
        expect_register(ADDR_INIT_INDEX, 32'd0);
        expect_register(ADDR_CTU_COUNT, 32'd0);
        repeat (50) @(posedge clk);
        if (send_index != 0) fail("a beat taken before CTRL.enable was set");

        // a full CTU after rewriting the initial states
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        write_table();
        apb_write(ADDR_CTRL, 32'h0000_0001);
        last_progress = cycle;
        finish_case();
        check_status_idle(1);

        release_edge();
        refused_writes();

        // the bench allows twelve runs, so this run also takes the APB reset's cases
        $display("phase apb_reset");
        test_apb_reset();
    endtask

    // With the core idle and the port disabled, rst_n falls at its minimum length just after the pclk edge that
    // follows the end of a write's setup phase. The write may end either way, but once refused it must not take
    // effect when the core leaves its reset.
    logic [11:0] cut_registers [0:3] = '{ADDR_CTRL, ADDR_LAMBDA, ADDR_INIT_INDEX, ADDR_INIT_DATA};

    task automatic refused_writes();
        logic [31:0] written [0:3] = '{32'h0000_0001, 32'h0000_1234, 32'h0000_0155, 32'h1234_5678};
        logic [31:0] value;
        bit slverr;

        $display("phase refused");
        for (int i = 0; i < 8; i++) begin
            wait_core_ready();
            apb_write(ADDR_CTRL, 32'd0);
            fork
                apb_access(1'b1, cut_registers[i % 4], written[i % 4], value, slverr);
                begin
                    repeat (3) @(posedge pclk);
                    core_reset_minimum();
                end
            join
            $display("refused: write of %h to %h ended with pslverr %b", written[i % 4], cut_registers[i % 4], slverr);
            wait_core_ready();
            check_cut_write("refused", cut_registers[i % 4], written[i % 4], 32'd0, slverr, 1'b0, 1'b1);
        end
    endtask

    // rst_n rises so that a pclk edge lies between the first two clk edges, and LAMBDA writes then follow each other
    // from the first pclk edge until one ends without apb_pslverr. That one must be in LAMBDA, so no write ends
    // normally while the core is still in reset, and the ones refused before it change nothing.
    task automatic release_edge();
        logic [31:0] value;
        bit slverr;
        realtime pclk_edge;
        int refused = 0;

        $display("phase release");
        traffic_on = 1'b0;
        @(posedge pclk);
        pclk_edge = $realtime + pclk_period * 3;
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        while ($realtime + 2 * clk_period < pclk_edge) @(posedge clk);
        if ($realtime + clk_period >= pclk_edge) fail("release: no pclk edge between two clk edges");
        #(clk_period * 0.5);
        rst_n = 1'b1;
        do begin
            apb_access(1'b1, ADDR_LAMBDA, 32'h0000_0050 + refused, value, slverr);
            if (slverr === 1'b1) refused++;
        end while (slverr === 1'b1 && refused < 20);
        $display("release: %0d LAMBDA writes refused after the core reset", refused);
        if (refused == 0) fail("release: a write begun at the first pclk edge after the core reset was taken");
        expect_register(ADDR_LAMBDA, 32'h0000_0050 + refused);
    endtask

    // no port takes a transfer at the edge at which the core enters reset
    // both ports are registers: cand_ready clears at the reset's first edge and dec_valid at its fourth
    task automatic reset_edge(input string where);
        @(negedge rst_n);
        @(posedge clk);
        @(negedge clk);
        if (cand_ready !== 1'b0)
            fail($sformatf("%s: cand_ready %b after the first edge of a core reset", where, cand_ready));
        repeat (3) @(posedge clk);
        @(negedge clk);
        if (dec_valid !== 1'b0)
            fail($sformatf("%s: dec_valid %b after the fourth edge of a core reset", where, dec_valid));
    endtask

    // Every slot codes 26 bins a beat, so half way through the CTU each holds three beats and its credits are used
    // up when rst_n falls. The CTU is then sent whole, and a count of credits that the reset did not restore to
    // three would stall a slot or overrun its buffer.
    task automatic credits_reset();
        $display("phase credits");
        load_case("credits");
        configure();
        start_traffic();
        send_case();
        wait (send_index >= ctu_first[1] / 2);
        repeat (30) @(posedge clk);
        check_known = 1'b0;
        fork
            core_reset_pulse(12);
            reset_edge("credits");
        join
        traffic_on = 1'b0;

        // beat 0 waits at the port from the release, so it goes in the first cycle in which cand_ready is high
        send_index = 0;
        send_limit = ctu_first[1];
        record_index = 0;
        ctus_started = 0;
        ctus_finished = 0;
        cand_valid <= 1'b1;
        cand_data <= beat_mem[0];
        traffic_on = 1'b1;
        repeat (2) @(posedge clk);
        check_known = 1'b1;
        fork
            configure();
            begin
                do @(negedge clk); while (cand_ready !== 1'b1);
                if (cand_valid !== 1'b1 || send_index != 0)
                    fail("credits: beat 0 was not offered in the first cycle in which cand_ready was high");
            end
        join
        last_progress = cycle;
        finish_case();
        if (send_index == 0) fail("credits: no beat taken after the core reset");
        check_status_idle(1);
    endtask

    task automatic test_apb_reset();
        logic [31:0] value;
        bit slverr;
        int finished_before;

        load_case("sequence");
        configure();
        start_traffic();
        send_case();
        wait (ctus_finished >= 1);
        repeat (100) @(posedge clk);
        apb_read(ADDR_STATUS, value);
        if (value[1] !== 1'b1) fail($sformatf("STATUS.ctu_done is 0 after a CTU (%h)", value));

        // APB reset alone, during a LAMBDA write of its current value
        wait (ctus_started >= 3);
        repeat (300) @(posedge clk);
        finished_before = ctus_finished;
        fork
            apb_access(1'b1, ADDR_LAMBDA, meta_mem[6], value, slverr);
            begin
                repeat (2) @(posedge pclk);
                apb_reset_pulse(3);
            end
        join
        fork
            apb_read(ADDR_STATUS, value);
        join
        if (ctus_finished == finished_before && value[1] !== 1'b0)
            fail($sformatf("STATUS.ctu_done survives the APB reset (%h)", value));
        expect_register(ADDR_CTRL, {30'd0, case_hevc, 1'b1});
        expect_register(ADDR_LAMBDA, meta_mem[6]);
        finish_case();
        check_status_idle(3);
        busy_after_reset();
    endtask

    // A depth-0 leaf's record is held at the port, so the core stays busy, while presetn is low for 2 or 3 pclk
    // cycles. The STATUS read whose setup phase begins at the first pclk edge after presetn rises must show busy.
    task automatic busy_after_reset();
        logic [31:0] value;

        $display("phase busy_after_reset");
        load_case("inflight");
        apb_write(ADDR_LAMBDA, meta_mem[5]);
        send_leaf(1);
        wait (send_index == ctu_first[2] && dec_valid === 1'b1);
        repeat (50) @(posedge clk);
        for (int i = 0; i < 6; i++) begin
            repeat (13 * i) @(posedge clk);
            apb_reset_pulse(2 + i % 2);
            apb_read(ADDR_STATUS, value);
            $display("busy_after_reset: APB reset of %0d pclk cycles, STATUS %h in the first access after", 2 + i % 2,
                     value);
            if (value !== 32'h0000_0001)
                fail($sformatf("busy_after_reset: STATUS reads %h in the first access after an APB reset of %0d pclk cycles, with a CTU in flight, expected 00000001",
                               value, 2 + i % 2));
        end
        ready_hold = 1'b0;
        wait_records(ctu_records[2]);
    endtask

    task automatic test_reset_min();
        logic [31:0] value;
        bit slverr;
        int transfer_cycles;

        // both resets at their minimum from the start state
        fork
            begin
                rst_n = 1'b0;
                #(clk_period * 8 + 0.001);
                rst_n = 1'b1;
            end
            begin
                presetn = 1'b0;
                #(pclk_period * 2 + 0.001);
                presetn = 1'b1;
            end
        join
        repeat (4) @(posedge clk);
        check_known = 1'b1;
        check_pass = 1'b1;
        wait_core_ready();
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_LAMBDA, 32'd0);

        // length of a LAMBDA write in clk cycles, from the edge that begins its setup phase
        begin
            int start;
            fork
                apb_write(ADDR_LAMBDA, 32'h0000_0100);
                begin
                    @(posedge pclk);
                    start = cycle;
                end
            join
            transfer_cycles = cycle - start + 4;
            $display("a LAMBDA write takes %0d clk cycles", cycle - start);
        end

        // each reset at its minimum in each clk cycle of a write, alone and together
        for (int k = 0; k <= transfer_cycles; k++) cut_write(k, 1'b1, 1'b0);
        for (int k = 0; k <= transfer_cycles; k++) cut_write(k, 1'b0, 1'b1);
        for (int k = 0; k <= transfer_cycles; k += 2) cut_write(k, 1'b1, 1'b1);
        inflight_resets();
        ends_resets();

        // the block still works: both CTUs of the inflight case from table 0 as written
        $display("phase whole");
        core_reset_minimum();
        wait_core_ready();
        apb_read(ADDR_CTU_COUNT, value);
        if (value !== 32'd0) fail($sformatf("CTU_COUNT reads %h after a core reset", value));
        apb_write(ADDR_LAMBDA, meta_mem[4]);
        apb_write(ADDR_CTRL, 32'h0000_0001);
        start_traffic();
        send_case();
        finish_case();
        check_status_idle(2);
    endtask

    // The write goes to a register drawn from the seed, and a reset at its minimum length falls k clk edges after
    // the pclk edge that begins its setup phase. Another access begins at the first pclk edge after the later
    // release, or after the write if it is still running then. After presetn alone that access reads STATUS in
    // every other try.
    task automatic cut_write(input int k, input bit core, input bit apb);
        logic [11:0] address;
        logic [11:0] next_address;
        logic [31:0] data;
        logic [31:0] next_data;
        logic [31:0] old_value = 32'd0;
        logic [31:0] next_old = 32'd0;
        logic [31:0] value;
        bit slverr;
        bit dropped;
        bit next_slverr;
        bit write_over = 1'b0;
        bit status_next;
        string where;

        where = core && apb ? "rst_n and presetn" : core ? "rst_n" : "presetn";
        where = $sformatf("%s at clk cycle %0d of a write", where, k);
        address = cut_registers[$urandom_range(3)];
        data = $urandom;
        next_address = (address == ADDR_LAMBDA) ? ADDR_INIT_INDEX : ADDR_LAMBDA;
        next_data = $urandom;
        status_next = !core && k % 2 == 0;
        if (!core) begin
            apb_read(address == ADDR_INIT_DATA ? ADDR_INIT_INDEX : address, old_value);
            apb_read(next_address, next_old);
        end
        fork
            begin
                apb_access(1'b1, address, data, value, slverr);
                dropped = apb_dropped;
                write_over = 1'b1;
            end
            begin
                @(posedge pclk);
                repeat (k) @(posedge clk);
                fork
                    if (core) core_reset_minimum();
                    if (apb) apb_reset_pulse(2);
                join
                wait (write_over);
                if (status_next) begin
                    apb_read(ADDR_STATUS, value);
                    if (value !== 32'd0) fail($sformatf("%s: STATUS reads %h in the first access after", where, value));
                end else begin
                    apb_access(1'b1, next_address, next_data, value, next_slverr);
                end
            end
        join
        wait_core_ready();
        check_cut_write(where, address, data, old_value, slverr, dropped, core);
        if (!status_next) begin
            if (!core && next_slverr) fail($sformatf("%s: the write after the APB reset ended with pslverr", where));
            check_cut_write({where, ", the write after"}, next_address, next_data, next_old, next_slverr, 1'b0,
                            1'b0);
        end
    endtask

    // Each reset at its minimum falls k clk edges after a CTU's end, while ctu_done crosses to pclk, with the kind
    // turning with k (rst_n, presetn, both). STATUS is read in the first access after. rst_n alone never loses the
    // end, and presetn clears it once it has had time to show.
    localparam int ENDS_WINDOW = 66;

    task automatic ends_resets();
        logic [31:0] value;
        int kept = 0;
        int near = 0;

        $display("phase ends");
        load_case("inflight");
        for (int k = 0; k < ENDS_WINDOW; k++) begin
            bit core;
            bit apb;
            bit shown;
            realtime fell;

            core = k % 3 != 1;
            apb = k % 3 != 0;
            apb_write(ADDR_LAMBDA, meta_mem[5]);
            apb_write(ADDR_CTRL, 32'h0000_0001);
            apb_write(ADDR_STATUS, 32'h0000_0002);
            send_leaf(1);
            wait (send_index == ctu_first[2] && dec_valid === 1'b1);
            repeat (20) @(posedge clk);
            take_leaf();
            repeat (k) @(posedge clk);
            fell = $realtime;
            shown = fell - end_time >= done_bound();
            fork
                if (core) core_reset_minimum();
                if (apb) apb_reset_pulse(2);
            join
            apb_read(ADDR_STATUS, value);
            if (shown && apb && value[1] !== 1'b0)
                fail($sformatf("ends: STATUS reads %h in the first access after an APB reset %0d clk edges after a CTU end",
                               value, k));
            wait_core_ready();
            repeat (200) @(posedge clk);
            apb_read(ADDR_STATUS, value);
            if (core && !apb && value[1] !== 1'b1)
                fail($sformatf("ends: ctu_done lost by rst_n %0d clk edges after a CTU end (STATUS %h)", k, value));
            if (shown && apb && value[1] !== 1'b0)
                fail($sformatf("ends: ctu_done kept by presetn %0d clk edges after a CTU end (STATUS %h)", k, value));
            if (!shown && apb) begin
                near++;
                if (value[1] === 1'b1) kept++;
            end
            if (core) begin
                expect_register(ADDR_CTRL, 32'd0);
                expect_register(ADDR_CTU_COUNT, 32'd0);
            end
        end
        $display("ends: ctu_done set after %0d of %0d APB resets that fell before the end could show", kept, near);
        ready_hold = 1'b0;
    endtask

    localparam int INFLIGHT_WINDOW = 48;
    localparam int BUSY_WINDOW = 32;
    localparam int AHEAD_CYCLES = 300;

    // Sends CTU k from its first beat and holds its first header until the lanes have had time to load the entry
    // table ahead, so that the candidate goes to a loaded slot and its START and beats follow the header at once.
    // Returns at the edge that takes the header.
    task automatic send_held(input int k);
        int header;
        header = ctu_first[k] + 1;
        while (header < ctu_first[k + 1] - 1 && beat_mem[header][251:250] != 2'd0) header++;
        traffic_on = 1'b0;
        send_index = ctu_first[k];
        send_limit = header;
        record_index = ctu_records[k];
        ctus_started = 0;
        ctus_finished = 0;
        last_progress = cycle;
        traffic_on = 1'b1;
        wait (send_index == header);
        repeat (AHEAD_CYCLES) @(posedge clk);
        send_limit = ctu_first[k + 1];
        wait (send_index > header);
    endtask

    task automatic wait_ctu(input int k);
        wait_records(ctu_records[k + 1]);
        if (send_index != ctu_first[k + 1])
            fail($sformatf("case %s: CTU %0d ended with beat %0d of %0d taken", case_name, k, send_index,
                           ctu_first[k + 1]));
    endtask

    // rst_n and then presetn at their minimum, asserted in each of the first cycles after the port takes the
    // first header of a CTU, while that candidate's START and beats cross the dispatch bus
    task automatic inflight_resets();
        logic [31:0] value;
        int finished;

        $display("phase inflight");
        load_case("inflight");
        configure();
        gap_percent = 0;
        ready_percent = 100;

        // CTU 0 has no candidate at depths 0 to 2, so it saves no table and every CTU of it starts from table 0
        // as written. It places a candidate on every slot, so its records after each reset also show a slot that
        // kept the cut CTU's table, beats or record.
        for (int k = 0; k < INFLIGHT_WINDOW; k++) begin
            bit slverr;
            send_held(0);
            repeat (k) @(posedge clk);
            check_known = 1'b0;
            fork
                core_reset_minimum();
                reset_edge($sformatf("inflight, %0d cycles after the header", k));
            join

            // LAMBDA written from the first pclk edge after the release
            fork
                apb_access(1'b1, ADDR_LAMBDA, meta_mem[4], value, slverr);
                begin
                    traffic_on = 1'b0;
                    repeat (2) @(posedge clk);
                    check_known = 1'b1;
                end
            join
            wait_core_ready();
            if (cand_ready !== 1'b0 || dec_valid !== 1'b0)
                fail($sformatf("inflight: cand_ready %b dec_valid %b after a core reset %0d cycles after a header",
                               cand_ready, dec_valid, k));
            expect_register(ADDR_STATUS, 32'd0, 32'h0000_0009);
            expect_register(ADDR_CTRL, 32'd0);
            expect_register(ADDR_LAMBDA, slverr ? 32'd0 : meta_mem[4]);
            expect_register(ADDR_INIT_INDEX, 32'd0);
            expect_register(ADDR_CTU_COUNT, 32'd0);
            apb_write(ADDR_LAMBDA, meta_mem[4]);
            apb_write(ADDR_CTRL, 32'h0000_0001);
            start_traffic();
            send_limit = ctu_first[1];
            wait_ctu(0);
        end

        // presetn in each of the first cycles after the open marker of CTU 1, while busy crosses to pclk, with the
        // record held so that busy stays 1
        apb_write(ADDR_LAMBDA, meta_mem[5]);
        finished = 1;
        for (int k = 0; k < BUSY_WINDOW; k++) begin
            send_leaf(1);
            wait (ctus_started >= 1);
            repeat (k) @(posedge clk);
            apb_reset_pulse(2);
            apb_read(ADDR_STATUS, value);
            if (value[3:1] !== 3'd0 || (apb_sampled - open_time >= busy_bound() && value[0] !== 1'b1))
                fail($sformatf("inflight: STATUS reads %h in the first access after an APB reset %0d cycles after the open marker",
                               value, k));
            expect_register(ADDR_CTRL, 32'h0000_0001);
            expect_register(ADDR_LAMBDA, meta_mem[5]);
            ready_hold = 1'b0;
            wait_ctu(1);
            finished++;
        end
        check_status_idle(finished);
    endtask

    // main
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($urandom(seed));
        // The reset and crossing runs keep pclk a little slower than 10 ns, so that its phase drifts against clk
        // and the accesses meet clk in every phase. The others run it at four clk periods to shorten table writes.
        crossing = test_name inside {"apb", "core_reset", "apb_reset", "reset_min"};
        pclk_period = crossing ? 10.0 * 1.0037 : 4.0 * clk_period;
        // +pclk_ns sets the APB clock's period in any run, such as the workload whose activity gives sign-off's power
        void'($value$plusargs("pclk_ns=%f", pclk_period));
        pclk_phase = crossing ? ($urandom_range(999) / 1000.0) * pclk_period : 0.37 * pclk_period;
        $display("test %s seed %0d clk %.4f ns pclk %.4f ns phase %.3f ns", test_name, seed, clk_period, pclk_period,
                 pclk_phase);

        if (test_name != "reset_min") power_up();
        case (test_name)
            "workload": test_workload();
            "hevc": test_hevc();
            "stalls": test_stalls();
            "apb": test_apb();
            "core_reset": test_core_reset();
            "apb_reset": test_apb_reset();
            "reset_min": test_reset_min();
            "corners": test_corners();
            "protocol": test_protocol();
            "race": test_race();
            "packed": test_packed();
            "masks": test_masks();
            "trees": run_case("trees", 0, 100);
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        done = 1'b1;
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
