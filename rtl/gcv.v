// -----------------------------------------------------------------------------
// gcv.v : geometric-correction verifier top level
// -----------------------------------------------------------------------------

module gcv #(
    parameter RD_CREDITS = 4
) (
    // clocks and resets
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    // tile tap
    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire [15:0] tap_data,
    input  wire [1:0]  tap_camera,
    input  wire [6:0]  tap_tile_x,
    input  wire [5:0]  tap_tile_y,

    // read link
    output wire        rd_req_valid,
    output wire [3:0]  rd_req_tag,
    output wire [1:0]  rd_req_camera,
    output wire [10:0] rd_req_x,
    output wire [10:0] rd_req_y,
    output wire [4:0]  rd_req_rows,
    input  wire        rd_credit,
    input  wire        rd_rsp_valid,
    input  wire [3:0]  rd_rsp_tag,
    input  wire [63:0] rd_rsp_data,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hresp,

    // interrupt
    output wire        irq,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Resets and test enable
    // -------------------------------------------------------------------------

    wire core_rst_n;
    wire ahb_rst_n;
    wire test_enable;

    assign test_enable = scan_en | test_mode;

    gcv_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    gcv_reset_sync u_ahb_reset_sync (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (ahb_rst_n)
    );

    // Chains are stitched in the layout
    assign scan_out = 8'h00;

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------

    // register access from the AHB slave, core clock
    wire        reg_valid;
    wire        reg_write;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_load;
    wire        reg_status_word;
    wire [31:0] reg_read_word;
    wire [5:0]  reg_read_block;
    wire [31:0] reg_rdata;

    // configuration
    wire        cfg_enable;
    wire        cfg_lookahead;
    wire [7:0]  cfg_mean_delta;
    wire [15:0] cfg_rho2;
    wire [31:0] cfg_var_floor;
    wire [3:0]  commit;
    wire [3:0]  shadow_load;

    // shadow camera models, camera c in the c-th field
    wire [575:0] cam_rot;
    wire [63:0]  cam_cxo;
    wire [63:0]  cam_cyo;
    wire [63:0]  cam_fo;
    wire [383:0] cam_k;
    wire [63:0]  cam_fx;
    wire [63:0]  cam_fy;
    wire [63:0]  cam_cx;
    wire [63:0]  cam_cy;
    wire [43:0]  cam_width;
    wire [43:0]  cam_height;

    // lens model
    wire        lens_start;
    wire [1:0]  lens_camera;
    wire [10:0] lens_u;
    wire [9:0]  lens_v;
    wire [3:0]  lens_tag;
    wire        lens_ready;
    wire        lens_busy;
    wire        lens_done;
    wire [15:0] lens_sx;
    wire [15:0] lens_sy;
    wire [3:0]  lens_done_tag;

    // lane runs
    wire        run_start;
    wire        run_ready;
    wire [3:0]  run_slot;
    wire [2:0]  run_entry;
    wire [10:0] run_x0;
    wire [10:0] run_y0;
    wire [31:0] run_c00;
    wire [31:0] run_c10;
    wire [31:0] run_c01;
    wire [31:0] run_c11;
    wire [1:0]  run_camera;
    wire [6:0]  run_tile_x;
    wire [5:0]  run_tile_y;
    wire        run_slot_release;
    wire [3:0]  run_release_slot;
    wire        run_entry_release;
    wire [2:0]  run_release_entry;
    wire [3:0]  gather_p0_read;
    wire [35:0] gather_p0_addr;
    wire        write_stall;

    // verdicts and events
    wire        verdict_valid;
    wire        verdict_mean_fault;
    wire        verdict_corr_fault;
    wire        verdict_low_texture;
    wire [1:0]  verdict_camera;
    wire [6:0]  verdict_tile_x;
    wire [5:0]  verdict_tile_y;
    wire [15:0] verdict_sum_a;
    wire [15:0] verdict_sum_b;
    wire [23:0] verdict_sum_aa;
    wire [23:0] verdict_sum_bb;
    wire [23:0] verdict_sum_ab;
    wire        ev_drop;
    wire        ev_retire_size;
    wire        ev_retire_edge;
    wire        ev_retire_step;
    wire [1:0]  ev_retire_camera;
    wire [6:0]  ev_retire_tile_x;
    wire [5:0]  ev_retire_tile_y;
    wire        ev_corner;
    wire        ev_lookahead_used;
    wire        ev_lookahead_wasted;
    wire [3:0]  outstanding_count;
    wire [3:0]  credit_count;

    // memory ports
    wire [3:0]   wb_p0_cs;
    wire [3:0]   wb_p0_we;
    wire [35:0]  wb_p0_addr;
    wire [127:0] wb_p0_wdata;
    wire [127:0] wb_p0_rdata;
    wire [3:0]   wb_p1_cs;
    wire [35:0]  wb_p1_addr;
    wire [127:0] wb_p1_rdata;
    wire         tb_p0_cs;
    wire         tb_p0_we;
    wire [8:0]   tb_p0_addr;
    wire [31:0]  tb_p0_wdata;
    wire [31:0]  tb_p0_rdata;
    wire         tb_p1_cs;
    wire [8:0]   tb_p1_addr;
    wire [31:0]  tb_p1_rdata;
    wire [1:0]   cm_p0_cs;
    wire [1:0]   cm_p0_we;
    wire [15:0]  cm_p0_addr;
    wire [63:0]  cm_p0_wdata;
    wire [63:0]  cm_p0_rdata;
    wire [1:0]   cm_p1_cs;
    wire [15:0]  cm_p1_addr;
    wire [63:0]  cm_p1_rdata;

    // -------------------------------------------------------------------------
    // Memories
    // -------------------------------------------------------------------------

    gcv_sram_512x32 #(
        .P0_CLOSING_EDGE (0)
    ) u_win_bank0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (wb_p0_cs[0]),
        .p0_we       (wb_p0_we[0]),
        .p0_addr     (wb_p0_addr[8:0]),
        .p0_wdata    (wb_p0_wdata[31:0]),
        .p0_rdata    (wb_p0_rdata[31:0]),
        .p1_cs       (wb_p1_cs[0]),
        .p1_addr     (wb_p1_addr[8:0]),
        .p1_rdata    (wb_p1_rdata[31:0])
    );

    gcv_sram_512x32 #(
        .P0_CLOSING_EDGE (0)
    ) u_win_bank1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (wb_p0_cs[1]),
        .p0_we       (wb_p0_we[1]),
        .p0_addr     (wb_p0_addr[17:9]),
        .p0_wdata    (wb_p0_wdata[63:32]),
        .p0_rdata    (wb_p0_rdata[63:32]),
        .p1_cs       (wb_p1_cs[1]),
        .p1_addr     (wb_p1_addr[17:9]),
        .p1_rdata    (wb_p1_rdata[63:32])
    );

    gcv_sram_512x32 #(
        .P0_CLOSING_EDGE (0)
    ) u_win_bank2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (wb_p0_cs[2]),
        .p0_we       (wb_p0_we[2]),
        .p0_addr     (wb_p0_addr[26:18]),
        .p0_wdata    (wb_p0_wdata[95:64]),
        .p0_rdata    (wb_p0_rdata[95:64]),
        .p1_cs       (wb_p1_cs[2]),
        .p1_addr     (wb_p1_addr[26:18]),
        .p1_rdata    (wb_p1_rdata[95:64])
    );

    gcv_sram_512x32 #(
        .P0_CLOSING_EDGE (0)
    ) u_win_bank3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (wb_p0_cs[3]),
        .p0_we       (wb_p0_we[3]),
        .p0_addr     (wb_p0_addr[35:27]),
        .p0_wdata    (wb_p0_wdata[127:96]),
        .p0_rdata    (wb_p0_rdata[127:96]),
        .p1_cs       (wb_p1_cs[3]),
        .p1_addr     (wb_p1_addr[35:27]),
        .p1_rdata    (wb_p1_rdata[127:96])
    );

    gcv_sram_512x32 u_tile_buf (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (tb_p0_cs),
        .p0_we       (tb_p0_we),
        .p0_addr     (tb_p0_addr),
        .p0_wdata    (tb_p0_wdata),
        .p0_rdata    (tb_p0_rdata),
        .p1_cs       (tb_p1_cs),
        .p1_addr     (tb_p1_addr),
        .p1_rdata    (tb_p1_rdata)
    );

    gcv_sram_256x32 u_corner_mem0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (cm_p0_cs[0]),
        .p0_we       (cm_p0_we[0]),
        .p0_addr     (cm_p0_addr[7:0]),
        .p0_wdata    (cm_p0_wdata[31:0]),
        .p0_rdata    (cm_p0_rdata[31:0]),
        .p1_cs       (cm_p1_cs[0]),
        .p1_addr     (cm_p1_addr[7:0]),
        .p1_rdata    (cm_p1_rdata[31:0])
    );

    gcv_sram_256x32 u_corner_mem1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .p0_cs       (cm_p0_cs[1]),
        .p0_we       (cm_p0_we[1]),
        .p0_addr     (cm_p0_addr[15:8]),
        .p0_wdata    (cm_p0_wdata[63:32]),
        .p0_rdata    (cm_p0_rdata[63:32]),
        .p1_cs       (cm_p1_cs[1]),
        .p1_addr     (cm_p1_addr[15:8]),
        .p1_rdata    (cm_p1_rdata[63:32])
    );

    // -------------------------------------------------------------------------
    // AHB-Lite slave and registers
    // -------------------------------------------------------------------------

    gcv_ahb_slave #(
        .EARLY_WORD (10'd2)
    ) u_ahb_slave (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hresetn_sync  (ahb_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_load      (reg_load),
        .early_select  (reg_status_word),
        .early_word    (reg_read_word),
        .early_block   (reg_read_block)
    );

    gcv_regs u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (test_enable),
        .reg_valid           (reg_valid),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_load            (reg_load),
        .reg_status_word     (reg_status_word),
        .reg_read_word       (reg_read_word),
        .reg_read_block      (reg_read_block),
        .reg_rdata           (reg_rdata),
        .cfg_enable          (cfg_enable),
        .cfg_lookahead       (cfg_lookahead),
        .cfg_mean_delta      (cfg_mean_delta),
        .cfg_rho2            (cfg_rho2),
        .cfg_var_floor       (cfg_var_floor),
        .commit              (commit),
        .shadow_load         (shadow_load),
        .cam_rot             (cam_rot),
        .cam_cxo             (cam_cxo),
        .cam_cyo             (cam_cyo),
        .cam_fo              (cam_fo),
        .cam_k               (cam_k),
        .cam_fx              (cam_fx),
        .cam_fy              (cam_fy),
        .cam_cx              (cam_cx),
        .cam_cy              (cam_cy),
        .cam_width           (cam_width),
        .cam_height          (cam_height),
        .verdict_valid       (verdict_valid),
        .verdict_mean_fault  (verdict_mean_fault),
        .verdict_corr_fault  (verdict_corr_fault),
        .verdict_low_texture (verdict_low_texture),
        .verdict_camera      (verdict_camera),
        .verdict_tile_x      (verdict_tile_x),
        .verdict_tile_y      (verdict_tile_y),
        .verdict_sum_a       (verdict_sum_a),
        .verdict_sum_b       (verdict_sum_b),
        .verdict_sum_aa      (verdict_sum_aa),
        .verdict_sum_bb      (verdict_sum_bb),
        .verdict_sum_ab      (verdict_sum_ab),
        .ev_drop             (ev_drop),
        .ev_retire_size      (ev_retire_size),
        .ev_retire_edge      (ev_retire_edge),
        .ev_retire_step      (ev_retire_step),
        .ev_retire_camera    (ev_retire_camera),
        .ev_retire_tile_x    (ev_retire_tile_x),
        .ev_retire_tile_y    (ev_retire_tile_y),
        .ev_corner           (ev_corner),
        .ev_lookahead_used   (ev_lookahead_used),
        .ev_lookahead_wasted (ev_lookahead_wasted),
        .outstanding_count   (outstanding_count),
        .credit_count        (credit_count),
        .irq                 (irq)
    );

    // -------------------------------------------------------------------------
    // Lens model
    // -------------------------------------------------------------------------

    gcv_lens_model u_lens_model (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .start       (lens_start),
        .camera      (lens_camera),
        .u           (lens_u),
        .v           (lens_v),
        .tag         (lens_tag),
        .ready       (lens_ready),
        .busy        (lens_busy),
        .done        (lens_done),
        .sx          (lens_sx),
        .sy          (lens_sy),
        .done_tag    (lens_done_tag),
        .cam_rot     (cam_rot),
        .cam_cxo     (cam_cxo),
        .cam_cyo     (cam_cyo),
        .cam_fo      (cam_fo),
        .cam_k       (cam_k),
        .cam_fx      (cam_fx),
        .cam_fy      (cam_fy),
        .cam_cx      (cam_cx),
        .cam_cy      (cam_cy)
    );

    // -------------------------------------------------------------------------
    // Control: capture, corners, fetch, scheduler
    // -------------------------------------------------------------------------

    gcv_control #(
        .RD_CREDITS (RD_CREDITS)
    ) u_control (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (test_enable),
        .tap_valid           (tap_valid),
        .tap_first           (tap_first),
        .tap_data            (tap_data),
        .tap_camera          (tap_camera),
        .tap_tile_x          (tap_tile_x),
        .tap_tile_y          (tap_tile_y),
        .rd_req_valid        (rd_req_valid),
        .rd_req_tag          (rd_req_tag),
        .rd_req_camera       (rd_req_camera),
        .rd_req_x            (rd_req_x),
        .rd_req_y            (rd_req_y),
        .rd_req_rows         (rd_req_rows),
        .rd_credit           (rd_credit),
        .rd_rsp_valid        (rd_rsp_valid),
        .rd_rsp_tag          (rd_rsp_tag),
        .rd_rsp_data         (rd_rsp_data),
        .cfg_enable          (cfg_enable),
        .cfg_lookahead       (cfg_lookahead),
        .cam_width           (cam_width),
        .cam_height          (cam_height),
        .commit              (commit),
        .shadow_load         (shadow_load),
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
        .tb_p0_cs            (tb_p0_cs),
        .tb_p0_we            (tb_p0_we),
        .tb_p0_addr          (tb_p0_addr),
        .tb_p0_wdata         (tb_p0_wdata),
        .wb_p0_cs            (wb_p0_cs),
        .wb_p0_we            (wb_p0_we),
        .wb_p0_addr          (wb_p0_addr),
        .wb_p0_wdata         (wb_p0_wdata),
        .gather_p0_read      (gather_p0_read),
        .gather_p0_addr      (gather_p0_addr),
        .write_stall         (write_stall),
        .run_start           (run_start),
        .run_ready           (run_ready),
        .run_slot            (run_slot),
        .run_entry           (run_entry),
        .run_x0              (run_x0),
        .run_y0              (run_y0),
        .run_c00             (run_c00),
        .run_c10             (run_c10),
        .run_c01             (run_c01),
        .run_c11             (run_c11),
        .run_camera          (run_camera),
        .run_tile_x          (run_tile_x),
        .run_tile_y          (run_tile_y),
        .run_slot_release    (run_slot_release),
        .run_release_slot    (run_release_slot),
        .run_entry_release   (run_entry_release),
        .run_release_entry   (run_release_entry),
        .ev_drop             (ev_drop),
        .ev_retire_size      (ev_retire_size),
        .ev_retire_edge      (ev_retire_edge),
        .ev_retire_step      (ev_retire_step),
        .ev_retire_camera    (ev_retire_camera),
        .ev_retire_tile_x    (ev_retire_tile_x),
        .ev_retire_tile_y    (ev_retire_tile_y),
        .ev_corner           (ev_corner),
        .ev_lookahead_used   (ev_lookahead_used),
        .ev_lookahead_wasted (ev_lookahead_wasted),
        .outstanding_count   (outstanding_count),
        .credit_count        (credit_count)
    );

    // -------------------------------------------------------------------------
    // Datapath: gather, lanes, correlator, verdict
    // -------------------------------------------------------------------------

    gcv_datapath u_datapath (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (test_enable),
        .run_start           (run_start),
        .run_ready           (run_ready),
        .run_slot            (run_slot),
        .run_entry           (run_entry),
        .run_x0              (run_x0),
        .run_y0              (run_y0),
        .run_c00             (run_c00),
        .run_c10             (run_c10),
        .run_c01             (run_c01),
        .run_c11             (run_c11),
        .run_camera          (run_camera),
        .run_tile_x          (run_tile_x),
        .run_tile_y          (run_tile_y),
        .run_slot_release    (run_slot_release),
        .run_release_slot    (run_release_slot),
        .run_entry_release   (run_entry_release),
        .run_release_entry   (run_release_entry),
        .wb_p0_rdata         (wb_p0_rdata),
        .wb_p1_cs            (wb_p1_cs),
        .wb_p1_addr          (wb_p1_addr),
        .wb_p1_rdata         (wb_p1_rdata),
        .gather_p0_read      (gather_p0_read),
        .gather_p0_addr      (gather_p0_addr),
        .write_stall         (write_stall),
        .tb_p1_cs            (tb_p1_cs),
        .tb_p1_addr          (tb_p1_addr),
        .tb_p1_rdata         (tb_p1_rdata),
        .cfg_mean_delta      (cfg_mean_delta),
        .cfg_rho2            (cfg_rho2),
        .cfg_var_floor       (cfg_var_floor),
        .verdict_valid       (verdict_valid),
        .verdict_mean_fault  (verdict_mean_fault),
        .verdict_corr_fault  (verdict_corr_fault),
        .verdict_low_texture (verdict_low_texture),
        .verdict_camera      (verdict_camera),
        .verdict_tile_x      (verdict_tile_x),
        .verdict_tile_y      (verdict_tile_y),
        .verdict_sum_a       (verdict_sum_a),
        .verdict_sum_b       (verdict_sum_b),
        .verdict_sum_aa      (verdict_sum_aa),
        .verdict_sum_bb      (verdict_sum_bb),
        .verdict_sum_ab      (verdict_sum_ab)
    );

endmodule
