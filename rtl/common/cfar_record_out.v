// =============================================================================
// cfar_record_out.v  Output FIFO and record stream register
// =============================================================================

module cfar_record_out #(
    parameter DEPTH = 48
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        res_valid,
    input  wire [63:0] res_data,
    input  wire        res_first,
    input  wire        res_last,
    output reg         rec_valid,
    input  wire        rec_ready,
    output reg  [63:0] rec_data,
    output reg         rec_first,
    output reg         rec_last,
    output reg  [6:0]  fifo_free
);

    function integer index_bits;
        input integer count;
        integer remaining;
        begin
            index_bits = 1;
            for (remaining = count - 1; remaining > 1; remaining = remaining >> 1) begin
                index_bits = index_bits + 1;
            end
        end
    endfunction

    localparam INDEX_BITS = index_bits(DEPTH);

    localparam [6:0]            FREE_ALL   = DEPTH;
    localparam [INDEX_BITS-1:0] LAST_INDEX = DEPTH - 1;

    // Depths outside 4 to 127 are refused at elaboration. fifo_free is seven
    // bits wide, and the credit check works in beats of four records.
    generate
        if (DEPTH < 4 || DEPTH > 127) begin : depth_out_of_range
            cfar_record_out_depth_must_be_4_to_127 u_refuse ();
        end
    endgenerate

    // -------------------------------------------------------------------------
    // FIFO
    // -------------------------------------------------------------------------

    reg [INDEX_BITS-1:0] write_index;
    reg [INDEX_BITS-1:0] read_index;

    wire fifo_empty;
    wire output_load;
    wire pop;

    // rec_ready comes straight from its pin and decides the pop in the same
    // cycle. A pin flip-flop here would lose or repeat a record.
    assign fifo_empty = (fifo_free == FREE_ALL);
    assign output_load = rec_ready | ~rec_valid;
    assign pop = output_load & ~fifo_empty;

    // Storage, one clock gate an entry
    wire [66*DEPTH-1:0] entries;

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            localparam [INDEX_BITS-1:0] SLOT_INDEX = slot;

            wire       entry_clk;
            reg [65:0] entry;

            cfar_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (res_valid & (write_index == SLOT_INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {res_last, res_first, res_data};
            end

            assign entries[66*slot +: 66] = entry;
        end
    endgenerate

    // Head entry, as an AND-OR over the entries. An index past the last
    // entry never occurs from reset, and there it reads 0, not an unknown.
    reg [65:0] head;
    integer    position;

    always @(*) begin
        head = 66'd0;
        for (position = 0; position < DEPTH; position = position + 1) begin
            head = head | (entries[66*position +: 66] & {66{read_index == position[INDEX_BITS-1:0]}});
        end
    end

    // Indices and free count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
            read_index <= {INDEX_BITS{1'b0}};
            fifo_free <= FREE_ALL;
        end else begin
            if (res_valid) begin
                write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
            end
            if (pop) begin
                read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
            end
            fifo_free <= fifo_free - {6'd0, res_valid} + {6'd0, pop};
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else if (output_load) begin
            rec_valid <= ~fifo_empty;
        end
    end

    // Loaded on a pop alone. An idle output keeps its last record. The
    // register stays ungated, because a registered gate enable would lag the
    // live pop by one edge, send one record twice and lose the next.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_data <= 64'd0;
            rec_first <= 1'b0;
            rec_last <= 1'b0;
        end else if (pop) begin
            rec_data <= head[63:0];
            rec_first <= head[64];
            rec_last <= head[65];
        end
    end

endmodule
