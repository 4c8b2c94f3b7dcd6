// =============================================================================
// cfar_line_store.v  Last 28 rows of log-intensity
// =============================================================================

module cfar_line_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Processing beat
    input  wire        beat_start,
    input  wire [4:0]  beat_row_mod,
    input  wire [6:0]  beat_group,
    input  wire        beat_sub_read,
    input  wire        beat_guard_add_read,
    input  wire        beat_guard_sub_read,
    input  wire        beat_cells,
    input  wire [63:0] beat_logs,

    // Read data, two cycles after each read, zero for a read left out
    output reg  [63:0] read_data
);

    localparam BANKS = 7;

    // -------------------------------------------------------------------------
    // Access schedule
    // -------------------------------------------------------------------------

    // Cycles after the issue, each access set up one cycle ahead:
    //   1  read row r - 25,   group b      window, leaving row
    //   2  read row r' - 8,   group b - 2  guard, entering row
    //   3  read row r' - 17,  group b - 2  guard, leaving row
    //   4  write row r,       group b
    //   7  read row r'' - 12, group b - 3  cells under test
    reg [6:1] start_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 6'd0;
        end else begin
            start_delay <= {start_delay[5:1], beat_start};
        end
    end

    // Rows are offsets modulo 28 from row r, one less where the group
    // reaches back into the row before
    wire guard_borrow = (beat_group < 7'd2);
    wire cut_borrow = (beat_group < 7'd3);

    reg       access;
    reg       access_write;
    reg [5:0] row_offset;
    reg [6:0] access_group;

    always @(*) begin
        access = 1'b0;
        access_write = 1'b0;
        row_offset = 6'd0;
        access_group = beat_group;
        if (beat_start) begin
            access = beat_sub_read;
            row_offset = 6'd3;
        end else if (start_delay[1]) begin
            access = beat_guard_add_read;
            row_offset = guard_borrow ? 6'd19 : 6'd20;
            access_group = beat_group - 7'd2;
        end else if (start_delay[2]) begin
            access = beat_guard_sub_read;
            row_offset = guard_borrow ? 6'd10 : 6'd11;
            access_group = beat_group - 7'd2;
        end else if (start_delay[3]) begin
            access = 1'b1;
            access_write = 1'b1;
        end else if (start_delay[6]) begin
            access = beat_cells;
            row_offset = cut_borrow ? 6'd15 : 6'd16;
            access_group = beat_group - 7'd3;
        end
    end

    // Row modulo 28 and its bank
    wire [5:0] row_sum = {1'b0, beat_row_mod} + row_offset;
    wire [5:0] row_wrapped = (row_sum >= 6'd28) ? row_sum - 6'd28 : row_sum;
    wire [2:0] access_bank = row_wrapped[4:2];

    // -------------------------------------------------------------------------
    // Memory ports
    // -------------------------------------------------------------------------

    reg [BANKS-1:0] port_enable;
    reg             port_write;
    reg [8:0]       port_address;
    reg [BANKS-1:0] select_first;
    reg [BANKS-1:0] select_second;

    integer bank_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= {BANKS{1'b0}};
            port_write <= 1'b0;
            select_first <= {BANKS{1'b0}};
            select_second <= {BANKS{1'b0}};
        end else begin
            for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin
                port_enable[bank_index] <= access & (access_bank == bank_index[2:0]);
            end
            port_write <= access_write;
            select_first <= port_write ? {BANKS{1'b0}} : port_enable;
            select_second <= select_first;
        end
    end

    always @(posedge clk) begin
        port_address <= {row_wrapped[1:0], access_group};
    end

    wire [64*BANKS-1:0] bank_data;

    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank
            cfar_sram_512x64 u_sram (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .enable     (port_enable[bank]),
                .write      (port_write),
                .address    (port_address),
                .write_data (beat_logs),
                .read_data  (bank_data[64 * bank +: 64])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    always @(*) begin
        read_data = 64'd0;
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin
            read_data = read_data | (bank_data[64 * bank_index +: 64] & {64{select_second[bank_index]}});
        end
    end

endmodule
