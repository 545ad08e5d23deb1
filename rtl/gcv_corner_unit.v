// -----------------------------------------------------------------------------
// gcv_corner_unit.v : tile corners, corner cache, look-ahead and fit test
// -----------------------------------------------------------------------------

module gcv_corner_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // configuration and camera models
    input  wire         cfg_lookahead,
    input  wire [43:0]  cam_width,
    input  wire [43:0]  cam_height,
    input  wire [3:0]   commit,
    output reg  [3:0]   shadow_load,

    // header jobs and the tile entry table
    input  wire         header_valid,
    input  wire [2:0]   header_entry,
    input  wire [1:0]   header_camera,
    input  wire [15:0]  entry_camera,
    input  wire [55:0]  entry_tile_x,
    input  wire [47:0]  entry_tile_y,

    // run of a tile past its last gather read
    input  wire         lookahead_check,
    input  wire [2:0]   lookahead_entry,
    input  wire [1:0]   lookahead_camera,
    input  wire [6:0]   lookahead_tile_x,
    input  wire [5:0]   lookahead_tile_y,

    // lens model
    output reg          lens_start,
    output reg  [1:0]   lens_camera,
    output reg  [10:0]  lens_u,
    output reg  [9:0]   lens_v,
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

    // window requests and slot grants
    output wire         request_valid,
    output wire [3:0]   request_owner,
    output wire [1:0]   request_camera,
    output wire [10:0]  request_x,
    output wire [10:0]  request_y,
    output wire [4:0]   request_rows,
    input  wire         request_ready,
    input  wire         grant_valid,
    input  wire [3:0]   grant_owner,
    input  wire [3:0]   grant_slot,

    // results for the tile entries
    output wire         job_done,
    output wire [2:0]   job_entry,
    output wire [1:0]   job_fit,
    output wire [10:0]  job_x0,
    output wire [10:0]  job_y0,
    output wire [127:0] job_corners,
    output wire         job_slot_valid,
    output wire [3:0]   job_slot,
    output wire         bind_valid,
    output wire [2:0]   bind_entry,
    output wire [3:0]   bind_slot,
    output wire [11:0]  discard,

    // events
    output reg          ev_corner,
    output reg          ev_lookahead_used,
    output reg          ev_lookahead_wasted
);

    localparam [1:0] ISSUE_IDLE   = 2'd0;
    localparam [1:0] ISSUE_DECIDE = 2'd1;
    localparam [1:0] ISSUE_LOAD   = 2'd2;
    localparam [1:0] ISSUE_START  = 2'd3;

    localparam [2:0] COLLECT_IDLE   = 3'd0;
    localparam [2:0] COLLECT_SETTLE = 3'd1;
    localparam [2:0] COLLECT_GATHER = 3'd2;
    localparam [2:0] COLLECT_FIT    = 3'd3;
    localparam [2:0] COLLECT_DONE   = 3'd4;

    localparam [1:0] RECORD_EMPTY  = 2'd0;
    localparam [1:0] RECORD_QUEUED = 2'd1;
    localparam [1:0] RECORD_HELD   = 2'd2;
    localparam [1:0] RECORD_LINGER = 2'd3;

    localparam [1:0] FIT_PASS = 2'd0;
    localparam [1:0] FIT_SIZE = 2'd1;
    localparam [1:0] FIT_EDGE = 2'd2;
    localparam [1:0] FIT_STEP = 2'd3;

    // per-camera state, camera c in field c
    wire [27:0]  expect_x;
    wire [23:0]  expect_y;
    wire [3:0]   expect_valid;
    wire [3:0]   raster;
    wire [3:0]   row_valid;
    wire [3:0]   row_clean;
    wire [11:0]  last_entry;
    wire [7:0]   record_state;
    wire [3:0]   record_claimed;
    wire [27:0]  record_x;
    wire [23:0]  record_y;
    wire [7:0]   record_fit;
    wire [43:0]  record_x0;
    wire [43:0]  record_y0;
    wire [3:0]   record_slot_valid;
    wire [15:0]  record_slot;
    wire [3:0]   record_forward;
    wire [11:0]  record_entry;

    // -------------------------------------------------------------------------
    // Look-ahead trigger
    // -------------------------------------------------------------------------

    // The run's tile must still be its camera's newest header. A header of
    // the camera accepted in the same cycle counts as newer.
    wire [3:0] lookahead_fire;
    wire       lookahead_push;
    wire [6:0] lookahead_next_x;
    wire [5:0] lookahead_next_y;

    genvar camera;
    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : g_trigger
            assign lookahead_fire[camera] = lookahead_check
                                          & (lookahead_camera == camera)
                                          & cfg_lookahead
                                          & raster[camera]
                                          & (last_entry[3*camera +: 3] == lookahead_entry)
                                          & ~(header_valid & (header_camera == camera))
                                          & ~((lookahead_tile_x == 7'd79) & (lookahead_tile_y == 6'd49))
                                          & (record_state[2*camera +: 2] == RECORD_EMPTY);
        end
    endgenerate

    assign lookahead_push = |lookahead_fire;
    assign lookahead_next_x = (lookahead_tile_x == 7'd79) ? 7'd0 : lookahead_tile_x + 7'd1;
    assign lookahead_next_y = (lookahead_tile_x == 7'd79) ? lookahead_tile_y + 6'd1 : lookahead_tile_y;

    // -------------------------------------------------------------------------
    // Job queue
    // -------------------------------------------------------------------------

    // Eight header jobs and four look-ahead jobs at most, each {look-ahead,
    // entry or camera}.
    reg [63:0] queue;
    reg [3:0]  queue_read;
    reg [3:0]  queue_write;
    reg [4:0]  queue_count;
    reg [1:0]  issue_state;
    reg [2:0]  pass_count;

    wire       queue_pop;
    wire [3:0] queue_head;
    wire [3:0] queue_second;
    wire [1:0] queue_pushes;

    assign queue_pop = (issue_state == ISSUE_IDLE) & (queue_count != 5'd0) & (pass_count != 3'd4);
    assign queue_head = queue[4*queue_read +: 4];
    assign queue_second = queue_write + {3'b000, header_valid};
    assign queue_pushes = {1'b0, header_valid} + {1'b0, lookahead_push};

    genvar position;

    // One gate serves the whole queue, so each position keeps its own load
    // condition. The gate opens on lookahead_check, which every look-ahead
    // push needs, to keep the trigger logic out of its enable.
    wire queue_clk;

    gcv_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (header_valid | lookahead_check),
        .test_enable (test_enable),
        .gated_clk   (queue_clk)
    );

    generate
        for (position = 0; position < 16; position = position + 1) begin : g_queue
            always @(posedge queue_clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue[4*position +: 4] <= 4'd0;
                end else if (lookahead_push & (queue_second == position)) begin
                    queue[4*position +: 4] <= {2'b10, lookahead_camera};
                end else if (header_valid & (queue_write == position)) begin
                    queue[4*position +: 4] <= {1'b0, header_entry};
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= 4'd0;
            queue_write <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            queue_write <= queue_write + {2'b00, queue_pushes};
            if (queue_pop) begin
                queue_read <= queue_read + 4'd1;
            end
            queue_count <= queue_count + {3'b000, queue_pushes} - {4'b0000, queue_pop};
        end
    end

    // -------------------------------------------------------------------------
    // Issue stage: order, reuse and lens starts
    // -------------------------------------------------------------------------

    reg        issue_la;
    reg [2:0]  issue_id;
    reg [1:0]  issue_camera;
    reg [6:0]  issue_x;
    reg [5:0]  issue_y;
    reg [3:0]  need;
    reg [1:0]  start_index;
    reg [2:0]  corners_out;

    wire [1:0] head_camera;
    wire [6:0] head_x;
    wire [5:0] head_y;

    assign head_camera = queue_head[3] ? queue_head[1:0] : entry_camera[2*queue_head[2:0] +: 2];
    assign head_x = queue_head[3] ? record_x[7*head_camera +: 7] : entry_tile_x[7*queue_head[2:0] +: 7];
    assign head_y = queue_head[3] ? record_y[6*head_camera +: 6] : entry_tile_y[6*queue_head[2:0] +: 6];

    wire       decide;
    wire [1:0] issue_record_state;
    wire       settle_claim;
    wire       claim_hit;
    wire       job_expected;
    wire       use_left;
    wire       use_cache_c10;
    wire       use_cache_c00;
    wire [3:0] new_corners;
    wire       load_model;

    assign decide = issue_state == ISSUE_DECIDE;

    // A header claims its camera's record here. The record is settled
    // later, in job order, when its own look-ahead job has been collected.
    assign issue_record_state = record_state[2*issue_camera +: 2];
    assign settle_claim = decide
                        & ~issue_la
                        & ((issue_record_state == RECORD_QUEUED) | (issue_record_state == RECORD_HELD))
                        & ~record_claimed[issue_camera];
    assign claim_hit = settle_claim
                     & (record_x[7*issue_camera +: 7] == issue_x)
                     & (record_y[6*issue_camera +: 6] == issue_y);

    assign job_expected = expect_valid[issue_camera]
                        & (expect_x[7*issue_camera +: 7] == issue_x)
                        & (expect_y[6*issue_camera +: 6] == issue_y);
    assign use_left = job_expected & (issue_x != 7'd0);
    assign use_cache_c10 = job_expected & (issue_y != 6'd0) & row_valid[issue_camera];
    assign use_cache_c00 = use_cache_c10 & (issue_x == 7'd0);

    // tags 0 to 3 are C00, C10, C01, C11
    assign new_corners = claim_hit ? 4'b0000 : {1'b1, ~use_left, ~use_cache_c10, ~(use_left | use_cache_c00)};

    assign load_model = ~issue_la & (issue_x == 7'd0) & (issue_y == 6'd0) & commit[issue_camera];

    // raster state of the job's camera
    wire       raster_update;
    wire       next_raster;
    wire       next_row_clean;
    wire       next_row_valid;
    wire [6:0] next_expect_x;
    wire [5:0] next_expect_y;

    assign raster_update = decide & ~claim_hit;
    assign next_raster = job_expected | ((issue_x == 7'd0) & (issue_y == 6'd0));
    assign next_row_clean = (issue_x == 7'd0) | (job_expected & row_clean[issue_camera]);
    assign next_row_valid = job_expected & (row_valid[issue_camera] | ((issue_x == 7'd79) & next_row_clean));
    assign next_expect_x = (issue_x == 7'd79) ? 7'd0 : issue_x + 7'd1;
    assign next_expect_y = (issue_x == 7'd79) ? issue_y + 6'd1 : issue_y;

    // Starts are limited to four corners not yet collected, which is what
    // the result queue holds.
    wire       start_taken;
    wire       start_next;
    wire [1:0] next_index;
    wire       result_pop;

    assign start_taken = lens_start & lens_ready;
    assign start_next = (issue_state == ISSUE_START)
                      & (need != 4'd0)
                      & (~lens_start | lens_ready)
                      & ((corners_out + {2'b00, start_taken}) < 3'd4);
    assign next_index = need[0] ? 2'd0 :
                        need[1] ? 2'd1 :
                        need[2] ? 2'd2 :
                                  2'd3;

    assign lens_tag = {2'b00, start_index};

    // job taken from the queue
    wire issue_clk;

    gcv_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (queue_pop),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_la <= 1'b0;
            issue_id <= 3'd0;
            issue_camera <= 2'd0;
            issue_x <= 7'd0;
            issue_y <= 6'd0;
        end else begin
            issue_la <= queue_head[3];
            issue_id <= queue_head[2:0];
            issue_camera <= head_camera;
            issue_x <= head_x;
            issue_y <= head_y;
        end
    end

    // The corner of the next lens start is clocked while starts are due, and
    // keeps start_next as its load condition, because lens_ready comes late
    // from the lens model.
    wire start_clk;

    gcv_clock_gate u_start_gate (
        .clk         (clk),
        .enable      ((issue_state == ISSUE_START) & (need != 4'd0)),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            lens_camera <= 2'd0;
            start_index <= 2'd0;
            lens_u <= 11'd0;
            lens_v <= 10'd0;
        end else if (start_next) begin
            lens_camera <= issue_camera;
            start_index <= next_index;
            lens_u <= {issue_x + {6'd0, next_index[0]}, 4'd0};
            lens_v <= {issue_y + {5'd0, next_index[1]}, 4'd0};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_state <= ISSUE_IDLE;
            need <= 4'd0;
            lens_start <= 1'b0;
            corners_out <= 3'd0;
            shadow_load <= 4'd0;
            ev_corner <= 1'b0;
        end else begin
            shadow_load <= 4'd0;
            ev_corner <= start_taken;
            corners_out <= corners_out + {2'b00, start_taken} - {2'b00, result_pop};

            case (issue_state)
                ISSUE_IDLE: begin
                    if (queue_pop) begin
                        issue_state <= ISSUE_DECIDE;
                    end
                end
                ISSUE_DECIDE: begin
                    need <= new_corners;
                    if (claim_hit) begin
                        issue_state <= ISSUE_IDLE;
                    end else if (load_model) begin
                        issue_state <= ISSUE_LOAD;
                    end else begin
                        issue_state <= ISSUE_START;
                    end
                end
                ISSUE_LOAD: begin
                    // No corner may be in flight while a shadow model
                    // changes, because the lens model reads it throughout.
                    if (~lens_busy & ~lens_start) begin
                        shadow_load <= 4'd1 << issue_camera;
                        issue_state <= ISSUE_START;
                    end
                end
                default: begin
                    if (start_next) begin
                        need <= need & ~(4'd1 << next_index);
                    end
                    if ((need == 4'd0) | ((need == (4'd1 << next_index)) & start_next)) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end
            endcase

            // lens starts, held until taken
            if (start_next) begin
                lens_start <= 1'b1;
            end else if (start_taken) begin
                lens_start <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Queues between the stages
    // -------------------------------------------------------------------------

    // pass queue: {look-ahead, id, camera, x, settle, hit, new corners,
    // left pair, cache C00, cache C10}
    localparam PASS_WIDTH = 22;

    /* verilator lint_off MULTIDRIVEN */
    reg [4*PASS_WIDTH-1:0] pass_queue;
    /* verilator lint_on MULTIDRIVEN */
    reg [1:0]              pass_read;
    reg [1:0]              pass_write;

    wire [PASS_WIDTH-1:0] pass_in;
    wire [PASS_WIDTH-1:0] pass_head;
    wire                  pass_pop;

    assign pass_in = {issue_la, issue_id, issue_camera, issue_x,
                      settle_claim, claim_hit, new_corners,
                      use_left, use_cache_c00, use_cache_c10};
    assign pass_head = pass_queue[PASS_WIDTH*pass_read +: PASS_WIDTH];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_read <= 2'd0;
            pass_write <= 2'd0;
            pass_count <= 3'd0;
        end else begin
            if (decide) begin
                pass_write <= pass_write + 2'd1;
            end
            if (pass_pop) begin
                pass_read <= pass_read + 2'd1;
            end
            pass_count <= pass_count + {2'b00, decide} - {2'b00, pass_pop};
        end
    end

    // Each entry is written by its own process, because a store through a
    // variable part-select was read differently by two front ends.
    genvar pass_entry;

    generate
        for (pass_entry = 0; pass_entry < 4; pass_entry = pass_entry + 1) begin : g_pass
            wire pass_clk;

            gcv_clock_gate u_pass_gate (
                .clk         (clk),
                .enable      (decide & (pass_write == pass_entry)),
                .test_enable (test_enable),
                .gated_clk   (pass_clk)
            );

            always @(posedge pass_clk) begin
                pass_queue[PASS_WIDTH*pass_entry +: PASS_WIDTH] <= pass_in;
            end
        end
    endgenerate

    // result queue: lens results in start order, {tag, sy, sx}
    /* verilator lint_off MULTIDRIVEN */
    reg [143:0] result_queue;
    /* verilator lint_on MULTIDRIVEN */
    reg [1:0]   result_read;
    reg [1:0]   result_write;
    reg [2:0]   result_count;

    wire [35:0] result_head;

    assign result_head = result_queue[36*result_read +: 36];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_read <= 2'd0;
            result_write <= 2'd0;
            result_count <= 3'd0;
        end else begin
            if (lens_done) begin
                result_write <= result_write + 2'd1;
            end
            if (result_pop) begin
                result_read <= result_read + 2'd1;
            end
            result_count <= result_count + {2'b00, lens_done} - {2'b00, result_pop};
        end
    end

    genvar result_entry;

    generate
        for (result_entry = 0; result_entry < 4; result_entry = result_entry + 1) begin : g_result
            wire result_clk;

            gcv_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (lens_done & (result_write == result_entry)),
                .test_enable (test_enable),
                .gated_clk   (result_clk)
            );

            always @(posedge result_clk) begin
                result_queue[36*result_entry +: 36] <= {lens_done_tag, lens_sy, lens_sx};
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Collect stage: corners, fit test, results
    // -------------------------------------------------------------------------

    reg [2:0]   collect_state;
    reg         job_la;
    reg [2:0]   job_id;
    reg [1:0]   job_camera;
    reg [6:0]   job_x;
    reg         job_settle;
    reg         job_hit;
    reg         job_left;
    reg         job_cache_c00;
    reg         job_cache_c10;
    reg [3:0]   waiting;
    /* verilator lint_off MULTIDRIVEN */
    reg [127:0] corners;
    /* verilator lint_on MULTIDRIVEN */

    assign pass_pop = (collect_state == COLLECT_IDLE) & (pass_count != 3'd0);

    // settlement of the camera's record
    wire        settle;
    wire        settle_hit;
    wire        settle_miss;
    wire        job_grant;
    wire        record_pass;
    wire        record_slot_known;
    wire [3:0]  record_slot_now;

    assign settle = (collect_state == COLLECT_SETTLE) & job_settle;
    assign settle_hit = settle & job_hit;
    assign settle_miss = settle & ~job_hit;
    assign job_grant = grant_valid & grant_owner[3] & (grant_owner[1:0] == job_camera);
    assign record_pass = record_fit[2*job_camera +: 2] == FIT_PASS;
    assign record_slot_known = record_slot_valid[job_camera] | job_grant;
    assign record_slot_now = record_slot_valid[job_camera] ? record_slot[4*job_camera +: 4] : grant_slot;

    // Each camera's region of its corner memory holds the cache in words 0
    // to 80, the left pair in words 81 and 82 and the look-ahead record's
    // corners in words 84 to 87.
    reg [3:0]  read_need;
    reg        read_issue;
    reg [1:0]  read_index;
    reg [1:0]  read_stage;
    reg [3:0]  read_stage_index;
    reg [7:0]  read_address;

    wire        gather;
    wire        gather_done;
    wire [1:0]  read_next;
    wire [6:0]  read_word;
    wire [31:0] read_data;

    assign gather = collect_state == COLLECT_GATHER;
    assign result_pop = gather & (waiting != 4'd0) & (result_count != 3'd0);
    assign gather_done = gather
                       & (waiting == 4'd0)
                       & (read_need == 4'd0)
                       & ~read_issue
                       & (read_stage == 2'd0);

    assign read_next = read_need[0] ? 2'd0 :
                       read_need[1] ? 2'd1 :
                       read_need[2] ? 2'd2 :
                                      2'd3;

    assign read_word = job_hit ? {5'b10101, read_next} :
                       (read_next == 2'd1) ? job_x + 7'd1 :
                       (read_next == 2'd2) ? 7'd82 :
                       job_left ? 7'd81 :
                                  job_x;

    assign read_data = job_camera[1] ? cm_p1_rdata[63:32] : cm_p1_rdata[31:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 4'd0;
            read_need <= 4'd0;
            read_issue <= 1'b0;
            read_index <= 2'd0;
            read_stage <= 2'd0;
            read_stage_index <= 4'd0;
            read_address <= 8'd0;
        end else begin
            if (pass_pop) begin
                waiting <= pass_head[6:3];
            end else if (result_pop) begin
                waiting <= waiting & ~(4'd1 << result_head[35:32]);
            end

            if (collect_state == COLLECT_SETTLE) begin
                read_need <= job_hit ? 4'b1111 : {1'b0, job_left, job_cache_c10, job_left | job_cache_c00};
            end else if (gather & (read_need != 4'd0)) begin
                read_need <= read_need & ~(4'd1 << read_next);
            end
            read_issue <= gather & (read_need != 4'd0);
            read_index <= read_next;
            read_address <= {job_camera[0], read_word};
            read_stage <= {read_stage[0], read_issue};
            read_stage_index <= {read_stage_index[1:0], read_index};
        end
    end

    assign cm_p1_cs = read_issue ? {job_camera[1], ~job_camera[1]} : 2'b00;
    assign cm_p1_addr = {read_address, read_address};

    // A cache read wins over a lens result for the same corner.
    genvar corner;

    generate
        for (corner = 0; corner < 4; corner = corner + 1) begin : g_corner
            wire read_load;
            wire result_load;
            wire corner_clk;

            assign read_load = read_stage[1] & (read_stage_index[3:2] == corner);
            assign result_load = result_pop & (result_head[33:32] == corner);

            gcv_clock_gate u_corner_gate (
                .clk         (clk),
                .enable      (read_load | result_load),
                .test_enable (test_enable),
                .gated_clk   (corner_clk)
            );

            always @(posedge corner_clk) begin
                if (read_load) begin
                    corners[32*corner +: 32] <= read_data;
                end else begin
                    corners[32*corner +: 32] <= result_head[31:0];
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Fit test and cache writes
    // -------------------------------------------------------------------------

    reg        fit_step;
    reg        fit_started;
    reg        x_fail_size;
    reg        x_fail_edge;
    reg        x_fail_step;
    reg [10:0] x_origin;
    reg [2:0]  write_step;
    reg        cache_write;
    reg [7:0]  cache_address;
    reg [31:0] cache_data;

    wire        fit_feed;
    wire        fit_valid;
    wire        fit_y;
    wire        fit_size;
    wire        fit_edge;
    wire        fit_step_fail;
    wire [10:0] fit_origin;
    wire [4:0]  fit_rows;
    wire        fit_finish;
    wire [1:0]  fit_reason;
    wire        write_last;
    wire        write_enable;
    wire [6:0]  write_word;
    wire [31:0] write_data;

    // x axis in the first cycle of the state, y axis in the second
    assign fit_feed = (collect_state == COLLECT_FIT) & ~fit_started;

    gcv_fit_test u_fit_test (
        .clk          (clk),
        .test_enable  (test_enable),
        .axis_valid   (fit_feed),
        .axis_y       (fit_step),
        .corner00     (fit_step ? corners[31:16] : corners[15:0]),
        .corner10     (fit_step ? corners[63:48] : corners[47:32]),
        .corner01     (fit_step ? corners[95:80] : corners[79:64]),
        .corner11     (fit_step ? corners[127:112] : corners[111:96]),
        .frame_size   (fit_step ? cam_height[11*job_camera +: 11] : cam_width[11*job_camera +: 11]),
        .result_valid (fit_valid),
        .result_y     (fit_y),
        .fail_size    (fit_size),
        .fail_edge    (fit_edge),
        .fail_step    (fit_step_fail),
        .origin       (fit_origin),
        .rows         (fit_rows)
    );

    assign fit_finish = fit_valid & fit_y;
    assign fit_reason = (fit_size | x_fail_size) ? FIT_SIZE :
                        (fit_edge | x_fail_edge) ? FIT_EDGE :
                        (fit_step_fail | x_fail_step) ? FIT_STEP :
                                                        FIT_PASS;

    // Eight write steps cover the fit test's latency: entry x takes C01,
    // entry 80 takes C11 after tile 79, the left pair takes C10 and C11,
    // and a look-ahead job stores its four corners.
    assign write_last = (collect_state == COLLECT_FIT) & (write_step == 3'd7);
    assign write_enable = (collect_state == COLLECT_FIT)
                        & ((write_step != 3'd1) | (job_x == 7'd79))
                        & (~write_step[2] | job_la);
    assign write_word = (write_step == 3'd0) ? job_x :
                        (write_step == 3'd1) ? 7'd80 :
                        (write_step == 3'd2) ? 7'd81 :
                        (write_step == 3'd3) ? 7'd82 :
                                               {5'b10101, write_step[1:0]};
    assign write_data = (write_step == 3'd0) ? corners[95:64] :
                        (write_step == 3'd1) ? corners[127:96] :
                        (write_step == 3'd2) ? corners[63:32] :
                        (write_step == 3'd3) ? corners[127:96] :
                                               corners[32*write_step[1:0] +: 32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_step <= 1'b0;
            fit_started <= 1'b0;
            write_step <= 3'd0;
            cache_write <= 1'b0;
            cache_address <= 8'd0;
        end else begin
            if (collect_state != COLLECT_FIT) begin
                fit_step <= 1'b0;
                fit_started <= 1'b0;
                write_step <= 3'd0;
            end else begin
                if (~fit_started) begin
                    fit_step <= ~fit_step;
                    fit_started <= fit_step;
                end
                write_step <= write_step + 3'd1;
            end
            cache_write <= write_enable;
            cache_address <= {job_camera[0], write_word};
        end
    end

    always @(posedge clk) begin
        cache_data <= write_data;
    end

    // x axis result
    wire x_axis_clk;

    gcv_clock_gate u_x_axis_gate (
        .clk         (clk),
        .enable      (fit_valid & ~fit_y),
        .test_enable (test_enable),
        .gated_clk   (x_axis_clk)
    );

    always @(posedge x_axis_clk) begin
        x_fail_size <= fit_size;
        x_fail_edge <= fit_edge;
        x_fail_step <= fit_step_fail;
        x_origin <= fit_origin;
    end

    assign cm_p0_cs = cache_write ? {job_camera[1], ~job_camera[1]} : 2'b00;
    assign cm_p0_we = cm_p0_cs;
    assign cm_p0_addr = {cache_address, cache_address};
    assign cm_p0_wdata = {cache_data, cache_data};

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    reg [1:0]  result_fit;
    reg [10:0] result_x0;
    reg [10:0] result_y0;
    reg [4:0]  result_rows;
    reg        result_slot_valid;
    reg [3:0]  result_slot;

    wire done_cycle;
    wire done_now;

    assign done_cycle = collect_state == COLLECT_DONE;
    assign request_valid = done_cycle & ~job_hit & (result_fit == FIT_PASS);
    assign done_now = done_cycle & (~request_valid | request_ready);

    assign request_owner = job_la ? {2'b10, job_camera} : {1'b0, job_id};
    assign request_camera = job_camera;
    assign request_x = result_x0;
    assign request_y = result_y0;
    assign request_rows = result_rows;

    assign job_done = done_now & ~job_la;
    assign job_entry = job_id;
    assign job_fit = result_fit;
    assign job_x0 = result_x0;
    assign job_y0 = result_y0;
    assign job_corners = corners;
    assign job_slot_valid = result_slot_valid;
    assign job_slot = result_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_fit <= FIT_PASS;
            result_slot_valid <= 1'b0;
        end else if (collect_state == COLLECT_SETTLE) begin
            result_fit <= record_fit[2*job_camera +: 2];
            result_slot_valid <= settle_hit & record_pass & record_slot_known;
        end else if (fit_finish) begin
            result_fit <= fit_reason;
        end
    end

    // window of the job, from its record or the fit test
    wire window_clk;

    gcv_clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((collect_state == COLLECT_SETTLE) | fit_finish),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (collect_state == COLLECT_SETTLE) begin
            result_x0 <= record_x0[11*job_camera +: 11];
            result_y0 <= record_y0[11*job_camera +: 11];
            result_slot <= record_slot_now;
        end else begin
            result_x0 <= x_origin;
            result_y0 <= fit_origin;
            result_rows <= fit_rows;
        end
    end

    // -------------------------------------------------------------------------
    // Collect sequence
    // -------------------------------------------------------------------------

    // job taken from the pass queue
    wire job_clk;

    gcv_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (pass_pop),
        .test_enable (test_enable),
        .gated_clk   (job_clk)
    );

    always @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_la <= 1'b0;
            job_id <= 3'd0;
            job_camera <= 2'd0;
            job_x <= 7'd0;
            job_settle <= 1'b0;
            job_hit <= 1'b0;
            job_left <= 1'b0;
            job_cache_c00 <= 1'b0;
            job_cache_c10 <= 1'b0;
        end else begin
            {job_la, job_id, job_camera, job_x, job_settle, job_hit} <= pass_head[21:7];
            job_left <= pass_head[2];
            job_cache_c00 <= pass_head[1];
            job_cache_c10 <= pass_head[0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_state <= COLLECT_IDLE;
            ev_lookahead_used <= 1'b0;
            ev_lookahead_wasted <= 1'b0;
        end else begin
            ev_lookahead_used <= settle_hit;
            ev_lookahead_wasted <= settle_miss;
            case (collect_state)
                COLLECT_IDLE: begin
                    if (pass_pop) begin
                        collect_state <= COLLECT_SETTLE;
                    end
                end
                COLLECT_SETTLE: begin
                    collect_state <= COLLECT_GATHER;
                end
                COLLECT_GATHER: begin
                    if (gather_done) begin
                        collect_state <= job_hit ? COLLECT_DONE : COLLECT_FIT;
                    end
                end
                COLLECT_FIT: begin
                    if (write_last) begin
                        collect_state <= COLLECT_DONE;
                    end
                end
                default: begin
                    if (done_now) begin
                        collect_state <= COLLECT_IDLE;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Grants for look-ahead records
    // -------------------------------------------------------------------------

    wire        grant_entry;
    wire        grant_record;
    wire [1:0]  grant_camera;
    wire        grant_linger;
    wire        settle_discard;
    wire [11:0] grant_slot_mask;
    wire [11:0] settle_slot_mask;

    assign grant_entry = grant_valid & ~grant_owner[3];
    assign grant_record = grant_valid & grant_owner[3];
    assign grant_camera = grant_owner[1:0];
    assign grant_linger = grant_record & (record_state[2*grant_camera +: 2] == RECORD_LINGER);
    assign settle_discard = settle_miss & record_pass & record_slot_known;
    assign grant_slot_mask = 12'd1 << grant_slot;
    assign settle_slot_mask = 12'd1 << record_slot_now;

    assign bind_valid = grant_entry | (grant_linger & record_forward[grant_camera]);
    assign bind_entry = grant_entry ? grant_owner[2:0] : record_entry[3*grant_camera +: 3];
    assign bind_slot = grant_slot;

    assign discard = ((grant_linger & ~record_forward[grant_camera]) ? grant_slot_mask : 12'd0)
                   | (settle_discard ? settle_slot_mask : 12'd0);

    // -------------------------------------------------------------------------
    // Per-camera state
    // -------------------------------------------------------------------------

    // A camera's last entry, record entry and record slot are too few
    // registers for a gate of their own, so each field has one gate for all
    // four cameras.
    wire last_entry_clk;
    wire record_entry_clk;
    wire record_slot_clk;

    gcv_clock_gate u_last_entry_gate (
        .clk         (clk),
        .enable      (header_valid),
        .test_enable (test_enable),
        .gated_clk   (last_entry_clk)
    );

    gcv_clock_gate u_record_entry_gate (
        .clk         (clk),
        .enable      (settle),
        .test_enable (test_enable),
        .gated_clk   (record_entry_clk)
    );

    gcv_clock_gate u_record_slot_gate (
        .clk         (clk),
        .enable      (grant_record),
        .test_enable (test_enable),
        .gated_clk   (record_slot_clk)
    );

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : g_camera
            wire issue_here;
            wire collect_here;
            wire grant_here;
            wire settle_here;
            wire store_here;
            wire trigger_here;
            wire raster_clk;
            wire record_clk;
            wire store_clk;

            reg [6:0]   camera_expect_x;
            reg [5:0]   camera_expect_y;
            reg         camera_expect_valid;
            reg         camera_raster;
            reg         camera_row_valid;
            reg         camera_row_clean;
            reg [2:0]   camera_last_entry;

            reg [1:0]   camera_record_state;
            reg         camera_record_claimed;
            reg [6:0]   camera_record_x;
            reg [5:0]   camera_record_y;
            reg [1:0]   camera_record_fit;
            reg [10:0]  camera_record_x0;
            reg [10:0]  camera_record_y0;
            reg         camera_record_slot_valid;
            reg [3:0]   camera_record_slot;
            reg         camera_record_forward;
            reg [2:0]   camera_record_entry;

            assign issue_here = issue_camera == camera;
            assign collect_here = job_camera == camera;
            assign grant_here = grant_record & (grant_camera == camera);
            assign settle_here = settle & collect_here;
            assign store_here = done_now & job_la & collect_here;
            assign trigger_here = lookahead_fire[camera] & ~settle_here & ~grant_here;

            always @(posedge last_entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    camera_last_entry <= 3'd0;
                end else if (header_valid & (header_camera == camera)) begin
                    camera_last_entry <= header_entry;
                end
            end

            // raster state
            gcv_clock_gate u_raster_gate (
                .clk         (clk),
                .enable      (raster_update & issue_here),
                .test_enable (test_enable),
                .gated_clk   (raster_clk)
            );

            always @(posedge raster_clk or negedge rst_n) begin
                if (!rst_n) begin
                    camera_expect_x <= 7'd0;
                    camera_expect_y <= 6'd0;
                    camera_expect_valid <= 1'b0;
                    camera_raster <= 1'b0;
                    camera_row_valid <= 1'b0;
                    camera_row_clean <= 1'b0;
                end else begin
                    camera_expect_x <= next_expect_x;
                    camera_expect_y <= next_expect_y;
                    camera_expect_valid <= 1'b1;
                    camera_raster <= next_raster;
                    camera_row_valid <= next_row_valid;
                    camera_row_clean <= next_row_clean;
                end
            end

            // tile of the record, taken at a trigger that no settle or grant
            // overrides
            gcv_clock_gate u_record_gate (
                .clk         (clk),
                .enable      (trigger_here),
                .test_enable (test_enable),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk or negedge rst_n) begin
                if (!rst_n) begin
                    camera_record_x <= 7'd0;
                    camera_record_y <= 6'd0;
                end else begin
                    camera_record_x <= lookahead_next_x;
                    camera_record_y <= lookahead_next_y;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    camera_record_state <= RECORD_EMPTY;
                    camera_record_claimed <= 1'b0;
                    camera_record_slot_valid <= 1'b0;
                    camera_record_forward <= 1'b0;
                end else begin
                    if (settle_claim & issue_here) begin
                        camera_record_claimed <= 1'b1;
                    end else if (lookahead_fire[camera]) begin
                        camera_record_claimed <= 1'b0;
                    end

                    // record life: settle, grant, trigger, store
                    if (settle_here) begin
                        if (record_pass & ~record_slot_known) begin
                            camera_record_state <= RECORD_LINGER;
                            camera_record_forward <= settle_hit;
                        end else begin
                            camera_record_state <= RECORD_EMPTY;
                        end
                    end else if (grant_here) begin
                        if (camera_record_state == RECORD_LINGER) begin
                            camera_record_state <= RECORD_EMPTY;
                        end
                        camera_record_slot_valid <= 1'b1;
                    end else if (lookahead_fire[camera]) begin
                        camera_record_state <= RECORD_QUEUED;
                    end else if (store_here) begin
                        camera_record_state <= RECORD_HELD;
                        camera_record_slot_valid <= 1'b0;
                    end
                end
            end

            always @(posedge record_entry_clk) begin
                if (settle_here) begin
                    camera_record_entry <= job_id;
                end
            end

            always @(posedge record_slot_clk) begin
                if (grant_here) begin
                    camera_record_slot <= grant_slot;
                end
            end

            // record of a stored look-ahead job
            gcv_clock_gate u_store_gate (
                .clk         (clk),
                .enable      (store_here),
                .test_enable (test_enable),
                .gated_clk   (store_clk)
            );

            always @(posedge store_clk) begin
                camera_record_fit <= result_fit;
                camera_record_x0 <= result_x0;
                camera_record_y0 <= result_y0;
            end

            assign expect_x[7*camera +: 7] = camera_expect_x;
            assign expect_y[6*camera +: 6] = camera_expect_y;
            assign expect_valid[camera] = camera_expect_valid;
            assign raster[camera] = camera_raster;
            assign row_valid[camera] = camera_row_valid;
            assign row_clean[camera] = camera_row_clean;
            assign last_entry[3*camera +: 3] = camera_last_entry;
            assign record_state[2*camera +: 2] = camera_record_state;
            assign record_claimed[camera] = camera_record_claimed;
            assign record_x[7*camera +: 7] = camera_record_x;
            assign record_y[6*camera +: 6] = camera_record_y;
            assign record_fit[2*camera +: 2] = camera_record_fit;
            assign record_x0[11*camera +: 11] = camera_record_x0;
            assign record_y0[11*camera +: 11] = camera_record_y0;
            assign record_slot_valid[camera] = camera_record_slot_valid;
            assign record_slot[4*camera +: 4] = camera_record_slot;
            assign record_forward[camera] = camera_record_forward;
            assign record_entry[3*camera +: 3] = camera_record_entry;
        end
    endgenerate

endmodule
