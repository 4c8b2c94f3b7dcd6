// =============================================================================
// cfar_threshold.v  Threshold, decision and record packing
// =============================================================================

module cfar_threshold #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                rst_n_pin,
    input  wire                scan_en,

    input  wire                cfg_edge_decide,
    input  wire [319:0]        cfg_table,

    input  wire [LANES-1:0]    lane_valid,
    input  wire [15*LANES-1:0] lane_roughness,
    input  wire [5*LANES-1:0]  lane_index,
    input  wire [23*LANES-1:0] lane_scale,
    input  wire [16*LANES-1:0] lane_intensity,
    input  wire [LANES-1:0]    lane_edge,
    input  wire [LANES-1:0]    lane_first,
    input  wire [LANES-1:0]    lane_last,

    output reg                 res_valid,
    output reg  [63:0]         res_data,
    output reg                 res_first,
    output reg                 res_last
);

    // -------------------------------------------------------------------------
    // Lane select and table entry
    // -------------------------------------------------------------------------

    reg        select_valid;
    reg [14:0] select_roughness;
    reg [4:0]  select_index;
    reg [22:0] select_scale;
    reg [15:0] select_intensity;
    reg        select_edge;
    reg        select_first;
    reg        select_last;
    reg [15:0] table_entry;
    integer    lane;
    integer    entry;

    // At most one lane is valid in a cycle, because lanes leave in slot order
    // two cycles apart.
    always @(*) begin
        select_valid = 1'b0;
        select_roughness = 15'd0;
        select_index = 5'd0;
        select_scale = 23'd0;
        select_intensity = 16'd0;
        select_edge = 1'b0;
        select_first = 1'b0;
        select_last = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            select_valid = select_valid | lane_valid[lane];
            select_roughness = select_roughness | (lane_roughness[15*lane +: 15] & {15{lane_valid[lane]}});
            select_index = select_index | (lane_index[5*lane +: 5] & {5{lane_valid[lane]}});
            select_scale = select_scale | (lane_scale[23*lane +: 23] & {23{lane_valid[lane]}});
            select_intensity = select_intensity | (lane_intensity[16*lane +: 16] & {16{lane_valid[lane]}});
            select_edge = select_edge | (lane_edge[lane] & lane_valid[lane]);
            select_first = select_first | (lane_first[lane] & lane_valid[lane]);
            select_last = select_last | (lane_last[lane] & lane_valid[lane]);
        end
    end

    always @(*) begin
        table_entry = 16'd0;
        for (entry = 0; entry < 20; entry = entry + 1) begin
            table_entry = table_entry | (cfg_table[16*entry +: 16] & {16{select_index == entry[4:0]}});
        end
    end

    // Off until the pin and the synchronized reset are both high, as in the
    // solver lane
    assert property (@(posedge clk) disable iff (!rst_n_pin || !rst_n) $onehot0(lane_valid));

    reg               collect_valid;
    reg               collect_first;
    reg               collect_last;
    reg [14:0]        collect_roughness;
    reg signed [22:0] collect_scale;
    reg [15:0]        collect_intensity;
    reg               collect_edge;
    reg [15:0]        collect_entry;
    wire              collect_clk;

    // The fields load only with a lane's result and hold otherwise. The
    // valid and flag bits stay on clk, so that they clear after the record.
    cfar_clock_gate u_collect_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_valid <= 1'b0;
            collect_first <= 1'b0;
            collect_last <= 1'b0;
        end else begin
            collect_valid <= select_valid;
            collect_first <= select_first;
            collect_last <= select_last;
        end
    end

    always @(posedge collect_clk) begin
        collect_roughness <= select_roughness;
        collect_scale <= select_scale;
        collect_intensity <= select_intensity;
        collect_edge <= select_edge;
        collect_entry <= table_entry;
    end

    // -------------------------------------------------------------------------
    // Threshold and decision
    // -------------------------------------------------------------------------

    // Saturated s6.10 of an s.16 value
    function [15:0] saturate;
        input signed [23:0] value;
        reg signed [17:0] shifted;
        begin
            shifted = value[23:6];
            if (shifted > 18'sd32767) begin
                saturate = 16'h7fff;
            end else if (shifted < -18'sd32768) begin
                saturate = 16'h8000;
            end else begin
                saturate = shifted[15:0];
            end
        end
    endfunction

    wire signed [23:0] scale = {collect_scale[22], collect_scale};
    wire signed [23:0] entry_scaled = {{2{collect_entry[15]}}, collect_entry, 6'd0};
    wire signed [23:0] threshold = scale + entry_scaled;
    wire signed [23:0] intensity_scaled = {4'd0, collect_intensity, 4'd0};
    wire               exceeds = intensity_scaled > threshold;
    wire               decision = exceeds & (~collect_edge | cfg_edge_decide);
    wire [15:0]        log_scale = saturate(scale);
    wire [15:0]        log_threshold = saturate(threshold);
    wire               record_clk;

    cfar_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (collect_valid),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_first <= 1'b0;
            res_last <= 1'b0;
        end else begin
            res_valid <= collect_valid;
            res_first <= collect_first;
            res_last <= collect_last;
        end
    end

    // Record fields
    always @(posedge record_clk) begin
        res_data <= {decision, collect_intensity, log_threshold, collect_roughness, log_scale};
    end

endmodule
