// =============================================================================
// cfar_front.v  Front end, pixel stream to cell stream
// =============================================================================

module cfar_front (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Pixel stream
    input  wire        pix_valid,
    output wire        pix_ready,
    input  wire [63:0] pix_data,
    input  wire        pix_first,
    input  wire        pix_last,

    // Configuration and credits
    input  wire        cfg_enable,
    input  wire [6:0]  fifo_free,
    input  wire        res_valid,

    // Cell stream
    output wire        cell_strobe,
    output wire        cell_valid,
    output wire [1:0]  cell_lane,
    output wire [25:0] cell_s1,
    output wire [34:0] cell_s2,
    output wire [15:0] cell_l,
    output wire        cell_edge,
    output wire        cell_first,
    output wire        cell_last
);

    // -------------------------------------------------------------------------
    // Internal signals
    // -------------------------------------------------------------------------

    wire [2:0]  frame_phase;
    wire        beat_start;
    wire [4:0]  beat_row_mod;
    wire [6:0]  beat_group;
    wire        beat_window_zero;
    wire        beat_guard_zero;
    wire        beat_guard_active;
    wire        beat_sub_read;
    wire        beat_guard_add_read;
    wire        beat_guard_sub_read;
    wire        beat_cells;
    wire        beat_edge;
    wire        beat_first;
    wire        beat_last;
    wire [63:0] beat_logs;
    wire [15:0] add_log;
    wire [24:0] add_square;
    wire [63:0] store_data;
    wire [20:0] window_sum1;
    wire [29:0] window_sum2;
    wire [19:0] guard_sum1;
    wire [28:0] guard_sum2;

    // -------------------------------------------------------------------------
    // Units
    // -------------------------------------------------------------------------

    cfar_intake u_intake (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .pix_valid           (pix_valid),
        .pix_ready           (pix_ready),
        .pix_data            (pix_data),
        .pix_first           (pix_first),
        .pix_last            (pix_last),
        .cfg_enable          (cfg_enable),
        .fifo_free           (fifo_free),
        .res_valid           (res_valid),
        .frame_phase         (frame_phase),
        .beat_start          (beat_start),
        .beat_row_mod        (beat_row_mod),
        .beat_group          (beat_group),
        .beat_window_zero    (beat_window_zero),
        .beat_guard_zero     (beat_guard_zero),
        .beat_guard_active   (beat_guard_active),
        .beat_sub_read       (beat_sub_read),
        .beat_guard_add_read (beat_guard_add_read),
        .beat_guard_sub_read (beat_guard_sub_read),
        .beat_cells          (beat_cells),
        .beat_edge           (beat_edge),
        .beat_first          (beat_first),
        .beat_last           (beat_last),
        .beat_logs           (beat_logs),
        .add_log             (add_log),
        .add_square          (add_square)
    );

    cfar_line_store u_line_store (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .beat_start          (beat_start),
        .beat_row_mod        (beat_row_mod),
        .beat_group          (beat_group),
        .beat_sub_read       (beat_sub_read),
        .beat_guard_add_read (beat_guard_add_read),
        .beat_guard_sub_read (beat_guard_sub_read),
        .beat_cells          (beat_cells),
        .beat_logs           (beat_logs),
        .read_data           (store_data)
    );

    cfar_column_sums u_column_sums (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .beat_start        (beat_start),
        .beat_group        (beat_group),
        .beat_window_zero  (beat_window_zero),
        .beat_guard_zero   (beat_guard_zero),
        .beat_guard_active (beat_guard_active),
        .store_data        (store_data),
        .add_log           (add_log),
        .add_square        (add_square),
        .window_sum1       (window_sum1),
        .window_sum2       (window_sum2),
        .guard_sum1        (guard_sum1),
        .guard_sum2        (guard_sum2)
    );

    cfar_window u_window (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .frame_phase (frame_phase),
        .beat_start  (beat_start),
        .beat_group  (beat_group),
        .beat_cells  (beat_cells),
        .beat_edge   (beat_edge),
        .beat_first  (beat_first),
        .beat_last   (beat_last),
        .store_data  (store_data),
        .window_sum1 (window_sum1),
        .window_sum2 (window_sum2),
        .guard_sum1  (guard_sum1),
        .guard_sum2  (guard_sum2),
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

endmodule
