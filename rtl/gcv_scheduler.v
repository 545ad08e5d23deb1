// -----------------------------------------------------------------------------
// gcv_scheduler.v : tile entries, lane run dispatch and unchecked retirement
// -----------------------------------------------------------------------------

module gcv_scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // capture
    input  wire         header_valid,
    input  wire [2:0]   header_entry,
    input  wire [1:0]   header_camera,
    input  wire [6:0]   header_tile_x,
    input  wire [5:0]   header_tile_y,
    input  wire         capture_done,
    input  wire [2:0]   capture_entry,
    input  wire         abandon_valid,
    input  wire [2:0]   abandon_entry,

    // tile entry table
    output wire [7:0]   entry_busy,
    output wire [15:0]  entry_camera,
    output wire [55:0]  entry_tile_x,
    output wire [47:0]  entry_tile_y,

    // corner unit results and slot bindings
    input  wire         job_done,
    input  wire [2:0]   job_entry,
    input  wire [1:0]   job_fit,
    input  wire [10:0]  job_x0,
    input  wire [10:0]  job_y0,
    input  wire [127:0] job_corners,
    input  wire         job_slot_valid,
    input  wire [3:0]   job_slot,
    input  wire         bind_valid,
    input  wire [2:0]   bind_entry,
    input  wire [3:0]   bind_slot,
    input  wire [11:0]  slot_complete,
    output wire [11:0]  discard,

    // lane runs
    output reg          run_start,
    input  wire         run_ready,
    output reg  [3:0]   run_slot,
    output reg  [2:0]   run_entry,
    output reg  [10:0]  run_x0,
    output reg  [10:0]  run_y0,
    output reg  [31:0]  run_c00,
    output reg  [31:0]  run_c10,
    output reg  [31:0]  run_c01,
    output reg  [31:0]  run_c11,
    output reg  [1:0]   run_camera,
    output reg  [6:0]   run_tile_x,
    output reg  [5:0]   run_tile_y,
    input  wire         run_slot_release,
    input  wire [3:0]   run_release_slot,
    input  wire         run_entry_release,
    input  wire [2:0]   run_release_entry,

    // look-ahead after a run's last gather read
    output reg          lookahead_check,
    output reg  [2:0]   lookahead_entry,
    output reg  [1:0]   lookahead_camera,
    output reg  [6:0]   lookahead_tile_x,
    output reg  [5:0]   lookahead_tile_y,

    // unchecked retirement
    output wire         ev_retire_size,
    output wire         ev_retire_edge,
    output reg          ev_retire_step,
    output reg  [1:0]   ev_retire_camera,
    output reg  [6:0]   ev_retire_tile_x,
    output reg  [5:0]   ev_retire_tile_y
);

    localparam [1:0] FIT_PASS = 2'd0;
    localparam [1:0] FIT_SIZE = 2'd1;
    localparam [1:0] FIT_EDGE = 2'd2;

    // -------------------------------------------------------------------------
    // Entry flags
    // -------------------------------------------------------------------------

    reg [7:0] busy;
    reg [7:0] captured;
    reg [7:0] abandoned;
    reg [7:0] corners_done;
    reg [7:0] slot_bound;
    reg [7:0] running;
    reg [7:0] slot_released;
    reg [7:0] entry_released;
    reg [15:0] fit;
    reg [31:0] slot;

    reg [15:0]  camera;
    reg [55:0]  tile_x;
    reg [47:0]  tile_y;
    reg [87:0]  origin_x;
    reg [87:0]  origin_y;
    reg [1023:0] corners;

    assign entry_busy = busy;
    assign entry_camera = camera;
    assign entry_tile_x = tile_x;
    assign entry_tile_y = tile_y;

    // one-hot entry selects
    wire [7:0] header_select;
    wire [7:0] capture_select;
    wire [7:0] abandon_select;
    wire [7:0] job_select;
    wire [7:0] bind_select;
    wire [7:0] release_select;

    assign header_select = {7'd0, header_valid} << header_entry;
    assign capture_select = {7'd0, capture_done} << capture_entry;
    assign abandon_select = {7'd0, abandon_valid} << abandon_entry;
    assign job_select = {7'd0, job_done} << job_entry;
    assign bind_select = {7'd0, bind_valid} << bind_entry;
    assign release_select = {7'd0, run_entry_release} << run_release_entry;

    // -------------------------------------------------------------------------
    // Age order
    // -------------------------------------------------------------------------

    // older[8a + b] is set when entry b was allocated before entry a. Only
    // one bit of each pair is stored.
    wire [63:0] older;

    genvar first;
    genvar second;
    generate
        for (first = 0; first < 8; first = first + 1) begin : g_age_row
            assign older[9*first] = 1'b0;
            for (second = first + 1; second < 8; second = second + 1) begin : g_age
                reg first_older;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        first_older <= 1'b0;
                    end else if (header_select[second]) begin
                        first_older <= 1'b1;
                    end else if (header_select[first]) begin
                        first_older <= 1'b0;
                    end
                end

                assign older[8*second + first] = first_older;
                assign older[8*first + second] = ~first_older;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------

    wire [7:0]  eligible;
    wire [7:0]  chosen;
    wire        dispatch;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_dispatch
            assign eligible[entry] = captured[entry]
                                   & corners_done[entry]
                                   & (fit[2*entry +: 2] == FIT_PASS)
                                   & slot_bound[entry]
                                   & slot_complete[slot[4*entry +: 4]]
                                   & ~running[entry];
            assign chosen[entry] = eligible[entry] & ~|(eligible & older[8*entry +: 8]);
        end
    endgenerate

    // The start waits one cycle after a start, in which the datapath has not
    // yet lowered run_ready.
    assign dispatch = (|eligible) & run_ready & ~run_start;

    // one-hot selection keeps the dispatch path short
    reg [3:0]   chosen_slot;
    reg [2:0]   chosen_entry;
    reg [10:0]  chosen_x0;
    reg [10:0]  chosen_y0;
    reg [127:0] chosen_corners;
    reg [1:0]   chosen_camera;
    reg [6:0]   chosen_tile_x;
    reg [5:0]   chosen_tile_y;

    integer select;

    always @(*) begin
        chosen_slot = 4'd0;
        chosen_entry = 3'd0;
        chosen_x0 = 11'd0;
        chosen_y0 = 11'd0;
        chosen_corners = 128'd0;
        chosen_camera = 2'd0;
        chosen_tile_x = 7'd0;
        chosen_tile_y = 6'd0;
        for (select = 0; select < 8; select = select + 1) begin
            chosen_slot = chosen_slot | ({4{chosen[select]}} & slot[4*select +: 4]);
            chosen_entry = chosen_entry | ({3{chosen[select]}} & select[2:0]);
            chosen_x0 = chosen_x0 | ({11{chosen[select]}} & origin_x[11*select +: 11]);
            chosen_y0 = chosen_y0 | ({11{chosen[select]}} & origin_y[11*select +: 11]);
            chosen_corners = chosen_corners | ({128{chosen[select]}} & corners[128*select +: 128]);
            chosen_camera = chosen_camera | ({2{chosen[select]}} & camera[2*select +: 2]);
            chosen_tile_x = chosen_tile_x | ({7{chosen[select]}} & tile_x[7*select +: 7]);
            chosen_tile_y = chosen_tile_y | ({6{chosen[select]}} & tile_y[6*select +: 6]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_start <= 1'b0;
            run_slot <= 4'd0;
            run_entry <= 3'd0;
        end else begin
            run_start <= dispatch;
            if (dispatch) begin
                run_slot <= chosen_slot;
                run_entry <= chosen_entry;
            end
        end
    end

    // run fields, clocked only at a dispatch
    wire run_clk;

    gcv_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (dispatch),
        .test_enable (test_enable),
        .gated_clk   (run_clk)
    );

    always @(posedge run_clk) begin
        run_x0 <= chosen_x0;
        run_y0 <= chosen_y0;
        {run_c11, run_c01, run_c10, run_c00} <= chosen_corners;
        run_camera <= chosen_camera;
        run_tile_x <= chosen_tile_x;
        run_tile_y <= chosen_tile_y;
    end

    // -------------------------------------------------------------------------
    // Unchecked retirement
    // -------------------------------------------------------------------------

    wire [7:0] unchecked;
    wire [7:0] retire;
    wire [1:0] retire_fit;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_unchecked
            assign unchecked[entry] = captured[entry]
                                    & corners_done[entry]
                                    & (fit[2*entry +: 2] != FIT_PASS);
        end
    endgenerate

    // one a cycle, lowest entry first
    assign retire = unchecked & ~(unchecked - 8'd1);
    assign retire_fit = ({2{retire[0]}} & fit[1:0])
                      | ({2{retire[1]}} & fit[3:2])
                      | ({2{retire[2]}} & fit[5:4])
                      | ({2{retire[3]}} & fit[7:6])
                      | ({2{retire[4]}} & fit[9:8])
                      | ({2{retire[5]}} & fit[11:10])
                      | ({2{retire[6]}} & fit[13:12])
                      | ({2{retire[7]}} & fit[15:14]);

    wire [2:0] retire_entry;

    assign retire_entry = {|retire[7:4], |{retire[7:6], retire[3:2]}, |{retire[7], retire[5], retire[3], retire[1]}};

    (* keep *) reg retire_size_pulse;
    (* keep *) reg retire_edge_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_size_pulse <= 1'b0;
            retire_edge_pulse <= 1'b0;
            ev_retire_step <= 1'b0;
            ev_retire_camera <= 2'd0;
            ev_retire_tile_x <= 7'd0;
            ev_retire_tile_y <= 6'd0;
        end else begin
            retire_size_pulse <= (|retire) & (retire_fit == FIT_SIZE);
            retire_edge_pulse <= (|retire) & (retire_fit == FIT_EDGE);
            ev_retire_step <= (|retire) & (retire_fit == 2'd3);
            if (|retire) begin
                ev_retire_camera <= camera[2*retire_entry +: 2];
                ev_retire_tile_x <= tile_x[7*retire_entry +: 7];
                ev_retire_tile_y <= tile_y[6*retire_entry +: 6];
            end
        end
    end

    assign ev_retire_size = retire_size_pulse;
    assign ev_retire_edge = retire_edge_pulse;

    // -------------------------------------------------------------------------
    // Abandoned tiles
    // -------------------------------------------------------------------------

    // An abandoned entry waits until its job is done and its window, if it
    // has one, holds a slot. The slot is then marked for discard, so it is
    // freed once its last word is written, and the entry is freed at once.
    wire [7:0]  abandon_done;
    wire [95:0] abandon_slot_mask;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_abandon
            wire fits;

            assign fits = fit[2*entry +: 2] == FIT_PASS;
            assign abandon_done[entry] = abandoned[entry] & corners_done[entry] & (~fits | slot_bound[entry]);
            assign abandon_slot_mask[12*entry +: 12] = (abandon_done[entry] & fits) ? (12'd1 << slot[4*entry +: 4]) : 12'd0;
        end
    endgenerate

    assign discard = abandon_slot_mask[11:0] | abandon_slot_mask[23:12] | abandon_slot_mask[35:24]
                   | abandon_slot_mask[47:36] | abandon_slot_mask[59:48] | abandon_slot_mask[71:60]
                   | abandon_slot_mask[83:72] | abandon_slot_mask[95:84];

    // -------------------------------------------------------------------------
    // Run releases
    // -------------------------------------------------------------------------

    // The entry is kept until both the slot and the entry releases have
    // been seen, so the look-ahead check below still finds it.
    wire [7:0] release_here;
    wire [7:0] run_finished;
    wire [2:0] release_entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_release
            assign release_here[entry] = run_slot_release
                                       & running[entry]
                                       & ~slot_released[entry]
                                       & (slot[4*entry +: 4] == run_release_slot);
            assign run_finished[entry] = running[entry]
                                       & (slot_released[entry] | release_here[entry])
                                       & (entry_released[entry] | release_select[entry]);
        end
    endgenerate

    assign release_entry = {|release_here[7:4], |{release_here[7:6], release_here[3:2]},
                            |{release_here[7], release_here[5], release_here[3], release_here[1]}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookahead_check <= 1'b0;
            lookahead_entry <= 3'd0;
            lookahead_camera <= 2'd0;
            lookahead_tile_x <= 7'd0;
            lookahead_tile_y <= 6'd0;
        end else begin
            lookahead_check <= |release_here;
            if (|release_here) begin
                lookahead_entry <= release_entry;
                lookahead_camera <= camera[2*release_entry +: 2];
                lookahead_tile_x <= tile_x[7*release_entry +: 7];
                lookahead_tile_y <= tile_y[6*release_entry +: 6];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Entry table
    // -------------------------------------------------------------------------

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire allocate;
            wire free;

            assign allocate = header_select[entry];
            assign free = retire[entry] | abandon_done[entry] | run_finished[entry];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy[entry] <= 1'b0;
                    captured[entry] <= 1'b0;
                    abandoned[entry] <= 1'b0;
                    corners_done[entry] <= 1'b0;
                    slot_bound[entry] <= 1'b0;
                    running[entry] <= 1'b0;
                    slot_released[entry] <= 1'b0;
                    entry_released[entry] <= 1'b0;
                    fit[2*entry +: 2] <= FIT_PASS;
                    slot[4*entry +: 4] <= 4'd0;
                end else if (allocate) begin
                    busy[entry] <= 1'b1;
                    captured[entry] <= 1'b0;
                    abandoned[entry] <= 1'b0;
                    corners_done[entry] <= 1'b0;
                    slot_bound[entry] <= 1'b0;
                    running[entry] <= 1'b0;
                    slot_released[entry] <= 1'b0;
                    entry_released[entry] <= 1'b0;
                end else if (free) begin
                    busy[entry] <= 1'b0;
                    captured[entry] <= 1'b0;
                    abandoned[entry] <= 1'b0;
                    corners_done[entry] <= 1'b0;
                    slot_bound[entry] <= 1'b0;
                    running[entry] <= 1'b0;
                end else begin
                    if (capture_select[entry]) begin
                        captured[entry] <= 1'b1;
                    end
                    if (abandon_select[entry]) begin
                        abandoned[entry] <= 1'b1;
                    end
                    if (job_select[entry]) begin
                        corners_done[entry] <= 1'b1;
                        fit[2*entry +: 2] <= job_fit;
                    end
                    if (job_select[entry] & job_slot_valid) begin
                        slot_bound[entry] <= 1'b1;
                        slot[4*entry +: 4] <= job_slot;
                    end else if (bind_select[entry]) begin
                        slot_bound[entry] <= 1'b1;
                        slot[4*entry +: 4] <= bind_slot;
                    end
                    if (dispatch & chosen[entry]) begin
                        running[entry] <= 1'b1;
                    end
                    if (release_here[entry]) begin
                        slot_released[entry] <= 1'b1;
                    end
                    if (release_select[entry] & running[entry]) begin
                        entry_released[entry] <= 1'b1;
                    end
                end
            end

            // header and job fields, each clocked only at its load
            wire header_clk;
            wire job_clk;

            gcv_clock_gate u_header_gate (
                .clk         (clk),
                .enable      (allocate),
                .test_enable (test_enable),
                .gated_clk   (header_clk)
            );

            gcv_clock_gate u_job_gate (
                .clk         (clk),
                .enable      (job_select[entry]),
                .test_enable (test_enable),
                .gated_clk   (job_clk)
            );

            always @(posedge header_clk) begin
                camera[2*entry +: 2] <= header_camera;
                tile_x[7*entry +: 7] <= header_tile_x;
                tile_y[6*entry +: 6] <= header_tile_y;
            end

            always @(posedge job_clk) begin
                origin_x[11*entry +: 11] <= job_x0;
                origin_y[11*entry +: 11] <= job_y0;
                corners[128*entry +: 128] <= job_corners;
            end
        end
    endgenerate

endmodule
