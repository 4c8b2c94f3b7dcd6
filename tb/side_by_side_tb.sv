// =============================================================================
// side_by_side_tb.sv  Unchanged detector beside a mutant copy
// =============================================================================

`timescale 1ns / 1ps

module side_by_side_tb;

    localparam CONFIG_COUNT = 8;
    localparam CFG_OFF      = 4;
    localparam FRAME_BITS   = 326;
    localparam ROW_BEATS    = 128;
    localparam MAX_ROWS     = 48;
    localparam FLUSH_CYCLES = 8 * 1538;

    logic [327:0] config_memory [0:CONFIG_COUNT-1];

    int seed = 0;
    int run_cycles = 400000;

    // =========================================================================
    // Clocks
    // =========================================================================

    // Periods and offset of lublin_cfar_tb, so no ring edge meets a core edge
    localparam real PERIOD_NS = 8.51;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial forever #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #13.333;
        forever #25 ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Both copies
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

    wire         pix_ready [0:1];
    wire         rec_valid [0:1];
    wire  [63:0] rec_data [0:1];
    wire         rec_first [0:1];
    wire         rec_last [0:1];
    wire         ring_dout [0:1];
    wire  [8:0]  scan_out [0:1];

    lublin_cfar clean (
        .clk        (clk),
        .rst_n      (rst_n),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready[0]),
        .pix_data   (pix_data),
        .pix_first  (pix_first),
        .pix_last   (pix_last),
        .rec_valid  (rec_valid[0]),
        .rec_ready  (rec_ready),
        .rec_data   (rec_data[0]),
        .rec_first  (rec_first[0]),
        .rec_last   (rec_last[0]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_din   (ring_din),
        .ring_load  (ring_load),
        .ring_dout  (ring_dout[0]),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (9'd0),
        .scan_out   (scan_out[0])
    );

    lublin_cfar_mutant mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready[1]),
        .pix_data   (pix_data),
        .pix_first  (pix_first),
        .pix_last   (pix_last),
        .rec_valid  (rec_valid[1]),
        .rec_ready  (rec_ready),
        .rec_data   (rec_data[1]),
        .rec_first  (rec_first[1]),
        .rec_last   (rec_last[1]),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_din   (ring_din),
        .ring_load  (ring_load),
        .ring_dout  (ring_dout[1]),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (9'd0),
        .scan_out   (scan_out[1])
    );

    // =========================================================================
    // Verdict
    // =========================================================================

    int cycle = 0;
    int compared_cycles = 0;
    int records = 0;
    int beats = 0;
    int guard_differences = 0;
    bit failed = 1'b0;

    // Stimulus counts
    int tiles = 0;
    int early_lasts = 0;
    int back_to_back = 0;
    int junk_bursts = 0;
    int resets_in_tile = 0;
    int resets_in_flush = 0;
    int ring_resets = 0;
    int frames = 0;

    string memory_start = "unknown";

    task automatic finish_run(input string reason);
        $display("NOTE %0d tiles (%0d with early pix_last, %0d back to back), %0d junk bursts, %0d beats",
                 tiles, early_lasts, back_to_back, junk_bursts, beats);
        $display("NOTE core resets %0d in a tile, %0d in a flush, %0d ring resets, %0d frames",
                 resets_in_tile, resets_in_flush, ring_resets, frames);
        $display("NOTE beat_guard_active differed in %0d cycles", guard_differences);
        if (!failed && guard_differences == 0) begin
            $error("beat_guard_active never differed, so the stimulus did not reach the mutant");
            failed = 1'b1;
            reason = "mutant not reached";
        end
        if (!failed && records == 0) begin
            $error("no record transferred");
            failed = 1'b1;
            reason = "no record";
        end
        $display("SIDE BY SIDE %s seed=%0d memories=%s cycles=%0d records=%0d guard_differences=%0d%s",
                 failed ? "FAIL" : "PASS", seed, memory_start, compared_cycles, records,
                 guard_differences, failed ? {" ", reason} : "");
        $finish;
    endtask

    // =========================================================================
    // Comparison
    // =========================================================================

    // Each domain is compared from the falling edge after its reset has
    // acted, two edges after the pin falls.
    int  core_low_edges = 0;
    int  ring_low_edges = 0;
    bit  core_armed = 1'b0;
    bit  ring_armed = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    end

    always @(posedge ring_clk)
        ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;

    task automatic differ(input string port, input logic [63:0] clean_value, input logic [63:0] mutant_value);
        if (failed)
            return;
        failed = 1'b1;
        $error("cycle %0d: %s differs, unchanged %0h, mutant %0h", cycle, port, clean_value, mutant_value);
        finish_run({"at ", port});
    endtask

    always @(negedge clk) begin
        if (core_low_edges >= 2)
            core_armed = 1'b1;
        if (core_armed) begin
            compared_cycles++;
            if (pix_ready[0] !== pix_ready[1])
                differ("pix_ready", pix_ready[0], pix_ready[1]);
            if (rec_valid[0] !== rec_valid[1])
                differ("rec_valid", rec_valid[0], rec_valid[1]);
            if (rec_data[0] !== rec_data[1])
                differ("rec_data", rec_data[0], rec_data[1]);
            if (rec_first[0] !== rec_first[1])
                differ("rec_first", rec_first[0], rec_first[1]);
            if (rec_last[0] !== rec_last[1])
                differ("rec_last", rec_last[0], rec_last[1]);
            if (scan_out[0] !== scan_out[1])
                differ("scan_out", scan_out[0], scan_out[1]);
            if (clean.u_front.u_intake.beat_guard_active !== mutant.u_front.u_intake.beat_guard_active)
                guard_differences++;
        end
        if (ring_armed && ring_dout[0] !== ring_dout[1])
            differ("ring_dout", ring_dout[0], ring_dout[1]);
        if (cycle >= run_cycles)
            finish_run("");
    end

    always @(negedge ring_clk) begin
        if (ring_low_edges >= 2)
            ring_armed = 1'b1;
        if (ring_armed && ring_dout[0] !== ring_dout[1])
            differ("ring_dout", ring_dout[0], ring_dout[1]);
    end

    // =========================================================================
    // Memories at the start
    // =========================================================================

    // Both copies get the same words. The registers start as the simulator
    // sets them, and with a random start it draws each copy on its own.
`define FILL(PATH, DEPTH) \
    for (int word = 0; word < DEPTH; word++) begin \
        value = random_words ? {$urandom, $urandom} : 64'd0; \
        clean.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value; \
        mutant.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value; \
    end

    task automatic fill_memories(input bit random_words);
        logic [63:0] value;
        `FILL(u_front.u_line_store.gen_bank[0].u_sram, 512)
        `FILL(u_front.u_line_store.gen_bank[1].u_sram, 512)
        `FILL(u_front.u_line_store.gen_bank[2].u_sram, 512)
        `FILL(u_front.u_line_store.gen_bank[3].u_sram, 512)
        `FILL(u_front.u_line_store.gen_bank[4].u_sram, 512)
        `FILL(u_front.u_line_store.gen_bank[5].u_sram, 512)
        `FILL(u_front.u_line_store.gen_bank[6].u_sram, 512)
        `FILL(u_front.u_column_sums.u_window_sums, 512)
        `FILL(u_front.u_column_sums.u_guard_sums, 512)
        `FILL(u_front.u_window.u_column_delay, 64)
    endtask

