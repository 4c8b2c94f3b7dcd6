// =============================================================================
// cfar_cumulant.v  Log-cumulants and trigamma target per slot
// =============================================================================

module cfar_cumulant (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               cell_strobe,
    input  wire               cell_valid,
    input  wire [1:0]         cell_lane,
    input  wire [25:0]        cell_s1,
    input  wire [34:0]        cell_s2,
    input  wire [15:0]        cell_l,
    input  wire               cell_edge,
    input  wire               cell_first,
    input  wire               cell_last,

    input  wire [17:0]        trigamma_looks,
    input  wire signed [17:0] scale_offset,

    output reg                out_valid,
    output reg  [1:0]         out_lane,
    output reg  signed [24:0] out_trigamma,
    output reg  signed [21:0] out_base,
    output reg  [15:0]        out_intensity,
    output reg                out_edge,
    output reg                out_first,
    output reg                out_last
);

    // -------------------------------------------------------------------------
    // Cell capture
    // -------------------------------------------------------------------------

    reg        capture_valid;
    reg [1:0]  capture_lane;
    reg        capture_first;
    reg        capture_last;
    reg [25:0] capture_s1;
    reg [34:0] capture_s2;
    reg [15:0] capture_intensity;
    reg        capture_edge;
    wire       capture_clk;

    // Each stage gates its data fields on the valid bit that feeds it. The
    // valid, lane and flag bits stay on clk, so that they clear once the
    // cell has moved on.
    cfar_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (cell_strobe & cell_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_lane <= 2'd0;
            capture_first <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            capture_valid <= cell_strobe & cell_valid;
            capture_lane <= cell_lane;
            capture_first <= cell_first;
            capture_last <= cell_last;
        end
    end

    always @(posedge capture_clk) begin
        capture_s1 <= cell_s1;
        capture_s2 <= cell_s2;
        capture_intensity <= cell_l;
        capture_edge <= cell_edge;
    end

    // -------------------------------------------------------------------------
    // Mean and first factor of the second moment
    // -------------------------------------------------------------------------

    // The second moment's constant 986895 is 15 x 65793. Its multiply is
    // split at that factor across two stages.
    wire [41:0] mean_product = capture_s1 * 16'd61681;
    wire [38:0] s2_times_15 = {capture_s2, 4'd0} - {4'd0, capture_s2};

    reg        mean_valid;
    reg [1:0]  mean_lane;
    reg        mean_first;
    reg        mean_last;
    reg [20:0] mean_k1;
    reg [38:0] mean_s2_times_15;
    reg [15:0] mean_intensity;
    reg        mean_edge;
    wire       mean_clk;

    cfar_clock_gate u_mean_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (mean_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_valid <= 1'b0;
            mean_lane <= 2'd0;
            mean_first <= 1'b0;
            mean_last <= 1'b0;
        end else begin
            mean_valid <= capture_valid;
            mean_lane <= capture_lane;
            mean_first <= capture_first;
            mean_last <= capture_last;
        end
    end

    always @(posedge mean_clk) begin
        mean_k1 <= mean_product[41:21];
        mean_s2_times_15 <= s2_times_15;
        mean_intensity <= capture_intensity;
        mean_edge <= capture_edge;
    end

    // -------------------------------------------------------------------------
    // Second moment and square of the mean
    // -------------------------------------------------------------------------

    wire [55:0] moment_product = {17'd0, mean_s2_times_15} + {9'd0, mean_s2_times_15, 8'd0} + {1'b0, mean_s2_times_15, 16'd0};
    wire [41:0] k1_square = mean_k1 * mean_k1;

    reg        moment_valid;
    reg [1:0]  moment_lane;
    reg        moment_first;
    reg        moment_last;
    reg [20:0] moment_k1;
    reg [24:0] moment_m2;
    reg [25:0] moment_k1_square;
    reg [15:0] moment_intensity;
    reg        moment_edge;
    wire       moment_clk;

    cfar_clock_gate u_moment_gate (
        .clk         (clk),
        .enable      (mean_valid),
        .test_enable (scan_en),
        .gated_clk   (moment_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            moment_valid <= 1'b0;
            moment_lane <= 2'd0;
            moment_first <= 1'b0;
            moment_last <= 1'b0;
        end else begin
            moment_valid <= mean_valid;
            moment_lane <= mean_lane;
            moment_first <= mean_first;
            moment_last <= mean_last;
        end
    end

    always @(posedge moment_clk) begin
        moment_k1 <= mean_k1;
        moment_m2 <= moment_product[54:30];
        moment_k1_square <= k1_square[41:16];
        moment_intensity <= mean_intensity;
        moment_edge <= mean_edge;
    end

    // -------------------------------------------------------------------------
    // Variance, trigamma target and scale base
    // -------------------------------------------------------------------------

    // The target is saturated to 25 bits. Every segment's trigamma lies below
    // 2^19 and the Newton difference clamps at 2^23, which gives the same
    // difference as the full-width target.
    wire signed [27:0] trigamma_full = $signed({3'd0, moment_m2}) - $signed({2'd0, moment_k1_square}) - $signed({10'd0, trigamma_looks});
    wire               trigamma_high = ~trigamma_full[27] & (trigamma_full[26:24] != 3'b000);
    wire               trigamma_low = trigamma_full[27] & (trigamma_full[26:24] != 3'b111);
    wire signed [24:0] trigamma_saturated = trigamma_high ? {1'b0, {24{1'b1}}} : trigamma_low ? {1'b1, 24'd0} : trigamma_full[24:0];
    wire signed [21:0] base = $signed({1'b0, moment_k1}) + $signed({{4{scale_offset[17]}}, scale_offset});
    wire               out_clk;

    cfar_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (moment_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_lane <= 2'd0;
            out_first <= 1'b0;
            out_last <= 1'b0;
        end else begin
            out_valid <= moment_valid;
            out_lane <= moment_lane;
            out_first <= moment_first;
            out_last <= moment_last;
        end
    end

    always @(posedge out_clk) begin
        out_trigamma <= trigamma_saturated;
        out_base <= base;
        out_intensity <= moment_intensity;
        out_edge <= moment_edge;
    end

endmodule
