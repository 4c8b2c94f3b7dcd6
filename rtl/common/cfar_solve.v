// =============================================================================
// cfar_solve.v  Cumulants, solver lanes and threshold
// =============================================================================

module cfar_solve #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_n_pin,
    input  wire         scan_en,

    input  wire         cfg_edge_decide,
    input  wire [3:0]   cfg_looks,
    input  wire [319:0] cfg_table,
    output wire         cfg_locked,

    input  wire         cell_strobe,
    input  wire         cell_valid,
    input  wire [1:0]   cell_lane,
    input  wire [25:0]  cell_s1,
    input  wire [34:0]  cell_s2,
    input  wire [15:0]  cell_l,
    input  wire         cell_edge,
    input  wire         cell_first,
    input  wire         cell_last,

    output wire         res_valid,
    output wire [63:0]  res_data,
    output wire         res_first,
    output wire         res_last
);

    // Four lanes are needed for one cell every two cycles, and the slot
    // schedule gives each of the four slots of a frame its own lane.
    generate
        if (LANES != 4) begin : g_lanes_unsupported
            cfar_solve_lanes_must_be_4 u_refuse ();
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Configuration lock
    // -------------------------------------------------------------------------

    // The first cell's own strobe cycle locks combinationally. A copy at the
    // edge that captures the cell would otherwise change the looks constants
    // that the cell meets three cycles later.
    wire tile_entering = cell_strobe & cell_valid & cell_first;
    wire tile_leaving = res_valid & res_last;
    reg  tile_locked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_locked <= 1'b0;
        end else if (tile_entering) begin
            tile_locked <= 1'b1;
        end else if (tile_leaving) begin
            tile_locked <= 1'b0;
        end
    end

    assign cfg_locked = tile_entering | tile_locked;

    // -------------------------------------------------------------------------
    // Cumulants
    // -------------------------------------------------------------------------

    wire [17:0]        looks_trigamma;
    wire signed [17:0] looks_offset;
    reg  [17:0]        trigamma_looks;
    reg  signed [17:0] scale_offset;

    cfar_looks_rom u_looks_rom (
        .looks          (cfg_looks),
        .trigamma_looks (looks_trigamma),
        .scale_offset   (looks_offset)
    );

    // The looks constants are registered to take the configuration wires off
    // the cumulant paths. The copy lags the configuration by one cycle, and a
    // cell meets it three cycles after the lock.
    always @(posedge clk) begin
        trigamma_looks <= looks_trigamma;
        scale_offset <= looks_offset;
    end

    wire               cumulant_valid;
    wire [1:0]         cumulant_lane;
    wire signed [24:0] cumulant_trigamma;
    wire signed [21:0] cumulant_base;
    wire [15:0]        cumulant_intensity;
    wire               cumulant_edge;
    wire               cumulant_first;
    wire               cumulant_last;

    cfar_cumulant u_cumulant (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cell_strobe    (cell_strobe),
        .cell_valid     (cell_valid),
        .cell_lane      (cell_lane),
        .cell_s1        (cell_s1),
        .cell_s2        (cell_s2),
        .cell_l         (cell_l),
        .cell_edge      (cell_edge),
        .cell_first     (cell_first),
        .cell_last      (cell_last),
        .trigamma_looks (trigamma_looks),
        .scale_offset   (scale_offset),
        .out_valid      (cumulant_valid),
        .out_lane       (cumulant_lane),
        .out_trigamma   (cumulant_trigamma),
        .out_base       (cumulant_base),
        .out_intensity  (cumulant_intensity),
        .out_edge       (cumulant_edge),
        .out_first      (cumulant_first),
        .out_last       (cumulant_last)
    );

    // -------------------------------------------------------------------------
    // Solver lanes
    // -------------------------------------------------------------------------

    wire [LANES-1:0]    lane_valid;
    wire [15*LANES-1:0] lane_roughness;
    wire [5*LANES-1:0]  lane_index;
    wire [23*LANES-1:0] lane_scale;
    wire [16*LANES-1:0] lane_intensity;
    wire [LANES-1:0]    lane_edge;
    wire [LANES-1:0]    lane_first;
    wire [LANES-1:0]    lane_last;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cfar_solver_lane u_lane (
                .clk              (clk),
                .rst_n            (rst_n),
                .rst_n_pin        (rst_n_pin),
                .scan_en          (scan_en),
                .entry_valid      (cumulant_valid & (cumulant_lane == lane)),
                .entry_trigamma   (cumulant_trigamma),
                .entry_base       (cumulant_base),
                .entry_intensity  (cumulant_intensity),
                .entry_edge       (cumulant_edge),
                .entry_first      (cumulant_first),
                .entry_last       (cumulant_last),
                .result_valid     (lane_valid[lane]),
                .result_roughness (lane_roughness[15*lane +: 15]),
                .result_index     (lane_index[5*lane +: 5]),
                .result_scale     (lane_scale[23*lane +: 23]),
                .result_intensity (lane_intensity[16*lane +: 16]),
                .result_edge      (lane_edge[lane]),
                .result_first     (lane_first[lane]),
                .result_last      (lane_last[lane])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Threshold
    // -------------------------------------------------------------------------

    cfar_threshold #(
        .LANES (LANES)
    ) u_threshold (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_n_pin       (rst_n_pin),
        .scan_en         (scan_en),
        .cfg_edge_decide (cfg_edge_decide),
        .cfg_table       (cfg_table),
        .lane_valid      (lane_valid),
        .lane_roughness  (lane_roughness),
        .lane_index      (lane_index),
        .lane_scale      (lane_scale),
        .lane_intensity  (lane_intensity),
        .lane_edge       (lane_edge),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_first       (res_first),
        .res_last        (res_last)
    );

endmodule
