// =============================================================================
// cfar_sram_64x64.v  64x64 single-port memory, SG13G2 macro
// =============================================================================

module cfar_sram_64x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [5:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read flag, set at the access edge of a read
    reg  read_pending;
    wire read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    // Read data register. Nothing is placed in front of it, because the
    // access takes most of the period. Its clock opens only on the edge after
    // a read, and the macro holds its output until the next read.
    cfar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
