// -----------------------------------------------------------------------------
// gcv_carry_save_tree.v : carry-save reduction of operand rows
// -----------------------------------------------------------------------------

module gcv_carry_save_tree #(
    parameter WIDTH  = 16,
    parameter ROWS   = 3,
    parameter TARGET = 2
) (
    input  wire [WIDTH*ROWS-1:0]   rows_in,
    output wire [WIDTH*TARGET-1:0] rows_out
);

    // One level of full adders takes three rows to two. Rows left over
    // pass to the next level, which this module instantiates until no more
    // than TARGET rows remain. Carries out of the top bit are dropped, so
    // the result is exact modulo 2^WIDTH.
    localparam GROUPS = ROWS / 3;
    localparam NEXT   = 2 * GROUPS + ROWS % 3;

    wire [WIDTH*NEXT-1:0] level;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : adder
            wire [WIDTH-1:0] a;
            wire [WIDTH-1:0] b;
            wire [WIDTH-1:0] c;
            wire [WIDTH-2:0] majority;

            assign a = rows_in[WIDTH*(3*group)   +: WIDTH];
            assign b = rows_in[WIDTH*(3*group+1) +: WIDTH];
            assign c = rows_in[WIDTH*(3*group+2) +: WIDTH];

            assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                            | (a[WIDTH-2:0] & c[WIDTH-2:0])
                            | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            assign level[WIDTH*(2*group)   +: WIDTH] = a ^ b ^ c;
            assign level[WIDTH*(2*group+1) +: WIDTH] = {majority, 1'b0};
        end

        if (ROWS % 3 != 0) begin : pass
            assign level[WIDTH*NEXT-1:WIDTH*2*GROUPS] = rows_in[WIDTH*ROWS-1:WIDTH*3*GROUPS];
        end

        if (NEXT > TARGET) begin : more
            gcv_carry_save_tree #(
                .WIDTH  (WIDTH),
                .ROWS   (NEXT),
                .TARGET (TARGET)
            ) u_next (
                .rows_in  (level),
                .rows_out (rows_out)
            );
        end else begin : done
            assign rows_out = level;
        end
    endgenerate

endmodule
