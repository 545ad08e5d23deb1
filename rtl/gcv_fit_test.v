// -----------------------------------------------------------------------------
// gcv_fit_test.v : window fit test, one axis per cycle
// -----------------------------------------------------------------------------

module gcv_fit_test (
    input  wire        clk,
    input  wire        test_enable,

    // one axis per cycle, x then y
    input  wire        axis_valid,
    input  wire        axis_y,
    input  wire [15:0] corner00,
    input  wire [15:0] corner10,
    input  wire [15:0] corner01,
    input  wire [15:0] corner11,
    input  wire [10:0] frame_size,

    // per-axis result, four cycles later, held while result_valid is low
    output reg         result_valid,
    output reg         result_y,
    output reg         fail_size,
    output reg         fail_edge,
    output reg         fail_step,
    output reg  [10:0] origin,
    output reg  [4:0]  rows
);

    // Only the valid bits run on the free clock. The corner unit reads the
    // results with result_valid alone, so the rest of each stage is clocked
    // by the valid bit of the stage before it.

    // -------------------------------------------------------------------------
    // Stage 1: weighted corner sums and corner steps
    // -------------------------------------------------------------------------

    wire signed [24:0] a25;
    wire signed [24:0] b25;
    wire signed [24:0] c25;
    wire signed [20:0] b21;
    wire signed [20:0] c21;
    wire signed [20:0] d21;
    wire signed [16:0] a17;
    wire signed [16:0] b17;
    wire signed [16:0] c17;
    wire signed [16:0] d17;

    assign a25 = {{9{corner00[15]}}, corner00};
    assign b25 = {{9{corner10[15]}}, corner10};
    assign c25 = {{9{corner01[15]}}, corner01};
    assign b21 = {{5{corner10[15]}}, corner10};
    assign c21 = {{5{corner01[15]}}, corner01};
    assign d21 = {{5{corner11[15]}}, corner11};
    assign a17 = {corner00[15], corner00};
    assign b17 = {corner10[15], corner10};
    assign c17 = {corner01[15], corner01};
    assign d17 = {corner11[15], corner11};

    reg               stage1_valid;
    reg               stage1_y;
    reg        [10:0] stage1_size;
    reg signed [15:0] stage1_s00;
    reg signed [12:0] stage1_p10;
    reg signed [12:0] stage1_p01;
    reg signed [20:0] stage1_k;
    reg signed [16:0] stage1_di0;
    reg signed [16:0] stage1_di1;
    reg signed [16:0] stage1_dj0;
    reg signed [16:0] stage1_dj1;

    // s(15,0) = (16 C00 + 240 C10 + 128) >>> 8, s(0,15) likewise with C01,
    // and s(15,15) = (C00 + 15 k + 128) >>> 8 with k = C10 + C01 + 15 C11.
    // Only the pixel part s >>> 4 is kept, since the floor is monotonic.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] n10;
    wire signed [24:0] n01;
    /* verilator lint_on UNUSEDSIGNAL */

    assign n10 = (a25 <<< 4) + (b25 <<< 8) - (b25 <<< 4) + 25'sd128;
    assign n01 = (a25 <<< 4) + (c25 <<< 8) - (c25 <<< 4) + 25'sd128;

    wire stage1_clk;

    gcv_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (axis_valid),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    always @(posedge clk) begin
        stage1_valid <= axis_valid;
    end

    always @(posedge stage1_clk) begin
        stage1_y <= axis_y;
        stage1_size <= frame_size;
        stage1_s00 <= corner00;
        stage1_p10 <= n10[24:12];
        stage1_p01 <= n01[24:12];
        stage1_k <= b21 + c21 + (d21 <<< 4) - d21;
        stage1_di0 <= b17 - a17;
        stage1_di1 <= d17 - c17;
        stage1_dj0 <= c17 - a17;
        stage1_dj1 <= d17 - b17;
    end

    // -------------------------------------------------------------------------
    // Stage 2: far corner sample and step magnitudes
    // -------------------------------------------------------------------------

    wire signed [25:0] s00_26;
    wire signed [25:0] k26;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] n11;
    /* verilator lint_on UNUSEDSIGNAL */

    assign s00_26 = {{10{stage1_s00[15]}}, stage1_s00};
    assign k26 = {{5{stage1_k[20]}}, stage1_k};
    assign n11 = s00_26 + (k26 <<< 4) - k26 + 26'sd128;

    reg               stage2_valid;
    reg               stage2_y;
    reg        [10:0] stage2_size;
    reg signed [13:0] stage2_p00;
    reg signed [13:0] stage2_p10;
    reg signed [13:0] stage2_p01;
    reg signed [13:0] stage2_p11;
    reg        [16:0] stage2_ai0;
    reg        [16:0] stage2_ai1;
    reg        [16:0] stage2_aj0;
    reg        [16:0] stage2_aj1;

    wire stage2_clk;

    gcv_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    always @(posedge clk) begin
        stage2_valid <= stage1_valid;
    end

    always @(posedge stage2_clk) begin
        stage2_y <= stage1_y;
        stage2_size <= stage1_size;
        stage2_p00 <= {{2{stage1_s00[15]}}, stage1_s00[15:4]};
        stage2_p10 <= {stage1_p10[12], stage1_p10};
        stage2_p01 <= {stage1_p01[12], stage1_p01};
        stage2_p11 <= n11[25:12];
        stage2_ai0 <= stage1_di0[16] ? -stage1_di0 : stage1_di0;
        stage2_ai1 <= stage1_di1[16] ? -stage1_di1 : stage1_di1;
        stage2_aj0 <= stage1_dj0[16] ? -stage1_dj0 : stage1_dj0;
        stage2_aj1 <= stage1_dj1[16] ? -stage1_dj1 : stage1_dj1;
    end

    // -------------------------------------------------------------------------
    // Stage 3: extremes of the four samples, Si and Sj
    // -------------------------------------------------------------------------

    wire               lt_00_10;
    wire               lt_00_01;
    wire               lt_00_11;
    wire               lt_10_01;
    wire               lt_10_11;
    wire               lt_01_11;
    wire signed [13:0] pixel_min;
    wire signed [13:0] pixel_max;
    wire        [16:0] step_i;
    wire        [16:0] step_j;

    assign lt_00_10 = stage2_p00 < stage2_p10;
    assign lt_00_01 = stage2_p00 < stage2_p01;
    assign lt_00_11 = stage2_p00 < stage2_p11;
    assign lt_10_01 = stage2_p10 < stage2_p01;
    assign lt_10_11 = stage2_p10 < stage2_p11;
    assign lt_01_11 = stage2_p01 < stage2_p11;

    // all six comparisons in parallel, then one select
    assign pixel_min = (lt_00_10 & lt_00_01 & lt_00_11) ? stage2_p00 :
                       (~lt_00_10 & lt_10_01 & lt_10_11) ? stage2_p10 :
                       (~lt_00_01 & ~lt_10_01 & lt_01_11) ? stage2_p01 :
                       stage2_p11;

    assign pixel_max = (~lt_00_10 & ~lt_00_01 & ~lt_00_11) ? stage2_p00 :
                       (lt_00_10 & ~lt_10_01 & ~lt_10_11) ? stage2_p10 :
                       (lt_00_01 & lt_10_01 & ~lt_01_11) ? stage2_p01 :
                       stage2_p11;

    assign step_i = (stage2_ai0 < stage2_ai1) ? stage2_ai1 : stage2_ai0;
    assign step_j = (stage2_aj0 < stage2_aj1) ? stage2_aj1 : stage2_aj0;

    reg               stage3_valid;
    reg               stage3_y;
    reg        [10:0] stage3_size;
    reg signed [13:0] stage3_lo;
    reg signed [13:0] stage3_top;
    reg        [17:0] stage3_step;

    wire stage3_clk;

    gcv_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (test_enable),
        .gated_clk   (stage3_clk)
    );

    always @(posedge clk) begin
        stage3_valid <= stage2_valid;
    end

    always @(posedge stage3_clk) begin
        stage3_y <= stage2_y;
        stage3_size <= stage2_size;
        stage3_lo <= pixel_min;
        stage3_top <= pixel_max;
        stage3_step <= {1'b0, step_i} + {1'b0, step_j};
    end

    // -------------------------------------------------------------------------
    // Stage 4: the three tests, origin and rows
    // -------------------------------------------------------------------------

    // hi = top + 1, so hi - lo + 1 > 24 is top - lo > 22 and hi > size - 1
    // is top >= size - 1.
    wire signed [14:0] top15;
    wire signed [14:0] span;
    wire signed [14:0] size15;
    wire signed [14:0] clamp15;
    wire signed [14:0] lo15;
    wire               over_size;
    wire               over_low;
    wire               over_high;
    wire               over_step;
    wire        [10:0] clamp_origin;

    assign lo15 = {stage3_lo[13], stage3_lo};
    assign size15 = {4'b0000, stage3_size};
    assign top15 = {stage3_top[13], stage3_top};
    assign span = top15 - lo15;
    assign over_size = span > 15'sd22;
    assign over_low = stage3_lo[13];
    assign over_high = top15 >= size15 - 15'sd1;
    assign over_step = stage3_step >= 18'd496;

    // A frame narrower than 24 pixels is not a legal setting. It gets
    // origin 0 rather than a wrapped one.
    assign clamp15 = size15 - 15'sd24;
    assign clamp_origin = clamp15[14] ? 11'd0 : clamp15[10:0];

    wire stage4_clk;

    gcv_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid),
        .test_enable (test_enable),
        .gated_clk   (stage4_clk)
    );

    always @(posedge clk) begin
        result_valid <= stage3_valid;
    end

    always @(posedge stage4_clk) begin
        result_y <= stage3_y;
        fail_size <= over_size;
        fail_edge <= over_low | over_high;
        fail_step <= over_step;
        if (~stage3_y & (lo15 > clamp15)) begin
            origin <= clamp_origin;
        end else begin
            origin <= stage3_lo[10:0];
        end
        rows <= span[4:0] + 5'd2;
    end

endmodule
