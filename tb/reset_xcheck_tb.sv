// =============================================================================
// reset_xcheck_tb.sv  Known control outputs after each reset
// =============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam FRAME_BITS   = 326;
    localparam CONFIG_COUNT = 8;
    localparam CFG_A        = 0;
    localparam ROW_BEATS    = 128;
    localparam ERROR_LIMIT  = 20;

    // =========================================================================
    // Clocks
    // =========================================================================

    real  period_ns = 8.51;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.51;
        forever #(period_ns / 2.0) clk = ~clk;
    end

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
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (9'd0),
        .scan_out   (scan_out)
    );

    // =========================================================================
    // Reset tracking
    // =========================================================================

    // A reset has acted from the second rising edge of its clock at which
    // its pin is low, and its domain's outputs are judged from then on.
    int core_low_edges = 0;
    int ring_low_edges = 0;
    bit core_acted = 1'b0;
    bit ring_acted = 1'b0;

    always @(posedge clk) begin
        core_low_edges = rst_n ? 0 : core_low_edges + 1;
        if (core_low_edges >= 2)
            core_acted = 1'b1;
    end

    always @(posedge ring_clk) begin
        ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
        if (ring_low_edges >= 2)
            ring_acted = 1'b1;
    end

    // =========================================================================
    // Checks
    // =========================================================================

    int errors = 0;
    int core_checks = 0;
    int ring_checks = 0;
    int core_unknown_before = 0;
    int ring_unknown_before = 0;
    int beats = 0;
    int records = 0;

    task automatic finish_run();
        $display("NOTE %0d core and %0d ring cycles checked, %0d beats, %0d records",
                 core_checks, ring_checks, beats, records);
        $display("NOTE outputs unknown before the reset acted: %0d core and %0d ring cycles",
                 core_unknown_before, ring_unknown_before);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL (%0d errors)", errors);
        $finish;
    endtask

    // Unknown values slow a netlist run down badly once they spread, so the
    // run ends at the error limit.
    task automatic fail(input string message);
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors >= ERROR_LIMIT)
            finish_run();
    endtask

    always @(negedge clk) begin
        if (core_acted) begin
            core_checks++;
            if ($isunknown({pix_ready, rec_valid, rec_first, rec_last, scan_out[7:0]}))
                fail($sformatf("core output unknown after the core reset acted: pix_ready %b rec_valid %b rec_first %b rec_last %b scan_out[7:0] %b",
                               pix_ready, rec_valid, rec_first, rec_last, scan_out[7:0]));
        end else if ($isunknown({pix_ready, rec_valid, rec_first, rec_last, scan_out[7:0]})) begin
            core_unknown_before++;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_acted) begin
            ring_checks++;
            if ($isunknown({ring_dout, scan_out[8]}))
                fail($sformatf("ring output unknown after the ring reset acted: ring_dout %b scan_out[8] %b",
                               ring_dout, scan_out[8]));
        end else if ($isunknown({ring_dout, scan_out[8]})) begin
            ring_unknown_before++;
        end
    end

    // =========================================================================
    // Stimulus
    // =========================================================================

    logic [327:0] config_memory [0:CONFIG_COUNT-1];

    // Every record is taken when offered
    always @(negedge clk) begin
        if (rec_valid === 1'b1 && rec_ready)
            records++;
        rec_ready = core_acted;
    end

    task automatic shift_frame(input logic [325:0] frame);
        for (int i = 0; i < FRAME_BITS; i++) begin
            @(negedge ring_clk);
            ring_din = frame[FRAME_BITS - 1 - i];
        end
        @(negedge ring_clk);
        ring_load = 1'b1;
        @(negedge ring_clk);
        ring_load = 1'b0;
        ring_din = 1'b0;
    endtask

    // pix_ready seen at a falling edge stands at the next rising edge, which
    // makes the transfer.
    task automatic send_row();
        logic ready;
        @(negedge clk);
        for (int b = 0; b < ROW_BEATS; b++) begin
            pix_valid = 1'b1;
            pix_data = {$urandom, $urandom};
            pix_first = b == 0;
            pix_last = b == ROW_BEATS - 1;
            do begin
                ready = pix_ready;
                @(negedge clk);
            end while (ready !== 1'b1);
            beats++;
        end
        pix_valid = 1'b0;
        pix_first = 1'b0;
        pix_last = 1'b0;
    endtask

    task automatic wait_records(input int count, input int limit);
        for (int i = 0; i < limit && records < count; i++)
            @(negedge clk);
        if (records < count)
            fail($sformatf("%0d of %0d records after %0d cycles", records, count, limit));
    endtask

    initial begin
        #1ms;
        fail("watchdog: run not finished after 1 ms");
        finish_run();
    end

    int core_low;

    initial begin
        $readmemh("tests/cases/configs.hex", config_memory);
        if (!$value$plusargs("core_low=%d", core_low))
            core_low = 24;

        // Power-up from unknown state, both pins low from the start. The
        // core reset stays low for four ring cycles, the power-up rule.
        fork
            begin
                repeat (core_low) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        repeat (200) @(negedge clk);

        // Configuration A and a tile of one row
        shift_frame(config_memory[CFG_A][325:0]);
        repeat (20) @(negedge ring_clk);
        send_row();
        wait_records(200, 20000);

        // Core reset alone in mid-tile
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (200) @(negedge clk);

        // Ring reset alone while a frame is shifted in
        fork
            shift_frame(config_memory[CFG_A][325:0]);
            begin
                repeat (100) @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (4) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        repeat (40) @(negedge ring_clk);

        if (core_checks == 0 || ring_checks == 0)
            fail("no cycle was checked");
        finish_run();
    end

endmodule