`undef FILL

    // =========================================================================
    // Core side: streams
    // =========================================================================

    // Inputs change at the falling edge. A transfer is judged from the
    // outputs of the unchanged copy that stood at the rising edge before.
    logic [65:0] beat_queue [$];
    int   valid_percent = 100;
    int   ready_percent = 100;
    logic pix_ready_seen = 1'b0;
    logic rec_valid_seen = 1'b0;
    bit   drop_queue = 1'b0;

    always @(negedge clk) begin
        logic pixel_transfer;

        pixel_transfer = pix_valid && pix_ready_seen;
        if (pixel_transfer && beat_queue.size() > 0) begin
            beats++;
            void'(beat_queue.pop_front());
        end
        if (rec_valid_seen && rec_ready)
            records++;

        if (drop_queue) begin
            beat_queue.delete();
            pix_valid = 1'b0;
            drop_queue = 1'b0;
        end

        pix_ready_seen = pix_ready[0];
        rec_valid_seen = rec_valid[0];

        if (!(pix_valid && !pixel_transfer)) begin
            if (beat_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
                pix_valid = 1'b1;
                {pix_last, pix_first, pix_data} = beat_queue[0];
            end else begin
                pix_valid = 1'b0;
                pix_data = {$urandom, $urandom};
                pix_first = 1'($urandom);
                pix_last = 1'($urandom);
            end
        end

        rec_ready = $urandom_range(99) < ready_percent;
    end

    // Bursty rates, full rate in about half of the bursts
    int valid_choices [0:5] = '{5, 30, 70, 100, 100, 100};
    int ready_choices [0:6] = '{0, 5, 30, 70, 100, 100, 100};

    initial begin
        forever begin
            valid_percent = valid_choices[$urandom_range(5)];
            ready_percent = ready_choices[$urandom_range(6)];
            repeat ($urandom_range(2000, 20)) @(negedge clk);
        end
    end

    // =========================================================================
    // Core side: tiles
    // =========================================================================

    function automatic logic [15:0] pixel(input int style);
        case (style)
            0:       return 16'($urandom);
            1:       return 16'($urandom_range(40));
            2:       return $urandom_range(99) < 3 ? 16'hFFFF : 16'($urandom_range(2000, 800));
            default: return $urandom_range(1) ? 16'hFFFF : 16'h0000;
        endcase
    endfunction

    // Early pix_last ends the last row after 1 to 127 beats. A stray
    // pix_first inside the tile is ignored by the block.
    task automatic queue_tile();
        int rows;
        int last_beats;
        int style;
        logic [65:0] beat;

        rows = $urandom_range(MAX_ROWS, 1);
        last_beats = $urandom_range(2) == 0 ? $urandom_range(ROW_BEATS - 1, 1) : ROW_BEATS;
        style = $urandom_range(3);
        tiles++;
        if (last_beats < ROW_BEATS)
            early_lasts++;
        for (int b = 0; b < (rows - 1) * ROW_BEATS + last_beats; b++) begin
            for (int p = 0; p < 4; p++)
                beat[16 * p +: 16] = pixel(style);
            beat[64] = b == 0 || $urandom_range(999) == 0;
            beat[65] = b == (rows - 1) * ROW_BEATS + last_beats - 1;
            beat_queue.push_back(beat);
        end
    endtask

    // Beats without pix_first, discarded while idle
    task automatic queue_junk();
        junk_bursts++;
        repeat ($urandom_range(40, 1))
            beat_queue.push_back({1'($urandom), 1'b0, $urandom, $urandom});
    endtask

    // =========================================================================
    // Ring side
    // =========================================================================

    logic [1:0] ring_queue [$];

    always @(negedge ring_clk) begin
        if (ring_queue.size() > 0) begin
            {ring_load, ring_din} = ring_queue.pop_front();
        end else begin
            ring_din = 1'($urandom);
            ring_load = 1'b0;
        end
    end

    // The frames of configs.hex, or now and then a random one with the
    // detector enabled. Every LOOKS value and threshold table is legal.
    task automatic queue_frame(input bit enabled);
        logic [325:0] frame;
        int index;

        if ($urandom_range(4) == 0) begin
            for (int i = 0; i < FRAME_BITS; i++)
                frame[i] = 1'($urandom);
            frame[FRAME_BITS - 1] = 1'b1;
        end else begin
            do
                index = $urandom_range(CONFIG_COUNT - 1);
            while (enabled && index == CFG_OFF);
            frame = config_memory[index][325:0];
        end
        frames++;
        for (int i = 0; i < FRAME_BITS; i++)
            ring_queue.push_back({1'b0, frame[FRAME_BITS - 1 - i]});
        ring_queue.push_back({1'b1, 1'($urandom)});
    endtask

    // =========================================================================
    // Sequencing
    // =========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // A core reset returns the configuration to disabled, so a frame follows
    // every release.
    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(2);
        drop_queue = 1'b1;
        wait_cycles($urandom_range(20, 2));
        rst_n = 1'b1;
        queue_frame(1'b1);
    endtask

    task automatic ring_reset();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_queue.delete();
        repeat ($urandom_range(8, 4)) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_resets++;
        repeat (3) @(negedge ring_clk);
        queue_frame(1'b1);
    endtask

    // Frames at random times, in and between tiles
    initial begin
        @(posedge rst_n);
        forever begin
            wait_cycles($urandom_range(60000, 5000));
            if (ring_queue.size() == 0) begin
                if ($urandom_range(19) == 0)
                    ring_reset();
                else
                    queue_frame($urandom_range(9) != 0);
            end
        end
    end

    // Each tile ends in one of four ways: completed and followed by a gap,
    // completed with the next tile queued behind it, cut by a core reset
    // after some of its beats, or cut by a core reset during its flush.
    task automatic run_tile();
        int fate;
        int start_beats;
        int junk;
        int cut;
        int waited;

        start_beats = beats;
        if ($urandom_range(3) == 0)
            queue_junk();
        junk = beat_queue.size();
        queue_tile();
        fate = $urandom_range(9);

        if (fate <= 1) begin
            cut = junk + $urandom_range(beat_queue.size() - junk - 1);
            waited = 0;
            while (beats - start_beats < cut && beat_queue.size() > 0 && waited < 200000) begin
                @(negedge clk);
                waited++;
            end
            if (beats - start_beats > junk)
                resets_in_tile++;
            core_reset();
            return;
        end

        waited = 0;
        while (beat_queue.size() > 0 && waited < 400000) begin
            @(negedge clk);
            waited++;
        end
        if (beat_queue.size() > 0) begin
            // Disabled for too long: a reset clears the queue
            core_reset();
            return;
        end

        if (fate <= 3) begin
            wait_cycles($urandom_range(FLUSH_CYCLES));
            resets_in_flush++;
            core_reset();
        end else if (fate <= 6) begin
            back_to_back++;
            if ($urandom_range(1))
                queue_junk();
        end else begin
            wait_cycles($urandom_range(FLUSH_CYCLES + 8000));
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 0;
        if (!$value$plusargs("cycles=%d", run_cycles))
            run_cycles = 400000;
        if (!$value$plusargs("memories=%s", memory_start))
            memory_start = "zero";
        if (memory_start != "zero" && memory_start != "random") begin
            $error("+memories=%s, expected zero or random", memory_start);
            failed = 1'b1;
            finish_run("bad plusarg");
        end
        $readmemh("tests/cases/configs.hex", config_memory);
        for (int i = 0; i < CONFIG_COUNT; i++)
            if ($isunknown(config_memory[i])) begin
                $error("configs.hex has no frame %0d", i);
                failed = 1'b1;
                finish_run("no configs.hex");
            end

        #1;
        fill_memories(memory_start == "random");

        // Power-up order of the interface: rst_n stays low until the ring
        // reset has been low for 4 ring cycles.
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        queue_frame(1'b1);

        forever
            run_tile();
    end

endmodule
