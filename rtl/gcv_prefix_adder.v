// -----------------------------------------------------------------------------
// gcv_prefix_adder.v : Sklansky parallel-prefix adder
// -----------------------------------------------------------------------------

module gcv_prefix_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    function integer levels_for;
        input integer width;
        integer span;
        begin
            levels_for = 0;
            span = 1;
            while (span < width) begin
                span = span * 2;
                levels_for = levels_for + 1;
            end
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    // Level l holds, for every bit, the group generate and propagate of
    // the block that ends there. The carry-in enters as a generate into
    // bit 0, so each final group generate is the carry out of its bit.
    wire [WIDTH*(LEVELS+1)-1:0] generate_bits;
    wire [WIDTH*(LEVELS+1)-1:0] propagate_bits;
    wire [WIDTH-1:0]            half_sum;
    wire [WIDTH-1:0]            carry;

    assign half_sum = a ^ b;

    assign generate_bits[0]           = (a[0] & b[0]) | (half_sum[0] & carry_in);
    assign propagate_bits[0]          = half_sum[0];
    assign generate_bits[WIDTH-1:1]   = a[WIDTH-1:1] & b[WIDTH-1:1];
    assign propagate_bits[WIDTH-1:1]  = half_sum[WIDTH-1:1];

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
                localparam SOURCE = ((bit_index >> level) << level) - 1;
                localparam HERE   = WIDTH * level + bit_index;
                localparam NEXT   = WIDTH * (level + 1) + bit_index;
                localparam BELOW  = WIDTH * level + SOURCE;

                if ((bit_index >> level) % 2 == 1) begin : combine
                    assign generate_bits[NEXT]  = generate_bits[HERE] | (propagate_bits[HERE] & generate_bits[BELOW]);
                    assign propagate_bits[NEXT] = propagate_bits[HERE] & propagate_bits[BELOW];
                end else begin : keep
                    assign generate_bits[NEXT]  = generate_bits[HERE];
                    assign propagate_bits[NEXT] = propagate_bits[HERE];
                end
            end
        end
    endgenerate

    assign carry = {generate_bits[WIDTH*LEVELS +: WIDTH-1], carry_in};
    assign sum   = half_sum ^ carry;

endmodule
