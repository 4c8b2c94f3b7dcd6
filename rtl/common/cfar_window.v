// =============================================================================
// cfar_window.v  Sliding window and guard sums, cell stream
// =============================================================================

module cfar_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Frame timing and processing beat
    input  wire [2:0]  frame_phase,
    input  wire        beat_start,
    input  wire [6:0]  beat_group,
    input  wire        beat_cells,
    input  wire        beat_edge,
    input  wire        beat_first,
    input  wire        beat_last,

    // Cells under test from the line store
    input  wire [63:0] store_data,

    // Column sums
    input  wire [20:0] window_sum1,
    input  wire [29:0] window_sum2,
    input  wire [19:0] guard_sum1,
    input  wire [28:0] guard_sum2,

    // Cell stream
    output reg         cell_strobe,
    output reg         cell_valid,
    output reg  [1:0]  cell_lane,
    output reg  [25:0] cell_s1,
    output reg  [34:0] cell_s2,
    output reg  [15:0] cell_l,
    output reg         cell_edge,
    output reg         cell_first,
    output reg         cell_last
);

    localparam GUARD_BITS = 49;
    localparam GUARD_DEPTH = 9;

    // -------------------------------------------------------------------------
    // Beat timing
    // -------------------------------------------------------------------------

    reg [13:1] start_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 13'd0;
        end else begin
            start_delay <= {start_delay[12:1], beat_start};
        end
    end

    // Column j of the beat arrives from the column sums in cycle 9 + 2j
    wire       launch = start_delay[7] | start_delay[9] | start_delay[11] | start_delay[13];
    wire [1:0] launch_column = {start_delay[11] | start_delay[13], start_delay[9] | start_delay[13]};

    // -------------------------------------------------------------------------
    // Beat copy and cells under test
    // -------------------------------------------------------------------------

    reg [6:0]  group;
    reg        cells;
    reg        edge_cells;
    reg        first_cells;
    reg        last_cells;
    reg [63:0] cut_logs;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cells <= 1'b0;
            edge_cells <= 1'b0;
            first_cells <= 1'b0;
            last_cells <= 1'b0;
        end else if (start_delay[6]) begin
            cells <= beat_cells;
            edge_cells <= beat_edge;
            first_cells <= beat_first;
            last_cells <= beat_last;
        end
    end

    always @(posedge clk) begin
        if (start_delay[6]) begin
            group <= beat_group;
        end
    end

    wire cut_clk;

    cfar_clock_gate u_cut_gate (
        .clk         (clk),
        .enable      (start_delay[9]),
        .test_enable (scan_en),
        .gated_clk   (cut_clk)
    );

    always @(posedge cut_clk) begin
        cut_logs <= store_data;
    end

    // -------------------------------------------------------------------------
    // Column pipeline
    // -------------------------------------------------------------------------

    // Stage 0 delay read, 1 delay write, 2 accumulate, 3 ring sums
    reg       read_valid;
    reg [8:0] read_position;
    reg [3:0] read_flags;
    reg       write_valid;
    reg [8:0] write_position;
    reg [3:0] write_flags;
    reg       accumulate_valid;
    reg [1:0] accumulate_column;
    reg [3:0] accumulate_flags;
    reg       output_valid;
    reg [1:0] output_column;
    reg [3:0] output_flags;

    wire [3:0] launch_flags = {cells, edge_cells, first_cells & (launch_column == 2'd0), last_cells & (launch_column == 2'd3)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_flags <= 4'd0;
            write_valid <= 1'b0;
            write_flags <= 4'd0;
            accumulate_valid <= 1'b0;
            accumulate_flags <= 4'd0;
            output_valid <= 1'b0;
            output_flags <= 4'd0;
        end else begin
            read_valid <= launch;
            read_flags <= launch_flags;
            write_valid <= read_valid;
            write_flags <= read_flags;
            accumulate_valid <= write_valid;
            accumulate_flags <= write_flags;
            output_valid <= accumulate_valid;
            output_flags <= accumulate_flags;
        end
    end

    always @(posedge clk) begin
        read_position <= {group, launch_column};
        write_position <= read_position;
        accumulate_column <= write_position[1:0];
    end

    // -------------------------------------------------------------------------
    // Column delay
    // -------------------------------------------------------------------------

    // Window column sums wait 25 columns for the trailing edge, at address
    // column mod 64. A row of 512 columns is a multiple of 64, and the
    // sequence runs on across row ends.
    reg         delay_enable;
    reg         delay_write;
    reg  [5:0]  delay_address;
    wire [63:0] delay_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_enable <= 1'b0;
            delay_write <= 1'b0;
        end else begin
            delay_enable <= launch | read_valid;
            delay_write <= read_valid;
        end
    end

    always @(posedge clk) begin
        delay_address <= read_valid ? read_position[5:0] : ({group[3:0], launch_column} - 6'd25);
    end

    cfar_sram_64x64 u_column_delay (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (delay_enable),
        .write      (delay_write),
        .address    (delay_address),
        .write_data ({2'd0, window_sum2, 11'd0, window_sum1}),
        .read_data  (delay_data)
    );

    // Guard column sums wait nine columns in flip-flops
    reg  [GUARD_BITS*GUARD_DEPTH-1:0] guard_history;
    wire [GUARD_BITS-1:0]             guard_column = {guard_sum2, guard_sum1};
    wire [GUARD_BITS-1:0]             guard_oldest = guard_history[GUARD_BITS*GUARD_DEPTH-1 -: GUARD_BITS];

    wire accumulate_clk;

    cfar_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_valid),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        guard_history <= {guard_history[GUARD_BITS*(GUARD_DEPTH-1)-1:0], guard_column};
    end

    // -------------------------------------------------------------------------
    // Accumulators
    // -------------------------------------------------------------------------

    // Beats 0 to 2 of a row carry the last twelve cells of the row before
    // and the first twelve window columns (first four guard columns) of the
    // new one. The new row is summed apart and taken over at group 3. The
    // selects are decoded a stage ahead.
    wire [6:0] write_group = write_position[8:2];
    wire       write_first_column = (write_position[1:0] == 2'd0);

    reg overlap;
    reg takeover;
    reg window_out;
    reg window_restart;
    reg guard_in;
    reg guard_next;
    reg guard_restart;
    reg guard_out;

    always @(posedge clk) begin
        overlap <= (write_group < 7'd3);
        takeover <= (write_group == 7'd3) & write_first_column;
        window_out <= (write_group < 7'd3) | (write_position >= 9'd25);
        window_restart <= (write_group == 7'd0) & write_first_column;
        guard_in <= (write_group != 7'd2);
        guard_next <= (write_group == 7'd2);
        guard_restart <= (write_group == 7'd2) & write_first_column;
        guard_out <= (write_group < 7'd3) | (write_position >= 9'd17);
    end

    reg [25:0] window1;
    reg [34:0] window2;
    reg [25:0] window_next1;
    reg [34:0] window_next2;
    reg [22:0] guard1;
    reg [31:0] guard2;
    reg [22:0] guard_next1;
    reg [31:0] guard_next2;

    wire [25:0] window_in1 = overlap ? 26'd0 : {5'd0, window_sum1};
    wire [34:0] window_in2 = overlap ? 35'd0 : {5'd0, window_sum2};
    wire [25:0] window_out1 = window_out ? {5'd0, delay_data[20:0]} : 26'd0;
    wire [34:0] window_out2 = window_out ? {5'd0, delay_data[61:32]} : 35'd0;
    wire [22:0] guard_in1 = guard_in ? {3'd0, guard_sum1} : 23'd0;
    wire [31:0] guard_in2 = guard_in ? {3'd0, guard_sum2} : 32'd0;
    wire [22:0] guard_out1 = guard_out ? {3'd0, guard_oldest[19:0]} : 23'd0;
    wire [31:0] guard_out2 = guard_out ? {3'd0, guard_oldest[48:20]} : 32'd0;

    always @(posedge accumulate_clk) begin
        window1 <= (takeover ? window_next1 : window1) + window_in1 - window_out1;
        window2 <= (takeover ? window_next2 : window2) + window_in2 - window_out2;
        guard1 <= (takeover ? guard_next1 : guard1) + guard_in1 - guard_out1;
        guard2 <= (takeover ? guard_next2 : guard2) + guard_in2 - guard_out2;
        output_column <= accumulate_column;
    end

    // The new row's sums load only in the first groups of a row. Their
    // selects carry no reset, and accumulate_valid holds both enables low
    // until the first column.
    wire window_next_clk;
    wire guard_next_clk;

    cfar_clock_gate u_window_next_gate (
        .clk         (clk),
        .enable      (accumulate_valid & overlap),
        .test_enable (scan_en),
        .gated_clk   (window_next_clk)
    );

    cfar_clock_gate u_guard_next_gate (
        .clk         (clk),
        .enable      (accumulate_valid & guard_next),
        .test_enable (scan_en),
        .gated_clk   (guard_next_clk)
    );

    always @(posedge window_next_clk) begin
        window_next1 <= (window_restart ? 26'd0 : window_next1) + {5'd0, window_sum1};
        window_next2 <= (window_restart ? 35'd0 : window_next2) + {5'd0, window_sum2};
    end

    always @(posedge guard_next_clk) begin
        guard_next1 <= (guard_restart ? 23'd0 : guard_next1) + {3'd0, guard_sum1};
        guard_next2 <= (guard_restart ? 32'd0 : guard_next2) + {3'd0, guard_sum2};
    end

    // -------------------------------------------------------------------------
    // Cell stream
    // -------------------------------------------------------------------------

    // Cells leave on even cycles of the frame, lane 0 at cycle 4
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_strobe <= 1'b0;
            cell_lane <= 2'd0;
            cell_valid <= 1'b0;
            cell_edge <= 1'b0;
            cell_first <= 1'b0;
            cell_last <= 1'b0;
        end else begin
            cell_strobe <= frame_phase[0];
            cell_lane <= frame_phase[2:1] - 2'd1;
            cell_valid <= output_valid & output_flags[3];
            cell_edge <= output_valid & output_flags[2];
            cell_first <= output_valid & output_flags[1];
            cell_last <= output_valid & output_flags[0];
        end
    end

    wire cell_clk;

    cfar_clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (output_valid),
        .test_enable (scan_en),
        .gated_clk   (cell_clk)
    );

    always @(posedge cell_clk) begin
        cell_s1 <= window1 - {3'd0, guard1};
        cell_s2 <= window2 - {3'd0, guard2};
        cell_l <= cut_logs[16 * output_column +: 16];
    end

endmodule
