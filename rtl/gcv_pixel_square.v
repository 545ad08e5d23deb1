// -----------------------------------------------------------------------------
// gcv_pixel_square.v : 8-bit pixel square in carry-save form
// -----------------------------------------------------------------------------

module gcv_pixel_square (
    input  wire [7:0]  a,
    output wire [15:0] sum,
    output wire [15:0] carry
);

    // The cross_terms terms a[i]*a[j] appear twice, so each is taken once at
    // weight i + j + 1. Row i holds a[i] at bit 2i and a[i]*a[j], j > i.
    wire [16*8-1:0] partial;

    genvar row;
    generate
        for (row = 0; row < 7; row = row + 1) begin : partial_row
            wire [6-row:0] cross_terms;

            assign cross_terms = a[7:row+1] & {(7-row){a[row]}};

            if (row == 0) begin : low
                assign partial[0 +: 16] = {7'd0, cross_terms, 1'b0, a[0]};
            end else begin : shifted
                assign partial[16*row +: 16] = {{(7-row){1'b0}}, cross_terms, 1'b0, a[row], {(2*row){1'b0}}};
            end
        end
    endgenerate

    assign partial[16*7 +: 16] = {1'b0, a[7], 14'd0};

    gcv_carry_save_tree #(
        .WIDTH  (16),
        .ROWS   (8),
        .TARGET (2)
    ) u_tree (
        .rows_in  (partial),
        .rows_out ({carry, sum})
    );

endmodule
