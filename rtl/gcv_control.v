// -----------------------------------------------------------------------------
// gcv_control.v : capture, corners, fetch, bank writes and scheduling
// -----------------------------------------------------------------------------

module gcv_control #(
    parameter RD_CREDITS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // tile tap
    input  wire         tap_valid,
    input  wire         tap_first,
    input  wire [15:0]  tap_data,
    input  wire [1:0]   tap_camera,
    input  wire [6:0]   tap_tile_x,
    input  wire [5:0]   tap_tile_y,

    // read link
    output wire         rd_req_valid,
    output wire [3:0]   rd_req_tag,
    output wire [1:0]   rd_req_camera,
    output wire [10:0]  rd_req_x,
    output wire [10:0]  rd_req_y,
    output wire [4:0]   rd_req_rows,
    input  wire         rd_credit,
    input  wire         rd_rsp_valid,
    input  wire [3:0]   rd_rsp_tag,
    input  wire [63:0]  rd_rsp_data,

    // configuration and camera models
    input  wire         cfg_enable,
    input  wire         cfg_lookahead,
    input  wire [43:0]  cam_width,
    input  wire [43:0]  cam_height,
    input  wire [3:0]   commit,
    output wire [3:0]   shadow_load,

    // lens model
    output wire         lens_start,
    output wire [1:0]   lens_camera,
    output wire [10:0]  lens_u,
    output wire [9:0]   lens_v,
    output wire [3:0]   lens_tag,
    input  wire         lens_ready,
    input  wire         lens_busy,
    input  wire         lens_done,
    input  wire [15:0]  lens_sx,
    input  wire [15:0]  lens_sy,
    input  wire [3:0]   lens_done_tag,

    // corner memories
    output wire [1:0]   cm_p0_cs,
    output wire [1:0]   cm_p0_we,
    output wire [15:0]  cm_p0_addr,
    output wire [63:0]  cm_p0_wdata,
    output wire [1:0]   cm_p1_cs,
    output wire [15:0]  cm_p1_addr,
    input  wire [63:0]  cm_p1_rdata,

    // tile buffer, port 0
    output wire         tb_p0_cs,
    output wire         tb_p0_we,
    output wire [8:0]   tb_p0_addr,
    output wire [31:0]  tb_p0_wdata,

    // window banks, port 0
    output wire [3:0]   wb_p0_cs,
    output wire [3:0]   wb_p0_we,
    output wire [35:0]  wb_p0_addr,
    output wire [127:0] wb_p0_wdata,
    input  wire [3:0]   gather_p0_read,
    input  wire [35:0]  gather_p0_addr,
    output wire         write_stall,

    // lane runs
    output wire         run_start,
    input  wire         run_ready,
    output wire [3:0]   run_slot,
    output wire [2:0]   run_entry,
    output wire [10:0]  run_x0,
    output wire [10:0]  run_y0,
    output wire [31:0]  run_c00,
    output wire [31:0]  run_c10,
    output wire [31:0]  run_c01,
    output wire [31:0]  run_c11,
    output wire [1:0]   run_camera,
    output wire [6:0]   run_tile_x,
    output wire [5:0]   run_tile_y,
    input  wire         run_slot_release,
    input  wire [3:0]   run_release_slot,
    input  wire         run_entry_release,
    input  wire [2:0]   run_release_entry,

    // events and status
    output wire         ev_drop,
    output wire         ev_retire_size,
    output wire         ev_retire_edge,
    output wire         ev_retire_step,
    output wire [1:0]   ev_retire_camera,
    output wire [6:0]   ev_retire_tile_x,
    output wire [5:0]   ev_retire_tile_y,
    output wire         ev_corner,
    output wire         ev_lookahead_used,
    output wire         ev_lookahead_wasted,
    output wire [3:0]   outstanding_count,
    output wire [3:0]   credit_count
);

    // capture to corner unit and scheduler
    wire         header_valid;
    wire [2:0]   header_entry;
    wire [1:0]   header_camera;
    wire [6:0]   header_tile_x;
    wire [5:0]   header_tile_y;
    wire         capture_done;
    wire [2:0]   capture_entry;
    wire         abandon_valid;
    wire [2:0]   abandon_entry;

    // tile entry table
    wire [7:0]   entry_busy;
    wire [15:0]  entry_camera;
    wire [55:0]  entry_tile_x;
    wire [47:0]  entry_tile_y;

    // corner unit results
    wire         job_done;
    wire [2:0]   job_entry;
    wire [1:0]   job_fit;
    wire [10:0]  job_x0;
    wire [10:0]  job_y0;
    wire [127:0] job_corners;
    wire         job_slot_valid;
    wire [3:0]   job_slot;
    wire         bind_valid;
    wire [2:0]   bind_entry;
    wire [3:0]   bind_slot;
    wire [11:0]  corner_discard;

    // look-ahead trigger
    wire         lookahead_check;
    wire [2:0]   lookahead_entry;
    wire [1:0]   lookahead_camera;
    wire [6:0]   lookahead_tile_x;
    wire [5:0]   lookahead_tile_y;

    // window requests and slots
    wire         request_valid;
    wire [3:0]   request_owner;
    wire [1:0]   request_camera;
    wire [10:0]  request_x;
    wire [10:0]  request_y;
    wire [4:0]   request_rows;
    wire         request_ready;
    wire         grant_valid;
    wire [3:0]   grant_owner;
    wire [3:0]   grant_slot;
    wire [11:0]  slot_complete;
    wire [11:0]  entry_discard;

    // response words
    wire         beat_push;
    wire         beat_upper;
    wire [8:0]   beat_address;
    wire [63:0]  beat_data;
    wire [3:0]   beat_slot;
    wire         beat_final;
    wire [3:0]   final_written;
    wire [15:0]  final_slot;

    // -------------------------------------------------------------------------
    // Tap capture
    // -------------------------------------------------------------------------

    gcv_tap_capture u_tap_capture (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .tap_valid     (tap_valid),
        .tap_first     (tap_first),
        .tap_data      (tap_data),
        .tap_camera    (tap_camera),
        .tap_tile_x    (tap_tile_x),
        .tap_tile_y    (tap_tile_y),
        .cfg_enable    (cfg_enable),
        .entry_busy    (entry_busy),
        .header_valid  (header_valid),
        .header_entry  (header_entry),
        .header_camera (header_camera),
        .header_tile_x (header_tile_x),
        .header_tile_y (header_tile_y),
        .capture_done  (capture_done),
        .capture_entry (capture_entry),
        .abandon_valid (abandon_valid),
        .abandon_entry (abandon_entry),
        .tb_p0_cs      (tb_p0_cs),
        .tb_p0_we      (tb_p0_we),
        .tb_p0_addr    (tb_p0_addr),
        .tb_p0_wdata   (tb_p0_wdata),
        .ev_drop       (ev_drop)
    );

    // -------------------------------------------------------------------------
    // Corner unit
    // -------------------------------------------------------------------------

    gcv_corner_unit u_corner_unit (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .cfg_lookahead       (cfg_lookahead),
        .cam_width           (cam_width),
        .cam_height          (cam_height),
        .commit              (commit),
        .shadow_load         (shadow_load),
        .header_valid        (header_valid),
        .header_entry        (header_entry),
        .header_camera       (header_camera),
        .entry_camera        (entry_camera),
        .entry_tile_x        (entry_tile_x),
        .entry_tile_y        (entry_tile_y),
        .lookahead_check     (lookahead_check),
        .lookahead_entry     (lookahead_entry),
        .lookahead_camera    (lookahead_camera),
        .lookahead_tile_x    (lookahead_tile_x),
        .lookahead_tile_y    (lookahead_tile_y),
        .lens_start          (lens_start),
        .lens_camera         (lens_camera),
        .lens_u              (lens_u),
        .lens_v              (lens_v),
        .lens_tag            (lens_tag),
        .lens_ready          (lens_ready),
        .lens_busy           (lens_busy),
        .lens_done           (lens_done),
        .lens_sx             (lens_sx),
        .lens_sy             (lens_sy),
        .lens_done_tag       (lens_done_tag),
        .cm_p0_cs            (cm_p0_cs),
        .cm_p0_we            (cm_p0_we),
        .cm_p0_addr          (cm_p0_addr),
        .cm_p0_wdata         (cm_p0_wdata),
        .cm_p1_cs            (cm_p1_cs),
        .cm_p1_addr          (cm_p1_addr),
        .cm_p1_rdata         (cm_p1_rdata),
        .request_valid       (request_valid),
        .request_owner       (request_owner),
        .request_camera      (request_camera),
        .request_x           (request_x),
        .request_y           (request_y),
        .request_rows        (request_rows),
        .request_ready       (request_ready),
        .grant_valid         (grant_valid),
        .grant_owner         (grant_owner),
        .grant_slot          (grant_slot),
        .job_done            (job_done),
        .job_entry           (job_entry),
        .job_fit             (job_fit),
        .job_x0              (job_x0),
        .job_y0              (job_y0),
        .job_corners         (job_corners),
        .job_slot_valid      (job_slot_valid),
        .job_slot            (job_slot),
        .bind_valid          (bind_valid),
        .bind_entry          (bind_entry),
        .bind_slot           (bind_slot),
        .discard             (corner_discard),
        .ev_corner           (ev_corner),
        .ev_lookahead_used   (ev_lookahead_used),
        .ev_lookahead_wasted (ev_lookahead_wasted)
    );

    // -------------------------------------------------------------------------
    // Fetch and bank writes
    // -------------------------------------------------------------------------

    gcv_fetch #(
        .RD_CREDITS (RD_CREDITS)
    ) u_fetch (
        .clk               (clk),
        .rst_n             (rst_n),
        .request_valid     (request_valid),
        .request_owner     (request_owner),
        .request_camera    (request_camera),
        .request_x         (request_x),
        .request_y         (request_y),
        .request_rows      (request_rows),
        .request_ready     (request_ready),
        .rd_req_valid      (rd_req_valid),
        .rd_req_tag        (rd_req_tag),
        .rd_req_camera     (rd_req_camera),
        .rd_req_x          (rd_req_x),
        .rd_req_y          (rd_req_y),
        .rd_req_rows       (rd_req_rows),
        .rd_credit         (rd_credit),
        .rd_rsp_valid      (rd_rsp_valid),
        .rd_rsp_tag        (rd_rsp_tag),
        .rd_rsp_data       (rd_rsp_data),
        .grant_valid       (grant_valid),
        .grant_owner       (grant_owner),
        .grant_slot        (grant_slot),
        .discard           (corner_discard | entry_discard),
        .run_start         (run_start),
        .run_slot          (run_slot),
        .run_slot_release  (run_slot_release),
        .run_release_slot  (run_release_slot),
        .slot_complete     (slot_complete),
        .beat_push         (beat_push),
        .beat_upper        (beat_upper),
        .beat_address      (beat_address),
        .beat_data         (beat_data),
        .beat_slot         (beat_slot),
        .beat_final        (beat_final),
        .final_written     (final_written),
        .final_slot        (final_slot),
        .outstanding_count (outstanding_count),
        .credit_count      (credit_count)
    );

    gcv_bank_writer u_bank_writer (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .beat_push      (beat_push),
        .beat_upper     (beat_upper),
        .beat_address   (beat_address),
        .beat_data      (beat_data),
        .beat_slot      (beat_slot),
        .beat_final     (beat_final),
        .final_written  (final_written),
        .final_slot     (final_slot),
        .gather_p0_read (gather_p0_read),
        .gather_p0_addr (gather_p0_addr),
        .write_stall    (write_stall),
        .wb_p0_cs       (wb_p0_cs),
        .wb_p0_we       (wb_p0_we),
        .wb_p0_addr     (wb_p0_addr),
        .wb_p0_wdata    (wb_p0_wdata)
    );

    // -------------------------------------------------------------------------
    // Scheduler
    // -------------------------------------------------------------------------

    gcv_scheduler u_scheduler (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .header_valid      (header_valid),
        .header_entry      (header_entry),
        .header_camera     (header_camera),
        .header_tile_x     (header_tile_x),
        .header_tile_y     (header_tile_y),
        .capture_done      (capture_done),
        .capture_entry     (capture_entry),
        .abandon_valid     (abandon_valid),
        .abandon_entry     (abandon_entry),
        .entry_busy        (entry_busy),
        .entry_camera      (entry_camera),
        .entry_tile_x      (entry_tile_x),
        .entry_tile_y      (entry_tile_y),
        .job_done          (job_done),
        .job_entry         (job_entry),
        .job_fit           (job_fit),
        .job_x0            (job_x0),
        .job_y0            (job_y0),
        .job_corners       (job_corners),
        .job_slot_valid    (job_slot_valid),
        .job_slot          (job_slot),
        .bind_valid        (bind_valid),
        .bind_entry        (bind_entry),
        .bind_slot         (bind_slot),
        .slot_complete     (slot_complete),
        .discard           (entry_discard),
        .run_start         (run_start),
        .run_ready         (run_ready),
        .run_slot          (run_slot),
        .run_entry         (run_entry),
        .run_x0            (run_x0),
        .run_y0            (run_y0),
        .run_c00           (run_c00),
        .run_c10           (run_c10),
        .run_c01           (run_c01),
        .run_c11           (run_c11),
        .run_camera        (run_camera),
        .run_tile_x        (run_tile_x),
        .run_tile_y        (run_tile_y),
        .run_slot_release  (run_slot_release),
        .run_release_slot  (run_release_slot),
        .run_entry_release (run_entry_release),
        .run_release_entry (run_release_entry),
        .lookahead_check   (lookahead_check),
        .lookahead_entry   (lookahead_entry),
        .lookahead_camera  (lookahead_camera),
        .lookahead_tile_x  (lookahead_tile_x),
        .lookahead_tile_y  (lookahead_tile_y),
        .ev_retire_size    (ev_retire_size),
        .ev_retire_edge    (ev_retire_edge),
        .ev_retire_step    (ev_retire_step),
        .ev_retire_camera  (ev_retire_camera),
        .ev_retire_tile_x  (ev_retire_tile_x),
        .ev_retire_tile_y  (ev_retire_tile_y)
    );

endmodule
