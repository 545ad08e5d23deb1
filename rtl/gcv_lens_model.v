// -----------------------------------------------------------------------------
// gcv_lens_model.v : fisheye camera model at one output corner
// -----------------------------------------------------------------------------

module gcv_lens_model (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // corner request
    input  wire         start,
    input  wire [1:0]   camera,
    input  wire [10:0]  u,
    input  wire [9:0]   v,
    input  wire [3:0]   tag,
    output wire         ready,
    output wire         busy,

    // source point
    output reg          done,
    output reg  [15:0]  sx,
    output reg  [15:0]  sy,
    output reg  [3:0]   done_tag,

    // shadow camera models
    input  wire [575:0] cam_rot,
    input  wire [63:0]  cam_cxo,
    input  wire [63:0]  cam_cyo,
    input  wire [63:0]  cam_fo,
    input  wire [383:0] cam_k,
    input  wire [63:0]  cam_fx,
    input  wire [63:0]  cam_fy,
    input  wire [63:0]  cam_cx,
    input  wire [63:0]  cam_cy
);

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    wire gated_clk;
    wire clock_enable;

    assign clock_enable = start | busy | done;

    gcv_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Frames and stations
    // -------------------------------------------------------------------------

    // A corner enters station 0 at slot 0 of a 24-cycle frame and moves on
    // one station per frame. Each slot issues one fixed product for one
    // fixed station, so the corners in flight never contend for the
    // multiplier or a CORDIC datapath. Schedule of a corner, in cycles after
    // the accepting edge:
    //
    //   0 to 18    rotation products in slots 0 1 3 4 6 7 9 12 15, zk in 18
    //   10 to 26   azimuth vectoring from px (cycle 9) and py (cycle 10)
    //   27 to 43   incidence vectoring
    //   44 to 64   t, four Horner steps, td and tk in slots 20 23 2 5 8 11 14
    //   65 to 81   rotation
    //   82 to 88   sx and sy products in slots 10 and 13, done in cycle 89
    reg  [4:0] slot;
    reg  [3:0] station_valid;
    wire       frame_end;
    wire       advance;
    wire       accept;
    wire       finish;

    assign frame_end = (slot == 5'd23);
    assign busy = |station_valid;
    assign ready = ~busy | frame_end;
    assign accept = start & ready;
    assign advance = frame_end | ~busy;
    assign finish = station_valid[3] & (slot == 5'd16);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
        end else if (advance) begin
            slot <= 5'd0;
        end else begin
            slot <= slot + 5'd1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            station_valid <= 4'd0;
        end else if (advance) begin
            station_valid <= {station_valid[2:0], accept};
        end else if (finish) begin
            station_valid[3] <= 1'b0;
        end
    end

    // corner identity per station
    reg [10:0] corner_u;
    reg [9:0]  corner_v;
    reg [1:0]  camera_0;
    reg [1:0]  camera_1;
    reg [1:0]  camera_2;
    reg [1:0]  camera_3;
    reg [3:0]  tag_0;
    reg [3:0]  tag_1;
    reg [3:0]  tag_2;
    reg [3:0]  tag_3;

    always @(posedge gated_clk) begin
        if (accept) begin
            corner_u <= u;
            corner_v <= v;
            camera_0 <= camera;
            tag_0 <= tag;
        end
        if (advance) begin
            camera_1 <= camera_0;
            camera_2 <= camera_1;
            camera_3 <= camera_2;
            tag_1 <= tag_0;
            tag_2 <= tag_1;
            tag_3 <= tag_2;
        end
    end

    // -------------------------------------------------------------------------
    // Camera parameters
    // -------------------------------------------------------------------------

    wire [143:0] rotation;
    wire [15:0]  cxo;
    wire [15:0]  cyo;
    wire [15:0]  fo;
    wire [23:0]  k1;
    wire [23:0]  k2;
    wire [23:0]  k3;
    wire [23:0]  k4;
    wire [15:0]  fx;
    wire [15:0]  fy;
    wire [15:0]  cx;
    wire [15:0]  cy;

    // ray and rotation in station 0
    assign rotation = cam_rot[camera_0 * 144 +: 144];
    assign cxo = cam_cxo[camera_0 * 16 +: 16];
    assign cyo = cam_cyo[camera_0 * 16 +: 16];
    assign fo = cam_fo[camera_0 * 16 +: 16];

    // polynomial, whose first step issues in the last slot of station 1
    assign k4 = cam_k[camera_1 * 96 + 72 +: 24];
    assign k3 = cam_k[camera_1 * 96 + 48 +: 24];
    assign k2 = cam_k[camera_2 * 96 + 24 +: 24];
    assign k1 = cam_k[camera_2 * 96 +: 24];

    // intrinsics in station 3
    assign fx = cam_fx[camera_3 * 16 +: 16];
    assign fy = cam_fy[camera_3 * 16 +: 16];
    assign cx = cam_cx[camera_3 * 16 +: 16];
    assign cy = cam_cy[camera_3 * 16 +: 16];

    // -------------------------------------------------------------------------
    // Multiplier operands
    // -------------------------------------------------------------------------

    wire [51:0] product;
    wire [16:0] ray_x_next;
    wire [16:0] ray_y_next;
    reg  [16:0] ray_x;
    reg  [16:0] ray_y;
    wire [31:0] matrix [0:8];
    wire        horner_overflow;
    wire [31:0] horner_value;
    wire        td_overflow;
    wire [23:0] td_value;
    wire        source_overflow;
    wire [15:0] source_value;
    wire [18:0] theta;
    wire [24:0] rho;
    wire [15:0] azimuth_directions;
    wire [28:0] rotated_x;
    wire [28:0] rotated_y;
    wire [15:0] focal;
    wire [20:0] focal_signed;
    reg  [19:0] px_hold;
    reg  [24:0] zk_hold;
    reg  [18:0] theta_hold;
    reg  [20:0] t_hold;
    reg  [15:0] directions_1;
    reg  [15:0] directions_2;
    reg         flip_1;
    reg         flip_2;
    reg         flip_3;
    reg  [31:0] next_multiplicand;
    reg  [20:0] next_multiplier;
    reg  [39:0] next_addend;
    reg  [31:0] multiplicand;
    reg  [20:0] multiplier;
    reg  [39:0] addend;

    // ray, valid from slot 1 of station 0
    assign ray_x_next = {2'b00, corner_u, 4'd0} - {cxo[15], cxo};
    assign ray_y_next = {3'b000, corner_v, 4'd0} - {cyo[15], cyo};

    always @(posedge gated_clk) begin
        ray_x <= ray_x_next;
        ray_y <= ray_y_next;
    end

    genvar element;
    generate
        for (element = 0; element < 9; element = element + 1) begin : g_matrix
            assign matrix[element] = {{16{rotation[element*16+15]}}, rotation[element*16 +: 16]};
        end
    endgenerate

    // polynomial steps, sat(product >>> 16, 32)
    assign horner_overflow = ~(&product[51:47] | ~|product[51:47]);
    assign horner_value = horner_overflow ? {product[51], {31{~product[51]}}} : product[47:16];

    // td, sat(product >>> 20, 24)
    assign td_overflow = ~(&product[51:43] | ~|product[51:43]);
    assign td_value = td_overflow ? {product[51], {23{~product[51]}}} : product[43:20];

    // The mirror of the first vectoring is undone by negating the focal
    // length, which gives exactly the product with the negated point.
    assign focal = (slot == 5'd10) ? fx : fy;
    assign focal_signed = flip_3 ? -{5'd0, focal} : {5'd0, focal};

    always @(*) begin
        case (slot)
            // p[k] = R[k][2] rz + R[k][0] rx + R[k][1] ry, the rz term first
            // because the ray registers are loaded in slot 0
            5'd0: begin
                next_multiplicand = matrix[2];
                next_multiplier = {5'd0, fo};
                next_addend = 40'h2000;
            end
            5'd1: begin
                next_multiplicand = matrix[5];
                next_multiplier = {5'd0, fo};
                next_addend = 40'h2000;
            end
            5'd3: begin
                next_multiplicand = matrix[0];
                next_multiplier = {{4{ray_x[16]}}, ray_x};
                next_addend = {{6{product[33]}}, product[33:0]};
            end
            5'd4: begin
                next_multiplicand = matrix[3];
                next_multiplier = {{4{ray_x[16]}}, ray_x};
                next_addend = {{6{product[33]}}, product[33:0]};
            end
            5'd6: begin
                next_multiplicand = matrix[1];
                next_multiplier = {{4{ray_y[16]}}, ray_y};
                next_addend = {{6{product[33]}}, product[33:0]};
            end
            5'd7: begin
                next_multiplicand = matrix[4];
                next_multiplier = {{4{ray_y[16]}}, ray_y};
                next_addend = {{6{product[33]}}, product[33:0]};
            end
            5'd9: begin
                next_multiplicand = matrix[8];
                next_multiplier = {5'd0, fo};
                next_addend = 40'h2000;
            end
            5'd12: begin
                next_multiplicand = matrix[6];
                next_multiplier = {{4{ray_x[16]}}, ray_x};
                next_addend = {{6{product[33]}}, product[33:0]};
            end
            5'd15: begin
                next_multiplicand = matrix[7];
                next_multiplier = {{4{ray_y[16]}}, ray_y};
                next_addend = {{6{product[33]}}, product[33:0]};
            end

            // zk = mulr(pz, KMUL, 10)
            5'd18: begin
                next_multiplicand = {{12{product[33]}}, product[33:14]};
                next_multiplier = 21'd26981;
                next_addend = 40'h200;
            end

            // t = mulr(theta, theta, 16)
            5'd20: begin
                next_multiplicand = {{13{theta[18]}}, theta};
                next_multiplier = {{2{theta[18]}}, theta};
                next_addend = 40'h8000;
            end

            // Horner steps with K4, K3, K2, K1 and 1.0
            5'd23: begin
                next_multiplicand = {{8{k4[23]}}, k4};
                next_multiplier = product[36:16];
                next_addend = {k3, 16'h8000};
            end
            5'd2: begin
                next_multiplicand = horner_value;
                next_multiplier = t_hold;
                next_addend = {k2, 16'h8000};
            end
            5'd5: begin
                next_multiplicand = horner_value;
                next_multiplier = t_hold;
                next_addend = {k1, 16'h8000};
            end
            5'd8: begin
                next_multiplicand = horner_value;
                next_multiplier = t_hold;
                next_addend = 40'h10_0000_8000;
            end

            // td = mulr(theta, q, 20)
            5'd11: begin
                next_multiplicand = horner_value;
                next_multiplier = {{2{theta_hold[18]}}, theta_hold};
                next_addend = 40'h80000;
            end

            // tk = mulr(td, KINV, 16)
            5'd14: begin
                next_multiplicand = {{8{td_value[23]}}, td_value};
                next_multiplier = 21'd39797;
                next_addend = 40'h8000;
            end

            // sx and sy, with CX and CY folded into the rounding addend
            5'd10: begin
                next_multiplicand = {{3{rotated_x[28]}}, rotated_x};
                next_multiplier = focal_signed;
                next_addend = {{4{cx[15]}}, cx, 20'h80000};
            end
            5'd13: begin
                next_multiplicand = {{3{rotated_y[28]}}, rotated_y};
                next_multiplier = focal_signed;
                next_addend = {{4{cy[15]}}, cy, 20'h80000};
            end

            default: begin
                next_multiplicand = 32'd0;
                next_multiplier = 21'd0;
                next_addend = 40'd0;
            end
        endcase
    end

    always @(posedge gated_clk) begin
        multiplicand <= next_multiplicand;
        multiplier <= next_multiplier;
        addend <= next_addend;
    end

    // -------------------------------------------------------------------------
    // Multiplier
    // -------------------------------------------------------------------------

    gcv_lens_multiplier u_multiplier (
        .clk          (gated_clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .addend       (addend),
        .product      (product)
    );

    // -------------------------------------------------------------------------
    // Results held between stages
    // -------------------------------------------------------------------------

    reg [15:0] sx_hold;

    assign source_overflow = ~(&product[51:35] | ~|product[51:35]);
    assign source_value = source_overflow ? {product[51], {15{~product[51]}}} : product[35:20];

    always @(posedge gated_clk) begin
        if (slot == 5'd9) begin
            px_hold <= product[33:14];
        end
        if (slot == 5'd21) begin
            zk_hold <= product[34:10];
        end
        if (slot == 5'd20) begin
            theta_hold <= theta;
        end
        if (slot == 5'd23) begin
            t_hold <= product[36:16];
        end
        if (slot == 5'd13) begin
            sx_hold <= source_value;
        end
        if (slot == 5'd3) begin
            directions_1 <= azimuth_directions;
            flip_1 <= px_hold[19];
        end
        if (advance) begin
            directions_2 <= directions_1;
            flip_2 <= flip_1;
            flip_3 <= flip_2;
        end
    end

    // -------------------------------------------------------------------------
    // CORDIC stages
    // -------------------------------------------------------------------------

    gcv_cordic_azimuth u_azimuth (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .load       (slot == 5'd10),
        .px         (px_hold),
        .py         (product[33:14]),
        .rho        (rho),
        .directions (azimuth_directions)
    );

    gcv_cordic_incidence u_incidence (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .load  (slot == 5'd3),
        .rho   (rho),
        .zk    (zk_hold),
        .theta (theta)
    );

    gcv_cordic_rotation u_rotation (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .load       (slot == 5'd17),
        .tk         (product[39:16]),
        .directions (directions_2),
        .x          (rotated_x),
        .y          (rotated_y)
    );

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            sx <= 16'd0;
            sy <= 16'd0;
            done_tag <= 4'd0;
        end else begin
            done <= finish;
            if (finish) begin
                sx <= sx_hold;
                sy <= source_value;
                done_tag <= tag_3;
            end
        end
    end

endmodule
