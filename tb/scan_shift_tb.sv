// =============================================================================
// scan_shift_tb.sv  Shift through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS       = 9;
    localparam RING_CHAIN   = 8;
    localparam MAX_LENGTH   = 4096;
    localparam PATTERN_TAIL = 256;
    localparam SHOWN        = 5;

    // =========================================================================
    // Clocks, both at the shift period
    // =========================================================================

    real  period_ns = 40.0;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 40.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #13.333;
        forever #(period_ns / 2.0) ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Design in shift mode
    // =========================================================================

    logic [8:0] scan_in = 9'd0;
    wire  [8:0] scan_out;
    wire        pix_ready;
    wire        rec_valid;
    wire [63:0] rec_data;
    wire        rec_first;
    wire        rec_last;
    wire        ring_dout;

    // The resets bypass their synchronizers in test mode and stay released.
    lublin_cfar dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .pix_valid  (1'b0),
        .pix_ready  (pix_ready),
        .pix_data   (64'd0),
        .pix_first  (1'b0),
        .pix_last   (1'b0),
        .rec_valid  (rec_valid),
        .rec_ready  (1'b0),
        .rec_data   (rec_data),
        .rec_first  (rec_first),
        .rec_last   (rec_last),
        .ring_clk   (ring_clk),
        .ring_rst_n (1'b1),
        .ring_din   (1'b0),
        .ring_load  (1'b0),
        .ring_dout  (ring_dout),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // =========================================================================
    // Chains
    // =========================================================================

    int errors = 0;
    int expected_length [CHAINS];
    int measured_length [CHAINS];
    int longest = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endtask

    // Zeros first, then a one and random bits, which must come out after
    // exactly the chain's length
    task automatic shift_chain(input int chain);
        logic pattern [];
        logic observed;
        int   length;
        int   cycles;
        int   mismatches;

        length = expected_length[chain];
        cycles = longest + PATTERN_TAIL;
        pattern = new[cycles];
        pattern[0] = 1'b1;
        for (int k = 1; k < cycles; k++)
            pattern[k] = 1'($urandom);

        for (int k = 0; k < longest + 16; k++) begin
            @(negedge (chain == RING_CHAIN ? ring_clk : clk));
            scan_in[chain] = 1'b0;
        end

        measured_length[chain] = -1;
        mismatches = 0;
        for (int k = 0; k < cycles; k++) begin
            @(negedge (chain == RING_CHAIN ? ring_clk : clk));
            observed = scan_out[chain];
            scan_in[chain] = pattern[k];
            if (observed === 1'b1 && measured_length[chain] < 0)
                measured_length[chain] = k;
            if (observed !== (k >= length ? pattern[k - length] : 1'b0)) begin
                mismatches++;
                if (mismatches <= SHOWN)
                    fail($sformatf("chain %0d: scan_out %b at shift %0d, expected %b",
                                   chain, observed, k, k >= length ? pattern[k - length] : 1'b0));
            end
        end

        if (measured_length[chain] < 0)
            fail($sformatf("chain %0d: the pattern never reached scan_out, %0d flip-flops in the chain report",
                           chain, length));
        else if (measured_length[chain] != length)
            fail($sformatf("chain %0d: %0d flip-flops by the first pattern bit, %0d in the chain report",
                           chain, measured_length[chain], length));
        if (mismatches > 0)
            fail($sformatf("chain %0d: %0d of %0d output bits wrong", chain, mismatches, cycles));
        $display("NOTE chain %0d on %s: length %0d, report %0d, %0d bits shifted, %0d wrong",
                 chain, chain == RING_CHAIN ? "ring_clk" : "clk", measured_length[chain], length,
                 cycles, mismatches);
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])
                || expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH) begin
                fail($sformatf("chain %0d: no length given", chain));
                expected_length[chain] = 1;
            end
            longest = expected_length[chain] > longest ? expected_length[chain] : longest;
        end

        // All chains shift side by side
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int each = chain;
            fork
                shift_chain(each);
            join_none
        end
        wait fork;

        if (errors == 0)
            $display("SCAN PASS");
        else
            $error("SCAN FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
