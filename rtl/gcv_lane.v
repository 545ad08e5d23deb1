// -----------------------------------------------------------------------------
// gcv_lane.v : sample position, tap select and bilinear resampling
// -----------------------------------------------------------------------------

module gcv_lane (
    input  wire         clk,

    // sample position
    input  wire         position_load,
    input  wire         position_step,
    input  wire         position_wrap,
    input  wire [16:0]  base_x,
    input  wire [16:0]  base_y,
    input  wire [16:0]  offset_x,
    input  wire [16:0]  offset_y,
    input  wire [16:0]  row_step_x,
    input  wire [16:0]  row_step_y,
    input  wire [16:0]  down_step_x,
    input  wire [16:0]  down_step_y,
    output wire [2:0]   tap_word,
    output wire [4:0]   tap_row,

    // gather
    input  wire         issue,
    input  wire [2:0]   region_col,
    input  wire [1:0]   region_row,
    input  wire [255:0] region,

    // pixels and products
    input  wire [7:0]   pixel,
    output reg  [7:0]   resampled,
    output wire [31:0]  product_ab,
    output wire [31:0]  product_bb,
    output wire [31:0]  product_aa
);

    // -------------------------------------------------------------------------
    // Sample position
    // -------------------------------------------------------------------------

    // Positions are 256 times the sample position plus 128, less 4096 times
    // the window origin, kept modulo 2^17. The fit test keeps every tap of
    // a run within columns and rows 0 to 22, so bits 16:12 are the tap and
    // bits 11:8 the weight, exactly.
    reg  [16:0] position_x;
    reg  [16:0] position_y;
    reg  [16:0] row_start_x;
    reg  [16:0] row_start_y;
    wire [16:0] addend_x;
    wire [16:0] addend_y;
    wire [16:0] increment_x;
    wire [16:0] increment_y;
    wire [16:0] next_x;
    wire [16:0] next_y;

    assign addend_x    = position_load ? base_x   : (position_wrap ? row_start_x : position_x);
    assign addend_y    = position_load ? base_y   : (position_wrap ? row_start_y : position_y);
    assign increment_x = position_load ? offset_x : (position_wrap ? down_step_x : row_step_x);
    assign increment_y = position_load ? offset_y : (position_wrap ? down_step_y : row_step_y);
    assign next_x      = addend_x + increment_x;
    assign next_y      = addend_y + increment_y;

    always @(posedge clk) begin
        if (position_load || position_step) begin
            position_x <= next_x;
            position_y <= next_y;
        end
        if (position_load || (position_step && position_wrap)) begin
            row_start_x <= next_x;
            row_start_y <= next_y;
        end
    end

    assign tap_word = position_x[16:14];
    assign tap_row  = position_y[16:12];

    // -------------------------------------------------------------------------
    // Tap offsets and weights through the memory read
    // -------------------------------------------------------------------------

    // Offsets within the region, 0 to 5 across and 0 to 2 down
    wire [2:0] col_difference;
    wire [1:0] row_difference;

    assign col_difference = position_x[14:12] - region_col;
    assign row_difference = position_y[13:12] - region_row;

    reg [2:0] col_issue;
    reg [1:0] row_issue;
    reg [3:0] weight_x_issue;
    reg [3:0] weight_y_issue;

    always @(posedge clk) begin
        if (issue) begin
            col_issue      <= col_difference;
            row_issue      <= row_difference;
            weight_x_issue <= position_x[11:8];
            weight_y_issue <= position_y[11:8];
        end
    end

    reg [2:0] col_address;
    reg [1:0] row_address;
    reg [3:0] weight_x_address;
    reg [3:0] weight_y_address;
    reg [2:0] col_read;
    reg [1:0] row_read;
    reg [3:0] weight_x_read;
    reg [3:0] weight_y_read;
    reg [2:0] col_data;
    reg [1:0] row_data;
    reg [3:0] weight_x_data;
    reg [3:0] weight_y_data;

    always @(posedge clk) begin
        col_address      <= col_issue;
        row_address      <= row_issue;
        weight_x_address <= weight_x_issue;
        weight_y_address <= weight_y_issue;
        col_read         <= col_address;
        row_read         <= row_address;
        weight_x_read    <= weight_x_address;
        weight_y_read    <= weight_y_address;
        col_data         <= col_read;
        row_data         <= row_read;
        weight_x_data    <= weight_x_read;
        weight_y_data    <= weight_y_read;
    end

    // -------------------------------------------------------------------------
    // Tap select
    // -------------------------------------------------------------------------

    // Two adjacent bytes of each region row, then the top and bottom rows
    reg [63:0] pairs;

    integer row;
    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            case (col_data)
                3'd0:    pairs[16*row +: 16] = region[64*row      +: 16];
                3'd1:    pairs[16*row +: 16] = region[64*row + 8  +: 16];
                3'd2:    pairs[16*row +: 16] = region[64*row + 16 +: 16];
                3'd3:    pairs[16*row +: 16] = region[64*row + 24 +: 16];
                3'd4:    pairs[16*row +: 16] = region[64*row + 32 +: 16];
                default: pairs[16*row +: 16] = region[64*row + 40 +: 16];
            endcase
        end
    end

    reg [15:0] top_pair;
    reg [15:0] bottom_pair;

    always @(*) begin
        case (row_data)
            2'd0: begin
                top_pair    = pairs[15:0];
                bottom_pair = pairs[31:16];
            end
            2'd1: begin
                top_pair    = pairs[31:16];
                bottom_pair = pairs[47:32];
            end
            default: begin
                top_pair    = pairs[47:32];
                bottom_pair = pairs[63:48];
            end
        endcase
    end

    reg [15:0] top_taps;
    reg [15:0] bottom_taps;
    reg [3:0]  weight_x_tap;
    reg [3:0]  weight_y_tap;

    always @(posedge clk) begin
        top_taps     <= top_pair;
        bottom_taps  <= bottom_pair;
        weight_x_tap <= weight_x_data;
        weight_y_tap <= weight_y_data;
    end

    // -------------------------------------------------------------------------
    // Horizontal interpolation
    // -------------------------------------------------------------------------

    // p0 * (16 - f) + p1 * f is p0 plus, for each weight bit k, 2^k times
    // p1 where the bit is set and p0 where it is clear.
    wire [12*5-1:0] top_rows;
    wire [12*5-1:0] bottom_rows;

    genvar weight_bit;
    generate
        for (weight_bit = 0; weight_bit < 4; weight_bit = weight_bit + 1) begin : horizontal
            wire [7:0] top_choice;
            wire [7:0] bottom_choice;

            assign top_choice    = weight_x_tap[weight_bit] ? top_taps[15:8]    : top_taps[7:0];
            assign bottom_choice = weight_x_tap[weight_bit] ? bottom_taps[15:8] : bottom_taps[7:0];

            assign top_rows[12*(weight_bit+1) +: 12]    = {4'd0, top_choice} << weight_bit;
            assign bottom_rows[12*(weight_bit+1) +: 12] = {4'd0, bottom_choice} << weight_bit;
        end
    endgenerate

    assign top_rows[11:0]    = {4'd0, top_taps[7:0]};
    assign bottom_rows[11:0] = {4'd0, bottom_taps[7:0]};

    wire [23:0] top_pair_sum;
    wire [23:0] bottom_pair_sum;
    wire [11:0] top_value;
    wire [11:0] bottom_value;

    gcv_carry_save_tree #(
        .WIDTH  (12),
        .ROWS   (5),
        .TARGET (2)
    ) u_top_tree (
        .rows_in  (top_rows),
        .rows_out (top_pair_sum)
    );

    gcv_carry_save_tree #(
        .WIDTH  (12),
        .ROWS   (5),
        .TARGET (2)
    ) u_bottom_tree (
        .rows_in  (bottom_rows),
        .rows_out (bottom_pair_sum)
    );

    gcv_prefix_adder #(
        .WIDTH (12)
    ) u_top_adder (
        .a        (top_pair_sum[11:0]),
        .b        (top_pair_sum[23:12]),
        .carry_in (1'b0),
        .sum      (top_value)
    );

    gcv_prefix_adder #(
        .WIDTH (12)
    ) u_bottom_adder (
        .a        (bottom_pair_sum[11:0]),
        .b        (bottom_pair_sum[23:12]),
        .carry_in (1'b0),
        .sum      (bottom_value)
    );

    reg [11:0] top_interpolated;
    reg [11:0] bottom_interpolated;
    reg [3:0]  weight_y_interpolated;

    always @(posedge clk) begin
        top_interpolated      <= top_value;
        bottom_interpolated   <= bottom_value;
        weight_y_interpolated <= weight_y_tap;
    end

    // -------------------------------------------------------------------------
    // Vertical interpolation and rounding
    // -------------------------------------------------------------------------

    wire [16*6-1:0] vertical_rows;

    generate
        for (weight_bit = 0; weight_bit < 4; weight_bit = weight_bit + 1) begin : vertical
            wire [11:0] choice;

            assign choice = weight_y_interpolated[weight_bit] ? bottom_interpolated : top_interpolated;

            assign vertical_rows[16*(weight_bit+1) +: 16] = {4'd0, choice} << weight_bit;
        end
    endgenerate

    assign vertical_rows[15:0]  = {4'd0, top_interpolated};
    assign vertical_rows[95:80] = 16'd128;

    wire [31:0] vertical_sum;
    wire [15:0] vertical_value;

    gcv_carry_save_tree #(
        .WIDTH  (16),
        .ROWS   (6),
        .TARGET (2)
    ) u_vertical_tree (
        .rows_in  (vertical_rows),
        .rows_out (vertical_sum)
    );

    gcv_prefix_adder #(
        .WIDTH (16)
    ) u_vertical_adder (
        .a        (vertical_sum[15:0]),
        .b        (vertical_sum[31:16]),
        .carry_in (1'b0),
        .sum      (vertical_value)
    );

    always @(posedge clk) begin
        resampled <= vertical_value[15:8];
    end

    // -------------------------------------------------------------------------
    // Correlation products
    // -------------------------------------------------------------------------

    wire [15:0] ab_sum;
    wire [15:0] ab_carry;
    wire [15:0] bb_sum;
    wire [15:0] bb_carry;
    wire [15:0] aa_sum;
    wire [15:0] aa_carry;

    gcv_pixel_product u_product_ab (
        .a     (pixel),
        .b     (resampled),
        .sum   (ab_sum),
        .carry (ab_carry)
    );

    gcv_pixel_square u_square_bb (
        .a     (resampled),
        .sum   (bb_sum),
        .carry (bb_carry)
    );

    gcv_pixel_square u_square_aa (
        .a     (pixel),
        .sum   (aa_sum),
        .carry (aa_carry)
    );

    // Products in carry-save form, sum in the low half. Bits that are zero
    // in every product (bit 1 of a square, for one) are not registered.
    reg [14:0] ab_sum_held;
    reg [15:5] ab_carry_held;
    reg [15:2] bb_sum_high;
    reg        bb_sum_low;
    reg [14:8] bb_carry_high;
    reg        bb_carry_low;
    reg [15:2] aa_sum_high;
    reg        aa_sum_low;
    reg [14:8] aa_carry_high;
    reg        aa_carry_low;

    always @(posedge clk) begin
        ab_sum_held   <= ab_sum[14:0];
        ab_carry_held <= ab_carry[15:5];
        bb_sum_high   <= bb_sum[15:2];
        bb_sum_low    <= bb_sum[0];
        bb_carry_high <= bb_carry[14:8];
        bb_carry_low  <= bb_carry[6];
        aa_sum_high   <= aa_sum[15:2];
        aa_sum_low    <= aa_sum[0];
        aa_carry_high <= aa_carry[14:8];
        aa_carry_low  <= aa_carry[6];
    end

    assign product_ab = {ab_carry_held, 5'd0, 1'b0, ab_sum_held};
    assign product_bb = {1'b0, bb_carry_high, 1'b0, bb_carry_low, 6'd0, bb_sum_high, 1'b0, bb_sum_low};
    assign product_aa = {1'b0, aa_carry_high, 1'b0, aa_carry_low, 6'd0, aa_sum_high, 1'b0, aa_sum_low};

endmodule
