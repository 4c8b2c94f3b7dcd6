// =============================================================================
// cfar_ring.v  Configuration ring chain and update registers
// =============================================================================

module cfar_ring (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         ring_din,
    input  wire         ring_load,
    output wire         ring_dout,
    output reg          config_request,
    input  wire         config_acknowledge,
    output reg  [325:0] held_frame
);

    localparam FRAME_BITS = 326;

    // -------------------------------------------------------------------------
    // Pin flip-flops
    // -------------------------------------------------------------------------

    // Cleared by the synchronized ring reset, which releases after the second
    // ring_clk edge. The first bit taken is the one at the third edge after
    // ring_rst_n rises.
    reg din_pin;
    reg load_pin;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            din_pin <= 1'b0;
            load_pin <= 1'b0;
        end else begin
            din_pin <= ring_din;
            load_pin <= ring_load;
        end
    end

    // -------------------------------------------------------------------------
    // Handshake, ring side
    // -------------------------------------------------------------------------

    wire acknowledge_seen;
    wire transfer_open;
    wire load_taken;

    cfar_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (config_acknowledge),
        .q     (acknowledge_seen)
    );

    // The transfer stays open until the acknowledge has been seen low again,
    // so a new request never meets the core's previous acknowledge.
    assign transfer_open = config_request | acknowledge_seen;
    assign load_taken = load_pin & ~transfer_open;

    // Set and clear never coincide. They share one load enable, because an
    // if chain of the two gives the equivalence reference an unknown default.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_request <= 1'b0;
        end else if (load_taken | acknowledge_seen) begin
            config_request <= load_taken;
        end
    end

    // -------------------------------------------------------------------------
    // Shift chain
    // -------------------------------------------------------------------------

    // Bit 0 drives ring_dout and holds frame bit 0 when the load is sampled.
    // In the cycle after a load it takes the busy bit in place of frame bit 1.
    reg [FRAME_BITS-1:0] chain;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            chain <= {FRAME_BITS{1'b0}};
        end else begin
            chain[FRAME_BITS-1] <= din_pin;
            chain[FRAME_BITS-2:1] <= chain[FRAME_BITS-1:2];
            chain[0] <= load_pin ? transfer_open : chain[1];
        end
    end

    assign ring_dout = chain[0];

    // -------------------------------------------------------------------------
    // Update registers
    // -------------------------------------------------------------------------

    // No reset: a ring reset must leave the last loaded frame in place.
    wire held_clk;

    cfar_clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (load_taken),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_frame <= chain;
    end

endmodule
