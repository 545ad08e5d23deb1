// -----------------------------------------------------------------------------
// gcv_correlator.v : carry-save accumulation of the five tile sums
// -----------------------------------------------------------------------------

module gcv_correlator (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst_n,

    // blocks
    input  wire [31:0]  pixels,
    input  wire [31:0]  resampled,
    input  wire         product_valid,
    input  wire         product_first,
    input  wire         product_last,
    input  wire [127:0] product_ab,
    input  wire [127:0] product_bb,
    input  wire [127:0] product_aa,

    // resolved sums
    output reg          sums_valid,
    output reg  [15:0]  sum_a,
    output reg  [15:0]  sum_b,
    output reg  [23:0]  sum_aa,
    output reg  [23:0]  sum_bb,
    output reg  [23:0]  sum_ab,
    output wire         busy
);

    // -------------------------------------------------------------------------
    // Pixel sums of a block
    // -------------------------------------------------------------------------

    wire [19:0] block_a;
    wire [19:0] block_b;

    gcv_carry_save_tree #(
        .WIDTH  (10),
        .ROWS   (4),
        .TARGET (2)
    ) u_block_a (
        .rows_in  ({2'd0, pixels[31:24], 2'd0, pixels[23:16], 2'd0, pixels[15:8], 2'd0, pixels[7:0]}),
        .rows_out (block_a)
    );

    gcv_carry_save_tree #(
        .WIDTH  (10),
        .ROWS   (4),
        .TARGET (2)
    ) u_block_b (
        .rows_in  ({2'd0, resampled[31:24], 2'd0, resampled[23:16], 2'd0, resampled[15:8], 2'd0, resampled[7:0]}),
        .rows_out (block_b)
    );

    reg [8:0] block_a_sum;
    reg [8:1] block_a_carry;
    reg [8:0] block_b_sum;
    reg [8:1] block_b_carry;

    always @(posedge gated_clk) begin
        block_a_sum   <= block_a[8:0];
        block_a_carry <= block_a[18:11];
        block_b_sum   <= block_b[8:0];
        block_b_carry <= block_b[18:11];
    end

    // -------------------------------------------------------------------------
    // Accumulators
    // -------------------------------------------------------------------------

    // The first block of a run replaces the accumulator instead of adding
    // to it, so the next run can follow the previous one directly. The low
    // carry bits that no input can set are not registered.
    reg  [15:0] acc_a_sum;
    reg  [15:2] acc_a_carry;
    reg  [15:0] acc_b_sum;
    reg  [15:2] acc_b_carry;
    reg  [23:0] acc_aa_sum;
    reg  [23:3] acc_aa_carry;
    reg  [23:0] acc_bb_sum;
    reg  [23:3] acc_bb_carry;
    reg  [23:0] acc_ab_sum;
    reg  [23:3] acc_ab_carry;
    wire [31:0] keep_a;
    wire [31:0] keep_b;
    wire [47:0] keep_aa;
    wire [47:0] keep_bb;
    wire [47:0] keep_ab;

    assign keep_a  = {acc_a_carry, 2'd0, acc_a_sum} & {32{~product_first}};
    assign keep_b  = {acc_b_carry, 2'd0, acc_b_sum} & {32{~product_first}};
    assign keep_aa = {acc_aa_carry, 3'd0, acc_aa_sum} & {48{~product_first}};
    assign keep_bb = {acc_bb_carry, 3'd0, acc_bb_sum} & {48{~product_first}};
    assign keep_ab = {acc_ab_carry, 3'd0, acc_ab_sum} & {48{~product_first}};

    wire [31:0] next_a;
    wire [31:0] next_b;
    wire [47:0] next_aa;
    wire [47:0] next_bb;
    wire [47:0] next_ab;

    gcv_carry_save_tree #(
        .WIDTH  (16),
        .ROWS   (4),
        .TARGET (2)
    ) u_acc_a (
        .rows_in  ({keep_a, 7'd0, block_a_carry, 1'b0, 7'd0, block_a_sum}),
        .rows_out (next_a)
    );

    gcv_carry_save_tree #(
        .WIDTH  (16),
        .ROWS   (4),
        .TARGET (2)
    ) u_acc_b (
        .rows_in  ({keep_b, 7'd0, block_b_carry, 1'b0, 7'd0, block_b_sum}),
        .rows_out (next_b)
    );

    gcv_correlator_sum u_acc_aa (
        .products (product_aa),
        .keep     (keep_aa),
        .next     (next_aa)
    );

    gcv_correlator_sum u_acc_bb (
        .products (product_bb),
        .keep     (keep_bb),
        .next     (next_bb)
    );

    gcv_correlator_sum u_acc_ab (
        .products (product_ab),
        .keep     (keep_ab),
        .next     (next_ab)
    );

    always @(posedge gated_clk) begin
        if (product_valid) begin
            acc_a_sum    <= next_a[15:0];
            acc_a_carry  <= next_a[31:18];
            acc_b_sum    <= next_b[15:0];
            acc_b_carry  <= next_b[31:18];
            acc_aa_sum   <= next_aa[23:0];
            acc_aa_carry <= next_aa[47:27];
            acc_bb_sum   <= next_bb[23:0];
            acc_bb_carry <= next_bb[47:27];
            acc_ab_sum   <= next_ab[23:0];
            acc_ab_carry <= next_ab[47:27];
        end
    end

    // -------------------------------------------------------------------------
    // Resolve
    // -------------------------------------------------------------------------

    reg resolve;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resolve    <= 1'b0;
            sums_valid <= 1'b0;
        end else begin
            resolve    <= product_valid & product_last;
            sums_valid <= resolve;
        end
    end

    assign busy = resolve;

    wire [15:0] total_a;
    wire [15:0] total_b;
    wire [23:0] total_aa;
    wire [23:0] total_bb;
    wire [23:0] total_ab;

    gcv_prefix_adder #(
        .WIDTH (16)
    ) u_total_a (
        .a        (acc_a_sum),
        .b        ({acc_a_carry, 2'd0}),
        .carry_in (1'b0),
        .sum      (total_a)
    );

    gcv_prefix_adder #(
        .WIDTH (16)
    ) u_total_b (
        .a        (acc_b_sum),
        .b        ({acc_b_carry, 2'd0}),
        .carry_in (1'b0),
        .sum      (total_b)
    );

    gcv_prefix_adder #(
        .WIDTH (24)
    ) u_total_aa (
        .a        (acc_aa_sum),
        .b        ({acc_aa_carry, 3'd0}),
        .carry_in (1'b0),
        .sum      (total_aa)
    );

    gcv_prefix_adder #(
        .WIDTH (24)
    ) u_total_bb (
        .a        (acc_bb_sum),
        .b        ({acc_bb_carry, 3'd0}),
        .carry_in (1'b0),
        .sum      (total_bb)
    );

    gcv_prefix_adder #(
        .WIDTH (24)
    ) u_total_ab (
        .a        (acc_ab_sum),
        .b        ({acc_ab_carry, 3'd0}),
        .carry_in (1'b0),
        .sum      (total_ab)
    );

    always @(posedge gated_clk) begin
        if (resolve) begin
            sum_a  <= total_a;
            sum_b  <= total_b;
            sum_aa <= total_aa;
            sum_bb <= total_bb;
            sum_ab <= total_ab;
        end
    end

endmodule
