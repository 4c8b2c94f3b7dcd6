// =============================================================================
// lublin_cfar.v  G0 CFAR ship detector, top level
// =============================================================================

module lublin_cfar #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pix_valid,
    output wire        pix_ready,
    input  wire [63:0] pix_data,
    input  wire        pix_first,
    input  wire        pix_last,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [63:0] rec_data,
    output wire        rec_first,
    output wire        rec_last,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_din,
    input  wire        ring_load,
    output wire        ring_dout,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // Output FIFO depth, 4 (ceil(P / 8) + 2) records with P = 51 cycles from
    // beat issue to the beat's last record written
    localparam DEPTH = 36;

    // Chains are stitched after placement
    assign scan_out = 9'd0;

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    wire core_rst_n;
    wire ring_rst_n_sync;

    cfar_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_pin (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    cfar_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_pin (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n_sync)
    );

    // -------------------------------------------------------------------------
    // Internal signals
    // -------------------------------------------------------------------------

    // Configuration
    wire         cfg_enable;
    wire         cfg_edge_decide;
    wire [3:0]   cfg_looks;
    wire [319:0] cfg_table;
    wire         cfg_locked;

    // Ring crossing
    wire         config_request;
    wire         config_acknowledge;
    wire [325:0] held_frame;

    // Cell stream
    wire         cell_strobe;
    wire         cell_valid;
    wire [1:0]   cell_lane;
    wire [25:0]  cell_s1;
    wire [34:0]  cell_s2;
    wire [15:0]  cell_l;
    wire         cell_edge;
    wire         cell_first;
    wire         cell_last;

    // Result stream and credits
    wire         res_valid;
    wire [63:0]  res_data;
    wire         res_first;
    wire         res_last;
    wire [6:0]   fifo_free;

    // -------------------------------------------------------------------------
    // Front end
    // -------------------------------------------------------------------------

    cfar_front u_front (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_data    (pix_data),
        .pix_first   (pix_first),
        .pix_last    (pix_last),
        .cfg_enable  (cfg_enable),
        .fifo_free   (fifo_free),
        .res_valid   (res_valid),
        .cell_strobe (cell_strobe),
        .cell_valid  (cell_valid),
        .cell_lane   (cell_lane),
        .cell_s1     (cell_s1),
        .cell_s2     (cell_s2),
        .cell_l      (cell_l),
        .cell_edge   (cell_edge),
        .cell_first  (cell_first),
        .cell_last   (cell_last)
    );

    // -------------------------------------------------------------------------
    // Solver section
    // -------------------------------------------------------------------------

    cfar_solve #(
        .LANES (LANES)
    ) u_solve (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .rst_n_pin       (rst_n),
        .scan_en         (scan_en),
        .cfg_edge_decide (cfg_edge_decide),
        .cfg_looks       (cfg_looks),
        .cfg_table       (cfg_table),
        .cfg_locked      (cfg_locked),
        .cell_strobe     (cell_strobe),
        .cell_valid      (cell_valid),
        .cell_lane       (cell_lane),
        .cell_s1         (cell_s1),
        .cell_s2         (cell_s2),
        .cell_l          (cell_l),
        .cell_edge       (cell_edge),
        .cell_first      (cell_first),
        .cell_last       (cell_last),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_first       (res_first),
        .res_last        (res_last)
    );

    // -------------------------------------------------------------------------
    // Record output
    // -------------------------------------------------------------------------

    cfar_record_out #(
        .DEPTH (DEPTH)
    ) u_record_out (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_first (res_first),
        .res_last  (res_last),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .rec_data  (rec_data),
        .rec_first (rec_first),
        .rec_last  (rec_last),
        .fifo_free (fifo_free)
    );

    // -------------------------------------------------------------------------
    // Configuration ring
    // -------------------------------------------------------------------------

    cfar_ring u_ring (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n_sync),
        .scan_en            (scan_en),
        .ring_din           (ring_din),
        .ring_load          (ring_load),
        .ring_dout          (ring_dout),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .held_frame         (held_frame)
    );

    cfar_config u_config (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .held_frame         (held_frame),
        .cfg_locked         (cfg_locked),
        .cfg_enable         (cfg_enable),
        .cfg_edge_decide    (cfg_edge_decide),
        .cfg_looks          (cfg_looks),
        .cfg_table          (cfg_table)
    );

endmodule
