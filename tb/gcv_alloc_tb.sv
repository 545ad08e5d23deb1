// -----------------------------------------------------------------------------
// gcv_alloc_tb.sv : back-to-back grants, freed slots and the B0 limit
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module gcv_alloc_tb;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam [11:0] ID              = 12'h000;
    localparam [11:0] CTRL            = 12'h004;
    localparam [11:0] STATUS          = 12'h008;
    localparam [11:0] IRQ_ENABLE      = 12'h00C;
    localparam [11:0] CNT_CHECKED     = 12'h020;
    localparam [11:0] CNT_MEAN_FAULT  = 12'h024;
    localparam [11:0] CNT_CORR_FAULT  = 12'h028;
    localparam [11:0] CNT_LOW_TEXTURE = 12'h02C;
    localparam [11:0] CNT_DROPPED     = 12'h030;

    localparam [31:0] ID_VALUE          = 32'h4743_5630;
    localparam        RD_CREDITS        = 4;
    localparam        OUTSTANDING_LIMIT = 8;

    // A waiting request follows the last beat of the window that frees its
    // slot by the few cycles that the bank write queues take.
    localparam GRANT_LAG_MAX = 8;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic        clk     = 1'b0;
    logic        hclk    = 1'b0;
    logic        rst_n   = 1'b1;
    logic        hresetn = 1'b1;

    logic        tap_valid  = 1'b0;
    logic        tap_first  = 1'b0;
    logic [15:0] tap_data   = 16'd0;
    logic [1:0]  tap_camera = 2'd0;
    logic [6:0]  tap_tile_x = 7'd0;
    logic [5:0]  tap_tile_y = 6'd0;

    wire         rd_req_valid;
    wire  [3:0]  rd_req_tag;
    wire  [1:0]  rd_req_camera;
    wire  [10:0] rd_req_x;
    wire  [10:0] rd_req_y;
    wire  [4:0]  rd_req_rows;
    wire         rd_credit;
    wire         rd_rsp_valid;
    wire  [3:0]  rd_rsp_tag;
    wire  [63:0] rd_rsp_data;

    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = 12'd0;
    logic [1:0]  ahb_htrans = 2'd0;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = 32'd0;
    wire         ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hresp;

    wire         irq;
    wire  [7:0]  scan_out;

    gcv dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .tap_valid     (tap_valid),
        .tap_first     (tap_first),
        .tap_data      (tap_data),
        .tap_camera    (tap_camera),
        .tap_tile_x    (tap_tile_x),
        .tap_tile_y    (tap_tile_y),
        .rd_req_valid  (rd_req_valid),
        .rd_req_tag    (rd_req_tag),
        .rd_req_camera (rd_req_camera),
        .rd_req_x      (rd_req_x),
        .rd_req_y      (rd_req_y),
        .rd_req_rows   (rd_req_rows),
        .rd_credit     (rd_credit),
        .rd_rsp_valid  (rd_rsp_valid),
        .rd_rsp_tag    (rd_rsp_tag),
        .rd_rsp_data   (rd_rsp_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int cycle = 0;

    gcv_tb_fabric #(
        .DEPTH (RD_CREDITS)
    ) u_fabric (
        .clk           (clk),
        .rst_n         (rst_n),
        .cycle         (cycle),
        .rd_req_valid  (rd_req_valid),
        .rd_req_tag    (rd_req_tag),
        .rd_req_camera (rd_req_camera),
        .rd_req_x      (rd_req_x),
        .rd_req_y      (rd_req_y),
        .rd_req_rows   (rd_req_rows),
        .rd_credit     (rd_credit),
        .rd_rsp_valid  (rd_rsp_valid),
        .rd_rsp_tag    (rd_rsp_tag),
        .rd_rsp_data   (rd_rsp_data)
    );

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    real   period_ns   = 12.5;
    real   hclk_ns     = 20.0;
    real   hclk_phase  = 3.3;
    real   watchdog_us = 1000.0;
    int    seed        = 1;
    int    stepping_b0 = 0;
    string cases       = "tests/cases";

    always @(posedge clk)
        cycle <= cycle + 1;

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    int    errors      = 0;
    string first_error = "";

    task automatic fail(input string message);
        errors++;
        if (errors == 1)
            first_error = message;
        $display("ERROR %0.1f ns: %s", $realtime, message);
        if (errors >= 20)
            finish_run();
    endtask

    task automatic finish_run();
        int total;
        total = errors + u_fabric.errors;
        if (first_error == "" && u_fabric.errors != 0)
            first_error = {"read link: ", u_fabric.first_error};
        $display("alloc %s seed %0d: %0d requests, peak %0d in flight, %0.1f us", stepping_b0 != 0 ? "B0" : "A0",
                 seed, u_fabric.requests, u_fabric.peak_in_flight, $realtime / 1000.0);
        if (total == 0)
            $display("ALLOC PASS");
        else
            $display("ALLOC FAIL %0d errors, first: %s", total, first_error);
        $finish;
    endtask

    // -------------------------------------------------------------------------
    // Port monitors
    // -------------------------------------------------------------------------

    localparam GRANTS = 64;

    int reset_seen   = 0;
    int irq_watch    = 0;
    int irq_failed   = 0;
    int limit_failed = 0;
    int grant_count  = 0;
    int grant_cycle  [GRANTS];
    int grant_tag    [GRANTS];
    int grant_camera [GRANTS];
    int grant_rows   [GRANTS];
    int last_beat    [16];

    always @(posedge clk) begin
        if (reset_seen != 0) begin
            if ($isunknown(rd_req_valid)) begin
                fail("rd_req_valid unknown");
            end else if (rd_req_valid) begin
                if (grant_count < GRANTS) begin
                    grant_cycle[grant_count]  = cycle;
                    grant_tag[grant_count]    = rd_req_tag;
                    grant_camera[grant_count] = rd_req_camera;
                    grant_rows[grant_count]   = rd_req_rows;
                end
                $display("grant %0d: cycle %0d, tag %0d, camera %0d, origin (%0d, %0d), %0d rows", grant_count, cycle,
                         rd_req_tag, rd_req_camera, rd_req_x, rd_req_y, rd_req_rows);
                grant_count++;
            end
            if (rd_rsp_valid === 1'b1 && !$isunknown(rd_rsp_tag))
                last_beat[rd_rsp_tag] = cycle;
            if (irq_watch != 0 && irq_failed == 0 && irq !== 1'b0) begin
                irq_failed = 1;
                fail($sformatf("irq %b with only the fault bits enabled", irq));
            end
            if (stepping_b0 != 0 && limit_failed == 0 && u_fabric.in_flight > OUTSTANDING_LIMIT) begin
                limit_failed = 1;
                fail($sformatf("%0d windows in flight at the fabric, more than %0d", u_fabric.in_flight,
                               OUTSTANDING_LIMIT));
            end
        end
    end

    // -------------------------------------------------------------------------
    // AHB-Lite master
    // -------------------------------------------------------------------------

    int hclk_since_reset = 0;

    always @(posedge hclk or negedge hresetn)
        if (!hresetn)
            hclk_since_reset <= 0;
        else if (hclk_since_reset < 1000)
            hclk_since_reset <= hclk_since_reset + 1;

    // One transfer at a time, from the test process only.
    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
        int waits;

        // address phase
        @(posedge hclk);
        while (hclk_since_reset < 2)
            @(posedge hclk);
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr  <= address;
        ahb_hwrite <= write;
        waits = 0;
        do begin
            @(posedge hclk);
            waits++;
        end while (ahb_hreadyout !== 1'b1 && waits < 400);
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= write ? wdata : 32'd0;

        // data phase
        waits = 0;
        do begin
            @(posedge hclk);
            waits++;
        end while (ahb_hreadyout !== 1'b1 && waits < 400);
        rdata = ahb_hrdata;
        error = ahb_hresp !== 1'b0;
        if (waits >= 400)
            fail($sformatf("transfer at 0x%03h not answered in 400 HCLK cycles", address));
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        ahb_transfer(1'b1, address, data, unused, error);
        if (error)
            fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", data, address));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        ahb_transfer(1'b0, address, 32'd0, data, error);
        if (error)
            fail($sformatf("read of 0x%03h answered ERROR", address));
        else if ($isunknown(data))
            fail($sformatf("read of 0x%03h returns unknown bits", address));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                           value, mask));
    endtask

    // The core answers ERROR until it has left reset.
    task automatic wait_core_ready();
        logic [31:0] data;
        bit error;
        int tries;
        tries = 0;
        do begin
            ahb_transfer(1'b0, ID, 32'd0, data, error);
            tries++;
        end while (error && tries < 40);
        if (error)
            fail("core not ready 40 transfers after reset");
        else if (data !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h", data));
    endtask

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    localparam TILE_WORDS = 65536;
    localparam CFG_WORDS  = 2048;
    localparam TILES      = 26;

    logic [47:0] cfg_list   [CFG_WORDS];
    logic [31:0] tile_words [TILE_WORDS];

    int t_camera [TILES];
    int t_x      [TILES];
    int t_y      [TILES];
    int t_data   [TILES];
    int t_first  [TILES];

    // The workload case sends tile x of camera c as tile 4x + c, all of
    // them passing, with the thresholds and camera models of every case.
    task automatic load_workload();
        int p;
        logic [31:0] header;
        logic [31:0] control;

        for (int n = 0; n < TILE_WORDS; n++)
            tile_words[n] = 32'hFFFF_FFFF;
        for (int n = 0; n < CFG_WORDS; n++)
            cfg_list[n] = {4'hF, 44'd0};
        $readmemh({cases, "/workload.cfg.hex"}, cfg_list);
        $readmemh({cases, "/workload.tiles.hex"}, tile_words);

        p = 0;
        for (int k = 0; k < TILES; k++) begin
            header  = tile_words[p];
            control = tile_words[p + 1];
            if ($isunknown({header, control}) || header == 32'hFFFF_FFFF || control[8] || control[7:0] != 8'd128)
                fail($sformatf("workload.tiles.hex: tile %0d at word %0d is not a full data tile", k, p));
            t_camera[k] = header[15:14];
            t_y[k]      = header[13:8];
            t_x[k]      = header[6:0];
            t_data[k]   = p + 2;
            t_first[k]  = -1;
            p = p + 130;
        end
    endtask

    task automatic apply_cfg();
        logic [47:0] entry;
        for (int n = 0; n < CFG_WORDS; n++) begin
            entry = cfg_list[n];
            if (entry[47:44] == 4'hF)
                break;
            if (entry[47:44] != 4'h0 || $isunknown(entry)) begin
                fail($sformatf("workload configuration list: entry %0d is not a write", n));
                break;
            end
            reg_write(entry[43:32], entry[31:0]);
        end
    endtask

    // -------------------------------------------------------------------------
    // Tile tap
    // -------------------------------------------------------------------------

    task automatic tap_beat(input int k, input int beat);
        @(posedge clk);
        if (beat == 0)
            t_first[k] = cycle;
        tap_valid  <= 1'b1;
        tap_first  <= beat == 0;
        tap_data   <= tile_words[t_data[k] + beat][15:0];
        tap_camera <= 2'(t_camera[k]);
        tap_tile_x <= 7'(t_x[k]);
        tap_tile_y <= 6'(t_y[k]);
    endtask

    task automatic tap_idle(input int count);
        repeat (count) begin
            @(posedge clk);
            tap_valid <= 1'b0;
            tap_first <= 1'b0;
        end
    endtask

    task automatic send_tile(input int k);
        for (int beat = 0; beat < 128; beat++)
            tap_beat(k, beat);
        tap_idle(1);
    endtask

    // The header and the first beats of tile k, which the next header abandons.
    task automatic send_beats(input int k, input int beats);
        for (int beat = 0; beat < beats; beat++)
            tap_beat(k, beat);
        tap_idle(1);
    endtask

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    task automatic wait_grants(input int count, input int limit, input string what);
        int start;
        start = cycle;
        while (grant_count < count && cycle - start < limit)
            @(posedge clk);
        if (grant_count < count)
            fail($sformatf("%s: %0d grants after %0d cycles, expected %0d", what, grant_count, limit, count));
    endtask

    task automatic expect_grant(input int n, input int tag, input int camera, input string what);
        if (grant_count <= n)
            fail($sformatf("%s: grant %0d missing", what, n));
        else if (grant_tag[n] != tag || grant_camera[n] != camera)
            fail($sformatf("%s: grant %0d has tag %0d for camera %0d, expected tag %0d for camera %0d", what, n,
                           grant_tag[n], grant_camera[n], tag, camera));
    endtask

    task automatic expect_grant_count(input int count, input string what);
        if (grant_count != count)
            fail($sformatf("%s: %0d grants, expected %0d", what, grant_count, count));
    endtask

    task automatic expect_status(input int outstanding, input int credits, input string what);
        logic [31:0] status;
        reg_read(STATUS, status);
        $display("%s: STATUS 0x%08h, %0d outstanding, %0d credits", what, status, status[11:8], status[15:12]);
        if (int'(status[11:8]) != outstanding || int'(status[15:12]) != credits)
            fail($sformatf("%s: STATUS shows %0d outstanding and %0d credits, expected %0d and %0d", what,
                           status[11:8], status[15:12], outstanding, credits));
    endtask

    task automatic wait_checked(input int count, input string what);
        logic [31:0] value;
        int start;
        start = cycle;
        do begin
            repeat (50) @(posedge clk);
            reg_read(CNT_CHECKED, value);
        end while (int'(value[15:0]) < count && cycle - start < 20000);
        if (int'(value[15:0]) != count)
            fail($sformatf("%s: CNT_CHECKED %0d, expected %0d", what, value[15:0], count));
    endtask

    // Every window answered, every slot free and every credit home.
    task automatic wait_idle(input string what);
        int start;
        start = cycle;
        while (u_fabric.idle() == 0 && cycle - start < 20000)
            @(posedge clk);
        repeat (50) @(posedge clk);
        if (u_fabric.idle() == 0)
            fail($sformatf("%s: %0d windows still in flight at the fabric", what, u_fabric.in_flight));
        expect_status(0, RD_CREDITS, what);
    endtask

    task automatic expect_verdicts(input int checked, input int dropped, input string what);
        reg_expect(CNT_CHECKED, 32'hFFFF, 32'(checked), {what, ": CNT_CHECKED"});
        reg_expect(CNT_MEAN_FAULT, 32'hFFFF, 32'h0, {what, ": CNT_MEAN_FAULT"});
        reg_expect(CNT_CORR_FAULT, 32'hFFFF, 32'h0, {what, ": CNT_CORR_FAULT"});
        reg_expect(CNT_LOW_TEXTURE, 32'hFFFF, 32'h0, {what, ": CNT_LOW_TEXTURE"});
        reg_expect(CNT_DROPPED, 32'hFFFF, 32'(dropped), {what, ": CNT_DROPPED"});
        reg_expect(STATUS, 32'h3, 32'h0, {what, ": STATUS fault bits"});
    endtask

    // -------------------------------------------------------------------------
    // Two cameras' first tiles after reset
    // -------------------------------------------------------------------------

    // The corner unit pushes one request per job, so the grants of two
    // tiles are as far apart as their jobs. The beats of tag 0 are held
    // until the second grant, because slot 0 is free again once tile 0 has
    // run.
    task automatic first_tiles();
        u_fabric.hold_mask = 12'h001;
        send_tile(0);
        send_tile(1);
        wait_grants(2, 2000, "first tiles");
        u_fabric.hold_mask = 12'h0;
        expect_grant(0, 0, 0, "first tiles");
        expect_grant(1, 1, 1, "first tiles");
        $display("first tiles: headers at cycles %0d and %0d, grants at cycles %0d and %0d, %0d cycles apart",
                 t_first[0], t_first[1], grant_cycle[0], grant_cycle[1], grant_cycle[1] - grant_cycle[0]);
        wait_checked(2, "first tiles");
        wait_idle("first tiles");
    endtask

    // -------------------------------------------------------------------------
    // Two requests queued against returning credits
    // -------------------------------------------------------------------------

    // The fabric keeps its queue while four tiles spend the credits, so the
    // requests of the next two wait together. Its first two dequeues then
    // return credits in consecutive cycles, and the two grants must follow
    // in consecutive cycles with the two lowest free tags.
    task automatic queued_pair();
        u_fabric.stall_from = cycle;
        u_fabric.stall_to   = 32'h7FFF_FFFF;
        for (int k = 2; k < 8; k++)
            send_tile(k);
        tap_idle(600);
        expect_grant_count(6, "queued pair, credits spent");
        expect_status(4, 0, "queued pair, credits spent");
        for (int n = 2; n < 6; n++)
            expect_grant(n, n - 2, t_camera[n], "queued pair, credits spent");

        u_fabric.stall_to = cycle;
        wait_grants(8, 500, "queued pair");
        repeat (20) @(posedge clk);
        expect_grant_count(8, "queued pair");
        expect_grant(6, 4, t_camera[6], "queued pair");
        expect_grant(7, 5, t_camera[7], "queued pair");
        $display("queued pair: grants at cycles %0d and %0d with tags %0d and %0d", grant_cycle[6], grant_cycle[7],
                 grant_tag[6], grant_tag[7]);
        if (grant_cycle[7] - grant_cycle[6] != 1)
            fail($sformatf("queued pair: grants %0d cycles apart, expected consecutive cycles",
                           grant_cycle[7] - grant_cycle[6]));
        wait_checked(8, "queued pair");
        wait_idle("queued pair");
        expect_verdicts(8, 0, "queued pair");
    endtask

    // -------------------------------------------------------------------------
    // Seven outstanding and two requests queued
    // -------------------------------------------------------------------------

    // Held beats keep every window outstanding. Tiles 8 to 14 are abandoned
    // after eight beats, so each frees its entry at its grant and leaves its
    // window outstanding. The first three are dequeued at once, the next four
    // stay in the stalled fabric's queue and spend every credit. Tile 15,
    // abandoned too, and tile 16, sent whole, then queue their requests
    // together at seven outstanding, and the stall ends.
    task automatic limit_pair();
        int base;
        int ninth;
        int lag;

        base = grant_count;
        u_fabric.hold_mask = 12'hFFF;
        for (int k = 8; k < 15; k++) begin
            if (k == 11) begin
                u_fabric.stall_from = cycle;
                u_fabric.stall_to   = 32'h7FFF_FFFF;
            end
            send_beats(k, 8);
            wait_grants(base + k - 7, 2000, $sformatf("seven outstanding, tile %0d", k));
            repeat (20) @(posedge clk);
        end
        for (int k = 8; k < 15; k++)
            expect_grant(base + k - 8, k - 8, t_camera[k], "seven outstanding");
        expect_status(7, 0, "seven outstanding");

        send_beats(15, 8);
        send_tile(16);
        tap_idle(600);
        expect_grant_count(base + 7, "seven outstanding, two queued");

        u_fabric.stall_to = cycle;
        repeat (300) @(posedge clk);
        expect_grant(base + 7, 7, t_camera[15], "seven outstanding, two queued");
        if (stepping_b0 == 0) begin
            expect_grant_count(base + 9, "seven outstanding, two queued");
            expect_grant(base + 8, 8, t_camera[16], "seven outstanding, two queued");
            if (grant_count >= base + 9 && grant_cycle[base + 8] - grant_cycle[base + 7] != 1)
                fail($sformatf("seven outstanding, two queued: grants %0d cycles apart, expected consecutive cycles",
                               grant_cycle[base + 8] - grant_cycle[base + 7]));
            $display("seven outstanding, two queued: grants at cycles %0d and %0d with tags %0d and %0d",
                     grant_cycle[base + 7], grant_cycle[base + 8], grant_tag[base + 7], grant_tag[base + 8]);
            expect_status(OUTSTANDING_LIMIT + 1, RD_CREDITS, "nine outstanding");
        end else begin
            expect_grant_count(base + 8, "seven outstanding, two queued");
            $display("seven outstanding, two queued: %0d grants, the first at cycle %0d with tag %0d, %0d in flight",
                     grant_count - base - 7, grant_cycle[base + 7], grant_tag[base + 7], u_fabric.in_flight);
            expect_status(OUTSTANDING_LIMIT, RD_CREDITS, "eight outstanding, one waiting");
            if (u_fabric.in_flight != OUTSTANDING_LIMIT)
                fail($sformatf("eight outstanding, one waiting: %0d in flight at the fabric", u_fabric.in_flight));

            // the window of tile 8 frees slot 0 for the waiting request
            ninth = base + 8;
            u_fabric.hold_mask = 12'hFFE;
            wait_grants(ninth + 1, 2000, "ninth request");
            u_fabric.hold_mask = 12'hFFF;
            if (grant_count > ninth) begin
                lag = grant_cycle[ninth] - u_fabric.log_last[base % u_fabric.LOG];
                $display("ninth request: granted at cycle %0d with tag %0d, %0d cycles after the last beat of tag 0",
                         grant_cycle[ninth], grant_tag[ninth], lag);
                if (u_fabric.answered(base) == 0 || lag < 0 || lag > GRANT_LAG_MAX)
                    fail($sformatf("ninth request: granted %0d cycles after the last beat of tag 0", lag));
                expect_grant(ninth, 0, t_camera[16], "ninth request");
            end
            repeat (20) @(posedge clk);
            expect_grant_count(ninth + 1, "ninth request");
            expect_status(OUTSTANDING_LIMIT, RD_CREDITS, "ninth request granted");
        end

        u_fabric.hold_mask = 12'h0;
        wait_checked(9, "outstanding pair");
        wait_idle("outstanding pair");
        expect_verdicts(9, 8, "outstanding pair");
        if (stepping_b0 != 0 && u_fabric.peak_in_flight != OUTSTANDING_LIMIT)
            fail($sformatf("peak of %0d windows in flight, expected %0d", u_fabric.peak_in_flight, OUTSTANDING_LIMIT));
        if (stepping_b0 == 0 && u_fabric.peak_in_flight != OUTSTANDING_LIMIT + 1)
            fail($sformatf("peak of %0d windows in flight, expected %0d", u_fabric.peak_in_flight,
                           OUTSTANDING_LIMIT + 1));
    endtask

    // -------------------------------------------------------------------------
    // Slot freed below the granted one
    // -------------------------------------------------------------------------

    // Tile 17 is abandoned with its window on slot 0, and the fabric keeps
    // the window's last beat. Tiles 18 to 21 take slots 1 to 4 and spend the
    // credits in the stalled fabric, and tiles 22 to 25 queue their requests.
    // When the stall ends, the four queued requests are granted in
    // consecutive cycles, and the last beat is let go so that slot 0 goes
    // FREE in the cycle of the second grant. That grant must take slot 6
    // and the next one slot 0.
    //
    // A last beat driven on the edge of the first credit pulse frees the
    // slot in the cycle of the first grant, so the beat is held one cycle
    // longer to meet the second.
    localparam FREE_DELAY = 1;

    task automatic freed_below();
        int base;
        int beats;
        int window_beats;
        int start;
        int reused;
        int lag;

        base = grant_count;
        u_fabric.hold_mask = 12'h001;
        send_beats(17, 8);
        wait_grants(base + 1, 2000, "freed below, tile 17");
        expect_grant(base, 0, t_camera[17], "freed below, tile 17");

        // every beat of slot 0 but the last
        window_beats = 3 * grant_rows[base];
        beats = 0;
        start = cycle;
        u_fabric.hold_mask = 12'h000;
        while (beats < window_beats - 1 && cycle - start < 2000) begin
            @(negedge clk);
            if (rd_rsp_valid === 1'b1 && rd_rsp_tag == 4'd0)
                beats++;
        end
        u_fabric.hold_mask = 12'h001;
        if (beats != window_beats - 1)
            fail($sformatf("freed below: %0d beats of tag 0 after %0d cycles, expected %0d", beats, cycle - start,
                           window_beats - 1));

        u_fabric.stall_from = cycle;
        u_fabric.stall_to   = 32'h7FFF_FFFF;
        for (int k = 18; k < 22; k++)
            send_tile(k);
        wait_grants(base + 5, 2000, "freed below, credits spent");
        for (int k = 22; k < 26; k++)
            send_tile(k);
        tap_idle(600);
        expect_grant_count(base + 5, "freed below, four queued");
        for (int k = 18; k < 22; k++)
            expect_grant(base + k - 17, k - 17, t_camera[k], "freed below, credits spent");
        expect_status(5, 0, "freed below, four queued");

        // end the stall, then let the last beat of slot 0 go
        u_fabric.hold_mask = 12'hFFF;
        @(negedge clk);
        u_fabric.stall_to = cycle;
        repeat (FREE_DELAY) @(negedge clk);
        u_fabric.hold_mask = 12'hFFE;
        start = cycle;
        do
            @(negedge clk);
        while (!(rd_rsp_valid === 1'b1 && rd_rsp_tag == 4'd0) && cycle - start < 100);
        u_fabric.hold_mask = 12'hFFF;
        if (!(rd_rsp_valid === 1'b1 && rd_rsp_tag == 4'd0))
            fail("freed below: last beat of tag 0 not sent 100 cycles after its release");
        wait_grants(base + 9, 200, "freed below");
        repeat (20) @(posedge clk);
        expect_grant_count(base + 9, "freed below");

        $display("freed below: last beat of tag 0 at cycle %0d, grants at %0d to %0d with tags %0d, %0d, %0d, %0d",
                 last_beat[0], grant_cycle[base + 5], grant_cycle[base + 8], grant_tag[base + 5],
                 grant_tag[base + 6], grant_tag[base + 7], grant_tag[base + 8]);
        for (int n = base + 6; n < base + 9; n++)
            if (grant_cycle[n] - grant_cycle[n - 1] != 1)
                fail($sformatf("freed below: grants %0d and %0d are %0d cycles apart, expected consecutive cycles",
                               n - 1, n, grant_cycle[n] - grant_cycle[n - 1]));
        for (int n = base + 5; n < base + 9; n++)
            for (int m = base + 1; m < n; m++)
                if (grant_tag[m] == grant_tag[n])
                    fail($sformatf("freed below: grants %0d and %0d both have tag %0d", m, n, grant_tag[n]));

        // A grant that passes over slot 0 and a grant of slot 0 in the next
        // cycle place the free in the first one's cycle.
        reused = -1;
        for (int n = base + 5; n < base + 9; n++)
            if (grant_tag[n] == 0 && reused < 0)
                reused = n;
        if (reused < 0)
            fail("freed below: slot 0 not granted again after its last beat");
        else if (reused == base + 5)
            fail($sformatf("freed below: slot 0 granted at cycle %0d, first of the four, so it was free before them",
                           grant_cycle[reused]));
        else
            $display("freed below: slot 0 went FREE in the grant of tag %0d (request at cycle %0d), tag 0 at cycle %0d",
                     grant_tag[reused - 1], grant_cycle[reused - 1], grant_cycle[reused]);
        if (reused >= 0) begin
            lag = grant_cycle[reused] - last_beat[0];
            if (lag < 1 || lag > GRANT_LAG_MAX)
                fail($sformatf("freed below: slot 0 granted again %0d cycles after the last beat of its window", lag));
        end
        expect_grant(base + 5, 5, t_camera[22], "freed below");
        expect_grant(base + 6, 6, t_camera[23], "freed below");
        expect_grant(base + 7, 0, t_camera[24], "freed below");
        expect_grant(base + 8, 7, t_camera[25], "freed below");
        expect_status(8, RD_CREDITS, "freed below, slot 0 reused");

        u_fabric.hold_mask = 12'h0;
        wait_checked(17, "freed below");
        wait_idle("freed below");
        expect_verdicts(17, 9, "freed below");
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        stepping_b0 = $test$plusargs("b0");
        void'($urandom(seed));

        // HCLK phase off the core clock, different for each seed
        hclk_phase = 1.1 + real'($urandom % 1700) / 100.0;
        if (hclk_phase - period_ns * $floor(hclk_phase / period_ns) < 0.3)
            hclk_phase += 0.45;
        $display("alloc %s, seed %0d, hclk from %0.2f ns", stepping_b0 != 0 ? "B0" : "A0", seed, hclk_phase);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(hclk_phase);
                forever #(hclk_ns / 2.0) hclk = ~hclk;
            end
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: still going after %0.0f us", watchdog_us));
                finish_run();
            end
        join_none

        // resets, released once the synchronizers have settled
        load_workload();
        #(100.0);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(100.0);
        rst_n   = 1'b1;
        #(0.7);
        hresetn = 1'b1;
        reset_seen = 1;
        wait_core_ready();

        // thresholds and models, then the tap without look-ahead and the
        // interrupt on the two fault bits only
        u_fabric.latency_min = 10;
        u_fabric.latency_max = 30;
        apply_cfg();
        reg_write(IRQ_ENABLE, 32'h3);
        reg_write(CTRL, 32'h1);
        repeat (8) @(posedge clk);
        irq_watch = 1;

        first_tiles();
        queued_pair();
        limit_pair();
        freed_below();
        finish_run();
    end

endmodule
