// -----------------------------------------------------------------------------
// gcv_lens_multiplier.v : two-stage Booth multiplier with addend
// -----------------------------------------------------------------------------

module gcv_lens_multiplier (
    input  wire        clk,
    input  wire [31:0] multiplicand,
    input  wire [20:0] multiplier,
    input  wire [39:0] addend,
    output reg  [51:0] product
);

    // -------------------------------------------------------------------------
    // Radix-4 Booth rows
    // -------------------------------------------------------------------------

    // Every row carries its sign bit inverted, which adds 2^(2j+32) to row j,
    // and the addend row likewise adds 2^39. SIGN_CONSTANT subtracts all of
    // these modulo 2^52, so no row needs sign extension.
    localparam [51:0] SIGN_CONSTANT = 52'haaa2b00000000;

    wire [22:0]  digit_bits;
    wire [32:0]  single_multiplicand;
    wire [32:0]  double_multiplicand;
    wire [675:0] rows;
    wire [20:0]  negate_bits;

    assign digit_bits = {multiplier[20], multiplier, 1'b0};
    assign single_multiplicand = {multiplicand[31], multiplicand};
    assign double_multiplicand = {multiplicand, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 11; digit = digit + 1) begin : g_digit
            wire        low;
            wire        middle;
            wire        high;
            wire        select_single;
            wire        select_double;
            wire [32:0] magnitude;
            wire [32:0] signed_row;

            assign low = digit_bits[2*digit];
            assign middle = digit_bits[2*digit+1];
            assign high = digit_bits[2*digit+2];
            assign select_single = middle ^ low;
            assign select_double = (high & ~middle & ~low) | (~high & middle & low);
            assign magnitude = ({33{select_single}} & single_multiplicand) | ({33{select_double}} & double_multiplicand);
            assign signed_row = magnitude ^ {33{high}};
            assign rows[52*digit +: 52] = {19'd0, ~signed_row[32], signed_row[31:0]} << (2 * digit);

            // a negative row is completed by a one at its lowest weight
            assign negate_bits[2*digit] = high;
            if (digit < 10) begin : g_gap
                assign negate_bits[2*digit+1] = 1'b0;
            end
        end
    endgenerate

    // addend, then constant and negate bits, which pass the first level
    assign rows[52*11 +: 52] = {12'd0, ~addend[39], addend[38:0]};
    assign rows[52*12 +: 52] = SIGN_CONSTANT | {31'd0, negate_bits};

    // -------------------------------------------------------------------------
    // Stage 1: carry-save tree, 13 rows to 2
    // -------------------------------------------------------------------------

    wire [103:0] reduced;
    reg  [51:0]  stage_sum;
    reg  [51:0]  stage_carry;

    gcv_carry_save_tree #(
        .WIDTH  (52),
        .ROWS   (13),
        .TARGET (2)
    ) u_tree (
        .rows_in  (rows),
        .rows_out (reduced)
    );

    always @(posedge clk) begin
        stage_sum <= reduced[51:0];
        stage_carry <= reduced[103:52];
    end

    // -------------------------------------------------------------------------
    // Stage 2: prefix adder
    // -------------------------------------------------------------------------

    wire [51:0] total;

    gcv_prefix_adder #(
        .WIDTH (52)
    ) u_adder (
        .a        (stage_sum),
        .b        (stage_carry),
        .carry_in (1'b0),
        .sum      (total)
    );

    always @(posedge clk) begin
        product <= total;
    end

endmodule
