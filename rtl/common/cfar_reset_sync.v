// =============================================================================
// cfar_reset_sync.v  Reset synchronizer, both edges on the clock
// =============================================================================

module cfar_reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    input  wire test_mode,
    output wire rst_n
);

    // Assertion is synchronized as well as release, so the domain's outputs
    // change only after a clock edge and never inside a receiver's window.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= rst_n_pin;
        second_stage <= first_stage;
    end

    // Scan bypass
    assign rst_n = test_mode ? rst_n_pin : second_stage;

endmodule
