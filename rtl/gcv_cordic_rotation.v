// -----------------------------------------------------------------------------
// gcv_cordic_rotation.v : CORDIC rotation by the stored azimuth directions
// -----------------------------------------------------------------------------

module gcv_cordic_rotation (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [23:0] tk,
    input  wire [15:0] directions,
    output reg  [28:0] x,
    output reg  [28:0] y
);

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
    // Shift-add iteration
    // -------------------------------------------------------------------------

    reg  [15:0] pending;
    wire        positive;
    wire [28:0] x_shifted;
    wire [28:0] y_shifted;
    wire [28:0] x_next;
    wire [28:0] y_next;

    assign positive = pending[0];
    assign x_shifted = $signed(x) >>> step;
    assign y_shifted = $signed(y) >>> step;
    assign x_next = x + (y_shifted ^ {29{positive}}) + {28'd0, positive};
    assign y_next = y + (x_shifted ^ {29{~positive}}) + {28'd0, ~positive};

    always @(posedge clk) begin
        if (load) begin
            x <= {tk[23], tk, 4'd0};
            y <= 29'd0;
            pending <= directions;
        end else if (active) begin
            x <= x_next;
            y <= y_next;
            pending <= {1'b0, pending[15:1]};
        end
    end

endmodule
