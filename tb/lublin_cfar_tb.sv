// =============================================================================
// lublin_cfar_tb.sv  Self-checking testbench of the detector
// =============================================================================

`timescale 1ns / 1ps

module lublin_cfar_tb;

    // =========================================================================
    // Case files
    // =========================================================================

    localparam PIXEL_DEPTH  = 65536;
    localparam RECORD_DEPTH = 262144;
    localparam INDEX_DEPTH  = 32;
    localparam CONFIG_COUNT = 8;

    // Frames in configs.hex
    localparam CFG_A    = 0;
    localparam CFG_B    = 1;
    localparam CFG_C    = 2;
    localparam CFG_E    = 3;
    localparam CFG_OFF  = 4;
    localparam CFG_HIGH = 5;
    localparam CFG_HELD = 6;
    localparam CFG_X    = 7;

    localparam FRAME_BITS   = 326;
    localparam HELD_CYCLES  = 16;
    localparam FLUSH_BEATS  = 1539;
    localparam PROBE_CYCLES = 300;

    logic [67:0]  pixel_memory  [0:PIXEL_DEPTH-1];
    logic [67:0]  record_memory [0:RECORD_DEPTH-1];
    logic [127:0] index_memory  [0:INDEX_DEPTH-1];
    logic [327:0] config_memory [0:CONFIG_COUNT-1];

    function automatic int beat_start(int entry);
        return int'(index_memory[entry][127:96]);
    endfunction

    function automatic int beat_count(int entry);
        return int'(index_memory[entry][95:64]);
    endfunction

    function automatic int record_start(int entry);
        return int'(index_memory[entry][63:32]);
    endfunction

    function automatic int record_count(int entry);
        return int'(index_memory[entry][31:0]);
    endfunction

    // =========================================================================
    // Clocks
    // =========================================================================

    real period_ns = 8.51;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.51;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock starts off a 10 ps grid, so its edges never meet a
    // core edge at 8.51 ns and no input change lands on a sampling edge.
    initial begin
        #13.333;
        forever #25 ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Design
    // =========================================================================

    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        pix_valid = 1'b0;
    logic [63:0] pix_data = 64'd0;
    logic        pix_first = 1'b0;
    logic        pix_last = 1'b0;
    logic        rec_ready = 1'b0;
    logic        ring_din = 1'b0;
    logic        ring_load = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    wire         pix_ready;
    wire         rec_valid;
    wire  [63:0] rec_data;
    wire         rec_first;
    wire         rec_last;
    wire         ring_dout;
    wire  [8:0]  scan_out;

    lublin_cfar dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .pix_data   (pix_data),
        .pix_first  (pix_first),
        .pix_last   (pix_last),
        .rec_valid  (rec_valid),
        .rec_ready  (rec_ready),
        .rec_data   (rec_data),
        .rec_first  (rec_first),
        .rec_last   (rec_last),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_din   (ring_din),
        .ring_load  (ring_load),
        .ring_dout  (ring_dout),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (9'd0),
        .scan_out   (scan_out)
    );

    // =========================================================================
    // Errors and finish
    // =========================================================================

    int  errors = 0;
    bit  trace = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR %0t ns: %s", $realtime, message);
    endtask

    task automatic finish_run();
        $display("NOTE %0d records checked in %0d tiles, %0d beats accepted, cycle %0d",
                 records_transferred, tiles_done, beats_accepted, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // =========================================================================
    // Core side: reset tracking
    // =========================================================================

    int cycle = 0;
    int reset_fall_edges = 0;
    int reset_rise_edges = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            reset_fall_edges <= reset_fall_edges + 1;
            reset_rise_edges <= 0;
        end else begin
            reset_fall_edges <= 0;
            reset_rise_edges <= reset_rise_edges + 1;
        end
    end

    // =========================================================================
    // Core side: stimulus, monitor and scoreboard
    // =========================================================================
    // Everything here runs at the falling edge. A transfer is judged from the
    // inputs and the sampled outputs that stood at the rising edge before.

    event core_done;

    bit   armed = 1'b0;
    bit   reset_seen = 1'b0;

    // Pixel driver
    logic [67:0] beat_queue [$];
    int   valid_percent = 100;
    int   ready_percent = 100;
    logic pix_ready_seen = 1'b0;

    // Pixel monitor
    int   beats_accepted = 0;
    int   firsts_accepted = 0;
    int   lasts_accepted = 0;
    int   accept_cycle [0:1] = '{-100, -100};
    int   first_accept_cycle = 0;
    real  first_accept_time = 0.0;
    bit   tile_open = 1'b0;
    int   tile_beat = 0;
    int   flush_free_cycle = 0;

    // Record monitor
    logic        rec_valid_seen = 1'b0;
    logic [63:0] rec_data_seen = 64'd0;
    logic        rec_first_seen = 1'b0;
    logic        rec_last_seen = 1'b0;
    int   records_transferred = 0;

    // Scoreboard
    int   expect_first [$];
    int   expect_second [$];
    bit   tile_active = 1'b0;
    int   tile_candidate [0:1] = '{0, 0};
    int   tile_mask = 0;
    int   tile_position = 0;
    int   tile_count = 0;
    int   tiles_started = 0;
    int   tiles_done = 0;
    int   tile_start_cycle = 0;
    int   tile_end_cycle = 0;
    int   tile_results [$];
    int   mark_position [0:1] = '{-1, -1};
    int   mark_cycle [0:1] = '{0, 0};

    task automatic accept_beat(input logic [67:0] beat);
        beats_accepted++;

        // One beat a frame enters the pipeline. Beats discarded while idle
        // never reach the holding register and are not counted.
        if (tile_open || beat[64]) begin
            if (cycle - accept_cycle[0] < 9)
                fail($sformatf("three tile beats accepted within 9 cycles (cycles %0d, %0d, %0d)",
                               accept_cycle[0], accept_cycle[1], cycle));
            accept_cycle[0] = accept_cycle[1];
            accept_cycle[1] = cycle;
        end
        if (cycle < flush_free_cycle)
            fail($sformatf("beat accepted at cycle %0d during the flush, which lasts to cycle %0d",
                           cycle, flush_free_cycle));

        if (beat[64]) begin
            firsts_accepted++;
            first_accept_cycle = cycle;
            first_accept_time = $realtime - period_ns / 2.0;
        end
        if (beat[65])
            lasts_accepted++;

        // Tile framing, for the flush bound
        if (!tile_open && beat[64]) begin
            tile_open = 1'b1;
            tile_beat = 0;
        end else if (tile_open) begin
            tile_beat++;
        end
        if (tile_open && beat[65]) begin
            tile_open = 1'b0;
            flush_free_cycle = cycle + 8 * (127 - tile_beat % 128 + FLUSH_BEATS - 1);
        end
    endtask

    task automatic check_record();
        logic [67:0] got;
        logic [67:0] expected;
        int          mask;

        if (trace)
            $display("TRACE %016h %0d %0d", rec_data_seen, rec_first_seen, rec_last_seen);
        records_transferred++;

        if (!tile_active) begin
            if (expect_first.size() == 0) begin
                fail($sformatf("unexpected record %016h first %0d last %0d",
                               rec_data_seen, rec_first_seen, rec_last_seen));
                return;
            end
            tile_candidate[0] = expect_first.pop_front();
            tile_candidate[1] = expect_second.pop_front();
            tile_mask = tile_candidate[1] < 0 ? 1 : 3;
            tile_position = 0;
            tile_count = record_count(tile_candidate[0]);
            tile_active = 1'b1;
            tiles_started++;
            tile_start_cycle = cycle;
        end

        got = {2'b00, rec_last_seen, rec_first_seen, rec_data_seen};
        mask = tile_mask;
        for (int k = 0; k < 2; k++)
            if (mask[k] && record_memory[record_start(tile_candidate[k]) + tile_position] != got)
                mask[k] = 1'b0;
        if (mask == 0) begin
            expected = record_memory[record_start(tile_candidate[tile_mask[0] ? 0 : 1]) + tile_position];
            fail($sformatf("entry %0d record %0d (row %0d, column %0d): got %016h first %0d last %0d, expected %016h first %0d last %0d",
                           tile_candidate[tile_mask[0] ? 0 : 1], tile_position,
                           tile_position / 512, tile_position % 512,
                           got[63:0], got[64], got[65], expected[63:0], expected[64], expected[65]));
        end else begin
            tile_mask = mask;
        end

        for (int k = 0; k < 2; k++)
            if (tile_position == mark_position[k])
                mark_cycle[k] = cycle;

        tile_position++;
        if (tile_position == tile_count) begin
            tile_active = 1'b0;
            tiles_done++;
            tile_end_cycle = cycle;
            tile_results.push_back(tile_mask);
        end
    endtask

    task automatic discard();
        tile_active = 1'b0;
        expect_first.delete();
        expect_second.delete();
        beat_queue.delete();
        tile_open = 1'b0;
        flush_free_cycle = 0;
    endtask

    always @(negedge clk) begin
        logic pixel_transfer;
        logic record_transfer;
        logic in_reset;
        int   reset_edges;

        // In test mode the pin bypasses the synchronizer and acts before the
        // next edge, so the outputs sampled before it offered no transfer.
        reset_edges = test_mode ? 1 : 2;
        pixel_transfer = armed && pix_valid && pix_ready_seen && (rst_n || !test_mode);
        record_transfer = armed && rec_valid_seen && rec_ready && (rst_n || !test_mode);
        in_reset = !rst_n && reset_fall_edges >= reset_edges;

        // Transfers at the last rising edge
        if (pixel_transfer && beat_queue.size() > 0) begin
            accept_beat(beat_queue[0]);
            void'(beat_queue.pop_front());
        end
        if (record_transfer)
            check_record();

        // Output held while not accepted, outside scan mode
        if (armed && rec_valid_seen && !rec_ready && !in_reset && !scan_en)
            if (!rec_valid || rec_data !== rec_data_seen || rec_first !== rec_first_seen || rec_last !== rec_last_seen)
                fail("record changed or withdrawn while rec_valid was high and rec_ready low");

        // Reset outcomes
        if (!armed) begin
            if (in_reset) begin
                armed = 1'b1;
                reset_seen = 1'b1;
                discard();
            end
        end else begin
            if (!rst_n && reset_fall_edges == reset_edges) begin
                discard();
                reset_seen = 1'b1;
            end
            if (in_reset || (rst_n && reset_seen && reset_rise_edges <= (test_mode ? 0 : 2))) begin
                if (pix_ready !== 1'b0 || rec_valid !== 1'b0)
                    fail($sformatf("pix_ready %b rec_valid %b while the core reset acts", pix_ready, rec_valid));
            end
            if (rst_n && reset_rise_edges > 2)
                reset_seen = 1'b0;
        end

        // Outputs for the next rising edge
        pix_ready_seen = pix_ready;
        rec_valid_seen = rec_valid;
        rec_data_seen = rec_data;
        rec_first_seen = rec_first;
        rec_last_seen = rec_last;

        // Pixel inputs, held while a beat waits
        if (in_reset) begin
            pix_valid = 1'b0;
        end
        if (!(pix_valid && !pixel_transfer)) begin
            if (armed && beat_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
                pix_valid = 1'b1;
                pix_data = beat_queue[0][63:0];
                pix_first = beat_queue[0][64];
                pix_last = beat_queue[0][65];
            end else begin
                pix_valid = 1'b0;
                pix_data = {$urandom, $urandom};
                pix_first = 1'($urandom);
                pix_last = 1'($urandom);
            end
        end

        rec_ready = armed && $urandom_range(99) < ready_percent;

        -> core_done;
    end

    // Bursty valid and ready patterns
    bit vary_rates = 1'b0;
    int vary_hold = 0;
    int rate_choices [0:4] = '{0, 5, 30, 70, 100};

    always @(core_done) begin
        if (vary_rates) begin
            vary_hold--;
            if (vary_hold <= 0) begin
                valid_percent = rate_choices[$urandom_range(4)];
                ready_percent = rate_choices[$urandom_range(4)];
                vary_hold = $urandom_range(400, 20);
            end
        end
    end

    // =========================================================================
    // Ring side
    // =========================================================================
    // Values that edge k samples on ring_din must come out on ring_dout after
    // edge k + 326, except in the cycle after a load, which shows the busy bit.

    localparam NEVER = 32'h7FFF_FFFF;

    event ring_done;

    int   ring_edge = 0;
    int   ring_fall_edges = 0;
    int   ring_rise_edges = 0;
    int   live_from = NEVER;
    logic ring_din_history [0:1023];
    logic ring_load_history [0:1023];
    logic [2:0] ring_queue [$];
    int   frame_first_edge = 0;
    int   busy_edge [$];
    int   busy_value [$];

    always @(posedge ring_clk) begin
        ring_edge <= ring_edge + 1;
        if (!ring_rst_n) begin
            ring_fall_edges <= ring_fall_edges + 1;
            ring_rise_edges <= 0;
        end else begin
            ring_fall_edges <= 0;
            ring_rise_edges <= ring_rise_edges + 1;
        end
    end

    always @(negedge ring_clk) begin
        int k;
        logic [2:0] next;

        k = ring_edge;
        if (!ring_rst_n)
            live_from = NEVER;
        else if (ring_rise_edges == 1)
            live_from = k + 2;

        ring_din_history[k % 1024] = ring_din;
        ring_load_history[k % 1024] = ring_load && k >= live_from;

        if (k >= 1 && k - 1 >= live_from && ring_load_history[(k - 1) % 1024]) begin
            busy_edge.push_back(k - 1);
            busy_value.push_back(int'(ring_dout));
        end else if (k >= FRAME_BITS && k - FRAME_BITS >= live_from) begin
            if (ring_dout !== ring_din_history[(k - FRAME_BITS) % 1024])
                fail($sformatf("ring_dout %b after ring edge %0d, expected the bit of edge %0d, %b",
                               ring_dout, k, k - FRAME_BITS, ring_din_history[(k - FRAME_BITS) % 1024]));
        end

        // Next ring inputs
        if (ring_queue.size() > 0) begin
            next = ring_queue.pop_front();
            ring_din = next[0];
            ring_load = next[1];
            if (next[2])
                frame_first_edge = k + 1;
        end else begin
            ring_din = 1'($urandom);
            ring_load = 1'b0;
        end

        -> ring_done;
    end

    // =========================================================================
    // Gated clocks
    // =========================================================================
    // Sign-off builds this bench on flattened netlists, where these names do
    // not exist, so the edge counts are compiled only with WHITE_BOX.

    localparam LANES = 4;

    bit counting = 1'b0;
    int clk_edges = 0;
    int ring_edges = 0;
    int lane_edges [0:LANES-1];
    int table_edges = 0;
    int held_edges = 0;

    always @(posedge clk)
        if (counting)
            clk_edges++;

    always @(posedge ring_clk)
        if (counting)
            ring_edges++;

`ifdef WHITE_BOX
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edges
        always @(posedge dut.u_solve.g_lane[lane].u_lane.lane_clk)
            if (counting)
                lane_edges[lane]++;
    end

    always @(posedge dut.u_config.table_clk)
        if (counting)
            table_edges++;

    always @(posedge dut.u_ring.held_clk)
        if (counting)
            held_edges++;
