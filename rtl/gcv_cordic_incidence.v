// -----------------------------------------------------------------------------
// gcv_cordic_incidence.v : second CORDIC vectoring, angle from the axis
// -----------------------------------------------------------------------------

module gcv_cordic_incidence (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [24:0] rho,
    input  wire [24:0] zk,
    output reg  [18:0] theta
);

    // pi/2 in 2^-16 rad
    localparam [18:0] HALF_PI = 19'd102944;

    // -------------------------------------------------------------------------
    // Iteration count
    // -------------------------------------------------------------------------

    reg  [4:0] count;
    wire       active;
    wire [3:0] step;

    assign active = ~count[4];
    assign step = count[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd16;
        end else if (load) begin
            count <= 5'd0;
        end else if (active) begin
            count <= count + 5'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Arctangent table, round(atan(2^-i) * 2^16)
    // -------------------------------------------------------------------------

    reg [15:0] arctangent;

    always @(*) begin
        case (step)
            4'd0:    arctangent = 16'd51472;
            4'd1:    arctangent = 16'd30386;
            4'd2:    arctangent = 16'd16055;
            4'd3:    arctangent = 16'd8150;
            4'd4:    arctangent = 16'd4091;
            4'd5:    arctangent = 16'd2047;
            4'd6:    arctangent = 16'd1024;
            4'd7:    arctangent = 16'd512;
            4'd8:    arctangent = 16'd256;
            4'd9:    arctangent = 16'd128;
            4'd10:   arctangent = 16'd64;
            4'd11:   arctangent = 16'd32;
            4'd12:   arctangent = 16'd16;
            4'd13:   arctangent = 16'd8;
            4'd14:   arctangent = 16'd4;
            default: arctangent = 16'd2;
        endcase
    end

    // -------------------------------------------------------------------------
    // Start vector
    // -------------------------------------------------------------------------

    // a ray behind the lens plane starts a quarter turn on
    wire        behind;
    wire [24:0] minus_zk;
    wire [25:0] start_x;
    wire [25:0] start_y;

    assign behind = zk[24];
    assign minus_zk = -zk;
    assign start_x = behind ? {1'b0, rho} : {1'b0, zk};
    assign start_y = behind ? {1'b0, minus_zk} : {1'b0, rho};

    // -------------------------------------------------------------------------
    // Shift-add iteration
    // -------------------------------------------------------------------------

    reg  [25:0] x;
    reg  [25:0] y;
    wire        positive;
    wire [25:0] x_shifted;
    wire [25:0] y_shifted;
    wire [25:0] x_next;
    wire [25:0] y_next;
    wire [18:0] theta_next;

    assign positive = ~y[25];
    assign x_shifted = $signed(x) >>> step;
    assign y_shifted = $signed(y) >>> step;
    assign x_next = x + (y_shifted ^ {26{~positive}}) + {25'd0, ~positive};
    assign y_next = y + (x_shifted ^ {26{positive}}) + {25'd0, positive};
    assign theta_next = theta + ({3'd0, arctangent} ^ {19{~positive}}) + {18'd0, ~positive};

    always @(posedge clk) begin
        if (load) begin
            x <= start_x;
            y <= start_y;
            theta <= behind ? HALF_PI : 19'd0;
        end else if (active) begin
            x <= x_next;
            y <= y_next;
            theta <= theta_next;
        end
    end

endmodule
