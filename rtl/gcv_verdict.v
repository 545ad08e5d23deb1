// -----------------------------------------------------------------------------
// gcv_verdict.v : mean-difference and correlation tests
// -----------------------------------------------------------------------------

module gcv_verdict (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // sums
    input  wire        sums_valid,
    input  wire [15:0] sum_a,
    input  wire [15:0] sum_b,
    input  wire [22:0] sum_aa,
    input  wire [22:0] sum_bb,
    input  wire [22:0] sum_ab,

    // thresholds
    input  wire [7:0]  cfg_mean_delta,
    input  wire [15:0] cfg_rho2,
    input  wire [31:0] cfg_var_floor,

    // verdict
    output reg         verdict_valid,
    output reg         verdict_mean_fault,
    output reg         verdict_corr_fault,
    output reg         verdict_low_texture
);

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    // Cycle 0 is the one with sums_valid. The multiplier returns a product
    // three cycles after its operands are chosen.
    //   0  Sa * Sa          3  va = 256 Saa - Sa^2
    //   1  Sb * Sb          4  vb = 256 Sbb - Sb^2, and rho2 * va
    //   2  Sa * Sb          5  cov = 256 Sab - Sa Sb
    //   7  X[29:0] * vb     10 load (X[29:0] vb) >> 16, X = rho2 va
    //   8  X[45:30] * vb    11 add X[45:30] vb << 14, giving (rho2 va vb) >> 16
    //   9  cov * cov        12 compare cov^2 and register the verdict
    reg [12:1] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 12'd0;
        end else begin
            step <= {step[11:1], sums_valid};
        end
    end

    // -------------------------------------------------------------------------
    // Multiplier
    // -------------------------------------------------------------------------

    // Every operand fits 30 bits: va, vb and |cov| are below 2^30 for any
    // 256 pixels of 8 bits, and cov^2 matters only when cov is positive.
    reg  [29:0] multiplicand;
    reg  [29:0] multiplier;
    wire [59:0] product;
    reg  [29:0] variance_a;
    reg  [29:0] variance_b;
    reg  [30:0] covariance;

    // Operands, and each multiplier stage in the cycle after its input
    // stage loads. The multiplier's registers hold between tiles.
    wire operand_load;
    wire stage_load;
    wire product_load;
    wire operand_clk;

    assign operand_load = sums_valid | step[1] | step[2] | step[4] | step[7] | step[8] | step[9];
    assign stage_load = step[1] | step[2] | step[3] | step[5] | step[8] | step[9] | step[10];
    assign product_load = step[2] | step[3] | step[4] | step[6] | step[9] | step[10] | step[11];

    gcv_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        if (sums_valid) begin
            multiplicand <= {14'd0, sum_a};
            multiplier   <= {14'd0, sum_a};
        end
        if (step[1]) begin
            multiplicand <= {14'd0, sum_b};
            multiplier   <= {14'd0, sum_b};
        end
        if (step[2]) begin
            multiplicand <= {14'd0, sum_a};
            multiplier   <= {14'd0, sum_b};
        end
        if (step[4]) begin
            multiplicand <= {14'd0, cfg_rho2};
            multiplier   <= variance_a;
        end
        if (step[7]) begin
            multiplicand <= product[29:0];
            multiplier   <= variance_b;
        end
        if (step[8]) begin
            multiplicand <= {14'd0, product[45:30]};
            multiplier   <= variance_b;
        end
        if (step[9]) begin
            multiplicand <= covariance[29:0];
            multiplier   <= covariance[29:0];
        end
    end

    gcv_verdict_multiplier u_multiplier (
        .clk          (clk),
        .test_enable  (test_enable),
        .stage_load   (stage_load),
        .product_load (product_load),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // -------------------------------------------------------------------------
    // Variances and covariance
    // -------------------------------------------------------------------------

    // 256 S - product, modulo 2^31, which holds cov exactly and va, vb in
    // their low 30 bits
    wire [22:0] second_moment;
    wire [30:0] moment_difference;

    assign second_moment = step[3] ? sum_aa : (step[4] ? sum_bb : sum_ab);

    gcv_prefix_adder #(
        .WIDTH (31)
    ) u_moment_subtract (
        .a        ({second_moment, 8'd0}),
        .b        (~product[30:0]),
        .carry_in (1'b1),
        .sum      (moment_difference)
    );

    wire variance_a_clk;
    wire variance_b_clk;
    wire covariance_clk;

    gcv_clock_gate u_variance_a_gate (
        .clk         (clk),
        .enable      (step[3]),
        .test_enable (test_enable),
        .gated_clk   (variance_a_clk)
    );

    gcv_clock_gate u_variance_b_gate (
        .clk         (clk),
        .enable      (step[4]),
        .test_enable (test_enable),
        .gated_clk   (variance_b_clk)
    );

    gcv_clock_gate u_covariance_gate (
        .clk         (clk),
        .enable      (step[5]),
        .test_enable (test_enable),
        .gated_clk   (covariance_clk)
    );

    always @(posedge variance_a_clk) begin
        variance_a <= moment_difference[29:0];
    end

    always @(posedge variance_b_clk) begin
        variance_b <= moment_difference[29:0];
    end

    always @(posedge covariance_clk) begin
        covariance <= moment_difference;
    end

    // -------------------------------------------------------------------------
    // Correlation bound
    // -------------------------------------------------------------------------

    // One adder forms bound = (X[29:0] vb >> 16) + (X[45:30] vb << 14) in
    // cycle 11, and in cycle 12 cov^2 - bound, whose sign bit is the test.
    reg  [59:0] bound;
    wire [60:0] bound_augend;
    wire [60:0] bound_addend;
    wire [60:0] bound_sum;

    assign bound_augend = step[11] ? {1'b0, bound} : {1'b0, product};
    assign bound_addend = step[11] ? {1'b0, product[45:0], 14'd0} : {1'b1, ~bound};

    gcv_prefix_adder #(
        .WIDTH (61)
    ) u_bound_adder (
        .a        (bound_augend),
        .b        (bound_addend),
        .carry_in (~step[11]),
        .sum      (bound_sum)
    );

    wire bound_clk;

    gcv_clock_gate u_bound_gate (
        .clk         (clk),
        .enable      (step[10] | step[11]),
        .test_enable (test_enable),
        .gated_clk   (bound_clk)
    );

    always @(posedge bound_clk) begin
        if (step[10]) begin
            bound <= {16'd0, product[59:16]};
        end
        if (step[11]) begin
            bound <= bound_sum[59:0];
        end
    end

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    wire [16:0] mean_difference;
    wire [16:0] mean_magnitude;
    wire        mean_fault;
    wire        low_texture;
    wire        covariance_positive;
    wire        corr_fault;

    assign mean_difference     = {1'b0, sum_a} - {1'b0, sum_b};
    assign mean_magnitude      = mean_difference[16] ? -mean_difference : mean_difference;
    assign mean_fault          = mean_magnitude > {1'b0, cfg_mean_delta, 8'd0};
    assign low_texture         = ({2'd0, variance_a} < cfg_var_floor) & ({2'd0, variance_b} < cfg_var_floor);
    assign covariance_positive = ~covariance[30] & (covariance != 31'd0);
    assign corr_fault          = ~low_texture & (~covariance_positive | bound_sum[60]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid       <= 1'b0;
            verdict_mean_fault  <= 1'b0;
            verdict_corr_fault  <= 1'b0;
            verdict_low_texture <= 1'b0;
        end else begin
            verdict_valid <= step[12];
            if (step[12]) begin
                verdict_mean_fault  <= mean_fault;
                verdict_corr_fault  <= corr_fault;
                verdict_low_texture <= low_texture;
            end
        end
    end

endmodule
