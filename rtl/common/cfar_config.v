// =============================================================================
// cfar_config.v  Core copy of the ring configuration
// =============================================================================

module cfar_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         config_request,
    output reg          config_acknowledge,
    input  wire [325:0] held_frame,
    input  wire         cfg_locked,
    output reg          cfg_enable,
    output reg          cfg_edge_decide,
    output reg  [3:0]   cfg_looks,
    output reg  [319:0] cfg_table
);

    // -------------------------------------------------------------------------
    // Handshake, core side
    // -------------------------------------------------------------------------

    wire request_seen;
    wire copy;

    cfar_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (request_seen)
    );

    // held_frame crosses without synchronizers. It is stable from the
    // request's rise until the ring has seen the acknowledge fall, and it is
    // sampled only under copy.
    assign copy = request_seen & ~config_acknowledge & ~cfg_locked;

    // Cleared without the request and set by the copy. One load enable serves
    // both, so that the equivalence reference has no unknown default.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
        end else if (copy | ~request_seen) begin
            config_acknowledge <= copy;
        end
    end

    // -------------------------------------------------------------------------
    // Frame fields
    // -------------------------------------------------------------------------

    // Fields are sent MSB first from frame bit 0, and each threshold entry is
    // mirrored bit by bit into cfg_table.
    wire [3:0]   frame_looks;
    wire [319:0] frame_table;

    assign frame_looks = {held_frame[2], held_frame[3], held_frame[4], held_frame[5]};

    genvar entry;
    genvar bit_index;
    generate
        for (entry = 0; entry < 20; entry = entry + 1) begin : threshold_entry
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : threshold_bit
                assign frame_table[16*entry+15-bit_index] = held_frame[6+16*entry+bit_index];
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Configuration registers
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_edge_decide <= 1'b0;
            cfg_looks <= 4'd1;
        end else if (copy) begin
            cfg_enable <= held_frame[0];
            cfg_edge_decide <= held_frame[1];
            cfg_looks <= frame_looks;
        end
    end

    wire table_clk;

    cfar_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_table <= 320'd0;
        end else begin
            cfg_table <= frame_table;
        end
    end

endmodule