`endif

    // Counts over the given clk cycles. Open gates pass every edge of their
    // clock, closed ones none.
    task automatic count_gated_edges(input int cycles, input bit gates_open, input string what);
        clk_edges = 0;
        ring_edges = 0;
        for (int lane = 0; lane < LANES; lane++)
            lane_edges[lane] = 0;
        table_edges = 0;
        held_edges = 0;
        counting = 1'b1;
        wait_cycles(cycles);
        counting = 1'b0;
        if (clk_edges != cycles)
            fail($sformatf("bench: %0d clk edges counted in %0d cycles", clk_edges, cycles));
`ifdef WHITE_BOX
        for (int lane = 0; lane < LANES; lane++)
            if (lane_edges[lane] != (gates_open ? clk_edges : 0))
                fail($sformatf("%s: lane %0d clock passed %0d of %0d clk edges", what, lane, lane_edges[lane], clk_edges));
        if (table_edges != (gates_open ? clk_edges : 0))
            fail($sformatf("%s: threshold table clock passed %0d of %0d clk edges", what, table_edges, clk_edges));
        if (held_edges != (gates_open ? ring_edges : 0))
            fail($sformatf("%s: ring update clock passed %0d of %0d ring_clk edges", what, held_edges, ring_edges));
        $display("NOTE %s: %0d clk and %0d ring_clk edges, lane clocks %0d %0d %0d %0d, table clock %0d, update clock %0d",
                 what, clk_edges, ring_edges, lane_edges[0], lane_edges[1], lane_edges[2], lane_edges[3],
                 table_edges, held_edges);
