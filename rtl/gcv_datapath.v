// -----------------------------------------------------------------------------
// gcv_datapath.v : gather, four lanes, correlator and verdict
// -----------------------------------------------------------------------------

module gcv_datapath (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // lane runs
    input  wire         run_start,
    output wire         run_ready,
    input  wire [3:0]   run_slot,
    input  wire [2:0]   run_entry,
    input  wire [10:0]  run_x0,
    input  wire [10:0]  run_y0,
    input  wire [31:0]  run_c00,
    input  wire [31:0]  run_c10,
    input  wire [31:0]  run_c01,
    input  wire [31:0]  run_c11,
    input  wire [1:0]   run_camera,
    input  wire [6:0]   run_tile_x,
    input  wire [5:0]   run_tile_y,
    output wire         run_slot_release,
    output wire [3:0]   run_release_slot,
    output wire         run_entry_release,
    output wire [2:0]   run_release_entry,

    // window banks
    input  wire [127:0] wb_p0_rdata,
    output wire [3:0]   wb_p1_cs,
    output wire [35:0]  wb_p1_addr,
    input  wire [127:0] wb_p1_rdata,
    output wire [3:0]   gather_p0_read,
    output wire [35:0]  gather_p0_addr,
    input  wire         write_stall,

    // tile buffer
    output wire         tb_p1_cs,
    output wire [8:0]   tb_p1_addr,
    input  wire [31:0]  tb_p1_rdata,

    // thresholds
    input  wire [7:0]   cfg_mean_delta,
    input  wire [15:0]  cfg_rho2,
    input  wire [31:0]  cfg_var_floor,

    // verdict
    output wire         verdict_valid,
    output wire         verdict_mean_fault,
    output wire         verdict_corr_fault,
    output wire         verdict_low_texture,
    output wire [1:0]   verdict_camera,
    output wire [6:0]   verdict_tile_x,
    output wire [5:0]   verdict_tile_y,
    output wire [15:0]  verdict_sum_a,
    output wire [15:0]  verdict_sum_b,
    output wire [23:0]  verdict_sum_aa,
    output wire [23:0]  verdict_sum_bb,
    output wire [23:0]  verdict_sum_ab
);

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    wire gather_busy;
    wire correlator_busy;
    wire lane_clk;

    gcv_clock_gate u_lane_clock_gate (
        .clk         (clk),
        .enable      (gather_busy | correlator_busy),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    // -------------------------------------------------------------------------
    // Gather
    // -------------------------------------------------------------------------

    wire         position_load;
    wire         position_step;
    wire         position_wrap;
    wire [33:0]  position_base;
    wire [135:0] position_offset;
    wire [135:0] position_row_step;
    wire [135:0] position_down_step;
    wire [11:0]  tap_word;
    wire [19:0]  tap_row;
    wire         issue;
    wire [2:0]   region_col;
    wire [1:0]   region_row;
    wire [255:0] region;
    wire         product_valid;
    wire         product_first;
    wire         product_last;

    gcv_gather u_gather (
        .clk                (clk),
        .gated_clk          (lane_clk),
        .rst_n              (rst_n),
        .run_start          (run_start),
        .run_ready          (run_ready),
        .run_slot           (run_slot),
        .run_entry          (run_entry),
        .run_x0             (run_x0[4:0]),
        .run_y0             (run_y0[4:0]),
        .run_c00            (run_c00),
        .run_c10            (run_c10),
        .run_c01            (run_c01),
        .run_c11            (run_c11),
        .run_camera         (run_camera),
        .run_tile_x         (run_tile_x),
        .run_tile_y         (run_tile_y),
        .run_slot_release   (run_slot_release),
        .run_release_slot   (run_release_slot),
        .run_entry_release  (run_entry_release),
        .run_release_entry  (run_release_entry),
        .wb_p0_rdata        (wb_p0_rdata),
        .wb_p1_cs           (wb_p1_cs),
        .wb_p1_addr         (wb_p1_addr),
        .wb_p1_rdata        (wb_p1_rdata),
        .gather_p0_read     (gather_p0_read),
        .gather_p0_addr     (gather_p0_addr),
        .write_stall        (write_stall),
        .tb_p1_cs           (tb_p1_cs),
        .tb_p1_addr         (tb_p1_addr),
        .position_load      (position_load),
        .position_step      (position_step),
        .position_wrap      (position_wrap),
        .position_base      (position_base),
        .position_offset    (position_offset),
        .position_row_step  (position_row_step),
        .position_down_step (position_down_step),
        .tap_word           (tap_word),
        .tap_row            (tap_row),
        .issue              (issue),
        .region_col         (region_col),
        .region_row         (region_row),
        .region             (region),
        .product_valid      (product_valid),
        .product_first      (product_first),
        .product_last       (product_last),
        .flight_camera      (verdict_camera),
        .flight_tile_x      (verdict_tile_x),
        .flight_tile_y      (verdict_tile_y),
        .busy               (gather_busy)
    );

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    wire [31:0] resampled;
    wire [127:0] product_ab;
    wire [127:0] product_bb;
    wire [127:0] product_aa;

    gcv_lane u_lane0 (
        .clk              (lane_clk),
        .position_load    (position_load),
        .position_step    (position_step),
        .position_wrap    (position_wrap),
        .base_x           (position_base[16:0]),
        .base_y           (position_base[33:17]),
        .offset_x         (position_offset[16:0]),
        .offset_y         (position_offset[33:17]),
        .row_step_x       (position_row_step[16:0]),
        .row_step_y       (position_row_step[33:17]),
        .down_step_x      (position_down_step[16:0]),
        .down_step_y      (position_down_step[33:17]),
        .tap_word         (tap_word[2:0]),
        .tap_row          (tap_row[4:0]),
        .issue            (issue),
        .region_col       (region_col),
        .region_row       (region_row),
        .region           (region),
        .pixel            (tb_p1_rdata[7:0]),
        .resampled        (resampled[7:0]),
        .product_ab       (product_ab[31:0]),
        .product_bb       (product_bb[31:0]),
        .product_aa       (product_aa[31:0])
    );

    gcv_lane u_lane1 (
        .clk              (lane_clk),
        .position_load    (position_load),
        .position_step    (position_step),
        .position_wrap    (position_wrap),
        .base_x           (position_base[16:0]),
        .base_y           (position_base[33:17]),
        .offset_x         (position_offset[50:34]),
        .offset_y         (position_offset[67:51]),
        .row_step_x       (position_row_step[50:34]),
        .row_step_y       (position_row_step[67:51]),
        .down_step_x      (position_down_step[50:34]),
        .down_step_y      (position_down_step[67:51]),
        .tap_word         (tap_word[5:3]),
        .tap_row          (tap_row[9:5]),
        .issue            (issue),
        .region_col       (region_col),
        .region_row       (region_row),
        .region           (region),
        .pixel            (tb_p1_rdata[15:8]),
        .resampled        (resampled[15:8]),
        .product_ab       (product_ab[63:32]),
        .product_bb       (product_bb[63:32]),
        .product_aa       (product_aa[63:32])
    );

    gcv_lane u_lane2 (
        .clk              (lane_clk),
        .position_load    (position_load),
        .position_step    (position_step),
        .position_wrap    (position_wrap),
        .base_x           (position_base[16:0]),
        .base_y           (position_base[33:17]),
        .offset_x         (position_offset[84:68]),
        .offset_y         (position_offset[101:85]),
        .row_step_x       (position_row_step[84:68]),
        .row_step_y       (position_row_step[101:85]),
        .down_step_x      (position_down_step[84:68]),
        .down_step_y      (position_down_step[101:85]),
        .tap_word         (tap_word[8:6]),
        .tap_row          (tap_row[14:10]),
        .issue            (issue),
        .region_col       (region_col),
        .region_row       (region_row),
        .region           (region),
        .pixel            (tb_p1_rdata[23:16]),
        .resampled        (resampled[23:16]),
        .product_ab       (product_ab[95:64]),
        .product_bb       (product_bb[95:64]),
        .product_aa       (product_aa[95:64])
    );

    gcv_lane u_lane3 (
        .clk              (lane_clk),
        .position_load    (position_load),
        .position_step    (position_step),
        .position_wrap    (position_wrap),
        .base_x           (position_base[16:0]),
        .base_y           (position_base[33:17]),
        .offset_x         (position_offset[118:102]),
        .offset_y         (position_offset[135:119]),
        .row_step_x       (position_row_step[118:102]),
        .row_step_y       (position_row_step[135:119]),
        .down_step_x      (position_down_step[118:102]),
        .down_step_y      (position_down_step[135:119]),
        .tap_word         (tap_word[11:9]),
        .tap_row          (tap_row[19:15]),
        .issue            (issue),
        .region_col       (region_col),
        .region_row       (region_row),
        .region           (region),
        .pixel            (tb_p1_rdata[31:24]),
        .resampled        (resampled[31:24]),
        .product_ab       (product_ab[127:96]),
        .product_bb       (product_bb[127:96]),
        .product_aa       (product_aa[127:96])
    );

    // -------------------------------------------------------------------------
    // Correlator and verdict
    // -------------------------------------------------------------------------

    wire sums_valid;

    gcv_correlator u_correlator (
        .clk              (clk),
        .gated_clk        (lane_clk),
        .rst_n            (rst_n),
        .pixels           (tb_p1_rdata),
        .resampled        (resampled),
        .product_valid    (product_valid),
        .product_first    (product_first),
        .product_last     (product_last),
        .product_ab       (product_ab),
        .product_bb       (product_bb),
        .product_aa       (product_aa),
        .sums_valid       (sums_valid),
        .sum_a            (verdict_sum_a),
        .sum_b            (verdict_sum_b),
        .sum_aa           (verdict_sum_aa),
        .sum_bb           (verdict_sum_bb),
        .sum_ab           (verdict_sum_ab),
        .busy             (correlator_busy)
    );

    gcv_verdict u_verdict (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .sums_valid          (sums_valid),
        .sum_a               (verdict_sum_a),
        .sum_b               (verdict_sum_b),
        .sum_aa              (verdict_sum_aa[22:0]),
        .sum_bb              (verdict_sum_bb[22:0]),
        .sum_ab              (verdict_sum_ab[22:0]),
        .cfg_mean_delta      (cfg_mean_delta),
        .cfg_rho2            (cfg_rho2),
        .cfg_var_floor       (cfg_var_floor),
        .verdict_valid       (verdict_valid),
        .verdict_mean_fault  (verdict_mean_fault),
        .verdict_corr_fault  (verdict_corr_fault),
        .verdict_low_texture (verdict_low_texture)
    );

endmodule
