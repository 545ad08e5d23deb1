// -----------------------------------------------------------------------------
// gcv_tap_capture.v : tile tap headers, quad assembly and tile-buffer writes
// -----------------------------------------------------------------------------

module gcv_tap_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // tile tap
    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire [15:0] tap_data,
    input  wire [1:0]  tap_camera,
    input  wire [6:0]  tap_tile_x,
    input  wire [5:0]  tap_tile_y,
    input  wire        cfg_enable,

    // tile entries
    input  wire [7:0]  entry_busy,
    output wire        header_valid,
    output wire [2:0]  header_entry,
    output wire [1:0]  header_camera,
    output wire [6:0]  header_tile_x,
    output wire [5:0]  header_tile_y,
    output wire        capture_done,
    output wire [2:0]  capture_entry,
    output wire        abandon_valid,
    output wire [2:0]  abandon_entry,

    // tile buffer port 0
    output wire        tb_p0_cs,
    output wire        tb_p0_we,
    output wire [8:0]  tb_p0_addr,
    output wire [31:0] tb_p0_wdata,

    output reg         ev_drop
);

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------

    reg        beat_valid;
    reg        beat_first;
    reg [15:0] beat_data;
    reg [1:0]  beat_camera;
    reg [6:0]  beat_tile_x;
    reg [5:0]  beat_tile_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= tap_valid;
        end
    end

    always @(posedge clk) begin
        beat_first <= tap_first;
        beat_data <= tap_data;
        beat_camera <= tap_camera;
        beat_tile_x <= tap_tile_x;
        beat_tile_y <= tap_tile_y;
    end

    // -------------------------------------------------------------------------
    // Header
    // -------------------------------------------------------------------------

    reg        active;
    reg [2:0]  active_entry;
    reg [6:0]  beat_index;
    reg [7:0]  entry_busy_last;
    reg        drop_pending;

    wire       header_seen;
    wire       in_grid;
    wire [7:0] entry_taken;
    wire [7:0] entry_free;
    wire       any_free;
    wire [2:0] free_entry;
    wire       header_accept;
    wire       header_drop;
    wire       abandon;
    wire       beat_take;
    wire       last_beat;
    wire [1:0] drop_count;

    assign header_seen = beat_valid & beat_first & cfg_enable;
    assign in_grid = (beat_tile_x < 7'd80) & (beat_tile_y < 6'd50);

    // The busy view is the OR of the registered states before and after the
    // last edge, so an entry released in the header's own port cycle still
    // counts as busy.
    assign entry_taken = entry_busy | entry_busy_last;
    assign entry_free = ~entry_taken;
    assign any_free = |entry_free;

    assign free_entry = entry_free[0] ? 3'd0 :
                        entry_free[1] ? 3'd1 :
                        entry_free[2] ? 3'd2 :
                        entry_free[3] ? 3'd3 :
                        entry_free[4] ? 3'd4 :
                        entry_free[5] ? 3'd5 :
                        entry_free[6] ? 3'd6 :
                                        3'd7;

    assign header_accept = header_seen & in_grid & any_free;
    assign header_drop = header_seen & ~header_accept;

    // A header ends the tile in progress, and so does CTRL.ENABLE going low,
    // because beats after a re-enable would otherwise land in the old tile.
    assign abandon = active & (header_seen | ~cfg_enable);

    assign beat_take = header_accept | (beat_valid & ~beat_first & active & cfg_enable);
    assign last_beat = beat_take & ~beat_first & (beat_index == 7'd127);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            active_entry <= 3'd0;
            beat_index <= 7'd0;
            entry_busy_last <= 8'h00;
        end else begin
            entry_busy_last <= entry_busy;
            if (header_accept) begin
                active <= 1'b1;
                active_entry <= free_entry;
                beat_index <= 7'd1;
            end else if (abandon | last_beat) begin
                active <= 1'b0;
            end else if (beat_take) begin
                beat_index <= beat_index + 7'd1;
            end
        end
    end

    assign header_valid = header_accept;
    assign header_entry = free_entry;
    assign header_camera = beat_camera;
    assign header_tile_x = beat_tile_x;
    assign header_tile_y = beat_tile_y;

    assign capture_done = last_beat;
    assign capture_entry = active_entry;

    assign abandon_valid = abandon;
    assign abandon_entry = active_entry;

    // -------------------------------------------------------------------------
    // Drop events
    // -------------------------------------------------------------------------

    // A header can abandon one tile and be dropped itself, which is two
    // events in one cycle. The second waits in drop_pending, and it never
    // meets another pair because a pair needs an accepted header in between.
    assign drop_count = {1'b0, abandon} + {1'b0, header_drop} + {1'b0, drop_pending};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_drop <= 1'b0;
            drop_pending <= 1'b0;
        end else begin
            ev_drop <= |drop_count;
            drop_pending <= drop_count[1];
        end
    end

    // -------------------------------------------------------------------------
    // Stash
    // -------------------------------------------------------------------------

    wire       stash_clk;
    reg [127:0] stash;

    gcv_clock_gate u_stash_gate (
        .clk         (clk),
        .enable      (beat_take),
        .test_enable (test_enable),
        .gated_clk   (stash_clk)
    );

    // The stash shifts by one pixel pair on every beat, so an even row fills
    // it and each odd-row beat finds its upper pair in the low 16 bits.
    always @(posedge stash_clk) begin
        stash <= {beat_data, stash[127:16]};
    end

    // -------------------------------------------------------------------------
    // Quad writes
    // -------------------------------------------------------------------------

    wire quad_write;

    assign quad_write = beat_take & ~beat_first & beat_index[3];

    assign tb_p0_cs = quad_write;
    assign tb_p0_we = quad_write;
    assign tb_p0_addr = {active_entry, beat_index[6:4], beat_index[2:0]};
    assign tb_p0_wdata = {beat_data, stash[15:0]};

endmodule
