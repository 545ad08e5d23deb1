// -----------------------------------------------------------------------------
// gcv_gather.v : lane run sequencing, window reads and crossbar
// -----------------------------------------------------------------------------

module gcv_gather (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst_n,

    // lane runs
    input  wire         run_start,
    output wire         run_ready,
    input  wire [3:0]   run_slot,
    input  wire [2:0]   run_entry,
    input  wire [4:0]   run_x0,
    input  wire [4:0]   run_y0,
    input  wire [31:0]  run_c00,
    input  wire [31:0]  run_c10,
    input  wire [31:0]  run_c01,
    input  wire [31:0]  run_c11,
    input  wire [1:0]   run_camera,
    input  wire [6:0]   run_tile_x,
    input  wire [5:0]   run_tile_y,
    output reg          run_slot_release,
    output reg  [3:0]   run_release_slot,
    output reg          run_entry_release,
    output reg  [2:0]   run_release_entry,

    // window banks
    input  wire [127:0] wb_p0_rdata,
    output wire [3:0]   wb_p1_cs,
    output reg  [35:0]  wb_p1_addr,
    input  wire [127:0] wb_p1_rdata,
    output wire [3:0]   gather_p0_read,
    output reg  [35:0]  gather_p0_addr,
    input  wire         write_stall,

    // tile buffer
    output reg          tb_p1_cs,
    output reg  [8:0]   tb_p1_addr,

    // lanes, lane l in field l
    output wire         position_load,
    output wire         position_step,
    output wire         position_wrap,
    output wire [33:0]  position_base,
    output wire [135:0] position_offset,
    output wire [135:0] position_row_step,
    output wire [135:0] position_down_step,
    input  wire [11:0]  tap_word,
    input  wire [19:0]  tap_row,
    output wire         issue,
    output wire [2:0]   region_col,
    output wire [1:0]   region_row,
    output wire [255:0] region,

    // correlator and verdict
    output reg          product_valid,
    output reg          product_first,
    output reg          product_last,
    output reg  [1:0]   flight_camera,
    output reg  [6:0]   flight_tile_x,
    output reg  [5:0]   flight_tile_y,
    output wire         busy
);

    // -------------------------------------------------------------------------
    // Run setup
    // -------------------------------------------------------------------------

    // Corner differences, kept modulo 2^17 like the positions
    wire [16:0] c00_x;
    wire [16:0] c10_x;
    wire [16:0] c01_x;
    wire [16:0] c11_x;
    wire [16:0] c00_y;
    wire [16:0] c10_y;
    wire [16:0] c01_y;
    wire [16:0] c11_y;

    assign c00_x = {run_c00[15], run_c00[15:0]};
    assign c10_x = {run_c10[15], run_c10[15:0]};
    assign c01_x = {run_c01[15], run_c01[15:0]};
    assign c11_x = {run_c11[15], run_c11[15:0]};
    assign c00_y = {run_c00[31], run_c00[31:16]};
    assign c10_y = {run_c10[31], run_c10[31:16]};
    assign c01_y = {run_c01[31], run_c01[31:16]};
    assign c11_y = {run_c11[31], run_c11[31:16]};

    wire [16:0] across_x;
    wire [16:0] across_y;
    wire [12:0] down_x;
    wire [12:0] down_y;
    wire [16:0] far_across_x;
    wire [16:0] far_across_y;
    wire [8:0]  origin_x;
    wire [8:0]  origin_y;

    assign across_x     = c10_x - c00_x;
    assign across_y     = c10_y - c00_y;
    assign down_x       = c01_x[12:0] - c00_x[12:0];
    assign down_y       = c01_y[12:0] - c00_y[12:0];
    assign far_across_x = c11_x - c01_x;
    assign far_across_y = c11_y - c01_y;
    assign origin_x     = run_c00[8:0]  - {run_x0[4:0], 4'd0};
    assign origin_y     = run_c00[24:16] - {run_y0[4:0], 4'd0};

    // 16 (C10 - C00), 16 (C01 - C00), E = C11 - C10 - C01 + C00 and the
    // first position, 256 C00 + 128 - 4096 X0
    reg [12:0] setup_across_x;
    reg [12:0] setup_across_y;
    reg [12:0] setup_down_x;
    reg [12:0] setup_down_y;
    reg [16:0] setup_twist_x;
    reg [16:0] setup_twist_y;
    reg [8:0]  setup_origin_x;
    reg [8:0]  setup_origin_y;

    always @(posedge gated_clk) begin
        if (run_start) begin
            setup_across_x <= across_x[12:0];
            setup_across_y <= across_y[12:0];
            setup_down_x   <= down_x;
            setup_down_y   <= down_y;
            setup_twist_x  <= far_across_x - across_x;
            setup_twist_y  <= far_across_y - across_y;
            setup_origin_x <= origin_x;
            setup_origin_y <= origin_y;
        end
    end

    // Run fields held until the run's own blocks take them
    reg [3:0] held_slot;
    reg [2:0] held_entry;
    reg [1:0] held_camera;
    reg [6:0] held_tile_x;
    reg [5:0] held_tile_y;

    always @(posedge gated_clk) begin
        if (run_start) begin
            held_slot   <= run_slot;
            held_entry  <= run_entry;
            held_camera <= run_camera;
            held_tile_x <= run_tile_x;
            held_tile_y <= run_tile_y;
        end
    end

    // -------------------------------------------------------------------------
    // Block sequence
    // -------------------------------------------------------------------------

    reg       setup;
    reg       position_valid;
    reg [5:0] block;
    reg       issue_valid;
    reg       issue_first;
    reg       issue_last;
    reg       address_valid;
    reg       address_first;
    reg       address_last;
    reg       read_valid;
    reg       read_first;
    reg       read_last;
    reg       data_valid;
    reg       data_first;
    reg       data_last;
    reg       tap_valid;
    reg       tap_first;
    reg       tap_last;
    reg       interpolated_valid;
    reg       interpolated_first;
    reg       interpolated_last;
    reg       resampled_valid;
    reg       resampled_first;
    reg       resampled_last;

    wire advance;
    wire position_first;
    wire position_last;

    // A stall holds the lanes and the issue registers for one cycle and
    // sends a bubble into the read, so port 0 is free in the next cycle.
    assign advance        = ~write_stall;
    assign position_first = (block == 6'd0);
    assign position_last  = (block == 6'd63);

    assign run_ready = ~setup & (~position_valid | (position_last & advance));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup          <= 1'b0;
            position_valid <= 1'b0;
            block          <= 6'd0;
        end else begin
            setup <= run_start;
            if (setup) begin
                position_valid <= 1'b1;
                block          <= 6'd0;
            end else if (position_valid && advance) begin
                position_valid <= ~position_last;
                block          <= block + 6'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid        <= 1'b0;
            issue_first        <= 1'b0;
            issue_last         <= 1'b0;
            address_valid      <= 1'b0;
            address_first      <= 1'b0;
            address_last       <= 1'b0;
            read_valid         <= 1'b0;
            read_first         <= 1'b0;
            read_last          <= 1'b0;
            data_valid         <= 1'b0;
            data_first         <= 1'b0;
            data_last          <= 1'b0;
            tap_valid          <= 1'b0;
            tap_first          <= 1'b0;
            tap_last           <= 1'b0;
            interpolated_valid <= 1'b0;
            interpolated_first <= 1'b0;
            interpolated_last  <= 1'b0;
            resampled_valid    <= 1'b0;
            resampled_first    <= 1'b0;
            resampled_last     <= 1'b0;
            product_valid      <= 1'b0;
            product_first      <= 1'b0;
            product_last       <= 1'b0;
        end else begin
            if (advance) begin
                issue_valid <= position_valid;
                issue_first <= position_first;
                issue_last  <= position_last;
            end
            address_valid      <= issue_valid & advance;
            address_first      <= issue_first;
            address_last       <= issue_last;
            read_valid         <= address_valid;
            read_first         <= address_first;
            read_last          <= address_last;
            data_valid         <= read_valid;
            data_first         <= read_first;
            data_last          <= read_last;
            tap_valid          <= data_valid;
            tap_first          <= data_first;
            tap_last           <= data_last;
            interpolated_valid <= tap_valid;
            interpolated_first <= tap_first;
            interpolated_last  <= tap_last;
            resampled_valid    <= interpolated_valid;
            resampled_first    <= interpolated_first;
            resampled_last     <= interpolated_last;
            product_valid      <= resampled_valid;
            product_first      <= resampled_first;
            product_last       <= resampled_last;
        end
    end

    assign busy = run_start | setup | position_valid | issue_valid | address_valid | read_valid
                | data_valid | tap_valid | interpolated_valid | resampled_valid | product_valid;

    // -------------------------------------------------------------------------
    // Lane positions
    // -------------------------------------------------------------------------

    // Row steps for lane rows 2by and 2by + 1, advanced by 4E at each new
    // block row. Their low bits are always zero and are not kept.
    reg  [16:2] row_step_even_x;
    reg  [16:2] row_step_even_y;
    reg  [16:1] row_step_odd_x;
    reg  [16:1] row_step_odd_y;
    wire [16:1] across_step_x;
    wire [16:1] across_step_y;
    wire [16:0] twist_x;
    wire [16:0] twist_y;
    wire [16:0] down_step_x;
    wire [16:0] down_step_y;

    assign across_step_x = {setup_across_x[11:0], 4'd0};
    assign across_step_y = {setup_across_y[11:0], 4'd0};
    assign twist_x       = setup_twist_x;
    assign twist_y       = setup_twist_y;
    assign down_step_x   = {setup_down_x[11:0], 5'd0};
    assign down_step_y   = {setup_down_y[11:0], 5'd0};

    always @(posedge gated_clk) begin
        if (setup) begin
            row_step_even_x <= across_step_x[16:2];
            row_step_even_y <= across_step_y[16:2];
            row_step_odd_x  <= across_step_x + twist_x[15:0];
            row_step_odd_y  <= across_step_y + twist_y[15:0];
        end else if (position_step && position_wrap) begin
            row_step_even_x <= row_step_even_x + twist_x[14:0];
            row_step_even_y <= row_step_even_y + twist_y[14:0];
            row_step_odd_x  <= row_step_odd_x + {twist_x[14:0], 1'b0};
            row_step_odd_y  <= row_step_odd_y + {twist_y[14:0], 1'b0};
        end
    end

    // Lane l takes pixel (2bx + l % 2, 2by + l / 2)
    wire [16:0] offset_across_x;
    wire [16:0] offset_across_y;
    wire [16:0] offset_down_x;
    wire [16:0] offset_down_y;
    wire [16:0] offset_diagonal_x;
    wire [16:0] offset_diagonal_y;
    wire [16:0] down_step_twisted_x;
    wire [16:0] down_step_twisted_y;

    assign offset_across_x     = {setup_across_x, 4'd0};
    assign offset_across_y     = {setup_across_y, 4'd0};
    assign offset_down_x       = {setup_down_x, 4'd0};
    assign offset_down_y       = {setup_down_y, 4'd0};
    assign offset_diagonal_x   = offset_across_x + offset_down_x + twist_x;
    assign offset_diagonal_y   = offset_across_y + offset_down_y + twist_y;
    assign down_step_twisted_x = down_step_x + {twist_x[15:0], 1'b0};
    assign down_step_twisted_y = down_step_y + {twist_y[15:0], 1'b0};

    assign position_load  = setup;
    assign position_step  = position_valid & advance;
    assign position_wrap  = (block[2:0] == 3'd7);
    assign position_base  = {setup_origin_y, 8'h80, setup_origin_x, 8'h80};

    assign position_offset    = {offset_diagonal_y, offset_diagonal_x,
                                 offset_down_y,     offset_down_x,
                                 offset_across_y,   offset_across_x,
                                 17'd0,             17'd0};
    assign position_row_step  = {row_step_odd_y,  1'b0, row_step_odd_x,  1'b0,
                                 row_step_odd_y,  1'b0, row_step_odd_x,  1'b0,
                                 row_step_even_y, 2'd0, row_step_even_x, 2'd0,
                                 row_step_even_y, 2'd0, row_step_even_x, 2'd0};
    assign position_down_step = {down_step_twisted_y, down_step_twisted_x,
                                 down_step_y,         down_step_x,
                                 down_step_twisted_y, down_step_twisted_x,
                                 down_step_y,         down_step_x};

    // -------------------------------------------------------------------------
    // Block region
    // -------------------------------------------------------------------------

    // Smallest tap row and smallest tap word over the four lanes
    wire [4:0] row_low01;
    wire [4:0] row_low23;
    wire [2:0] word_low01;
    wire [2:0] word_low23;
    wire [4:0] row_low;
    wire [2:0] word_low;

    assign row_low01  = (tap_row[9:5]   < tap_row[4:0])   ? tap_row[9:5]   : tap_row[4:0];
    assign row_low23  = (tap_row[19:15] < tap_row[14:10]) ? tap_row[19:15] : tap_row[14:10];
    assign word_low01 = (tap_word[5:3]  < tap_word[2:0]) ? tap_word[5:3]  : tap_word[2:0];
    assign word_low23 = (tap_word[11:9] < tap_word[8:6]) ? tap_word[11:9] : tap_word[8:6];
    assign row_low    = (row_low23 < row_low01) ? row_low23 : row_low01;
    assign word_low   = (word_low23 < word_low01) ? word_low23 : word_low01;

    assign issue      = advance;
    assign region_row = row_low[1:0];
    assign region_col = {word_low[0], 2'd0};

    // First word of the region in the slot, 6r + c / 4
    wire [7:0] first_word;

    assign first_word = {1'b0, row_low, 2'd0} + {2'd0, row_low, 1'b0} + {5'd0, word_low};

    reg [7:0] issue_word;
    reg [3:0] issue_slot;
    reg [8:2] issue_base;

    always @(posedge gated_clk) begin
        if (advance) begin
            issue_word <= first_word;
        end
        if (position_valid && position_first && advance) begin
            issue_slot <= held_slot;
            issue_base <= {held_slot, 3'd0} + {3'd0, held_slot};
        end
    end

    // -------------------------------------------------------------------------
    // Window bank addresses
    // -------------------------------------------------------------------------

    // Port 1 reads words n0, n0 + 1, n0 + 6 and n0 + 7 and port 0 the same
    // plus 12, one word in each bank. Bank b holds word n0 + d, d in
    // {0, 1, 6, 7}, at row (n0 mod 4 + d) / 4 past n0 / 4.
    wire [1:0] phase;
    wire [8:0] word_base;
    reg  [7:0] bank_step;

    assign phase     = issue_word[1:0];
    assign word_base = {issue_base, 2'd0} + {3'd0, issue_word[7:2]};

    always @(*) begin
        case (phase)
            2'd0:    bank_step = {2'd1, 2'd1, 2'd0, 2'd0};
            2'd1:    bank_step = {2'd1, 2'd0, 2'd0, 2'd2};
            2'd2:    bank_step = {2'd0, 2'd0, 2'd2, 2'd2};
            default: bank_step = {2'd0, 2'd2, 2'd2, 2'd1};
        endcase
    end

    reg [1:0] phase_address;
    reg [1:0] phase_read;
    reg [1:0] phase_data;

    integer bank;
    always @(posedge gated_clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            wb_p1_addr[9*bank +: 9]     <= word_base + {7'd0, bank_step[2*bank +: 2]};
            gather_p0_addr[9*bank +: 9] <= word_base + {7'd0, bank_step[2*bank +: 2]} + 9'd3;
        end
        phase_address <= phase;
        phase_read    <= phase_address;
        phase_data    <= phase_read;
    end

    assign wb_p1_cs       = {4{address_valid}};
    assign gather_p0_read = {4{address_valid}};

    // -------------------------------------------------------------------------
    // Crossbar
    // -------------------------------------------------------------------------

    // Rotate each port's words so that bank n0 mod 4 comes first. Port 1
    // then holds region rows 0 and 1 and port 0 rows 2 and 3.
    reg [127:0] port1_rotated;
    reg [127:0] port0_rotated;

    always @(*) begin
        case (phase_data)
            2'd0: begin
                port1_rotated = wb_p1_rdata;
                port0_rotated = wb_p0_rdata;
            end
            2'd1: begin
                port1_rotated = {wb_p1_rdata[31:0], wb_p1_rdata[127:32]};
                port0_rotated = {wb_p0_rdata[31:0], wb_p0_rdata[127:32]};
            end
            2'd2: begin
                port1_rotated = {wb_p1_rdata[63:0], wb_p1_rdata[127:64]};
                port0_rotated = {wb_p0_rdata[63:0], wb_p0_rdata[127:64]};
            end
            default: begin
                port1_rotated = {wb_p1_rdata[95:0], wb_p1_rdata[127:96]};
                port0_rotated = {wb_p0_rdata[95:0], wb_p0_rdata[127:96]};
            end
        endcase
    end

    assign region = {port0_rotated, port1_rotated};

    // -------------------------------------------------------------------------
    // Tile buffer reads
    // -------------------------------------------------------------------------

    // Read three cycles after the window banks, so the quad arrives with
    // the lanes' resampled pixels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tb_p1_cs   <= 1'b0;
            tb_p1_addr <= 9'd0;
        end else begin
            tb_p1_cs <= data_valid;
            if (data_valid) begin
                if (data_first) begin
                    tb_p1_addr <= {held_entry, 6'd0};
                end else begin
                    tb_p1_addr <= tb_p1_addr + 9'd1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Releases and identity
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_slot_release  <= 1'b0;
            run_entry_release <= 1'b0;
        end else begin
            run_slot_release  <= address_valid & address_last;
            run_entry_release <= tb_p1_cs & tap_last;
        end
    end

    always @(posedge clk) begin
        if (issue_valid && issue_last && advance) begin
            run_release_slot <= issue_slot;
        end
        if (tb_p1_cs && tap_last) begin
            run_release_entry <= tb_p1_addr[8:6];
        end
    end

    always @(posedge clk) begin
        if (position_valid && position_last && advance) begin
            flight_camera <= held_camera;
            flight_tile_x <= held_tile_x;
            flight_tile_y <= held_tile_y;
        end
    end

endmodule
