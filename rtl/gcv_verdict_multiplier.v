// -----------------------------------------------------------------------------
// gcv_verdict_multiplier.v : pipelined unsigned 30x30 multiplier
// -----------------------------------------------------------------------------

module gcv_verdict_multiplier (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        stage_load,
    input  wire        product_load,
    input  wire [29:0] multiplicand,
    input  wire [29:0] multiplier,
    output reg  [59:0] product
);

    // Partial products
    wire [60*30-1:0] partial;

    genvar row;
    generate
        for (row = 0; row < 30; row = row + 1) begin : partial_row
            wire [29:0] selected;

            assign selected = multiplicand & {30{multiplier[row]}};

            if (row == 0) begin : low
                assign partial[0 +: 60] = {30'd0, selected};
            end else begin : shifted
                assign partial[60*row +: 60] = {{(30-row){1'b0}}, selected, {row{1'b0}}};
            end
        end
    endgenerate

    // Six levels of full adders to four rows. Only the bits that can be
    // nonzero in each row are registered.
    wire [60*4-1:0] reduced;
    reg  [58:0]     stage_row0;
    reg  [53:7]     stage_row1;
    reg  [58:22]    stage_row2;
    reg  [58:29]    stage_row3;
    wire [60*4-1:0] stage_rows;

    gcv_carry_save_tree #(
        .WIDTH  (60),
        .ROWS   (30),
        .TARGET (4)
    ) u_first_tree (
        .rows_in  (partial),
        .rows_out (reduced)
    );

    wire stage_clk;
    wire product_clk;

    gcv_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    gcv_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_load),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always @(posedge stage_clk) begin
        stage_row0 <= reduced[58:0];
        stage_row1 <= reduced[113:67];
        stage_row2 <= reduced[178:142];
        stage_row3 <= reduced[238:209];
    end

    assign stage_rows = {1'b0, stage_row3, 29'd0,
                         1'b0, stage_row2, 22'd0,
                         6'd0, stage_row1, 7'd0,
                         1'b0, stage_row0};

    // Two more levels and the final adder
    wire [60*2-1:0] pair;
    wire [59:0]     total;

    gcv_carry_save_tree #(
        .WIDTH  (60),
        .ROWS   (4),
        .TARGET (2)
    ) u_second_tree (
        .rows_in  (stage_rows),
        .rows_out (pair)
    );

    gcv_prefix_adder #(
        .WIDTH (60)
    ) u_adder (
        .a        (pair[59:0]),
        .b        (pair[119:60]),
        .carry_in (1'b0),
        .sum      (total)
    );

    always @(posedge product_clk) begin
        product <= total;
    end

endmodule
