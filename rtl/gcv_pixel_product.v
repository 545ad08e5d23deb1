// -----------------------------------------------------------------------------
// gcv_pixel_product.v : 8x8 pixel product in carry-save form
// -----------------------------------------------------------------------------

module gcv_pixel_product (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    output wire [15:0] sum,
    output wire [15:0] carry
);

    wire [16*8-1:0] partial;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : partial_row
            wire [7:0] selected;

            assign selected = a & {8{b[row]}};

            if (row == 0) begin : low
                assign partial[0 +: 16] = {8'd0, selected};
            end else begin : shifted
                assign partial[16*row +: 16] = {{(8-row){1'b0}}, selected, {row{1'b0}}};
            end
        end
    endgenerate

    gcv_carry_save_tree #(
        .WIDTH  (16),
        .ROWS   (8),
        .TARGET (2)
    ) u_tree (
        .rows_in  (partial),
        .rows_out ({carry, sum})
    );

endmodule
