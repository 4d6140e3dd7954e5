`timescale 1ns/1ps

module ctx_store_tb;

    typedef struct {
        logic [127:0] data;
        logic [3:0]   block;
        logic         last;
        int           at;
    } beat_t;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [3:0]   restore_req = '0;
    logic [15:0]  restore_table = '0;
    logic [63:0]  restore_mask = '0;
    wire  [3:0]   restore_valid;
    wire  [15:0]  restore_block;
    wire  [3:0]   restore_last;
    wire  [511:0] restore_data;
    logic [3:0]   save_req = '0;
    logic [15:0]  save_table = '0;
    wire  [3:0]   save_grant;
    logic [3:0]   save_valid = '0;
    logic [511:0] save_data = '0;
    logic         init_valid = 1'b0;
    logic [3:0]   init_table = '0;
    logic [8:0]   init_entry = '0;
    logic [31:0]  init_data = '0;
    wire  [1:0]   scan_out;

    ctx_store dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .restore_req  (restore_req),
        .restore_table(restore_table),
        .restore_mask (restore_mask),
        .restore_valid(restore_valid),
        .restore_block(restore_block),
        .restore_last (restore_last),
        .restore_data (restore_data),
        .save_req     (save_req),
        .save_table   (save_table),
        .save_grant   (save_grant),
        .save_valid   (save_valid),
        .save_data    (save_data),
        .init_valid   (init_valid),
        .init_table   (init_table),
        .init_entry   (init_entry),
        .init_data    (init_data),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out)
    );

    always #0.5 clk = ~clk;

    // inputs change at falling edges, so they act as registers of the rising edge before, and the monitor dates what
    // it samples at a rising edge to the edge before
    int edge_no = 0;

    logic [127:0] contents [16][128];
    beat_t        expected [4][$];
    bit           in_pass [4];
    int           last_edge [4];
    int           first_edge [4];
    int           pass_end [4];
    int           grant_edge [4];
    int           request_edge [4];
    int           errors = 0;
    int           beats = 0;
    int           passes = 0;
    int           passes_expected = 0;
    int           last_version = 10;
    bit           checking = 1'b0;

    function automatic logic [31:0] entry_state(int table_index, int entry, int version);
        logic [8:0] mix;

        mix = 9'(entry * 37 + table_index * 11 + version * 5);
        return {8'(version), 4'(table_index), 11'(entry), mix};
    endfunction

    function automatic logic [127:0] beat_data(int table_index, int word, int version);
        logic [127:0] data;

        for (int k = 0; k < 4; k++)
            data[32*k +: 32] = entry_state(table_index, 4 * word + k, version);
        return data;
    endfunction

    task automatic set_contents(int table_index, int version);
        for (int word = 0; word < 128; word++)
            contents[table_index][word] = beat_data(table_index, word, version);
    endtask

    // the beats that a pass of these blocks gives one lane, from the contents as they stand
    task automatic expect_pass(int lane, int table_index, logic [15:0] blocks, int first_at);
        int count;
        beat_t beat;

        count = 0;
        for (int block = 0; block < 16; block++) begin
            if (blocks[block]) begin
                for (int i = 0; i < 8; i++) begin
                    beat.data = contents[table_index][8 * block + i];
                    beat.block = 4'(block);
                    beat.last = 1'b0;
                    beat.at = (first_at < 0) ? -1 : first_at + count;
                    expected[lane].push_back(beat);
                    count++;
                end
            end
        end
        expected[lane][expected[lane].size() - 1].last = 1'b1;
        passes_expected++;
    endtask

    // beat monitor, one pass a lane at a time
    always @(posedge clk) begin
        edge_no = edge_no + 1;
        for (int lane = 0; lane < 4; lane++) begin
            if (restore_req[lane])
                request_edge[lane] = edge_no - 1;
            if (save_grant[lane])
                grant_edge[lane] = edge_no - 1;
        end
        if (checking) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (restore_valid[lane]) begin
                    int leave;
                    beat_t beat;

                    leave = edge_no - 1;
                    beats++;
                    if (expected[lane].size() == 0) begin
                        $error("lane %0d: beat at edge %0d with none expected", lane, leave);
                        errors++;
                    end else begin
                        beat = expected[lane].pop_front();
                        if (restore_data[128*lane +: 128] !== beat.data) begin
                            $error("lane %0d edge %0d: data %h, expected %h", lane, leave, restore_data[128*lane +: 128], beat.data);
                            errors++;
                        end
                        if (restore_block[4*lane +: 4] !== beat.block) begin
                            $error("lane %0d edge %0d: block %0d, expected %0d", lane, leave, restore_block[4*lane +: 4], beat.block);
                            errors++;
                        end
                        if (restore_last[lane] !== beat.last) begin
                            $error("lane %0d edge %0d: last %b, expected %b", lane, leave, restore_last[lane], beat.last);
                            errors++;
                        end
                        if (beat.at >= 0 && leave != beat.at) begin
                            $error("lane %0d: beat at edge %0d, expected at %0d", lane, leave, beat.at);
                            errors++;
                        end
                    end
                    if (!in_pass[lane])
                        first_edge[lane] = leave;
                    in_pass[lane] = !restore_last[lane];
                    if (restore_last[lane]) begin
                        pass_end[lane] = leave;
                        passes++;
                    end
                    last_edge[lane] = leave;
                end else begin
                    if (in_pass[lane]) begin
                        $error("lane %0d: no beat at edge %0d inside a pass", lane, edge_no - 1);
                        errors++;
                        in_pass[lane] = 1'b0;
                    end
                    if (restore_last[lane] !== 1'b0) begin
                        $error("lane %0d: last without a beat at edge %0d", lane, edge_no - 1);
                        errors++;
                    end
                end
            end
        end
    end

    // a request of one or more lanes for one cycle, returning its edge
    task automatic request(logic [3:0] lanes, output int at);
        @(negedge clk);
        restore_req = lanes;
        @(negedge clk);
        restore_req = 4'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (lanes[lane])
                at = request_edge[lane];
        end
    endtask

    task automatic ask(int lane, int table_index, logic [15:0] blocks);
        restore_table[4*lane +: 4] = 4'(table_index);
        restore_mask[16*lane +: 16] = blocks;
    endtask

    task automatic wait_passes;
        int cycles;

        cycles = 0;
        while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0 && cycles < 2000) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles >= 2000) begin
            $error("expected beats still missing after 2000 cycles");
            errors++;
        end
        repeat (4) @(negedge clk);
    endtask

    // a save as the lane sends it, beats from the fifth edge after the grant
    task automatic save(int lane, int table_index, int version);
        int asked;

        @(negedge clk);
        save_req[lane] = 1'b1;
        save_table[4*lane +: 4] = 4'(table_index);
        asked = edge_no;
        @(negedge clk);
        save_req[lane] = 1'b0;
        while (grant_edge[lane] < asked)
            @(negedge clk);
        repeat (4) @(negedge clk);
        for (int word = 0; word < 128; word++) begin
            save_valid[lane] = 1'b1;
            save_data[128*lane +: 128] = beat_data(table_index, word, version);
            @(negedge clk);
        end
        save_valid[lane] = 1'b0;
    endtask

    // one save process a lane, so that saves of several lanes overlap without fork
    bit [3:0] save_go;
    bit [3:0] save_done;
    int save_table_of [4];
    int save_version_of [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_saver
        initial forever begin
            wait (save_go[lane]);
            save_go[lane] = 1'b0;
            save(lane, save_table_of[lane], save_version_of[lane]);
            save_done[lane] = 1'b1;
        end
    end

    task automatic start_save(int lane, int table_index, int version);
        save_table_of[lane] = table_index;
        save_version_of[lane] = version;
        save_done[lane] = 1'b0;
        save_go[lane] = 1'b1;
    endtask

    task automatic write_initial(int table_index, int version);
        for (int entry = 0; entry < 512; entry++) begin
            @(negedge clk);
            init_valid = 1'b1;
            init_table = 4'(table_index);
            init_entry = 9'(entry);
            init_data = entry_state(table_index, entry, version);
            @(negedge clk);
            init_valid = 1'b0;
            repeat (2) @(negedge clk);
        end
        repeat (8) @(negedge clk);
    endtask

    // a request or save made next is registered at edge at
    task automatic reach(int at);
        while (edge_no < at - 1)
            @(negedge clk);
    endtask

    task automatic new_version(output int next);
        last_version++;
        next = last_version;
    endtask

    task automatic wait_saves;
        wait (save_done == 4'b1111);
    endtask

    task automatic check_grant(int lane, int expected_edge, string what);
        if (grant_edge[lane] != expected_edge) begin
            $error("%s: lane %0d granted at edge %0d, expected %0d", what, lane, grant_edge[lane], expected_edge);
            errors++;
        end
    endtask

    // four whole tables read back at once, one a lane
    task automatic read_back(int table0, int table1, int table2, int table3);
        int at;

        ask(0, table0, 16'hffff);
        ask(1, table1, 16'hffff);
        ask(2, table2, 16'hffff);
        ask(3, table3, 16'hffff);
        request(4'b1111, at);
        expect_pass(0, table0, 16'hffff, -1);
        expect_pass(1, table1, 16'hffff, -1);
        expect_pass(2, table2, 16'hffff, -1);
        expect_pass(3, table3, 16'hffff, -1);
        wait_passes();
    endtask

    task automatic scheduling_tests;
        int at;
        int start;
        int versions [4];

        // fresh contents for the tables below
        for (int lane = 0; lane < 4; lane++)
            new_version(versions[lane]);
        start_save(0, 0, versions[0]);
        start_save(1, 3, versions[1]);
        start_save(2, 4, versions[2]);
        start_save(3, 8, versions[3]);
        wait_saves();
        set_contents(0, versions[0]);
        set_contents(3, versions[1]);
        set_contents(4, versions[2]);
        set_contents(8, versions[3]);
        repeat (20) @(negedge clk);

        // lane 3 alone, lowest blocks 2 and 6
        ask(3, 3, 16'h0c04);
        request(4'b1000, at);
        expect_pass(3, 3, 16'h0c04, at + 4);
        wait_passes();
        ask(3, 4, 16'h80c0);
        request(4'b1000, at);
        expect_pass(3, 4, 16'h80c0, at + 4);
        wait_passes();

        // passes of lanes 0 and 2 side by side, with different blocks
        ask(0, 0, 16'h0006);
        ask(2, 8, 16'h3000);
        request(4'b0101, at);
        expect_pass(0, 0, 16'h0006, at + 4);
        expect_pass(2, 8, 16'h3000, at + 5);
        wait_passes();

        // lane 0 joins waiting passes created by lanes 1 and 3 while their table is saved
        for (int creator = 1; creator < 4; creator += 2) begin
            new_version(versions[2]);
            start = edge_no;
            start_save(2, 8, versions[2]);
            while (grant_edge[2] < start)
                @(negedge clk);
            repeat (10) @(negedge clk);
            ask(creator, 8, (creator == 1) ? 16'h0012 : 16'h0081);
            request(4'((1 << creator)), at);
            repeat (5) @(negedge clk);
            ask(0, 8, (creator == 1) ? 16'h0010 : 16'h0001);
            request(4'b0001, at);
            set_contents(8, versions[2]);
            expect_pass(creator, 8, (creator == 1) ? 16'h0012 : 16'h0081, -1);
            expect_pass(0, 8, (creator == 1) ? 16'h0012 : 16'h0081, -1);
            wait (save_done[2]);
            wait_passes();
            if (first_edge[0] != first_edge[creator]) begin
                $error("lane 0 joined lane %0d's pass but began at edge %0d, not %0d", creator, first_edge[0], first_edge[creator]);
                errors++;
            end
        end

        // a save requested with a restore of its table waits for the whole pass
        for (int saver = 0; saver < 4; saver++) begin
            int reader;
            int saved;

            reader = (saver + 1) % 4;
            saved = (saver % 2 == 0) ? 5 : 9;
            new_version(versions[saver]);
            ask(reader, saved, 16'hffff);
            start_save(saver, saved, versions[saver]);
            request(4'(1 << reader), at);
            expect_pass(reader, saved, 16'hffff, at + 4);
            wait (save_done[saver]);
            wait_passes();
            if (grant_edge[saver] <= pass_end[reader]) begin
                $error("save of lane %0d granted at edge %0d, before the pass ended at %0d", saver, grant_edge[saver], pass_end[reader]);
                errors++;
            end
            set_contents(saved, versions[saver]);
        end

        // four passes on macro 0 hold four phases, three saves take phases 0 to 2, and a fourth save comes last. At
        // one alignment to the frame only phase 7 is left for it.
        for (int last = 0; last < 4; last++) begin
            for (int offset = 0; offset < 8; offset++) begin
                int base;
                int table_of [4];
                int next;
                int first_grant;

                repeat (20) @(negedge clk);
                base = edge_no - edge_no % 8 + 16 + offset;
                reach(base);
                ask(0, 0, 16'hffff);
                ask(1, 1, 16'hffff);
                ask(2, 2, 16'hffff);
                request(4'b0111, at);
                expect_pass(0, 0, 16'hffff, base + 4);
                expect_pass(1, 1, 16'hffff, base + 5);
                expect_pass(2, 2, 16'hffff, base + 6);
                ask(3, 0, 16'hffff);
                request(4'b1000, at);
                expect_pass(3, 0, 16'hffff, base + 7);

                reach(base + 10);
                next = 4;
                for (int lane = 0; lane < 4; lane++) begin
                    new_version(versions[lane]);
                    table_of[lane] = (lane == last) ? 3 : next;
                    if (lane != last) begin
                        start_save(lane, next, versions[lane]);
                        next += 4;
                    end
                end
                reach(base + 14);
                start_save(last, 3, versions[last]);
                wait_saves();
                wait_passes();

                first_grant = (last == 0) ? 1 : 0;
                for (int lane = first_grant + 1; lane < 4; lane++) begin
                    if (lane != last)
                        check_grant(lane, grant_edge[first_grant] + ((lane > last) ? lane - 1 : lane), "saves asked together");
                end
                check_grant(last, grant_edge[first_grant] + 4, "save asked last");
                for (int lane = 0; lane < 4; lane++)
                    set_contents(table_of[lane], versions[lane]);
                read_back(table_of[0], table_of[1], table_of[2], table_of[3]);
            end
        end

        // two passes hold phases among passes and two saves hold phases 0 and 1 on macro 0, so that a restore on
        // macro 0 waits. A save into macro 0 asked while it waits must wait for it.
        for (int saver = 0; saver < 4; saver++) begin
            for (int offset = 0; offset < 8; offset++) begin
                int base;
                int holders [2];
                int count;

                count = 0;
                for (int lane = 0; lane < 4; lane++) begin
                    if (lane != saver && count < 2) begin
                        holders[count] = lane;
                        count++;
                    end
                end

                repeat (20) @(negedge clk);
                base = edge_no - edge_no % 8 + 16 + offset;
                reach(base);
                ask(0, 4, 16'hffff);
                ask(1, 5, 16'hffff);
                request(4'b0011, at);
                expect_pass(0, 4, 16'hffff, -1);
                expect_pass(1, 5, 16'hffff, -1);
                new_version(versions[holders[0]]);
                new_version(versions[holders[1]]);
                new_version(versions[saver]);
                start_save(holders[0], 1, versions[holders[0]]);
                start_save(holders[1], 2, versions[holders[1]]);
                reach(base + 6);
                ask(3, 0, 16'h0101);
                request(4'b1000, at);
                expect_pass(3, 0, 16'h0101, -1);
                reach(base + 8);
                start_save(saver, 3, versions[saver]);
                wait_saves();
                wait_passes();

                if (first_edge[3] > base + 6 + 10) begin
                    $error("pass asked at edge %0d gave its first beat at edge %0d, later than the worst case", base + 6, first_edge[3]);
                    errors++;
                end

                // a pass begins three edges before its first beat leaves the store
                if (grant_edge[saver] < first_edge[3] - 3) begin
                    $error("lane %0d granted at edge %0d while a pass on its macro waited to begin at edge %0d", saver, grant_edge[saver], first_edge[3] - 3);
                    errors++;
                end
                set_contents(1, versions[holders[0]]);
                set_contents(2, versions[holders[1]]);
                set_contents(3, versions[saver]);
                read_back(1, 2, 3, 0);
            end
        end
    endtask

    initial begin : run
        int at;
        int saving;

        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        checking = 1'b1;

        // initial states in table 12, saves elsewhere
        write_initial(12, 1);
        set_contents(12, 1);
        start_save(0, 1, 2);
        start_save(1, 5, 3);
        start_save(2, 9, 4);
        start_save(3, 2, 5);
        wait (save_done == 4'b1111);
        set_contents(1, 2);
        set_contents(5, 3);
        set_contents(9, 4);
        set_contents(2, 5);
        repeat (30) @(negedge clk);

        // one lane alone, block 4
        ask(0, 1, 16'h0010);
        request(4'b0001, at);
        expect_pass(0, 1, 16'h0010, at + 4);
        wait_passes();

        // two lanes at one edge share a pass of the union, {4} and {0,4}
        ask(1, 5, 16'h0010);
        ask(2, 5, 16'h0011);
        request(4'b0110, at);
        expect_pass(1, 5, 16'h0011, at + 4);
        expect_pass(2, 5, 16'h0011, at + 4);
        wait_passes();

        // a pass that never asks for block 15
        ask(3, 9, 16'h7fff);
        request(4'b1000, at);
        expect_pass(3, 9, 16'h7fff, at + 4);
        wait_passes();

        // scattered blocks from initial states
        ask(1, 12, 16'ha5a4);
        request(4'b0010, at);
        expect_pass(1, 12, 16'ha5a4, at + 4);
        wait_passes();

        // A whole table with no other stream: the last beat leaves the store 8k + 3 edges after the request edge, so
        // the lane writes it at edge 8k + 5, 133 for 16 blocks, within the 134 cycles of a restore in the throughput
        // bounds
        $display("case full_restore");
        for (int lane = 0; lane < 4; lane++) begin
            int written;

            ask(lane, 12, 16'hffff);
            request(4'(1 << lane), at);
            expect_pass(lane, 12, 16'hffff, -1);
            wait_passes();
            written = pass_end[lane] + 2 - at;
            $display("full_restore: lane %0d writes the last beat at edge %0d after its request", lane, written);
            if (written > 134) begin
                $error("full_restore: lane %0d takes %0d edges, over the 134 of the throughput bounds", lane, written);
                errors++;
            end else if (written != 133) begin
                $error("full_restore: lane %0d takes %0d edges, not 8k + 5 = 133", lane, written);
                errors++;
            end
        end

        // an empty mask is served as block 0
        ask(2, 12, 16'h0000);
        request(4'b0100, at);
        expect_pass(2, 12, 16'h0001, at + 4);
        wait_passes();

        // requests wait while their table is saved, and the second joins with a lower block. The third comes after the
        // pass has begun and takes a pass of its own.
        saving = edge_no;
        start_save(0, 2, 6);
        while (grant_edge[0] < saving)
            @(negedge clk);
        set_contents(2, 6);
        repeat (20) @(negedge clk);
        ask(1, 2, 16'h0208);
        request(4'b0010, at);
        repeat (30) @(negedge clk);
        ask(2, 2, 16'h0002);
        request(4'b0100, at);
        expect_pass(1, 2, 16'h020a, -1);
        expect_pass(2, 2, 16'h020a, -1);
        while (!in_pass[1])
            @(negedge clk);
        ask(3, 2, 16'h0020);
        request(4'b1000, at);
        expect_pass(3, 2, 16'h0020, -1);
        wait (save_done[0]);
        wait_passes();
        if (first_edge[1] != first_edge[2]) begin
            $error("joined lanes began at edges %0d and %0d", first_edge[1], first_edge[2]);
            errors++;
        end
        if (first_edge[3] <= first_edge[1]) begin
            $error("late request began at edge %0d, not after the pass that began at %0d", first_edge[3], first_edge[1]);
            errors++;
        end

        // a save into the table right after a full pass of it
        repeat (30) @(negedge clk);
        ask(0, 1, 16'hffff);
        request(4'b0001, at);
        expect_pass(0, 1, 16'hffff, at + 4);
        repeat (10) @(negedge clk);
        save(3, 1, 7);
        set_contents(1, 7);
        wait_passes();
        if (grant_edge[3] <= pass_end[0]) begin
            $error("save granted at edge %0d, before the pass ended at %0d", grant_edge[3], pass_end[0]);
            errors++;
        end
        repeat (30) @(negedge clk);
        ask(2, 1, 16'h8001);
        request(4'b0100, at);
        expect_pass(2, 1, 16'h8001, at + 4);
        wait_passes();

        scheduling_tests();

        if (errors == 0 && passes == passes_expected) begin
            $display("STORE BENCH PASS: %0d passes, %0d beats", passes, beats);
            $display("BENCH PASS");
        end else begin
            $display("STORE BENCH FAIL: %0d errors, %0d passes, %0d beats", errors, passes, beats);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin : limit
        #200000;
        $display("STORE BENCH FAIL: time limit");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
