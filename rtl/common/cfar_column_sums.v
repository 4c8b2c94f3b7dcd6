// =============================================================================
// cfar_column_sums.v  Window and guard column sums
// =============================================================================

module cfar_column_sums (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Processing beat
    input  wire        beat_start,
    input  wire [6:0]  beat_group,
    input  wire        beat_window_zero,
    input  wire        beat_guard_zero,
    input  wire        beat_guard_active,

    // Line store read data and entering row
    input  wire [63:0] store_data,
    input  wire [15:0] add_log,
    input  wire [24:0] add_square,

    // Updated sums, cycles 9 + 2j and 10 + 2j after the issue
    output reg  [20:0] window_sum1,
    output reg  [29:0] window_sum2,
    output reg  [19:0] guard_sum1,
    output reg  [28:0] guard_sum2
);

    function [24:0] square;
        input [15:0] value;
        reg   [31:0] product;
        reg   [31:0] rounded;
        begin
            product = value * value;
            rounded = product + 32'd64;
            square = rounded[31:7];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Beat timing
    // -------------------------------------------------------------------------

    reg [11:1] start_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 11'd0;
        end else begin
            start_delay <= {start_delay[10:1], beat_start};
        end
    end

    // Column j is read in cycle 6 + 2j and written back in cycle 9 + 2j
    wire       launch = start_delay[5] | start_delay[7] | start_delay[9] | start_delay[11];
    wire [1:0] launch_column = {start_delay[9] | start_delay[11], start_delay[7] | start_delay[11]};

    // -------------------------------------------------------------------------
    // Rows read back
    // -------------------------------------------------------------------------

    // The guard's leaving row arrives as its column 0 is taken. That column
    // comes straight from the line store, and only columns 1 to 3 are kept.
    reg [63:0] window_leaving;
    reg [63:0] guard_entering;
    reg [47:0] guard_leaving;
    wire       window_leaving_clk;
    wire       guard_entering_clk;
    wire       guard_leaving_clk;

    cfar_clock_gate u_window_leaving_gate (
        .clk         (clk),
        .enable      (start_delay[3]),
        .test_enable (scan_en),
        .gated_clk   (window_leaving_clk)
    );

    cfar_clock_gate u_guard_entering_gate (
        .clk         (clk),
        .enable      (start_delay[4]),
        .test_enable (scan_en),
        .gated_clk   (guard_entering_clk)
    );

    cfar_clock_gate u_guard_leaving_gate (
        .clk         (clk),
        .enable      (start_delay[5]),
        .test_enable (scan_en),
        .gated_clk   (guard_leaving_clk)
    );

    always @(posedge window_leaving_clk) begin
        window_leaving <= store_data;
    end

    always @(posedge guard_entering_clk) begin
        guard_entering <= store_data;
    end

    always @(posedge guard_leaving_clk) begin
        guard_leaving <= store_data[63:16];
    end

    // -------------------------------------------------------------------------
    // Beat copy
    // -------------------------------------------------------------------------

    reg [6:0] group;
    reg       window_zero;
    reg       guard_zero;
    reg       guard_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_active <= 1'b0;
        end else if (start_delay[4]) begin
            guard_active <= beat_guard_active;
        end
    end

    // Taken with the guard's entering row
    always @(posedge guard_entering_clk) begin
        group <= beat_group;
        window_zero <= beat_window_zero;
        guard_zero <= beat_guard_zero;
    end

    // -------------------------------------------------------------------------
    // Column pipeline
    // -------------------------------------------------------------------------

    // Stage 0 read and square, 1 difference, 2 sum and write-back set-up
    reg        read_valid;
    reg        read_guard;
    reg [8:0]  read_address;
    reg        read_window_zero;
    reg        read_guard_zero;
    reg [15:0] read_window_leaving;
    reg [15:0] read_guard_entering;
    reg [15:0] read_guard_leaving;

    reg        difference_valid;
    reg        difference_guard;
    reg [8:0]  difference_address;
    reg        difference_window_zero;
    reg        difference_guard_zero;

    reg        sum_valid;
    reg        sum_guard;
    reg [8:0]  sum_address;
    reg        sum_window_zero;
    reg        sum_guard_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_guard <= 1'b0;
            difference_valid <= 1'b0;
            difference_guard <= 1'b0;
            sum_valid <= 1'b0;
            sum_guard <= 1'b0;
        end else begin
            read_valid <= launch;
            read_guard <= launch & guard_active;
            difference_valid <= read_valid;
            difference_guard <= read_guard;
            sum_valid <= difference_valid;
            sum_guard <= difference_guard;
        end
    end

    // Data fields of each stage load only with a column, and are read only
    // while their stage is valid.
    wire read_clk;
    wire difference_clk;
    wire sum_clk;

    cfar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    cfar_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    cfar_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge read_clk) begin
        read_address <= {group, launch_column};
        read_window_zero <= window_zero;
        read_guard_zero <= guard_zero;
    end

    always @(posedge difference_clk) begin
        difference_address <= read_address;
        difference_window_zero <= read_window_zero;
        difference_guard_zero <= read_guard_zero;
    end

    always @(posedge sum_clk) begin
        sum_address <= difference_address;
        sum_window_zero <= difference_window_zero;
        sum_guard_zero <= difference_guard_zero;
    end

    reg [15:0] guard_leaving_column;

    always @(*) begin
        case (launch_column)
            2'd0:    guard_leaving_column = store_data[15:0];
            2'd1:    guard_leaving_column = guard_leaving[15:0];
            2'd2:    guard_leaving_column = guard_leaving[31:16];
            default: guard_leaving_column = guard_leaving[47:32];
        endcase
    end

    always @(posedge read_clk) begin
        read_window_leaving <= window_leaving[16 * launch_column +: 16];
        read_guard_entering <= guard_entering[16 * launch_column +: 16];
        read_guard_leaving <= guard_leaving_column;
    end

    // -------------------------------------------------------------------------
    // Squares of the rows read back
    // -------------------------------------------------------------------------

    reg [15:0] window_out_log;
    reg [24:0] window_out_square;
    reg [15:0] guard_in_log;
    reg [24:0] guard_in_square;
    reg [15:0] guard_out_log;
    reg [24:0] guard_out_square;

    always @(posedge difference_clk) begin
        window_out_log <= read_window_leaving;
        window_out_square <= square(read_window_leaving);
        guard_in_log <= read_guard_entering;
        guard_in_square <= square(read_guard_entering);
        guard_out_log <= read_guard_leaving;
        guard_out_square <= square(read_guard_leaving);
    end

    // -------------------------------------------------------------------------
    // Differences
    // -------------------------------------------------------------------------

    reg [16:0] window_delta1;
    reg [25:0] window_delta2;
    reg [16:0] guard_delta1;
    reg [25:0] guard_delta2;

    always @(posedge sum_clk) begin
        window_delta1 <= {1'b0, add_log} - {1'b0, window_out_log};
        window_delta2 <= {1'b0, add_square} - {1'b0, window_out_square};
        guard_delta1 <= {1'b0, guard_in_log} - {1'b0, guard_out_log};
        guard_delta2 <= {1'b0, guard_in_square} - {1'b0, guard_out_square};
    end

    // -------------------------------------------------------------------------
    // Sums
    // -------------------------------------------------------------------------

    wire [63:0] window_old;
    wire [63:0] guard_old;

    // In processing row 0 of a tile the old sum is taken as zero, which
    // spares clearing the memories between tiles.
    wire [20:0] window_base1 = sum_window_zero ? 21'd0 : window_old[20:0];
    wire [29:0] window_base2 = sum_window_zero ? 30'd0 : window_old[61:32];
    wire [19:0] guard_base1 = sum_guard_zero ? 20'd0 : guard_old[19:0];
    wire [28:0] guard_base2 = sum_guard_zero ? 29'd0 : guard_old[60:32];

    wire total_clk;

    cfar_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk) begin
        window_sum1 <= window_base1 + {{4{window_delta1[16]}}, window_delta1};
        window_sum2 <= window_base2 + {{4{window_delta2[25]}}, window_delta2};
        guard_sum1 <= guard_base1 + {{3{guard_delta1[16]}}, guard_delta1};
        guard_sum2 <= guard_base2 + {{3{guard_delta2[25]}}, guard_delta2};
    end

    // -------------------------------------------------------------------------
    // Memories
    // -------------------------------------------------------------------------

    // Reads fall on even cycles of the beat and write-backs on odd ones, and
    // one registered port per memory serves both.
    reg       window_enable;
    reg       window_write;
    reg [8:0] window_address;
    reg       guard_enable;
    reg       guard_write;
    reg [8:0] guard_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_enable <= 1'b0;
            window_write <= 1'b0;
            guard_enable <= 1'b0;
            guard_write <= 1'b0;
        end else begin
            window_enable <= launch | sum_valid;
            window_write <= sum_valid;
            guard_enable <= (launch & guard_active) | sum_guard;
            guard_write <= sum_guard;
        end
    end

    always @(posedge clk) begin
        window_address <= sum_valid ? sum_address : {group, launch_column};
        guard_address <= sum_guard ? (sum_address - 9'd8) : ({group, launch_column} - 9'd8);
    end

    cfar_sram_512x64 u_window_sums (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (window_enable),
        .write      (window_write),
        .address    (window_address),
        .write_data ({2'd0, window_sum2, 11'd0, window_sum1}),
        .read_data  (window_old)
    );

    cfar_sram_512x64 u_guard_sums (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (guard_enable),
        .write      (guard_write),
        .address    (guard_address),
        .write_data ({3'd0, guard_sum2, 12'd0, guard_sum1}),
        .read_data  (guard_old)
    );

endmodule