`else
        $display("NOTE %s: %0d clk edges, gated clocks not counted without WHITE_BOX", what, clk_edges);
`endif
    endtask

    // =========================================================================
    // Sequencing tasks
    // =========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(core_done);
    endtask

    task automatic send_entry(input int entry);
        for (int b = 0; b < beat_count(entry); b++)
            beat_queue.push_back(pixel_memory[beat_start(entry) + b]);
    endtask

    task automatic send_probe();
        beat_queue.push_back({4'b0000, $urandom, $urandom});
    endtask

    task automatic expect_entry(input int entry, input int other = -1);
        if (record_count(entry) > 0) begin
            expect_first.push_back(entry);
            expect_second.push_back(other);
        end
    endtask

    task automatic wait_done(input int limit, input string what);
        int start;
        start = cycle;
        while (beat_queue.size() > 0 || expect_first.size() > 0 || tile_active) begin
            if (cycle - start > limit) begin
                fail($sformatf("%s: not finished after %0d cycles (%0d beats waiting, %0d tiles expected, record %0d of the current tile)",
                               what, limit, beat_queue.size(), expect_first.size() + tile_active, tile_position));
                discard();
                pix_valid = 1'b0;
                return;
            end
            @(core_done);
        end
    endtask

    task automatic wait_tiles_started(input int count, input int limit, input string what);
        int start;
        start = cycle;
        while (tiles_started < count) begin
            if (cycle - start > limit) begin
                fail($sformatf("%s: no record after %0d cycles", what, limit));
                return;
            end
            @(core_done);
        end
    endtask

    task automatic wait_records(input int position, input int limit, input string what);
        int start;
        start = cycle;
        while (!tile_active || tile_position < position) begin
            if (cycle - start > limit) begin
                fail($sformatf("%s: record %0d not reached after %0d cycles", what, position, limit));
                return;
            end
            @(core_done);
        end
    endtask

    // Waits for the given counter to pass count: 0 first beats, 1 last
    // beats, 2 any beats.
    task automatic wait_accepted(input int kind, input int count, input int limit, input string what);
        int start;
        start = cycle;
        while ((kind == 0 ? firsts_accepted : kind == 1 ? lasts_accepted : beats_accepted) < count) begin
            if (cycle - start > limit) begin
                fail($sformatf("%s: beat not accepted after %0d cycles", what, limit));
                return;
            end
            @(core_done);
        end
    endtask

    // Accepted within the window when the detector is enabled
    task automatic probe_enabled(input bit queue_probe, output bit enabled);
        int previous;
        previous = beats_accepted;
        if (queue_probe)
            send_probe();
        enabled = 1'b0;
        for (int i = 0; i < PROBE_CYCLES && !enabled; i++) begin
            @(core_done);
            enabled = beats_accepted != previous;
        end
    endtask

    task automatic expect_refused(input int count, input string what);
        int previous;
        previous = beats_accepted;
        wait_cycles(count);
        if (beats_accepted != previous)
            fail($sformatf("%s: beat accepted while the detector is disabled", what));
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic start_resets(input bit minimum);
        int core_low;
        core_low = minimum ? 4 : 8;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                while ($realtime < core_low * period_ns)
                    @(core_done);
                rst_n = 1'b1;
            end
            begin
                while ($realtime < (minimum ? 4 : 6) * 50.0)
                    @(ring_done);
                ring_rst_n = 1'b1;
            end
        join
        repeat (4) @(ring_done);
        wait_cycles(4);
    endtask

    // Beats queued after the reset has acted are offered from the first
    // cycle after the release.
    task automatic core_reset(input int low_cycles, input int entry_after = -1, input bit probe_after = 1'b0);
        @(core_done);
        rst_n = 1'b0;
        wait_cycles(2);
        if (entry_after >= 0) begin
            send_entry(entry_after);
            expect_entry(entry_after);
        end
        if (probe_after)
            send_probe();
        wait_cycles(low_cycles - 2);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset(input int low_cycles, input bit load_while_low = 1'b0);
        @(ring_done);
        ring_rst_n = 1'b0;
        if (load_while_low)
            for (int i = 0; i < low_cycles; i++)
                ring_queue.push_back({1'b0, 1'b1, 1'($urandom)});
        repeat (low_cycles) @(ring_done);
        ring_rst_n = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Ring frames
    // -------------------------------------------------------------------------

    // Queues a frame and its load. Returns the ring edge that samples the
    // load and the time of that edge.
    task automatic push_frame(input int config_index, output int load_edge, output real load_time);
        logic [325:0] frame;
        frame = config_memory[config_index][325:0];
        @(ring_done);
        for (int i = 0; i < FRAME_BITS; i++)
            ring_queue.push_back({i == 0, 1'b0, frame[FRAME_BITS - 1 - i]});
        ring_queue.push_back({1'b0, 1'b1, 1'($urandom)});
        load_edge = ring_edge + 2 + FRAME_BITS;
        load_time = $realtime - 25.0 + 50.0 * (FRAME_BITS + 2);
    endtask

    // Busy bit of the load at load_edge, 2 when it was not seen
    task automatic wait_busy(input int load_edge, output int busy);
        busy = 2;
        while (busy == 2 && ring_edge <= load_edge + 2) begin
            @(ring_done);
            while (busy_edge.size() > 0) begin
                if (busy_edge[0] == load_edge)
                    busy = busy_value[0];
                void'(busy_edge.pop_front());
                void'(busy_value.pop_front());
            end
        end
    endtask

    task automatic load_frame(input int config_index, input int expected_busy, input string what);
        int  load_edge;
        real load_time;
        int  busy;
        push_frame(config_index, load_edge, load_time);
        wait_busy(load_edge, busy);
        if (busy != expected_busy)
            fail($sformatf("%s: busy bit %0d, expected %0d", what, busy, expected_busy));
    endtask

    // A load while idle is copied within a few core cycles of the request
    // reaching the core, well inside ten ring cycles.
    task automatic load_idle(input int config_index, input string what);
        load_frame(config_index, 0, what);
        repeat (10) @(ring_done);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // -------------------------------------------------------------------------
    // scenes: structured and random scenes against the model
    // -------------------------------------------------------------------------

    task automatic run_scenes();
        load_idle(CFG_A, "load A");
        send_entry(0);
        expect_entry(0);
        wait_done(60000, "guard ring target");

        load_idle(CFG_C, "load C");
        send_entry(1);
        expect_entry(1);
        wait_done(60000, "clutter regions");

        load_idle(CFG_HIGH, "load HIGH");
        ready_percent = 50;
        send_entry(2);
        expect_entry(2);
        wait_done(60000, "extreme values");

        load_idle(CFG_B, "load B");
        ready_percent = 100;
        send_entry(3);
        expect_entry(3);
        wait_done(30000, "one-beat tile");

        // Targets on both sides of the edge columns, at full rate
        load_idle(CFG_A, "load A");
        send_entry(4);
        expect_entry(4);
        wait_done(60000, "targets beside the edge columns");
    endtask

    // Whole-tile rate of the last tile, run with input always valid and output
    // always ready. The bound is the tile time of the specification, section
    // 3.9, plus 52 cycles, the count at the first beat's place in its frame
    // in these runs. The first beat waits for the next frame start to issue,
    // and over its eight places a tile takes 47 to 54 cycles more.
    task automatic whole_tile_rate(input int records, input int start);
        int rows;
        int tile_cycles;
        int bound;
        rows = records / 512;
        tile_cycles = tile_end_cycle - start;
        bound = (rows + 12) * 1024 + 24 + 52;
        $display("NOTE whole-tile rate: %0d rows, %0d cycles from the first beat to the last record, %0d cycles per 1000 records",
                 rows, tile_cycles, (tile_cycles * 1000 + records / 2) / records);
        if (tile_cycles > bound)
            fail($sformatf("a tile of %0d rows took %0d cycles to its last record, more than %0d", rows, tile_cycles, bound));
    endtask

    // -------------------------------------------------------------------------
    // workload: sustained rate and whole-tile rate
    // -------------------------------------------------------------------------

    task automatic run_workload();
        int measured;
        int tile_cycles;
        int first_tile_start;
        int second_tile_start;
        int short_rows;
        int short_records;
        int previous;

        load_idle(CFG_C, "load C");
        valid_percent = 100;
        ready_percent = 100;

        // Rows 20 to 27 of the long tile, window filled
        mark_position[0] = 20 * 512;
        mark_position[1] = 28 * 512;
        send_entry(0);
        expect_entry(0);
        wait_done(120000, "long tile");
        mark_position[0] = -1;
        mark_position[1] = -1;
        measured = mark_cycle[1] - mark_cycle[0];
        $display("FIGURE cycles_per_kpixel %0d", (measured * 1000 + 2048) / 4096);
        if (measured > 2 * 4096)
            fail($sformatf("8 rows took %0d cycles, more than 2 cycles a record", measured));
        whole_tile_rate(record_count(0), first_accept_cycle);

        // Two short tiles back to back
        short_rows = record_count(1) / 512;
        short_records = record_count(1) + record_count(2);
        previous = firsts_accepted;
        send_entry(1);
        send_entry(2);
        expect_entry(1);
        expect_entry(2);
        wait_accepted(0, previous + 1, 60000, "first beat");
        first_tile_start = first_accept_cycle;
        wait_accepted(0, previous + 2, 60000, "first beat");
        second_tile_start = first_accept_cycle;
        wait_done(60000, "short tiles");
        tile_cycles = tile_end_cycle - first_tile_start;
        $display("FIGURE tile_cycles_per_kpixel %0d", (tile_cycles * 1000 + short_records / 2) / short_records);
        // Acceptance leads issue by one to eight cycles, so the interval
        // between two first beats may exceed the tile time by seven.
        if (second_tile_start - first_tile_start > (short_rows + 12) * 1024 + 24 + 7)
            fail($sformatf("a tile of %0d rows took %0d cycles, more than %0d", short_rows,
                           second_tile_start - first_tile_start, (short_rows + 12) * 1024 + 24));
    endtask

    // -------------------------------------------------------------------------
    // stalls: pix_valid gaps, random rec_ready, rec_ready low through a flush
    // -------------------------------------------------------------------------

    task automatic run_stalls();
        int previous;

        load_idle(CFG_E, "load E");

        vary_rates = 1'b1;
        send_entry(0);
        expect_entry(0);
        wait_done(200000, "bursty gaps and rec_ready");
        vary_rates = 1'b0;

        valid_percent = 70;
        ready_percent = 80;
        previous = lasts_accepted;
        send_entry(1);
        expect_entry(1);
        wait_accepted(1, previous + 1, 100000, "last beat");
        ready_percent = 0;
        wait_cycles(6000);
        ready_percent = 1;
        wait_cycles(2000);
        ready_percent = 50;
        wait_done(100000, "rec_ready low through the flush");

        // Last tile, with nothing after it
        vary_rates = 1'b1;
        send_entry(2);
        expect_entry(2);
        wait_done(100000, "last tile");
        vary_rates = 1'b0;
        wait_cycles(2000);
    endtask

    // -------------------------------------------------------------------------
    // stream: pixel stream cases of the interface
    // -------------------------------------------------------------------------

    task automatic run_stream();
        int previous;

        load_idle(CFG_A, "load A");

        // Beats while idle are accepted and discarded
        previous = beats_accepted;
        send_entry(0);
        wait_cycles(100);
        if (beats_accepted - previous != beat_count(0))
            fail($sformatf("%0d of %0d beats accepted while idle", beats_accepted - previous, beat_count(0)));

        send_entry(1);
        expect_entry(1);
        wait_done(60000, "pix_first inside a tile, early pix_last");

        send_entry(2);
        expect_entry(2);
        wait_done(60000, "pix_last on the first beat of a row");

        // Disabled while idle
        load_idle(CFG_OFF, "load OFF while idle");
        send_entry(3);
        expect_entry(3);
        expect_refused(3000, "disabled while idle");
        load_idle(CFG_A, "load A");
        wait_done(60000, "tile after the detector is enabled");

        // Disabled inside a tile, before its first cell reaches the solver
        previous = firsts_accepted;
        send_entry(4);
        expect_entry(4);
        wait_accepted(0, previous + 1, 60000, "first beat");
        load_frame(CFG_OFF, 0, "load OFF inside a tile");
        wait_done(60000, "tile that disables the detector");
        send_entry(5);
        expect_entry(5);
        expect_refused(3000, "disabled inside the last tile");
        load_idle(CFG_B, "load B");
        wait_done(60000, "tile after the detector is enabled again");
    endtask

    // -------------------------------------------------------------------------
    // config: changes between tiles, ignored load, load swept over solver entry
    // -------------------------------------------------------------------------

    // Queues a frame so that its load edge falls at or just after target.
    task automatic push_frame_at(input int config_index, input real target, output int load_edge, output real load_time);
        while ($realtime + 50.0 * (FRAME_BITS + 2) - 25.0 < target)
            @(ring_done);
        push_frame(config_index, load_edge, load_time);
    endtask

    task automatic run_config();
        int  previous;
        int  latency;
        int  load_edge;
        real load_time;
        real target;
        real tile_time;
        int  busy;
        int  outcome;
        int  loaded;
        int  offset;
        bit  seen_late;
        localparam SWEEP_STEPS = 24;

        // Calibration: first beat to first record
        load_idle(CFG_A, "load A");
        previous = firsts_accepted;
        send_entry(3);
        expect_entry(3);
        wait_accepted(0, previous + 1, 60000, "first beat");
        previous = first_accept_cycle;
        wait_done(30000, "calibration tile");
        latency = tile_start_cycle - previous;
        $display("NOTE first record %0d cycles after the first beat", latency);

        // Load B 30 cycles before the last record of a tile under A
        valid_percent = 100;
        ready_percent = 100;
        previous = firsts_accepted;
        send_entry(0);
        send_entry(1);
        expect_entry(0);
        expect_entry(1);
        wait_accepted(0, previous + 1, 60000, "first beat");
        tile_time = first_accept_time;
        target = tile_time + (latency + 2 * (record_count(0) - 1) - 30) * period_ns;
        push_frame_at(CFG_B, target, load_edge, load_time);
        wait_busy(load_edge, busy);
        if (busy != 0)
            fail($sformatf("load B at the end of a tile: busy bit %0d", busy));
        $display("NOTE load B %0d cycles after the first beat of a tile whose last record is due at %0d",
                 int'((load_time - tile_time) / period_ns), latency + 2 * (record_count(0) - 1));

        // Load C just inside the solver section of the next tile, then X
        // while the transfer of C waits for that tile to end
        wait_accepted(0, previous + 2, 60000, "first beat");
        target = first_accept_time + (latency + 10) * period_ns;
        push_frame_at(CFG_C, target, load_edge, load_time);
        wait_busy(load_edge, busy);
        if (busy != 0)
            fail($sformatf("load C during a tile: busy bit %0d", busy));
        load_frame(CFG_X, 1, "load X while the transfer of C is open");
        send_entry(2);
        expect_entry(2);
        wait_done(80000, "configuration change tiles");

        // Sweep of the load over the solver entry of the tile
        load_idle(CFG_A, "load A before the sweep");
        seen_late = 1'b0;
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            loaded = step % 2 == 0 ? CFG_B : CFG_A;
            previous = firsts_accepted;
            send_entry(3);
            expect_entry(3, 4);
            wait_accepted(0, previous + 1, 60000, "first beat");

            target = first_accept_time + (latency - 132 + 6 * step) * period_ns;
            push_frame_at(loaded, target, load_edge, load_time);
            wait_busy(load_edge, busy);
            if (busy != 0)
                fail($sformatf("sweep step %0d: busy bit %0d", step, busy));
            wait_done(30000, "sweep tile");

            // Entry 3 is the tile under A, entry 4 under B
            outcome = tile_results[$];
            offset = int'((load_time - first_accept_time) / period_ns);
            if (outcome != 1 && outcome != 2) begin
                fail($sformatf("sweep step %0d: tile matches neither configuration", step));
            end else if ((outcome == 2) == (loaded == CFG_B)) begin
                $display("NOTE sweep step %2d: load %0d cycles after the first beat, new configuration", step, offset);
                if (seen_late)
                    fail($sformatf("sweep step %0d: new configuration after an earlier step missed its tile", step));
            end else begin
                $display("NOTE sweep step %2d: load %0d cycles after the first beat, previous configuration", step, offset);
                seen_late = 1'b1;
                if (step == 0)
                    fail("sweep: the earliest load missed its tile");
            end
        end
        if (!seen_late)
            fail("sweep: the latest load still reached its tile");
    endtask

    // -------------------------------------------------------------------------
    // ring: held load over a whole handshake, ring reset, echo of the chain
    // -------------------------------------------------------------------------

    task automatic run_ring();
        logic [325:0] held;
        logic [325:0] following;
        int  load_edge;
        int  busy [0:HELD_CYCLES];
        int  taken;
        int  seen;
        bit  enabled;
        real load_time;

        // Echo of random bits through the chain
        repeat (700) @(ring_done);

        // ring_load held high from the frame's load cycle on
        held = config_memory[CFG_HELD][325:0];
        following = config_memory[CFG_B][325:0];
        @(ring_done);
        for (int i = 0; i < FRAME_BITS; i++)
            ring_queue.push_back({i == 0, 1'b0, held[FRAME_BITS - 1 - i]});
        for (int j = 0; j <= HELD_CYCLES; j++)
            ring_queue.push_back({1'b0, 1'b1, following[FRAME_BITS - 1 - j]});
        load_edge = ring_edge + 2 + FRAME_BITS;
        for (int j = 0; j <= HELD_CYCLES; j++)
            busy[j] = 2;
        seen = 0;
        while (ring_edge <= load_edge + HELD_CYCLES + 2) begin
            @(ring_done);
            while (busy_edge.size() > 0) begin
                if (busy_edge[0] >= load_edge && busy_edge[0] <= load_edge + HELD_CYCLES) begin
                    busy[busy_edge[0] - load_edge] = busy_value[0];
                    seen++;
                end
                void'(busy_edge.pop_front());
                void'(busy_value.pop_front());
            end
        end
        if (seen != HELD_CYCLES + 1)
            fail($sformatf("held load: %0d busy bits seen, expected %0d", seen, HELD_CYCLES + 1));
        taken = 0;
        for (int j = 0; j <= HELD_CYCLES; j++) begin
            if (busy[j] == 0)
                taken = j;
            if (j > 0 && busy[j - 1] == 0 && busy[j] != 1)
                fail($sformatf("held load: load %0d taken one ring cycle after a taken load", j));
        end
        if (busy[0] != 0)
            fail("held load: first load not taken while idle");
        $write("NOTE held load busy bits:");
        for (int j = 0; j <= HELD_CYCLES; j++)
            $write(" %0d", busy[j]);
        $display("");
        repeat (10) @(ring_done);
        send_entry(taken);
        expect_entry(taken);
        wait_done(30000, "tile after a held load");

        // Loads while the ring reset is low are ignored, and the chain
        // takes its first bit in the third cycle after the release.
        ring_reset(4, 1'b1);
        repeat (4) @(ring_done);
        probe_enabled(1'b1, enabled);
        if (!enabled)
            fail("ring reset with ring_load high: configuration lost");
        ring_reset(4, 1'b0);
        push_frame(CFG_C, load_edge, load_time);
        wait_busy(load_edge, taken);
        if (frame_first_edge != live_from)
            fail("bench: the frame did not start in the first allowed ring cycle");
        if (taken != 0)
            fail($sformatf("load after ring reset: busy bit %0d", taken));
        repeat (10) @(ring_done);
        send_entry(HELD_CYCLES + 1);
        expect_entry(HELD_CYCLES + 1);
        wait_done(30000, "tile after a frame shifted right after ring reset");
        repeat (400) @(ring_done);
    endtask

    // -------------------------------------------------------------------------
    // core_reset: core reset alone in mid-traffic
    // -------------------------------------------------------------------------

    task automatic run_core_reset();
        bit enabled;
        int previous;

        load_idle(CFG_A, "load A");

        // Held transfer completes after the reset, with B
        valid_percent = 100;
        ready_percent = 70;
        send_entry(0);
        expect_entry(0);
        wait_tiles_started(1, 30000, "tile under A");
        load_frame(CFG_B, 0, "load B during a tile");
        wait_records(1000, 60000, "tile under A");
        ready_percent = 100;
        core_reset(5, 1);
        wait_done(60000, "tile after the core reset, B");

        // Reset during intake, with no transfer open
        valid_percent = 50;
        previous = beats_accepted;
        send_entry(2);
        expect_entry(2);
        wait_accepted(2, previous + 200, 60000, "beats");
        core_reset(4, 3);
        expect_refused(2000, "after a core reset");
        load_idle(CFG_A, "load A after the core reset");
        wait_done(30000, "tile after reload, A");

        // Reset during a stalled flush
        valid_percent = 100;
        ready_percent = 100;
        previous = lasts_accepted;
        send_entry(4);
        expect_entry(4);
        wait_accepted(1, previous + 1, 100000, "last beat");
        ready_percent = 0;
        wait_cycles(3000);
        ready_percent = 60;
        core_reset(4, -1, 1'b1);
        probe_enabled(1'b0, enabled);
        if (enabled)
            fail("detector enabled after a core reset with no transfer open");
        load_idle(CFG_C, "load C after the core reset");
        send_entry(5);
        expect_entry(5);
        wait_done(30000, "tile after reload, C");
    endtask

    // -------------------------------------------------------------------------
    // ring_reset: ring reset alone in mid-traffic
    // -------------------------------------------------------------------------

    task automatic run_ring_reset();
        int  load_edge;
        real load_time;
        int  busy;

        load_idle(CFG_A, "load A");

        // Transfer of B ended by the ring reset before the core copied it
        valid_percent = 100;
        ready_percent = 80;
        send_entry(0);
        expect_entry(0);
        wait_tiles_started(1, 30000, "tile under A");
        load_frame(CFG_B, 0, "load B during a tile");
        repeat (50) @(ring_done);
        ring_reset(4);
        send_entry(1);
        expect_entry(1);
        wait_tiles_started(2, 60000, "tile after the ring reset");

        // Frame shifted from the first cycle after a ring reset
        ring_reset(4, 1'b1);
        push_frame(CFG_C, load_edge, load_time);
        wait_busy(load_edge, busy);
        if (frame_first_edge != live_from)
            fail("bench: the frame did not start in the first allowed ring cycle");
        if (busy != 0)
            fail($sformatf("load after ring reset: busy bit %0d", busy));
        send_entry(2);
        expect_entry(2);
        wait_done(60000, "tiles around the ring resets");
    endtask

    // -------------------------------------------------------------------------
    // Reset sweeps over the cycles of a transfer
    // -------------------------------------------------------------------------
    // Outcome of each step: 1 when the detector takes B, 0 when it stays at
    // its reset values.

    task automatic sweep_outcome(input int step, input bit queue_probe, input bit verify, output int outcome);
        bit enabled;
        probe_enabled(queue_probe, enabled);
        outcome = enabled;
        if (enabled && verify) begin
            send_entry(0);
            expect_entry(0);
            wait_done(30000, $sformatf("probe tile of step %0d", step));
        end
    endtask

    task automatic check_busy(input int load_edge, input int step);
        int busy;
        wait_busy(load_edge, busy);
        if (busy != 0)
            fail($sformatf("step %0d: busy bit %0d, the previous transfer did not end", step, busy));
    endtask

    task automatic run_sweep_core();
        int  load_edge;
        real load_time;
        int  outcome;
        int  last;
        bit  verified;
        localparam FIRST = -8;
        localparam LAST = 56;

        last = 1;
        verified = 1'b0;
        for (int offset = FIRST; offset <= LAST; offset++) begin
            push_frame(CFG_B, load_edge, load_time);
            fork
                check_busy(load_edge, offset - FIRST);
                begin
                    // Falls at the first falling clk edge at or after the offset
                    while ($realtime + period_ns < load_time + offset * period_ns)
                        @(core_done);
                    core_reset(4, -1, 1'b1);
                    sweep_outcome(offset - FIRST, 1'b0, !verified || offset % 16 == 0, outcome);
                end
            join
            if (outcome)
                verified = 1'b1;
            $display("NOTE core reset %0d cycles after the load: %0s", offset, outcome ? "B" : "reset values");
            if (offset == FIRST && outcome != 1)
                fail("core reset before the load: B not copied after the reset");
            if (offset == LAST && outcome != 0)
                fail("core reset after the transfer: configuration not returned to reset values");
            if (outcome > last)
                fail($sformatf("core reset %0d cycles after the load: B copied after an earlier step lost it", offset));
            last = outcome;
        end
    endtask

    // The ring pin falls just after ring edge load + offset.
    task automatic ring_reset_at(input int load_edge, input int offset, input bit with_core);
        real fall_time;
        while (ring_edge < load_edge + offset)
            @(ring_done);
        ring_rst_n = 1'b0;
        if (with_core)
            rst_n = 1'b0;
        fall_time = $realtime;
        fork
            begin
                if (with_core) begin
                    while ($realtime < fall_time + 4 * period_ns)
                        @(core_done);
                    rst_n = 1'b1;
                end
            end
            begin
                repeat (4) @(ring_done);
                ring_rst_n = 1'b1;
            end
        join
        repeat (4) @(ring_done);
    endtask

    task automatic run_sweep_ring();
        int  load_edge;
        real load_time;
        int  outcome;
        int  last;
        bit  verified;
        localparam FIRST = -4;
        localparam LAST = 10;

        last = 0;
        verified = 1'b0;
        for (int offset = FIRST; offset <= LAST; offset++) begin
            core_reset(4);
            wait_cycles(10);
            push_frame(CFG_B, load_edge, load_time);
            if (offset >= 2)
                check_busy(load_edge, offset - FIRST);
            ring_reset_at(load_edge, offset, 1'b0);
            sweep_outcome(offset - FIRST, 1'b1, !verified || offset == LAST, outcome);
            if (outcome)
                verified = 1'b1;
            $display("NOTE ring reset %0d ring cycles after the load: %0s", offset, outcome ? "B" : "reset values");
            if (offset == FIRST && outcome != 0)
                fail("ring reset over the load: load not ignored");
            if (offset == LAST && outcome != 1)
                fail("ring reset after the transfer: B lost");
            if (outcome < last)
                fail($sformatf("ring reset %0d ring cycles after the load: B lost after an earlier step kept it", offset));
            last = outcome;
        end
    endtask

    task automatic run_sweep_both();
        int  load_edge;
        real load_time;
        int  outcome;
        bit  verified;
        localparam FIRST = -4;
        localparam LAST = 10;

        verified = 1'b0;
        for (int offset = FIRST; offset <= LAST; offset++) begin
            push_frame(CFG_B, load_edge, load_time);
            if (offset >= 2)
                check_busy(load_edge, offset - FIRST);
            ring_reset_at(load_edge, offset, 1'b1);
            sweep_outcome(offset - FIRST, 1'b1, !verified, outcome);
            if (outcome)
                verified = 1'b1;
            $display("NOTE both resets %0d ring cycles after the load: %0s", offset, outcome ? "B" : "reset values");
            if (offset == FIRST && outcome != 0)
                fail("both resets over the load: load not ignored");
            if (offset == LAST && outcome != 0)
                fail("both resets after the transfer: configuration not returned to reset values");
        end
    endtask

    // -------------------------------------------------------------------------
    // scan_clock: reset bypass in test mode, gated clocks with scan_en high
    // -------------------------------------------------------------------------

    task automatic run_scan_clock();
        load_idle(CFG_A, "load A");

        // A record waits when the pin falls, and the bypassed reset must
        // withdraw it before the next edge.
        test_mode = 1'b1;
        valid_percent = 100;
        ready_percent = 100;
        send_entry(0);
        expect_entry(0);
        wait_records(300, 60000, "tile in test mode");
        ready_percent = 0;
        wait_cycles(8);
        if (rec_valid_seen !== 1'b1)
            fail("bench: no record waiting when the reset falls in test mode");
        core_reset(4);
        wait_cycles(4);

        load_idle(CFG_A, "load A after the reset in test mode");
        ready_percent = 100;
        send_entry(1);
        expect_entry(1);
        wait_done(60000, "tile in test mode");
        wait_cycles(100);
        count_gated_edges(512, 1'b0, "idle in test mode");

        // Scan mode with both resets high. A stitched netlist shifts here, so
        // no port is judged until both resets have acted.
        live_from = NEVER;
        ready_percent = 0;
        scan_en = 1'b1;
        wait_cycles(4);
        count_gated_edges(512, 1'b1, "scan_en high");

        // Back to functional mode through both resets
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        wait_cycles(4);
        scan_en = 1'b0;
        test_mode = 1'b0;
        repeat (6) @(ring_done);
        ring_rst_n = 1'b1;
        repeat (4) @(ring_done);
        @(core_done);
        rst_n = 1'b1;
        wait_cycles(4);

        load_idle(CFG_A, "load A after scan mode");
        ready_percent = 100;
        send_entry(2);
        expect_entry(2);
        wait_done(60000, "tile after scan mode");
        wait_cycles(100);
        count_gated_edges(512, 1'b0, "idle after scan mode");
    endtask

    // -------------------------------------------------------------------------
    // square_tile: whole-tile rate of one 512-row tile
    // -------------------------------------------------------------------------

    task automatic run_square_tile();
        load_idle(CFG_C, "load C");
        valid_percent = 100;
        ready_percent = 100;
        send_entry(0);
        expect_entry(0);
        wait_done(600000, "square tile");
        whole_tile_rate(record_count(0), first_accept_cycle);
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    string test_name;
    string prefix;
    int    limit_cycles;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "scenes";
        trace = $test$plusargs("trace");
        prefix = {"tests/cases/", test_name};
        $readmemh("tests/cases/configs.hex", config_memory);
        $readmemh({prefix, "_pixels.hex"}, pixel_memory);
        $readmemh({prefix, "_records.hex"}, record_memory);
        $readmemh({prefix, "_index.hex"}, index_memory);

        case (test_name)
            "workload":    limit_cycles = 250000;
            "config":      limit_cycles = 600000;
            "sweep_core":  limit_cycles = 400000;
            "square_tile": limit_cycles = 700000;
            default:       limit_cycles = 250000;
        endcase
        fork
            begin
                #(limit_cycles * period_ns);
                fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, limit_cycles));
                finish_run();
            end
        join_none

        start_resets(test_name == "sweep_both");
        case (test_name)
            "scenes":      run_scenes();
            "workload":    run_workload();
            "stalls":      run_stalls();
            "stream":      run_stream();
            "config":      run_config();
            "ring":        run_ring();
            "core_reset":  run_core_reset();
            "ring_reset":  run_ring_reset();
            "sweep_core":  run_sweep_core();
            "sweep_ring":  run_sweep_ring();
            "sweep_both":  run_sweep_both();
            "scan_clock":  run_scan_clock();
            "square_tile": run_square_tile();
            default:       fail({"unknown test ", test_name});
        endcase

        wait_cycles(500);
        if (expect_first.size() > 0 || tile_active)
            fail("records still expected at the end of the run");
        finish_run();
    end

endmodule
