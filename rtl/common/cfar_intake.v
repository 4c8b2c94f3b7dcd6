// =============================================================================
// cfar_intake.v  Pixel intake, tile sequencing and credits
// =============================================================================

module cfar_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Pixel stream
    input  wire        pix_valid,
    output reg         pix_ready,
    input  wire [63:0] pix_data,
    input  wire        pix_first,
    input  wire        pix_last,

    // Configuration and credits
    input  wire        cfg_enable,
    input  wire [6:0]  fifo_free,
    input  wire        res_valid,

    // Frame timing
    output reg  [2:0]  frame_phase,

    // Processing beat, held from the issue until the next issue
    output reg         beat_start,
    output reg  [4:0]  beat_row_mod,
    output reg  [6:0]  beat_group,
    output reg         beat_window_zero,
    output reg         beat_guard_zero,
    output reg         beat_guard_active,
    output reg         beat_sub_read,
    output reg         beat_guard_add_read,
    output reg         beat_guard_sub_read,
    output reg         beat_cells,
    output reg         beat_edge,
    output reg         beat_first,
    output reg         beat_last,
    output reg  [63:0] beat_logs,

    // Entering row, one column every two cycles
    output reg  [15:0] add_log,
    output reg  [24:0] add_square
);

    localparam STATE_IDLE     = 2'd0;
    localparam STATE_RECEIVE  = 2'd1;
    localparam STATE_COMPLETE = 2'd2;
    localparam STATE_FLUSH    = 2'd3;

    // Log-intensity of a zero pixel, which is taken as 1
    localparam [15:0] LOG_OF_ZERO = 16'd102;

    // Last row of the longest tile
    localparam [12:0] LAST_ROW = 13'd4094;

    // -------------------------------------------------------------------------
    // Arithmetic
    // -------------------------------------------------------------------------

    // Log-intensity is formed in two steps, before the holding register and
    // at the issue, to keep each within the period. The first gives the
    // exponent and the twelve fraction bits below the leading one, and the
    // second adds the log correction and saturates.
    function [15:0] normalize;
        input [15:0] pixel;
        reg   [15:0] value;
        reg   [3:0]  exponent;
        reg   [15:0] shifted;
        integer      i;
        begin
            value = (pixel == 16'd0) ? 16'd1 : pixel;
            exponent = 4'd0;
            for (i = 1; i < 16; i = i + 1) begin
                if (value[i]) begin
                    exponent = i[3:0];
                end
            end
            shifted = value << (4'd15 - exponent);
            normalize = {exponent, shifted[14:3]};
        end
    endfunction

    function [15:0] log_intensity;
        input [15:0] normalized;
        reg   [8:0]  correction;
        reg   [16:0] total;
        begin
            case (normalized[11:9])
                3'd0:    correction = 9'd102;
                3'd1:    correction = 9'd248;
                3'd2:    correction = 9'd327;
                3'd3:    correction = 9'd353;
                3'd4:    correction = 9'd333;
                3'd5:    correction = 9'd276;
                3'd6:    correction = 9'd186;
                default: correction = 9'd68;
            endcase
            total = {1'b0, normalized} + {8'd0, correction};
            log_intensity = total[16] ? 16'hFFFF : total[15:0];
        end
    endfunction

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
    // Frame counter
    // -------------------------------------------------------------------------

    wire frame_end = (frame_phase == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_phase <= 3'd0;
        end else begin
            frame_phase <= frame_phase + 3'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Pin registers
    // -------------------------------------------------------------------------

    reg        pin_valid;
    reg [63:0] pin_data;
    reg        pin_first;
    reg        pin_last;
    reg        ready_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_first <= 1'b0;
            pin_last <= 1'b0;
            ready_delayed <= 1'b0;
        end else begin
            pin_valid <= pix_valid;
            pin_first <= pix_first;
            pin_last <= pix_last;
            ready_delayed <= pix_ready;
        end
    end

    // Pixel data is kept only where ready was high, since a transfer needs
    // both and every other word is ignored.
    wire pin_clk;

    cfar_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (pix_ready),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk) begin
        pin_data <= pix_data;
    end

    // A transfer at the pins is seen one cycle later
    wire accepted = pin_valid & ready_delayed;

    // -------------------------------------------------------------------------
    // Tile state and beat counters
    // -------------------------------------------------------------------------

    reg [1:0]  state;
    reg [6:0]  group;
    reg [12:0] row;
    reg [4:0]  row_mod;
    reg [3:0]  flush_row;
    reg        hold_full;
    reg        hold_last;
    reg [63:0] hold_normalized;
    reg        credit_ok;

    wire receiving = (state == STATE_IDLE) | (state == STATE_RECEIVE);
    wire flushing = (state == STATE_FLUSH);
    wire beat_available = receiving ? hold_full : 1'b1;
    wire issue = frame_end & credit_ok & beat_available;
    wire row_end = (group == 7'd127);
    wire forced_last = (row == LAST_ROW) & row_end;
    wire received_last = hold_last | forced_last;
    wire flush_end = flushing & (flush_row == 4'd12) & (group == 7'd2);

    // Next state
    reg [1:0] state_next;

    always @(*) begin
        state_next = state;
        if (issue) begin
            case (state)
                STATE_IDLE,
                STATE_RECEIVE: begin
                    if (received_last) begin
                        state_next = row_end ? STATE_FLUSH : STATE_COMPLETE;
                    end else begin
                        state_next = STATE_RECEIVE;
                    end
                end
                STATE_COMPLETE: begin
                    if (row_end) begin
                        state_next = STATE_FLUSH;
                    end
                end
                default: begin
                    if (flush_end) begin
                        state_next = STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            group <= 7'd0;
            row <= 13'd0;
            row_mod <= 5'd0;
            flush_row <= 4'd0;
        end else begin
            state <= state_next;
            if (issue & flush_end) begin
                group <= 7'd0;
                row <= 13'd0;
                row_mod <= 5'd0;
                flush_row <= 4'd0;
            end else if (issue) begin
                group <= group + 7'd1;
                if (row_end) begin
                    row <= row + 13'd1;
                    row_mod <= (row_mod == 5'd27) ? 5'd0 : row_mod + 5'd1;
                    if (flushing) begin
                        flush_row <= flush_row + 4'd1;
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Holding register
    // -------------------------------------------------------------------------

    // While idle, only a beat with pix_first is kept
    wire hold_load = accepted & ((state != STATE_IDLE) | pin_first);
    wire hold_issue = issue & receiving;
    wire hold_full_next = hold_load | (hold_full & ~hold_issue);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            hold_full <= hold_full_next;
            if (hold_load) begin
                hold_last <= pin_last;
            end
        end
    end

    wire hold_clk;

    cfar_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    genvar pixel;

    generate
        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : gen_normalize
            always @(posedge hold_clk) begin
                hold_normalized[16 * pixel +: 16] <= normalize(pin_data[16 * pixel +: 16]);
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    reg  [6:0] outstanding;
    wire [7:0] credit = {1'b0, fifo_free} - {1'b0, outstanding};
    wire       cells_next = (row > 13'd12) | ((row == 13'd12) & (group >= 7'd3));
    wire [6:0] issued_records = (issue & cells_next) ? 7'd4 : 7'd0;

    // The check is one cycle old when a beat issues. This is safe because
    // records written in the meantime lower both terms alike and reads only
    // add room.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 7'd0;
            credit_ok <= 1'b0;
        end else begin
            outstanding <= outstanding + issued_records - {6'd0, res_valid};
            credit_ok <= ~credit[7] & (credit[6:2] != 5'd0);
        end
    end

    // -------------------------------------------------------------------------
    // Ready
    // -------------------------------------------------------------------------

    // pix_ready is never high in two cycles in a row. A transfer is seen one
    // cycle late through the pin registers, and this keeps one holding
    // register enough for every beat that the registered ready lets in.
    wire accepting = (state_next == STATE_RECEIVE) | ((state_next == STATE_IDLE) & cfg_enable);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= ~pix_ready & ~hold_full_next & credit_ok & accepting;
        end
    end

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    wire early_group = (group < 7'd2);
    wire guard_row_eight = (row > 13'd8) | ((row == 13'd8) & ~early_group);
    wire guard_row_seventeen = (row > 13'd17) | ((row == 13'd17) & ~early_group);
    wire cut_row_low = (row < 13'd24) | ((row == 13'd24) & (group < 7'd3));
    wire cut_row_high = flushing & ((group >= 7'd3) | (flush_row != 4'd0));

    // Received pixels, zero pixels to complete a row, or nothing in a flush
    wire [63:0] logs_next;

    generate
        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : gen_log
            assign logs_next[16 * pixel +: 16] = receiving ? log_intensity(hold_normalized[16 * pixel +: 16]) : (flushing ? 16'd0 : LOG_OF_ZERO);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_start <= 1'b0;
            beat_guard_active <= 1'b0;
            beat_sub_read <= 1'b0;
            beat_guard_add_read <= 1'b0;
            beat_guard_sub_read <= 1'b0;
            beat_cells <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            beat_start <= issue;
            if (issue) begin
                beat_guard_active <= (row != 13'd0) | ~early_group;
                beat_sub_read <= (row >= 13'd25);
                beat_guard_add_read <= guard_row_eight;
                beat_guard_sub_read <= guard_row_seventeen;
                beat_cells <= cells_next;
                beat_first <= (row == 13'd12) & (group == 7'd3);
                beat_last <= flush_end;
            end
        end
    end

    // Beat data
    wire beat_clk;

    cfar_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_row_mod <= row_mod;
        beat_group <= group;
        beat_window_zero <= (row == 13'd0);
        beat_guard_zero <= ((row == 13'd0) & ~early_group) | ((row == 13'd1) & early_group);
        beat_edge <= cut_row_low | cut_row_high | (group < 7'd6);
        beat_logs <= logs_next;
    end

    // -------------------------------------------------------------------------
    // Entering row
    // -------------------------------------------------------------------------

    // The column sums take column j of the row in cycle 7 + 2j after the
    // issue. Columns 2 and 3 are wanted after beat_logs has moved on to the
    // next beat and are copied once more.
    reg [12:1] start_delay;
    reg [31:0] add_upper;
    reg [15:0] add_operand;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 12'd0;
        end else begin
            start_delay <= {start_delay[11:1], beat_start};
        end
    end

    wire operand_load = start_delay[5] | start_delay[7] | start_delay[9] | start_delay[11];
    wire operand_taken = start_delay[6] | start_delay[8] | start_delay[10] | start_delay[12];
    wire upper_clk;
    wire operand_clk;
    wire entering_clk;

    // Upper columns
    cfar_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (start_delay[5]),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    always @(posedge upper_clk) begin
        add_upper <= beat_logs[63:32];
    end

    // Column operand
    cfar_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        if (start_delay[11]) begin
            add_operand <= add_upper[31:16];
        end else if (start_delay[9]) begin
            add_operand <= add_upper[15:0];
        end else if (start_delay[7]) begin
            add_operand <= beat_logs[31:16];
        end else begin
            add_operand <= beat_logs[15:0];
        end
    end

    // The operand changes only at its four loads of a beat, so its log and
    // square load on the edge after each and hold the same values as when
    // they reloaded at every edge.
    cfar_clock_gate u_entering_gate (
        .clk         (clk),
        .enable      (operand_taken),
        .test_enable (scan_en),
        .gated_clk   (entering_clk)
    );

    always @(posedge entering_clk) begin
        add_log <= add_operand;
        add_square <= square(add_operand);
    end

endmodule
