// -----------------------------------------------------------------------------
// gcv_correlator_sum.v : one product sum step in carry-save form
// -----------------------------------------------------------------------------

module gcv_correlator_sum (
    input  wire [127:0] products,
    input  wire [47:0]  keep,
    output wire [47:0]  next
);

    // Four lanes' products in carry-save form and the accumulator, ten rows
    // of 24 bits into two
    wire [24*10-1:0] rows;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_rows
            assign rows[24*(2*lane)   +: 24] = {8'd0, products[32*lane +: 16]};
            assign rows[24*(2*lane+1) +: 24] = {8'd0, products[32*lane+16 +: 16]};
        end
    endgenerate

    assign rows[24*8 +: 48] = keep;

    gcv_carry_save_tree #(
        .WIDTH  (24),
        .ROWS   (10),
        .TARGET (2)
    ) u_tree (
        .rows_in  (rows),
        .rows_out (next)
    );

endmodule
