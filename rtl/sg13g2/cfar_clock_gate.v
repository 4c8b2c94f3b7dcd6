// =============================================================================
// cfar_clock_gate.v  Latch-based clock gate, SG13G2 cell
// =============================================================================

module cfar_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK (gated_clk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
