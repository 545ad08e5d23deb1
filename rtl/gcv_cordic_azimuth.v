// -----------------------------------------------------------------------------
// gcv_cordic_azimuth.v : first CORDIC vectoring, radius and directions
// -----------------------------------------------------------------------------

module gcv_cordic_azimuth (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [19:0] px,
    input  wire [19:0] py,
    output reg  [24:0] rho,
    output reg  [15:0] directions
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
    // Start vector, mirrored into the right half-plane
    // -------------------------------------------------------------------------

    wire        flip;
    wire [19:0] start_x;
    wire [19:0] start_y;

    assign flip = px[19];
    assign start_x = flip ? -px : px;
    assign start_y = flip ? -py : py;

    // -------------------------------------------------------------------------
    // Shift-add iteration
    // -------------------------------------------------------------------------

    reg  [24:0] y;
    wire        positive;
    wire [24:0] x_shifted;
    wire [24:0] y_shifted;
    wire [24:0] x_next;
    wire [24:0] y_next;

    assign positive = ~y[24];
    assign x_shifted = $signed(rho) >>> step;
    assign y_shifted = $signed(y) >>> step;
    assign x_next = rho + (y_shifted ^ {25{~positive}}) + {24'd0, ~positive};
    assign y_next = y + (x_shifted ^ {25{positive}}) + {24'd0, positive};

    always @(posedge clk) begin
        if (load) begin
            rho <= {start_x[19], start_x, 4'd0};
            y <= {start_y[19], start_y, 4'd0};
        end else if (active) begin
            rho <= x_next;
            y <= y_next;
            directions <= {positive, directions[15:1]};
        end
    end

endmodule
