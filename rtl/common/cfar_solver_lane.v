// =============================================================================
// cfar_solver_lane.v  Roughness and scale solver, one lane
// =============================================================================

module cfar_solver_lane (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               rst_n_pin,
    input  wire               scan_en,

    input  wire               entry_valid,
    input  wire signed [24:0] entry_trigamma,
    input  wire signed [21:0] entry_base,
    input  wire [15:0]        entry_intensity,
    input  wire               entry_edge,
    input  wire               entry_first,
    input  wire               entry_last,

    output reg                result_valid,
    output reg  [14:0]        result_roughness,
    output reg  [4:0]         result_index,
    output reg  signed [22:0] result_scale,
    output reg  [15:0]        result_intensity,
    output reg                result_edge,
    output reg                result_first,
    output reg                result_last
);

    // -------------------------------------------------------------------------
    // Loop registers
    // -------------------------------------------------------------------------

    reg               stage0_valid;
    reg [1:0]         stage0_pass;
    reg [1:0]         stage0_tag;
    reg [14:0]        stage0_roughness;

    reg               stage1_valid;
    reg [1:0]         stage1_pass;
    reg [1:0]         stage1_tag;
    reg [14:0]        stage1_roughness;
    reg [4:0]         stage1_index;
    reg [10:0]        stage1_offset;
    reg signed [21:0] stage1_value;
    reg [15:0]        stage1_slope;
    reg [2:0]         stage1_exponent;
    reg [15:0]        stage1_reciprocal;

    reg               stage2_valid;
    reg [1:0]         stage2_pass;
    reg [1:0]         stage2_tag;
    reg [14:0]        stage2_roughness;
    reg [4:0]         stage2_index;
    reg [26:0]        stage2_product;
    reg signed [21:0] stage2_value;
    reg [2:0]         stage2_exponent;
    reg [15:0]        stage2_reciprocal;

    reg               stage3_valid;
    reg [1:0]         stage3_pass;
    reg [1:0]         stage3_tag;
    reg [14:0]        stage3_roughness;
    reg [4:0]         stage3_index;
    reg signed [23:0] stage3_step;
    reg [15:0]        stage3_reciprocal;
    reg [2:0]         stage3_exponent;

    reg               stage4_valid;
    reg [1:0]         stage4_pass;
    reg [1:0]         stage4_tag;
    reg [14:0]        stage4_roughness;
    reg signed [39:0] stage4_product;
    reg [2:0]         stage4_exponent;

    reg               stage5_valid;
    reg [1:0]         stage5_pass;
    reg [1:0]         stage5_tag;
    reg [14:0]        stage5_roughness;
    reg signed [27:0] stage5_change;

    reg               stage6_valid;
    reg [1:0]         stage6_pass;
    reg [1:0]         stage6_tag;
    reg [14:0]        stage6_roughness;

    // -------------------------------------------------------------------------
    // Lane clock
    // -------------------------------------------------------------------------

    // The lane clock drives the pointer and the valid, pass and tag bits. Every
    // valid bit of the lane keeps it running, so the edge that clears the last
    // one still arrives. The data gates below take clk, not the lane clock, to
    // keep every gated register one gate from the root.
    wire lane_busy = entry_valid | stage0_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | result_valid;
    wire lane_clk;

    cfar_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // -------------------------------------------------------------------------
    // Cell context
    // -------------------------------------------------------------------------

    // Four entries, because a cell reads its context for the last time 25
    // cycles after entry and the fourth later entry comes 32 cycles after it.
    reg [1:0]          write_pointer;
    wire signed [24:0] context_trigamma [0:3];
    wire signed [21:0] context_base [0:3];
    wire [15:0]        context_intensity [0:3];
    wire [3:0]         context_edge;
    wire [3:0]         context_first;
    wire [3:0]         context_last;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
        end else if (entry_valid) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_context
            wire              write = entry_valid & (write_pointer == entry);
            wire              context_clk;
            reg signed [24:0] trigamma;
            reg signed [21:0] base;
            reg [15:0]        intensity;
            reg               edge_flag;
            reg               first_flag;
            reg               last_flag;

            cfar_clock_gate u_context_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (scan_en),
                .gated_clk   (context_clk)
            );

            always @(posedge context_clk) begin
                trigamma <= entry_trigamma;
                base <= entry_base;
                intensity <= entry_intensity;
                edge_flag <= entry_edge;
                first_flag <= entry_first;
                last_flag <= entry_last;
            end

            assign context_trigamma[entry] = trigamma;
            assign context_base[entry] = base;
            assign context_intensity[entry] = intensity;
            assign context_edge[entry] = edge_flag;
            assign context_first[entry] = first_flag;
            assign context_last[entry] = last_flag;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Seed
    // -------------------------------------------------------------------------

    reg [2:0] seed_position;
    reg [1:0] seed_upper;

    always @(*) begin
        if (entry_trigamma[17]) begin
            seed_position = 3'd5;
            seed_upper = entry_trigamma[16:15];
        end else if (entry_trigamma[16]) begin
            seed_position = 3'd4;
            seed_upper = entry_trigamma[15:14];
        end else if (entry_trigamma[15]) begin
            seed_position = 3'd3;
            seed_upper = entry_trigamma[14:13];
        end else if (entry_trigamma[14]) begin
            seed_position = 3'd2;
            seed_upper = entry_trigamma[13:12];
        end else if (entry_trigamma[13]) begin
            seed_position = 3'd1;
            seed_upper = entry_trigamma[12:11];
        end else begin
            seed_position = 3'd0;
            seed_upper = entry_trigamma[11:10];
        end
    end

    wire [4:0]  seed_index = {seed_position, 2'b00} + {3'd0, seed_upper};
    wire [14:0] table_seed;

    cfar_seed_rom u_seed_rom (
        .index (seed_index),
        .seed  (table_seed)
    );

    wire        seed_low = entry_trigamma < 25'sd4096;
    wire        seed_high = entry_trigamma >= 25'sd262144;
    wire [14:0] seed = seed_low ? 15'd32767 : seed_high ? 15'd1024 : table_seed;

    // -------------------------------------------------------------------------
    // Stage 0, entry or return
    // -------------------------------------------------------------------------

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage0_pass <= 2'd0;
            stage0_tag <= 2'd0;
        end else if (entry_valid) begin
            stage0_valid <= 1'b1;
            stage0_pass <= 2'd0;
            stage0_tag <= write_pointer;
        end else begin
            stage0_valid <= stage6_valid;
            stage0_pass <= stage6_pass + 2'd1;
            stage0_tag <= stage6_tag;
        end
    end

    wire stage0_clk;

    cfar_clock_gate u_stage0_gate (
        .clk         (clk),
        .enable      (entry_valid | stage6_valid),
        .test_enable (scan_en),
        .gated_clk   (stage0_clk)
    );

    always @(posedge stage0_clk) begin
        stage0_roughness <= entry_valid ? seed : stage6_roughness;
    end

    // A return never meets an entry, because entries are 8 cycles apart and a
    // cell returns to stage 0 after 7, 14 and 21 cycles. The check also waits
    // for the reset pin, because the synchronized reset has no known value
    // until the pin has been low for two edges.
    assert property (@(posedge clk) disable iff (!rst_n_pin || !rst_n) entry_valid |-> !stage6_valid);

    // -------------------------------------------------------------------------
    // Stage 1, segment and table
    // -------------------------------------------------------------------------

    reg [2:0] exponent;

    always @(*) begin
        if (stage0_roughness[14]) begin
            exponent = 3'd4;
        end else if (stage0_roughness[13]) begin
            exponent = 3'd3;
        end else if (stage0_roughness[12]) begin
            exponent = 3'd2;
        end else if (stage0_roughness[11]) begin
            exponent = 3'd1;
        end else begin
            exponent = 3'd0;
        end
    end

    wire [3:0]  mantissa_shift = {1'b0, exponent} + 4'd7;
    wire [14:0] roughness_shifted = stage0_roughness >> mantissa_shift;
    wire [14:0] offset_mask = ~(15'h7fff << mantissa_shift);
    wire [14:0] offset = stage0_roughness & offset_mask;
    wire [5:0]  segment = {exponent, roughness_shifted[2:0]};
    wire        stage0_final = stage0_pass == 2'd3;

    wire [17:0]        trigamma_value;
    wire [15:0]        trigamma_slope;
    wire [15:0]        trigamma_reciprocal;
    wire signed [20:0] digamma_value;
    wire [15:0]        digamma_slope;

    cfar_segment_rom u_segment_rom (
        .seg                 (segment),
        .trigamma_value      (trigamma_value),
        .trigamma_slope      (trigamma_slope),
        .trigamma_reciprocal (trigamma_reciprocal),
        .digamma_value       (digamma_value),
        .digamma_slope       (digamma_slope)
    );

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_pass <= 2'd0;
            stage1_tag <= 2'd0;
        end else begin
            stage1_valid <= stage0_valid;
            stage1_pass <= stage0_pass;
            stage1_tag <= stage0_tag;
        end
    end

    wire stage1_clk;

    cfar_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (stage0_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    // The last pass reuses the slope multiplier for the digamma segment.
    always @(posedge stage1_clk) begin
        stage1_roughness <= stage0_roughness;
        stage1_index <= segment[5:1];
        stage1_offset <= offset[10:0];
        stage1_value <= stage0_final ? {digamma_value[20], digamma_value} : {4'd0, trigamma_value};
        stage1_slope <= stage0_final ? digamma_slope : trigamma_slope;
        stage1_exponent <= exponent;
        stage1_reciprocal <= trigamma_reciprocal;
    end

    // -------------------------------------------------------------------------
    // Stage 2, slope product
    // -------------------------------------------------------------------------

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_pass <= 2'd0;
            stage2_tag <= 2'd0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_pass <= stage1_pass;
            stage2_tag <= stage1_tag;
        end
    end

    wire stage2_clk;

    cfar_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_roughness <= stage1_roughness;
        stage2_index <= stage1_index;
        stage2_product <= stage1_offset * stage1_slope;
        stage2_value <= stage1_value;
        stage2_exponent <= stage1_exponent;
        stage2_reciprocal <= stage1_reciprocal;
    end

    // -------------------------------------------------------------------------
    // Stage 3, trigamma difference or digamma
    // -------------------------------------------------------------------------

    wire               stage2_final = stage2_pass == 2'd3;
    wire [3:0]         slope_shift = stage2_final ? {1'b0, stage2_exponent} + 4'd8 : {stage2_exponent, 1'b0} + 4'd7;
    wire [26:0]        product_shifted = stage2_product >> slope_shift;
    wire signed [26:0] slope_term = $signed({7'd0, product_shifted[19:0]});
    wire signed [24:0] target = context_trigamma[stage2_tag];
    wire signed [26:0] target_extended = {{2{target[24]}}, target};
    wire signed [26:0] value_extended = {{5{stage2_value[21]}}, stage2_value};
    wire signed [26:0] difference = value_extended - slope_term - target_extended;
    wire signed [26:0] digamma_sum = value_extended + slope_term;
    wire               difference_high = ~difference[26] & (difference[25:23] != 3'b000);
    wire               difference_low = difference[26] & (difference[25:23] != 3'b111);
    wire signed [23:0] difference_clamped = difference_high ? {1'b0, {23{1'b1}}} : difference_low ? {1'b1, 23'd0} : difference[23:0];

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_pass <= 2'd0;
            stage3_tag <= 2'd0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_pass <= stage2_pass;
            stage3_tag <= stage2_tag;
        end
    end

    wire stage3_clk;

    cfar_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        stage3_roughness <= stage2_roughness;
        stage3_index <= stage2_index;
        stage3_step <= stage2_final ? digamma_sum[23:0] : difference_clamped;
        stage3_reciprocal <= stage2_reciprocal;
        stage3_exponent <= stage2_exponent;
    end

    // -------------------------------------------------------------------------
    // Stage 4, reciprocal product
    // -------------------------------------------------------------------------

    wire signed [40:0] step_product = stage3_step * $signed({1'b0, stage3_reciprocal});
    wire               stage3_final = stage3_pass == 2'd3;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage4_pass <= 2'd0;
            stage4_tag <= 2'd0;
        end else begin
            stage4_valid <= stage3_valid & ~stage3_final;
            stage4_pass <= stage3_pass;
            stage4_tag <= stage3_tag;
        end
    end

    // The last pass leaves the loop at stage 3, so stage 4 loads only on the
    // passes that go on to it, as its valid bit does.
    wire stage4_clk;

    cfar_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid & ~stage3_final),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        stage4_roughness <= stage3_roughness;
        stage4_product <= step_product[39:0];
        stage4_exponent <= stage3_exponent;
    end

    // -------------------------------------------------------------------------
    // Stage 5, roughness change
    // -------------------------------------------------------------------------

    wire [4:0]         step_shift = 5'd21 - {1'b0, stage4_exponent, 1'b0};
    wire signed [39:0] change = stage4_product >>> step_shift;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
            stage5_pass <= 2'd0;
            stage5_tag <= 2'd0;
        end else begin
            stage5_valid <= stage4_valid;
            stage5_pass <= stage4_pass;
            stage5_tag <= stage4_tag;
        end
    end

    wire stage5_clk;

    cfar_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage4_valid),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always @(posedge stage5_clk) begin
        stage5_roughness <= stage4_roughness;
        stage5_change <= change[27:0];
    end

    // -------------------------------------------------------------------------
    // Stage 6, new roughness
    // -------------------------------------------------------------------------

    wire signed [28:0] roughness_sum = $signed({14'd0, stage5_roughness}) + stage5_change;
    wire               roughness_low = roughness_sum < 29'sd1024;
    wire               roughness_high = roughness_sum > 29'sd32767;
    wire [14:0]        roughness_next = roughness_low ? 15'd1024 : roughness_high ? 15'd32767 : roughness_sum[14:0];

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid <= 1'b0;
            stage6_pass <= 2'd0;
            stage6_tag <= 2'd0;
        end else begin
            stage6_valid <= stage5_valid;
            stage6_pass <= stage5_pass;
            stage6_tag <= stage5_tag;
        end
    end

    wire stage6_clk;

    cfar_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (stage5_valid),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always @(posedge stage6_clk) begin
        stage6_roughness <= roughness_next;
    end

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    wire               result_next = stage3_valid & stage3_final;
    wire signed [21:0] digamma_step = stage3_step[21:0];

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_first <= 1'b0;
            result_last <= 1'b0;
        end else begin
            result_valid <= result_next;
            result_first <= result_next & context_first[stage3_tag];
            result_last <= result_next & context_last[stage3_tag];
        end
    end

    // The result fields change only with a result, and hold in between. The
    // threshold unit reads them only with result_valid.
    wire result_clk;

    cfar_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_next),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_roughness <= stage3_roughness;
        result_index <= stage3_index;
        result_scale <= context_base[stage3_tag] + digamma_step;
        result_intensity <= context_intensity[stage3_tag];
        result_edge <= context_edge[stage3_tag];
    end

endmodule
