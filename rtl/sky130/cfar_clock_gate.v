// =============================================================================
// cfar_clock_gate.v  Latch-based clock gate, sky130 cell
// =============================================================================

module cfar_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .GCLK (gated_clk),
        .SCE  (test_enable),
        .GATE (enable),
        .CLK  (clk)
    );

endmodule
