// =============================================================================
// cfar_sram_512x64.v  512x64 single-port memory, two sky130 macros
// =============================================================================

module cfar_sram_512x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [31:0] low_data;
    wire [31:0] high_data;

    // Port 1 of each macro is unused and held deselected.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'hF),
        .addr0  (address),
        .din0   (write_data[31:0]),
        .dout0  (low_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'hF),
        .addr0  (address),
        .din0   (write_data[63:32]),
        .dout0  (high_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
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

    // Read data register. The macros drive their data after the falling
    // edge, and this register gives the same two-cycle read as the SG13G2
    // build. Its clock opens only on the edge after a read, so it keeps the
    // last word read while the macro output is undefined.
    cfar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= {high_data, low_data};
    end

endmodule
