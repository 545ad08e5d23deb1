// -----------------------------------------------------------------------------
// gcv_tb.sv : self-checking top-level testbench of gcv
// -----------------------------------------------------------------------------

module gcv_tb;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam [11:0] ID                 = 12'h000;
    localparam [11:0] CTRL               = 12'h004;
    localparam [11:0] STATUS             = 12'h008;
    localparam [11:0] IRQ_ENABLE         = 12'h00C;
    localparam [11:0] MEAN_DELTA         = 12'h010;
    localparam [11:0] CORR_RHO2          = 12'h014;
    localparam [11:0] VAR_FLOOR          = 12'h018;
    localparam [11:0] COMMIT             = 12'h01C;
    localparam [11:0] CNT_CHECKED        = 12'h020;
    localparam [11:0] CNT_MEAN_FAULT     = 12'h024;
    localparam [11:0] CNT_CORR_FAULT     = 12'h028;
    localparam [11:0] CNT_LOW_TEXTURE    = 12'h02C;
    localparam [11:0] CNT_DROPPED        = 12'h030;
    localparam [11:0] CNT_UNCHECKED_SIZE = 12'h034;
    localparam [11:0] CNT_UNCHECKED_EDGE = 12'h038;
    localparam [11:0] CNT_UNCHECKED_STEP = 12'h03C;
    localparam [11:0] CNT_LOOKAHEAD_USED = 12'h040;
    localparam [11:0] CNT_LOOKAHEAD_WASTED = 12'h044;
    localparam [11:0] CNT_CORNERS        = 12'h048;
    localparam [11:0] LAST_TILE          = 12'h050;
    localparam [11:0] FAULT_TILE         = 12'h054;
    localparam [11:0] SUM_A              = 12'h058;
    localparam [11:0] CAM0               = 12'h100;

    localparam [31:0] ID_VALUE     = 32'h4743_5630;
    localparam [31:0] TEST_PATTERN = 32'h5A5A_C3A4;    // tap left disabled, and unlike every reset value
    localparam        RD_CREDITS   = 4;

    // counters in the order of the totals file, then the others
    localparam [11:0] TOTAL_ADDR [8] = '{CNT_CHECKED, CNT_MEAN_FAULT, CNT_CORR_FAULT, CNT_LOW_TEXTURE,
                                         CNT_UNCHECKED_SIZE, CNT_UNCHECKED_EDGE, CNT_UNCHECKED_STEP, CNT_CORNERS};

    function automatic string total_name(input int n);
        case (n)
            0:       return "CNT_CHECKED";
            1:       return "CNT_MEAN_FAULT";
            2:       return "CNT_CORR_FAULT";
            3:       return "CNT_LOW_TEXTURE";
            4:       return "CNT_UNCHECKED_SIZE";
            5:       return "CNT_UNCHECKED_EDGE";
            6:       return "CNT_UNCHECKED_STEP";
            default: return "CNT_CORNERS";
        endcase
    endfunction

    // transfer outcomes
    localparam OKAY      = 0;
    localparam ERROR     = 1;
    localparam ABANDONED = 2;
    localparam HUNG      = 3;

    string response_names [4] = '{"OKAY", "ERROR", "abandoned", "hung"};

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic        clk     = 1'b0;
    logic        hclk    = 1'b0;
    logic        rst_n   = 1'b1;
    logic        hresetn = 1'b1;
    logic        test_mode = 1'b0;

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
    logic [2:0]  ahb_hsize  = 3'd2;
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
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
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
    // Clocks
    // -------------------------------------------------------------------------

    real   period_ns   = 12.5;
    real   hclk_ns     = 20.0;
    real   hclk_phase  = 3.3;
    int    seed        = 1;
    string test        = "basic";
    string cases       = "tests/cases";

    always @(posedge clk)
        cycle <= cycle + 1;

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    int    errors      = 0;
    string first_error = "";
    real   watchdog_us = 2000.0;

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
        $display("run %s seed %0d: %0d requests, peak %0d in flight, %0d credit bursts, %0d stray beats, %0.1f us",
                 test, seed, u_fabric.requests, u_fabric.peak_in_flight, u_fabric.credit_bursts,
                 u_fabric.junk_beats, $realtime / 1000.0);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", total, first_error);
        $finish;
    endtask

    // -------------------------------------------------------------------------
    // Output monitors
    // -------------------------------------------------------------------------

    int reset_seen      = 0;
    int ie_value        = 0;     // IRQ_ENABLE as last written, -1 while a write is under way
    int ie_stable_since = 0;

    always @(posedge clk) begin
        if (reset_seen != 0) begin
            if ($isunknown({irq, rd_req_valid}))
                fail("irq or rd_req_valid unknown");
            if (rst_n === 1'b0 && rd_req_valid === 1'b1)
                fail("request issued while rst_n is asserted");
            if (ie_value == 0 && cycle - ie_stable_since > 4 && irq === 1'b1)
                fail("irq high with IRQ_ENABLE at 0");
        end
    end

    always @(posedge hclk) begin
        if (reset_seen != 0 && $isunknown({ahb_hreadyout, ahb_hresp}))
            fail("ahb_hreadyout or ahb_hresp unknown");
    end

    // first edge at which irq is seen high after arming
    int irq_armed = 0;
    int irq_edge  = -1;

    always @(posedge clk) begin
        if (irq_armed != 0 && irq_edge < 0 && irq === 1'b1)
            irq_edge = cycle;
    end

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    int hresetn_count = 0;
    int rst_n_count   = 0;

    always @(negedge hresetn)
        hresetn_count++;

    always @(negedge rst_n)
        rst_n_count++;

    task automatic pulse_rst_n(input real length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        core_reset_state();
    endtask

    task automatic pulse_hresetn(input real length);
        hresetn = 1'b0;
        #(length);
        hresetn = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // AHB-Lite master
    // -------------------------------------------------------------------------

    int  ahb_lock       = 0;
    real ahb_accept_ns  = 0.0;    // edge that took the last address phase
    real ahb_done_ns    = 0.0;    // edge that ended the last data phase
    int  ahb_fast_start = 0;      // the next address phase is already on the bus

    // One process runs every transfer, so that the many callers stay small.
    int          ahb_request  = 0;
    int          ahb_served   = 0;
    bit          ahb_write    = 1'b0;
    logic [11:0] ahb_addr     = 12'd0;
    logic [31:0] ahb_wdata    = 32'd0;
    logic [2:0]  ahb_size     = 3'd2;
    logic [31:0] ahb_rdata    = 32'd0;
    int          ahb_resp     = OKAY;
    int          ahb_log      = 0;

    task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                input logic [2:0] size, output logic [31:0] rdata, output int resp);
        while (ahb_lock != 0)
            @(posedge hclk);
        ahb_lock  = 1;
        ahb_write = write;
        ahb_addr  = addr;
        ahb_wdata = wdata;
        ahb_size  = size;
        ahb_request++;
        wait (ahb_served == ahb_request);
        rdata = ahb_rdata;
        resp  = ahb_resp;
        ahb_lock = 0;
    endtask

    initial begin : ahb_master
        int waits;
        int resets;
        int error_cycle;

        forever begin
            wait (ahb_request != ahb_served);
            ahb_rdata = 32'd0;

            // address phase
            if (ahb_fast_start == 0)
                @(posedge hclk);
            ahb_fast_start = 0;
            wait (hresetn === 1'b1);
            ahb_hsel   <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr  <= ahb_addr;
            ahb_hwrite <= ahb_write;
            ahb_hsize  <= ahb_size;
            waits = 0;
            do begin
                @(posedge hclk);
                waits++;
            end while ((hresetn !== 1'b1 || ahb_hreadyout !== 1'b1) && waits < 400);
            ahb_accept_ns = $realtime;
            resets = hresetn_count;
            ahb_hsel   <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwdata <= ahb_write ? ahb_wdata : 32'hDEAD_BEEF;

            // data phase
            ahb_resp = HUNG;
            error_cycle = 0;
            waits = 0;
            while (waits < 400) begin
                @(posedge hclk);
                waits++;
                if (hresetn_count != resets || hresetn !== 1'b1) begin
                    ahb_resp = ABANDONED;
                    break;
                end
                if (ahb_hreadyout === 1'b1) begin
                    if (ahb_hresp === 1'b1 && error_cycle == 0)
                        fail($sformatf("one-cycle ERROR response at 0x%03h", ahb_addr));
                    if (ahb_hresp === 1'b0 && error_cycle != 0)
                        fail($sformatf("ERROR response at 0x%03h not held for its second cycle", ahb_addr));
                    ahb_resp = ahb_hresp === 1'b1 ? ERROR : OKAY;
                    ahb_rdata = ahb_hrdata;
                    if (!ahb_write && ahb_resp == OKAY && $isunknown(ahb_rdata))
                        fail($sformatf("read of 0x%03h returns unknown bits", ahb_addr));
                    break;
                end
                if (error_cycle != 0)
                    fail($sformatf("ERROR response at 0x%03h with wait states after its first cycle", ahb_addr));
                error_cycle = ahb_hresp === 1'b1;
            end
            ahb_done_ns = $realtime;
            if (ahb_log != 0)
                $display("ahb %0.1f ns: %s 0x%03h 0x%08h size %0d, answer %0d after %0d cycles", $realtime,
                         ahb_write ? "write" : "read", ahb_addr, ahb_write ? ahb_wdata : ahb_rdata, ahb_size, ahb_resp, waits);
            if (ahb_resp == HUNG)
                fail($sformatf("transfer at 0x%03h not answered in 400 HCLK cycles", ahb_addr));
            ahb_served = ahb_request;
        end
    end

    // Accesses that must succeed. A transfer that an AHB reset abandons is repeated.
    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        int resp;
        if (addr == IRQ_ENABLE)
            ie_value = -1;
        do begin
            ahb_transfer(1'b1, addr, data, 3'd2, unused, resp);
            if (resp == ABANDONED)
                wait (hresetn === 1'b1);
        end while (resp == ABANDONED);
        if (resp != OKAY)
            fail($sformatf("write of 0x%08h to 0x%03h not OKAY (%0d)", data, addr, resp));
        if (addr == IRQ_ENABLE) begin
            ie_value = data & 32'hF;
            ie_stable_since = cycle;
        end
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        int resp;
        do begin
            ahb_transfer(1'b0, addr, 32'd0, 3'd2, data, resp);
            if (resp == ABANDONED)
                wait (hresetn === 1'b1);
        end while (resp == ABANDONED);
        if (resp != OKAY)
            fail($sformatf("read of 0x%03h not OKAY (%0d)", addr, resp));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
    endtask

    // After a core reset the slave answers ERROR until the core is ready.
    task automatic wait_core_ready();
        logic [31:0] data;
        int resp;
        int tries;
        tries = 0;
        do begin
            ahb_transfer(1'b0, ID, 32'd0, 3'd2, data, resp);
            tries++;
        end while (resp != OKAY && tries < 40);
        if (resp != OKAY)
            fail("core not ready 40 transfers after reset");
        else if (data !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h", data));
    endtask

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    localparam TILE_WORDS   = 65536;
    localparam EXPECT_WORDS = 32768;
    localparam CFG_WORDS    = 2048;
    localparam MAX_TILES    = 5000;

    logic [47:0] cfg_list    [CFG_WORDS];
    logic [47:0] cfg2_list   [CFG_WORDS];
    logic [31:0] tile_words  [TILE_WORDS];
    logic [31:0] expect_words [EXPECT_WORDS];
    logic [31:0] total_words [16];

    string case_name = "";
    int    tile_count = 0;
    int    has_cfg2   = 0;

    int t_camera [MAX_TILES];
    int t_x      [MAX_TILES];
    int t_y      [MAX_TILES];
    int t_gap    [MAX_TILES];
    int t_beats  [MAX_TILES];
    int t_flat   [MAX_TILES];
    int t_value  [MAX_TILES];
    int t_single [MAX_TILES];
    int t_mark   [MAX_TILES];
    int t_data   [MAX_TILES];
    int t_drop   [MAX_TILES];     // known to be dropped or abandoned
    int t_last   [MAX_TILES];     // edge that sampled the last beat

    task automatic load_case(input string name);
        int p;
        int k;
        logic [31:0] header;
        logic [31:0] control;

        case_name = name;
        for (int n = 0; n < TILE_WORDS; n++)
            tile_words[n] = 32'hFFFF_FFFF;
        for (int n = 0; n < EXPECT_WORDS; n++)
            expect_words[n] = 32'hFFFF_FFFF;
        for (int n = 0; n < CFG_WORDS; n++) begin
            cfg_list[n]  = {4'hF, 44'd0};
            cfg2_list[n] = {4'hF, 44'd0};
        end
        for (int n = 0; n < 16; n++)
            total_words[n] = 32'hFFFF_FFFF;

        $readmemh({cases, "/", name, ".cfg.hex"}, cfg_list);
        $readmemh({cases, "/", name, ".tiles.hex"}, tile_words);
        $readmemh({cases, "/", name, ".expect.hex"}, expect_words);
        $readmemh({cases, "/", name, ".totals.hex"}, total_words);

        // tile stream
        p = 0;
        k = 0;
        has_cfg2 = 0;
        while (tile_words[p] !== 32'hFFFF_FFFF && k < MAX_TILES && p < TILE_WORDS - 130) begin
            header  = tile_words[p];
            control = tile_words[p + 1];
            if ($isunknown({header, control}) || header[7] || control[31:24] != 8'd0 || control[7:0] == 8'd0
                || control[7:0] > 8'd128)
                fail($sformatf("%s.tiles.hex: malformed tile %0d at word %0d", name, k, p));
            t_gap[k]    = header[31:16];
            t_camera[k] = header[15:14];
            t_y[k]      = header[13:8];
            t_x[k]      = header[6:0];
            t_beats[k]  = control[7:0];
            t_flat[k]   = control[8];
            t_single[k] = control[9] && control[7:0] == 8'd128;
            t_mark[k]   = control[10];
            t_value[k]  = control[23:16];
            t_data[k]   = p + 2;
            t_last[k]   = -1;
            t_drop[k]   = t_x[k] >= 80 || t_y[k] >= 50;
            if (k > 0 && t_beats[k - 1] < 128)
                t_drop[k - 1] = 1;
            has_cfg2 = has_cfg2 | t_mark[k];
            p = p + 2 + (control[8] ? 0 : 128);
            k++;
        end
        tile_count = k;
        if (tile_words[p] !== 32'hFFFF_FFFF)
            fail($sformatf("%s.tiles.hex: stream does not end after %0d tiles", name, k));
        if (expect_words[6 * tile_count] !== 32'hFFFF_FFFF)
            fail($sformatf("%s.expect.hex: not six words for each of %0d tiles", name, tile_count));
        if (total_words[8] !== 32'hFFFF_FFFF)
            fail($sformatf("%s.totals.hex: not eight counters", name));
        if (has_cfg2 != 0)
            $readmemh({cases, "/", name, ".cfg2.hex"}, cfg2_list);
        $display("case %s: %0d tiles", name, tile_count);
    endtask

    function automatic logic [31:0] expected_word(input int k, input int n);
        return expect_words[6 * k + n];
    endfunction

    // The fabric checks each request against the largest frame that was configured.
    task automatic apply_cfg(input int second);
        logic [47:0] entry;
        int c;
        for (int n = 0; n < CFG_WORDS; n++) begin
            entry = second != 0 ? cfg2_list[n] : cfg_list[n];
            if (entry[47:44] == 4'hF)
                break;
            if (entry[47:44] != 4'h0 || $isunknown(entry)) begin
                fail($sformatf("%s configuration list: entry %0d is not a write", case_name, n));
                break;
            end
            reg_write(entry[43:32], entry[31:0]);
            if (entry[43:32] >= CAM0 && entry[43:32] < CAM0 + 12'h200) begin
                c = (entry[43:32] - CAM0) / 12'h80;
                if ((entry[38:32] == 7'h50) && int'(entry[10:0]) > u_fabric.width[c])
                    u_fabric.width[c] = entry[10:0];
                if ((entry[38:32] == 7'h54) && int'(entry[10:0]) > u_fabric.height[c])
                    u_fabric.height[c] = entry[10:0];
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Tile tap
    // -------------------------------------------------------------------------

    int beat_gap_percent = 0;
    int random_fields    = 0;    // drive noise where the tap fields are not sampled

    task automatic tap_idle(input int count);
        repeat (count) begin
            @(posedge clk);
            tap_valid <= 1'b0;
            tap_first <= 1'b0;
            if (random_fields != 0) begin
                tap_data   <= 16'($urandom);
                tap_camera <= 2'($urandom);
                tap_tile_x <= 7'($urandom);
                tap_tile_y <= 6'($urandom);
            end
        end
    endtask

    task automatic tap_beat(input bit first, input logic [15:0] data, input int camera, input int x, input int y);
        @(posedge clk);
        tap_valid  <= 1'b1;
        tap_first  <= first;
        tap_data   <= data;
        if (first || random_fields == 0) begin
            tap_camera <= 2'(camera);
            tap_tile_x <= 7'(x);
            tap_tile_y <= 6'(y);
        end else begin
            tap_camera <= 2'($urandom);
            tap_tile_x <= 7'($urandom);
            tap_tile_y <= 6'($urandom);
        end
    endtask

    int poll_tile = -1;

    task automatic send_tile(input int k);
        logic [15:0] data;
        tap_idle(t_gap[k]);
        for (int beat = 0; beat < t_beats[k]; beat++) begin
            if (beat > 0 && beat_gap_percent != 0 && int'($urandom % 100) < beat_gap_percent)
                tap_idle(1 + $urandom % 3);
            data = t_flat[k] != 0 ? {2{8'(t_value[k])}} : tile_words[t_data[k] + beat][15:0];
            tap_beat(beat == 0, data, t_camera[k], t_x[k], t_y[k]);
            if (beat == 40)
                poll_tile = k;
        end
        t_last[k] = cycle + 1;
    endtask

    // -------------------------------------------------------------------------
    // Tile checks
    // -------------------------------------------------------------------------

    int check_single   = 1;      // check tiles marked one by one
    int keep_faults    = 0;      // leave the fault bits of every other tile set, to check FAULT_TILE
    int measure        = 0;      // verdict latency of one-by-one tiles
    int worst_latency  = -1;
    int fault_clear    = 1;      // no fault since STATUS was last cleared
    int fault_expected = 0;      // FAULT_TILE known
    logic [31:0] fault_word = 32'd0;
    logic [1:0]  fault_bits = 2'b00;
    int last_sums_known = 1;
    logic [31:0] last_sums [5];
    int ie_pattern [$];

    int counter_base [8];
    int dropped_base = 0;
    int used_base    = 0;
    int wasted_base  = 0;
    int polled_drops  = 0;
    int requests_base = 0;

    int sent      = 0;            // tiles sent in this case
    int sent_base = 0;            // first tile of this pass

    function automatic int outcome_of(input logic [31:0] word);
        return int'(word[22:20]);
    endfunction

    // Wait until every tile sent so far is retired or dropped.
    task automatic drain(input int limit_cycles);
        logic [31:0] value;
        int done;
        int dropped;
        int pending;
        int start;
        start = cycle;
        pending = sent > sent_base && t_beats[sent - 1] < 128;
        forever begin
            done = 0;
            for (int n = 0; n < 7; n++) begin
                if (n == 1 || n == 2 || n == 3)
                    continue;
                reg_read(TOTAL_ADDR[n], value);
                done = done + int'(value[15:0]) - counter_base[n];
            end
            reg_read(CNT_DROPPED, value);
            dropped = int'(value[15:0]) - dropped_base;
            if (done + dropped >= sent - sent_base - pending)
                break;
            if (cycle - start > limit_cycles) begin
                fail($sformatf("%s: %0d of %0d tiles retired or dropped after %0d cycles",
                               case_name, done + dropped, sent - sent_base - pending, limit_cycles));
                break;
            end
            repeat (200) @(posedge clk);
        end
    endtask

    task automatic prepare_single(input int k);
        int full;
        int start;

        // Tiles that were not checked one by one may have faulted in any order.
        if (k > sent_base && t_single[k - 1] == 0) begin
            drain(40000);
            last_sums_known = 0;
            for (int j = sent_base; j < k; j++)
                if (t_single[j] == 0 && outcome_of(expected_word(j, 0)) inside {[1:3]})
                    fault_expected = 0;
        end
        if (ie_pattern.size() != 0)
            reg_write(IRQ_ENABLE, ie_pattern[k % ie_pattern.size()]);

        full = !(keep_faults != 0 && k % 2 == 1 && k > sent_base && t_single[k - 1] != 0);
        reg_write(STATUS, full != 0 ? 32'hF : 32'hC);
        if (full != 0) begin
            fault_bits  = 2'b00;
            fault_clear = 1;
        end

        start = cycle;
        while (irq === 1'b1 && cycle - start < 10)
            @(posedge clk);
        irq_edge  = -1;
        irq_armed = 1;
    endtask

    task automatic wait_retired(input int k);
        logic [31:0] status;
        int start;
        start = cycle;
        if (measure != 0) begin
            while (irq_edge < 0 && cycle - start < 20000)
                @(posedge clk);
        end else begin
            do begin
                reg_read(STATUS, status);
            end while (status[3] !== 1'b1 && cycle - start < 20000);
        end
        if (cycle - start >= 20000)
            fail($sformatf("%s tile %0d (%0d, %0d) of camera %0d not retired", case_name, k, t_x[k], t_y[k], t_camera[k]));
    endtask

    // T0 is the later of the last tap beat and the last beat of the tile's window, which is the last
    // request of its camera made at least one lane run before the verdict.
    task automatic measure_latency(input int k);
        int window;
        int t0;
        int last_beat;
        int latency;
        window = u_fabric.window_before(t_camera[k], irq_edge - 64);
        if (window < 0) begin
            fail($sformatf("%s tile %0d: no window request before its verdict", case_name, k));
            return;
        end
        last_beat = u_fabric.log_last[window];
        if (last_beat < 0 || last_beat > irq_edge) begin
            fail($sformatf("%s tile %0d: verdict before the last beat of its window (tag %0d)",
                           case_name, k, u_fabric.log_tag[window]));
            return;
        end
        t0 = t_last[k] > last_beat ? t_last[k] : last_beat;
        latency = irq_edge - t0;
        $display("latency: tile %0d (%0d, %0d) of camera %0d, last beat %0d, window tag %0d at %0d, irq %0d: %0d cycles",
                 k, t_x[k], t_y[k], t_camera[k], t_last[k], u_fabric.log_tag[window], last_beat, irq_edge, latency);
        if (latency > worst_latency)
            worst_latency = latency;
    endtask

    task automatic check_single_tile(input int k);
        logic [31:0] word;
        logic [31:0] status;
        logic [31:0] expect_last;
        logic [31:0] sum;
        logic [1:0]  faults;
        int outcome;
        int ie;

        wait_retired(k);
        if (measure != 0 && outcome_of(expected_word(k, 0)) <= 3)
            measure_latency(k);
        irq_armed = 0;

        // last tile and sums
        expect_last = expected_word(k, 0);
        outcome = outcome_of(expect_last);
        reg_read(LAST_TILE, word);
        if (word !== expect_last)
            fail($sformatf("%s tile %0d (%0d, %0d) of camera %0d: LAST_TILE 0x%08h, expected 0x%08h",
                           case_name, k, t_x[k], t_y[k], t_camera[k], word, expect_last));
        for (int n = 0; n < 5; n++) begin
            reg_read(SUM_A + 12'(4 * n), sum);
            if (outcome <= 3) begin
                if (sum !== expected_word(k, n + 1))
                    fail($sformatf("%s tile %0d (%0d, %0d) of camera %0d: %s 0x%08h, expected 0x%08h",
                                   case_name, k, t_x[k], t_y[k], t_camera[k], sum_name(n), sum, expected_word(k, n + 1)));
                last_sums[n] = expected_word(k, n + 1);
            end else if (last_sums_known != 0 && sum !== last_sums[n]) begin
                fail($sformatf("%s tile %0d retired unchecked, but %s changed to 0x%08h", case_name, k, sum_name(n), sum));
            end
        end
        if (outcome <= 3)
            last_sums_known = 1;

        // status, fault record and interrupt
        faults = {outcome == 2 || outcome == 3, outcome == 1 || outcome == 3};
        if (faults != 2'b00 && fault_bits == 2'b00) begin
            fault_word = expect_last;
            fault_expected = 1;
        end
        fault_bits = fault_bits | faults;
        reg_read(STATUS, status);
        if (status[3] !== 1'b1 || status[2] !== 1'b0 || status[4] !== 1'b0 || status[1:0] !== fault_bits)
            fail($sformatf("%s tile %0d: STATUS 0x%08h after outcome %0d, fault bits expected %b",
                           case_name, k, status, outcome, fault_bits));
        if (fault_expected != 0)
            reg_expect(FAULT_TILE, 32'hFFFF_FFFF, fault_word, $sformatf("%s tile %0d FAULT_TILE", case_name, k));
        repeat (3) @(posedge clk);
        ie = ie_value;
        if (ie >= 0 && irq !== |(status[3:0] & 4'(ie)))
            fail($sformatf("%s tile %0d: irq %b with STATUS 0x%01h and IRQ_ENABLE 0x%01h",
                           case_name, k, irq, status[3:0], ie));
    endtask

    function automatic string sum_name(input int n);
        case (n)
            0:       return "SUM_A";
            1:       return "SUM_B";
            2:       return "SUM_AA";
            3:       return "SUM_BB";
            default: return "SUM_AB";
        endcase
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    // Register state that the bench follows across a core reset.
    task automatic core_reset_state();
        ie_value        = 0;
        ie_stable_since = cycle;
        fault_clear     = 1;
        fault_expected  = 0;
        fault_bits      = 2'b00;
        last_sums_known = 1;
        for (int n = 0; n < 5; n++)
            last_sums[n] = 0;
    endtask

    task automatic read_bases();
        logic [31:0] value;
        for (int n = 0; n < 8; n++) begin
            reg_read(TOTAL_ADDR[n], value);
            counter_base[n] = value[15:0];
        end
        reg_read(CNT_DROPPED, value);
        dropped_base = value[15:0];
        reg_read(CNT_LOOKAHEAD_USED, value);
        used_base = value[15:0];
        reg_read(CNT_LOOKAHEAD_WASTED, value);
        wasted_base = value[15:0];
    endtask

    // The counters that a retired tile increments, in the order of the totals.
    function automatic logic [6:0] increments(input logic [31:0] word);
        int outcome;
        outcome = outcome_of(word);
        return {outcome == 6, outcome == 5, outcome == 4, outcome <= 3 && word[23],
                outcome == 2 || outcome == 3, outcome == 1 || outcome == 3, outcome <= 3};
    endfunction

    // Counters against the totals, less the tiles known to be dropped.
    task automatic check_counters(input int first, input int last, input int exact_corners);
        int all [8];
        int gone [8];
        int expect_count [8];
        int total;
        int known;
        int dropped;
        int used;
        int wasted;
        int cameras;
        int seen [4];
        logic [6:0] step;
        logic [31:0] value;

        for (int n = 0; n < 8; n++) begin
            all[n]  = 0;
            gone[n] = 0;
        end
        known = 0;
        for (int k = first; k < last; k++) begin
            step = increments(expected_word(k, 0));
            for (int n = 0; n < 7; n++)
                all[n] += step[n];
            if (t_drop[k] != 0 || (k == last - 1 && t_beats[k] < 128)) begin
                for (int n = 0; n < 7; n++)
                    gone[n] += step[n];
                known += t_drop[k];
            end
        end

        // The generator may count a dropped tile in the totals or leave it out.
        for (int n = 0; n < 7; n++) begin
            total = first == 0 && last == tile_count ? int'(total_words[n]) : all[n];
            if (all[n] == total)
                expect_count[n] = total - gone[n];
            else if (all[n] - gone[n] == total)
                expect_count[n] = total;
            else begin
                fail($sformatf("%s: %s total %0d disagrees with the expected outcomes (%0d)",
                               case_name, total_name(n), total, all[n]));
                expect_count[n] = total;
            end
        end

        reg_read(CNT_DROPPED, value);
        dropped = int'(value[15:0]) - dropped_base;
        reg_read(CNT_LOOKAHEAD_USED, value);
        used = int'(value[15:0]) - used_base;
        reg_read(CNT_LOOKAHEAD_WASTED, value);
        wasted = int'(value[15:0]) - wasted_base;
        if (dropped != known)
            fail($sformatf("%s: CNT_DROPPED %0d, expected %0d", case_name, dropped, known));
        $display("case %s: %0d dropped, look-ahead %0d used and %0d wasted", case_name, dropped, used, wasted);

        for (int n = 0; n < 7; n++) begin
            reg_read(TOTAL_ADDR[n], value);
            if (int'(value[15:0]) - counter_base[n] != expect_count[n])
                fail($sformatf("%s: %s is %0d, expected %0d", case_name, total_name(n),
                               int'(value[15:0]) - counter_base[n], expect_count[n]));
        end

        // Corners are exact without look-ahead waste, but for one unsettled look-ahead per camera
        // while look-ahead is on.
        for (int c = 0; c < 4; c++)
            seen[c] = -1;
        for (int k = first; k < last; k++)
            if (t_drop[k] == 0)
                seen[t_camera[k]] = k;
        cameras = 0;
        for (int c = 0; c < 4; c++)
            if (seen[c] >= 0 && !(t_x[seen[c]] == 79 && t_y[seen[c]] == 49))
                cameras++;
        reg_read(CTRL, value);
        if (value[1] == 1'b0)
            cameras = 0;
        reg_read(CNT_CORNERS, value);
        total = first == 0 && last == tile_count ? int'(total_words[7]) : -1;
        if (polled_drops == 0 && total >= 0) begin
            if (int'(value[15:0]) - counter_base[7] < total
                || (exact_corners != 0 && wasted == 0 && int'(value[15:0]) - counter_base[7] > total + 4 * cameras))
                fail($sformatf("%s: CNT_CORNERS is %0d, expected %0d%s", case_name, int'(value[15:0]) - counter_base[7],
                               total, cameras != 0 ? string'(" plus up to four for each unsettled look-ahead") : string'("")));
            else
                $display("case %s: %0d corners, %0d in tap order", case_name, int'(value[15:0]) - counter_base[7], total);
        end
    endtask

    // Link idle: no slot requested, every credit home, nothing in flight at the fabric.
    task automatic check_link_idle();
        logic [31:0] status;
        int start;
        start = cycle;
        while ((u_fabric.idle() == 0 || cycle - u_fabric.last_request < 400) && cycle - start < 20000)
            @(posedge clk);
        if (u_fabric.idle() == 0)
            fail($sformatf("%s: read link still busy", case_name));
        reg_read(STATUS, status);
        if (status[11:8] !== 4'd0 || status[15:12] !== 4'(RD_CREDITS))
            fail($sformatf("%s: STATUS shows %0d outstanding and %0d credits when idle", case_name,
                           status[11:8], status[15:12]));
    endtask

    // -------------------------------------------------------------------------
    // Case runner
    // -------------------------------------------------------------------------

    int cfg2_busy   = 0;
    int cfg2_camera = -1;
    int cfg2_held   = 0;

    task automatic start_cfg2();
        cfg2_busy = 1;
        fork
            begin
                apply_cfg(1);
                cfg2_busy = 0;
            end
        join_none
    endtask

    // Reads CNT_DROPPED in the middle of each tile, which tells which tiles were dropped.
    task automatic poll_drops_loop();
        logic [31:0] value;
        int previous;
        int delta;
        int k;
        previous = dropped_base;
        forever begin
            wait (poll_tile >= 0 || sent >= tile_count);
            if (poll_tile < 0)
                break;
            k = poll_tile;
            poll_tile = -1;
            reg_read(CNT_DROPPED, value);
            delta = int'(value[15:0]) - previous;
            previous = value[15:0];
            delta = delta - (k > 0 && t_beats[k - 1] < 128) - (t_x[k] >= 80 || t_y[k] >= 50);
            if (delta == 1) begin
                t_drop[k] = 1;
                polled_drops++;
                $display("tile %0d (%0d, %0d) of camera %0d dropped", k, t_x[k], t_y[k], t_camera[k]);
            end else if (delta != 0)
                fail($sformatf("CNT_DROPPED moved by %0d during tile %0d", delta, k));
        end
    endtask

    task automatic stream(input int first, input int last);
        for (int k = first; k < last; k++) begin
            if (t_single[k] != 0 && check_single != 0)
                prepare_single(k);
            if (cfg2_busy != 0 && t_camera[k] == cfg2_camera && t_x[k] == 0 && t_y[k] == 0) begin
                cfg2_held++;
                wait (cfg2_busy == 0);
            end
            send_tile(k);
            sent = k + 1;
            if (t_mark[k] != 0)
                start_cfg2();
            if (t_single[k] != 0 && check_single != 0)
                check_single_tile(k);
        end
        tap_idle(1);
    endtask

    task automatic configure();
        logic [31:0] ctrl;
        for (int c = 0; c < 4; c++) begin
            u_fabric.width[c]  = 0;
            u_fabric.height[c] = 0;
        end
        apply_cfg(0);
        reg_read(CTRL, ctrl);
        if (ctrl[0] !== 1'b1) begin
            $display("note: the %s configuration leaves CTRL.ENABLE at 0, so the bench sets it", case_name);
            reg_write(CTRL, ctrl | 32'd1);
        end
    endtask

    task automatic start_pass(input int first);
        read_bases();
        sent          = first;
        sent_base     = first;
        polled_drops  = 0;
        requests_base = u_fabric.requests;
    endtask

    task automatic start_case(input string name);
        load_case(name);
        configure();
        start_pass(0);
    endtask

    // Every checked tile needs a window, so it takes at least one request.
    task automatic end_pass(input int exact_corners);
        logic [31:0] word;
        int found;
        int checked;
        drain(60000);
        check_link_idle();
        check_counters(sent_base, tile_count, exact_corners);
        reg_read(CNT_CHECKED, word);
        checked = int'(word[15:0]) - counter_base[0];
        if (u_fabric.requests - requests_base < checked)
            fail($sformatf("%s: %0d tiles checked with %0d requests", case_name, checked, u_fabric.requests - requests_base));
        reg_read(LAST_TILE, word);
        found = 0;
        for (int k = sent_base; k < tile_count; k++)
            if (t_drop[k] == 0 && expected_word(k, 0) === word)
                found = 1;
        if (found == 0 && tile_count > sent_base)
            fail($sformatf("%s: LAST_TILE 0x%08h matches no tile of the case", case_name, word));
    endtask

    task automatic run_case(input string name);
        start_case(name);
        stream(0, tile_count);
        end_pass(1);
    endtask

    // -------------------------------------------------------------------------
    // Register checks
    // -------------------------------------------------------------------------

    task automatic check_reset_values(input string when);
        reg_expect(ID,         32'hFFFF_FFFF, ID_VALUE,      {when, " ID"});
        reg_expect(CTRL,       32'hFFFF_FFFF, 32'h2,         {when, " CTRL"});
        reg_expect(STATUS,     32'hFFFF_FFFF, RD_CREDITS << 12, {when, " STATUS"});
        reg_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0,         {when, " IRQ_ENABLE"});
        reg_expect(MEAN_DELTA, 32'hFFFF_FFFF, 32'd16,        {when, " MEAN_DELTA"});
        reg_expect(CORR_RHO2,  32'hFFFF_FFFF, 32'hE666,      {when, " CORR_RHO2"});
        reg_expect(VAR_FLOOR,  32'hFFFF_FFFF, 32'h0004_0000, {when, " VAR_FLOOR"});
        reg_expect(COMMIT,     32'hFFFF_FFFF, 32'h0,         {when, " COMMIT"});
        for (int a = 12'h020; a <= 12'h048; a += 4)
            reg_expect(12'(a), 32'hFFFF_FFFF, 32'h0, {when, " counter"});
        reg_expect(LAST_TILE,  32'hFFFF_FFFF, 32'h0,         {when, " LAST_TILE"});
        reg_expect(FAULT_TILE, 32'hFFFF_FFFF, 32'h0,         {when, " FAULT_TILE"});
        for (int n = 0; n < 5; n++)
            reg_expect(SUM_A + 12'(4 * n), 32'hFFFF_FFFF, 32'h0, {when, " sum"});
        for (int a = 12'h100; a < 12'h300; a += 4)
            if ((a & 12'h7F) <= 12'h54)
                reg_expect(12'(a), 32'hFFFF_FFFF, 32'h0, {when, " camera model"});
        repeat (4) @(posedge clk);
        if (irq !== 1'b0)
            fail({when, ": irq not low"});
    endtask

    function automatic logic [31:0] camera_mask(input int offset);
        if (offset >= 12'h30 && offset <= 12'h3C)
            return 32'h00FF_FFFF;
        if (offset >= 12'h50)
            return 32'h0000_07FF;
        return 32'h0000_FFFF;
    endfunction

    task automatic check_register_access();
        logic [31:0] value;
        logic [31:0] data;
        int resp;

        // read-write registers keep exactly their bits
        for (int n = 0; n < 2; n++) begin
            value = n == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5 ^ 32'($urandom);
            reg_write(CTRL, value);
            reg_expect(CTRL, 32'hFFFF_FFFF, value & 32'h3, "CTRL read-back");
            reg_write(IRQ_ENABLE, value);
            reg_expect(IRQ_ENABLE, 32'hFFFF_FFFF, value & 32'hF, "IRQ_ENABLE read-back");
            reg_write(IRQ_ENABLE, 32'h0);
            reg_write(MEAN_DELTA, value);
            reg_expect(MEAN_DELTA, 32'hFFFF_FFFF, value & 32'hFF, "MEAN_DELTA read-back");
            reg_write(CORR_RHO2, value);
            reg_expect(CORR_RHO2, 32'hFFFF_FFFF, value & 32'hFFFF, "CORR_RHO2 read-back");
            reg_write(VAR_FLOOR, value);
            reg_expect(VAR_FLOOR, 32'hFFFF_FFFF, value, "VAR_FLOOR read-back");
        end
        for (int c = 0; c < 4; c++)
            for (int offset = 0; offset <= 12'h54; offset += 4) begin
                value = 32'($urandom) | (offset == 0 ? 32'hFFFF_FFFF : 32'h0);
                reg_write(CAM0 + 12'(12'h80 * c + offset), value);
                reg_expect(CAM0 + 12'(12'h80 * c + offset), 32'hFFFF_FFFF, value & camera_mask(offset),
                           $sformatf("camera %0d offset 0x%02h read-back", c, offset));
            end

        // read-only registers and free addresses
        reg_write(ID, 32'h0);
        reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        reg_write(LAST_TILE, 32'hFFFF_FFFF);
        reg_expect(LAST_TILE, 32'hFFFF_FFFF, 32'h0, "LAST_TILE after a write");
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_expect(STATUS, 32'hFFFF_FFFF, RD_CREDITS << 12, "STATUS after a write of ones");
        for (int n = 0; n < 8; n++) begin
            reg_write(TOTAL_ADDR[n], 32'hFFFF_FFFF);
            reg_expect(TOTAL_ADDR[n], 32'hFFFF_FFFF, 32'h0, "counter after a write");
        end
        for (int n = 0; n < 6; n++) begin
            value = n == 0 ? 32'h04C : n == 1 ? 32'h06C : n == 2 ? 32'h0FC : n == 3 ? 32'h158 : n == 4 ? 32'h300 : 32'hFFC;
            reg_write(value[11:0], 32'hFFFF_FFFF);
            reg_expect(value[11:0], 32'hFFFF_FFFF, 32'h0, "free address");
        end

        // COMMIT is set by software and cleared only by the block
        reg_write(COMMIT, 32'h5);
        reg_write(COMMIT, 32'h0);
        reg_expect(COMMIT, 32'hFFFF_FFFF, 32'h5, "COMMIT after W1S writes");

        // sizes other than a word end in ERROR and change nothing
        reg_write(MEAN_DELTA, 32'h21);
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_transfer(1'b1, MEAN_DELTA, 32'h77, 3'(size), data, resp);
            if (resp != ERROR)
                fail($sformatf("write of size %0d answered %0d, not ERROR", size, resp));
            ahb_transfer(1'b0, MEAN_DELTA, 32'h0, 3'(size), data, resp);
            if (resp != ERROR)
                fail($sformatf("read of size %0d answered %0d, not ERROR", size, resp));
        end
        reg_expect(MEAN_DELTA, 32'hFFFF_FFFF, 32'h21, "MEAN_DELTA after transfers of other sizes");
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    // The resets start high until the reset synchronizers have settled, so
    // that their assertion is an edge at every register, gated ones included.
    task automatic first_reset(input real length);
        #(100.0);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(length);
        rst_n   = 1'b1;
        #(0.7);
        hresetn = 1'b1;
        reset_seen = 1;
        core_reset_state();
        wait_core_ready();
    endtask

    task automatic core_reset(input real length);
        @(posedge clk);
        #(1.3);
        pulse_rst_n(length);
        wait_core_ready();
    endtask

    task automatic test_basic();
        first_reset(100.0);
        check_reset_values("after reset");
        check_register_access();
        core_reset(80.0);
        check_reset_values("after the core reset");

        // with CTRL.ENABLE at 0 the tap is ignored
        load_case("basic");
        send_tile(0);
        tap_beat(1'b1, 16'h0, 0, 100, 3);
        tap_idle(600);
        reg_expect(CNT_DROPPED, 32'hFFFF, 32'h0, "CNT_DROPPED with the tap disabled");
        reg_expect(STATUS, 32'hF, 32'h0, "STATUS with the tap disabled");
        if (u_fabric.requests != 0)
            fail("request issued with the tap disabled");

        u_fabric.latency_max = 60;
        beat_gap_percent = 8;
        random_fields = 1;
        run_case("basic");

        // counters clear on any write
        reg_write(CNT_CHECKED, 32'h1234);
        reg_expect(CNT_CHECKED, 32'hFFFF, 32'h0, "CNT_CHECKED after a write");

        // Two cameras alternate on different rows, so each corner cache
        // must follow its own camera's raster position.
        core_reset(60.0);
        run_case("rows");
    endtask

    task automatic test_faults();
        logic [31:0] value;
        first_reset(100.0);
        u_fabric.latency_max = 80;
        beat_gap_percent = 5;
        random_fields = 1;
        keep_faults = 1;
        ie_pattern = '{32'h3, 32'h0, 32'h1, 32'h2, 32'hB};
        run_case("faults");
        ie_pattern = {};
        check_threshold_edges();

        // headers outside the tile grid are dropped and counted, and raise irq through DROPPED
        reg_write(STATUS, 32'hF);
        reg_write(IRQ_ENABLE, 32'h4);
        reg_read(CNT_DROPPED, value);
        tap_beat(1'b1, 16'h0, 1, 80, 0);
        tap_beat(1'b1, 16'h0, 2, 5, 50);
        tap_idle(20);
        reg_expect(CNT_DROPPED, 32'hFFFF, value + 2, "CNT_DROPPED after two headers outside the grid");
        reg_read(STATUS, value);
        repeat (3) @(posedge clk);
        if (value[2] !== 1'b1 || irq !== 1'b1)
            fail($sformatf("STATUS 0x%08h and irq %b after a dropped tile", value, irq));
        reg_write(STATUS, 32'h4);
        repeat (4) @(posedge clk);
        if (irq !== 1'b0)
            fail("irq still high after DROPPED was cleared");
        reg_expect(STATUS, 32'h1F, 32'h0, "STATUS after clearing");
    endtask

    task automatic test_unchecked();
        first_reset(100.0);
        u_fabric.latency_max = 60;
        beat_gap_percent = 5;
        run_case("unchecked");
        core_reset(60.0);
        run_case("edges");
        core_reset(60.0);
        run_case("step");
    endtask

    // Verdicts counted from irq with IRQ_ENABLE at RETIRED, each cleared as it comes.
    int verdicts      = 0;
    int first_verdict = -1;
    int last_verdict  = -1;
    int count_stop    = 0;

    task automatic count_verdicts();
        forever begin
            while (irq !== 1'b1 && count_stop == 0)
                @(posedge clk);
            if (count_stop != 0)
                break;
            if (first_verdict < 0)
                first_verdict = cycle;
            last_verdict = cycle;
            verdicts++;
            reg_write(STATUS, 32'h8);
            while (irq === 1'b1 && count_stop == 0)
                @(posedge clk);
        end
    endtask

    task automatic test_workload();
        logic [31:0] value;
        real interval;
        first_reset(100.0);
        u_fabric.latency_min = 20;
        u_fabric.latency_max = 90;
        start_case("workload");
        reg_write(IRQ_ENABLE, 32'h8);
        reg_write(STATUS, 32'hF);
        fork
            count_verdicts();
        join_none
        stream(0, tile_count);
        drain(40000);
        repeat (100) @(posedge clk);
        count_stop = 1;
        reg_read(CNT_CHECKED, value);
        if (int'(value[15:0]) - counter_base[0] != verdicts || verdicts < 2)
            fail($sformatf("irq showed %0d verdicts, CNT_CHECKED %0d", verdicts, value[15:0]));
        else begin
            interval = real'(last_verdict - first_verdict) / real'(verdicts - 1);
            $display("workload: %0d verdicts from cycle %0d to %0d", verdicts, first_verdict, last_verdict);
            $display("FIGURE tile_interval_cycles %0.2f", interval);
            if (interval > 128.5)
                fail($sformatf("mean verdict interval %0.2f cycles against tiles every 128", interval));
        end
        reg_write(IRQ_ENABLE, 32'h0);
        end_pass(1);
    endtask

    task automatic test_latency();
        logic [31:0] value;
        first_reset(100.0);
        u_fabric.latency_min = 0;
        u_fabric.latency_max = 200;
        start_case("latency");
        reg_write(IRQ_ENABLE, 32'h8);
        measure = 1;
        stream(0, tile_count);
        measure = 0;
        end_pass(1);
        reg_read(CNT_LOOKAHEAD_USED, value);
        if (int'(value[15:0]) - used_base == 0)
            fail("latency: no look-ahead window was used");
        if (worst_latency < 0)
            fail("latency: no tile measured");
        else begin
            $display("FIGURE verdict_latency_cycles %0d", worst_latency);
            if (worst_latency > 100)
                fail($sformatf("verdict latency %0d cycles, more than 100", worst_latency));
        end
    endtask

    task automatic test_scatter();
        first_reset(100.0);
        u_fabric.latency_max  = 120;
        u_fabric.burst_hold   = 300;
        u_fabric.junk_percent = 4;
        u_fabric.gap_percent  = 10;
        run_case("scatter");
        reg_expect(CNT_LOOKAHEAD_WASTED, 32'hFFFF, 32'(wasted_base), "scatter: look-ahead fetches wasted");
        if (u_fabric.credit_bursts == 0)
            fail("scatter: the fabric returned no credit burst");
        if (u_fabric.junk_beats == 0)
            fail("scatter: the fabric sent no stray beat");

        // a credit pulse with every credit home is ignored
        u_fabric.surplus = 1;
        repeat (6) @(posedge clk);
        reg_expect(STATUS, 32'hFF00, RD_CREDITS << 12, "credits after a surplus pulse");
    endtask

    task automatic test_drops();
        first_reset(100.0);
        u_fabric.latency_max = 30;
        start_case("drops");
        u_fabric.stall_from = cycle + 3 * 128;
        u_fabric.stall_to   = cycle + 3 * 128 + 1500;
        fork
            poll_drops_loop();
        join_none
        stream(0, tile_count);
        end_pass(0);
        if (polled_drops == 0)
            fail("drops: no tile was dropped");
        reg_expect(STATUS, 32'h3, 32'h0, "drops: fault bits");
    endtask

    // After the case, half of the model registers that the second list changed are written back
    // without COMMIT, and the second frame is sent again: it must still use the committed model.
    task automatic test_model_write();
        int marked;
        int restart;
        int half;
        int changed [$];
        logic [47:0] entry;
        logic [31:0] value;

        first_reset(100.0);
        u_fabric.latency_max = 60;
        start_case("model_write");
        for (int n = 0; n < CFG_WORDS && cfg2_list[n][47:44] == 4'h0; n++)
            if (cfg2_list[n][43:32] >= CAM0 && cfg2_list[n][43:32] < CAM0 + 12'h200)
                cfg2_camera = (cfg2_list[n][43:32] - CAM0) / 12'h80;
        stream(0, tile_count);
        end_pass(0);
        if (cfg2_held != 0)
            $display("note: a tile (0, 0) waited %0d times for the second list", cfg2_held);

        marked = -1;
        restart = -1;
        for (int k = 0; k < tile_count; k++) begin
            if (marked < 0 && t_mark[k] != 0)
                marked = k;
            if (marked >= 0 && restart < 0 && k > marked && t_camera[k] == cfg2_camera && t_x[k] == 0 && t_y[k] == 0)
                restart = k;
        end
        if (restart < 0 || cfg2_camera < 0) begin
            fail("model_write: no marked tile followed by a new frame of the rewritten camera");
            return;
        end
        for (int n = 0; n < CFG_WORDS && cfg_list[n][47:44] == 4'h0; n++) begin
            entry = cfg_list[n];
            if (entry[43:32] >= CAM0 + 12'(12'h80 * cfg2_camera) && entry[43:32] <= CAM0 + 12'(12'h80 * cfg2_camera + 12'h54)) begin
                reg_read(entry[43:32], value);
                if (value !== (entry[31:0] & camera_mask(entry[38:32])))
                    changed.push_back(n);
            end
        end
        if (changed.size() == 0) begin
            fail("model_write: the second model equals the first");
            return;
        end
        half = (changed.size() + 1) / 2;
        for (int n = 0; n < half; n++)
            reg_write(cfg_list[changed[n]][43:32], cfg_list[changed[n]][31:0]);
        $display("model_write: %0d of %0d changed registers written back without COMMIT, replay from tile %0d",
                 half, changed.size(), restart);
        for (int k = restart; k < tile_count; k++)
            t_mark[k] = 0;
        start_pass(restart);
        stream(restart, tile_count);
        end_pass(0);
    endtask

    function automatic bit raster_next(input int a, input int b);
        return t_camera[a] == t_camera[b]
               && (t_x[a] < 79 ? t_x[b] == t_x[a] + 1 && t_y[b] == t_y[a] : t_x[b] == 0 && t_y[b] == t_y[a] + 1);
    endfunction

    // Look-aheads due in a stream of one camera. A checked tile in raster order queues one when it is
    // retired before the next tile is sent, and the next tile adopts it when it is the raster successor.
    // The bench sends the tile after a one-by-one tile once that tile is retired, and drains the stream
    // before a one-by-one tile.
    task automatic count_lookaheads(input int first, input int last, output int due, output int row_ends);
        int raster;
        int retired;
        due = 0;
        row_ends = 0;
        for (int k = first; k + 1 < last; k++) begin
            raster  = (t_x[k] == 0 && t_y[k] == 0) || (k > first && raster_next(k - 1, k));
            retired = check_single != 0 && (t_single[k] != 0 || t_single[k + 1] != 0);
            if (raster != 0 && retired != 0 && raster_next(k, k + 1) && t_drop[k] == 0
                && outcome_of(expected_word(k, 0)) <= 3 && !(t_x[k] == 79 && t_y[k] == 49)) begin
                due++;
                if (t_x[k] == 79)
                    row_ends++;
            end
        end
    endtask

    // A full frame of camera 0 in raster order with look-ahead on. Tiles sent back to back get no
    // look-ahead, because the next header comes before their lane run, so only the one-by-one tiles and
    // the tiles drained before them count. Tile (79, 49) must start none, which keeps CNT_CORNERS exact.
    task automatic test_frame();
        logic [31:0] value;
        int last;
        int due;
        int row_ends;
        int used;
        int wasted;

        first_reset(100.0);
        u_fabric.latency_max = 60;
        start_case("frame");

        // The case file leaves look-ahead off. Turning it on keeps every expected word and total valid,
        // because a look-ahead job gets the corners and the fit result exactly as a header job would.
        reg_write(CTRL, 32'h3);
        stream(0, tile_count);
        end_pass(1);

        // stream coverage
        count_lookaheads(0, tile_count, due, row_ends);
        last = tile_count - 1;
        reg_read(CTRL, value);
        if (value[1] !== 1'b1)
            fail("frame: CTRL.LOOKAHEAD is off, so no look-ahead can be checked");
        if (row_ends == 0)
            fail("frame: no row end (79, y) is due a look-ahead");
        if (t_x[last] != 79 || t_y[last] != 49 || t_single[last] == 0 || outcome_of(expected_word(last, 0)) > 3)
            fail("frame: the stream does not end on a checked one-by-one tile (79, 49)");

        // requests
        reg_read(CNT_CHECKED, value);
        if (u_fabric.requests - requests_base != int'(value[15:0]) - counter_base[0])
            fail($sformatf("frame: %0d read requests for %0d checked tiles, expected one each",
                           u_fabric.requests - requests_base, int'(value[15:0]) - counter_base[0]));

        // look-ahead counters
        reg_read(CNT_LOOKAHEAD_USED, value);
        used = int'(value[15:0]) - used_base;
        reg_read(CNT_LOOKAHEAD_WASTED, value);
        wasted = int'(value[15:0]) - wasted_base;
        if (used != due)
            fail($sformatf("frame: CNT_LOOKAHEAD_USED is %0d, expected %0d (%0d at row ends)", used, due, row_ends));
        if (wasted != 0)
            fail($sformatf("frame: CNT_LOOKAHEAD_WASTED is %0d, expected 0", wasted));
        $display("frame: %0d look-aheads due, %0d of them at row ends", due, row_ends);
    endtask

    // -------------------------------------------------------------------------
    // Twelve slots
    // -------------------------------------------------------------------------

    // Waits until the fabric has taken exactly this many requests in the pass, and has answered the
    // last of them unless it is held.
    task automatic wait_requests(input int count, input bit answered, input string what);
        int start;
        start = cycle;
        while ((u_fabric.requests - requests_base < count
                || (answered && u_fabric.answered(requests_base + count - 1) == 0)) && cycle - start < 4000)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (u_fabric.requests - requests_base != count)
            fail($sformatf("slots, %s: %0d requests, expected %0d", what, u_fabric.requests - requests_base, count));
        else if (answered && u_fabric.answered(requests_base + count - 1) == 0)
            fail($sformatf("slots, %s: request %0d not answered", what, count - 1));
    endtask

    task automatic expect_tag(input int n, input int tag, input string what);
        if (u_fabric.requests - requests_base > n && u_fabric.request_tag(requests_base + n) != tag)
            fail($sformatf("slots, %s: request %0d has tag %0d, expected %0d", what, n,
                           u_fabric.request_tag(requests_base + n), tag));
    endtask

    task automatic expect_outstanding(input int count, input string what);
        logic [31:0] status;
        reg_read(STATUS, status);
        if (int'(status[11:8]) != count || status[15:12] !== 4'(RD_CREDITS))
            fail($sformatf("slots, %s: STATUS shows %0d outstanding and %0d credits, expected %0d and %0d",
                           what, status[11:8], status[15:12], count, RD_CREDITS));
    endtask

    // The workload case sends tile x of camera c as tile 4x + c, so every camera runs in raster order.
    // Tags held at the fabric fill slots 0 to 7 with four waiting tiles and four abandoned ones, slot 8
    // with an answered look-ahead and slots 9 to 11 with waiting tiles, so slot 10 is granted after the
    // last word of slot 8. The next request for slot 8 then makes twelve outstanding.
    task automatic test_slots();
        logic [31:0] value;

        first_reset(100.0);
        u_fabric.latency_min = 10;
        u_fabric.latency_max = 40;
        start_case("workload");
        for (int k = 12; k < 16; k++) begin
            t_beats[k] = 64;
            t_drop[k]  = 1;
        end

        // tiles 0, and look-aheads for tiles 1
        stream(0, 4);
        wait_requests(8, 1'b1, "look-aheads for tiles 1");

        // tiles 1 run, and the look-aheads for tiles 2 are held
        u_fabric.hold_mask = 12'hEFF;
        stream(4, 8);
        wait_requests(12, 1'b0, "look-aheads for tiles 2");

        // tiles 2 wait, tiles 3 are abandoned with their windows held
        stream(8, 16);
        wait_requests(16, 1'b0, "windows of tiles 3");

        // tile 4 of camera 0 runs on slot 8, and its look-ahead takes slot 8 again
        stream(16, 17);
        wait_requests(18, 1'b1, "look-ahead of camera 0 for tile 5");
        expect_tag(16, 8, "window of camera 0 tile 4");
        expect_tag(17, 8, "look-ahead of camera 0 for tile 5");

        // tiles 4 of cameras 1 to 3 wait on slots 9 to 11
        stream(17, 20);
        wait_requests(21, 1'b0, "windows of tiles 4");
        for (int n = 18; n < 21; n++)
            expect_tag(n, n - 9, "window of a tile 4");
        expect_outstanding(11, "all slots in use");

        // tile 5 of camera 0 runs, and its look-ahead takes slot 8, held
        u_fabric.hold_mask = 12'hFFF;
        stream(20, 21);
        wait_requests(22, 1'b0, "look-ahead of camera 0 for tile 6");
        expect_tag(21, 8, "look-ahead of camera 0 for tile 6");
        reg_read(STATUS, value);
        $display("slots: %0d outstanding, %0d in flight at the fabric", value[11:8], u_fabric.in_flight);
        $display("FIGURE outstanding_slots %0d", value[11:8]);
        if (value[11:8] != 4'd12 || u_fabric.in_flight != 12)
            fail($sformatf("slots: %0d outstanding and %0d in flight, expected twelve", value[11:8], u_fabric.in_flight));

        // every window answered but slot 8's
        u_fabric.hold_mask = 12'h100;
        drain(6000);
        wait_requests(25, 1'b1, "look-aheads for tiles 5");
        expect_outstanding(1, "windows answered but slot 8's");

        // the rest in order, then tiles 10 run and 11 and 12 wait in the eight entries
        u_fabric.hold_mask = 12'h0;
        stream(21, 40);
        wait_requests(44, 1'b1, "look-aheads for tiles 10");
        u_fabric.hold_mask = 12'hFFF;
        reg_read(CNT_DROPPED, value);
        stream(40, 52);
        wait_requests(52, 1'b0, "windows of tiles 12");
        reg_expect(CNT_DROPPED, 32'hFFFF, value, "slots: CNT_DROPPED with tiles waiting in eight entries");
        expect_outstanding(8, "tiles waiting in eight entries");
        u_fabric.hold_mask = 12'h0;

        // tiles 1, 2 and 5 to 11 take look-ahead windows, 36 in all
        drain(20000);
        check_link_idle();
        check_counters(0, 52, 0);
        reg_expect(CNT_LOOKAHEAD_USED, 32'hFFFF, 32'(used_base + 36), "slots: CNT_LOOKAHEAD_USED");
        reg_expect(CNT_LOOKAHEAD_WASTED, 32'hFFFF, 32'(wasted_base), "slots: CNT_LOOKAHEAD_WASTED");
        reg_expect(STATUS, 32'h3, 32'h0, "slots: fault bits");
        if (u_fabric.requests - requests_base != 56)
            fail($sformatf("slots: %0d requests, expected 56", u_fabric.requests - requests_base));
    endtask

    // -------------------------------------------------------------------------
    // Reset tests
    // -------------------------------------------------------------------------

    // Camera 3's R00, a staging register that tiles do not read while COMMIT[3] is clear
    localparam [11:0] CAM3_R00 = CAM0 + 12'h180;

    // responses to accesses after both resets, by kind and response
    int release_outcomes [2][2][4];

    // A write or read whose address phase is on HCLK edge 1 or 2 after a 60 ns reset, which
    // is asserted and released 1 ns after a rising HCLK edge. The reset starts at an HCLK edge
    // whose number is the alignment modulo 5, because the phase of the core clock at the release
    // repeats every five HCLK edges at 12.5 ns. The register is set beforehand, and a write is
    // followed by a second one that a replay of the first would overwrite.
    task automatic access_after_release(input bit core, input bit ahb, input bit write, input int phase_edge,
                                        input int alignment, input logic [11:0] addr, input logic [31:0] mask,
                                        input logic [31:0] reset_value);
        logic [31:0] start_value;
        logic [31:0] new_value;
        logic [31:0] next_value;
        logic [31:0] expected;
        logic [31:0] data;
        real release_ns;
        int resp;
        string what;

        what = $sformatf("%s at HCLK edge %0d after %s", write ? string'("write") : string'("read"), phase_edge,
                         core && ahb ? string'("both resets") : core ? string'("rst_n") : string'("hresetn"));
        start_value = 32'h1111_1111 & mask;
        new_value   = 32'h3333_3333 & mask;
        next_value  = 32'h5555_5555 & mask;
        reg_write(addr, start_value);

        // reset for three HCLK cycles
        while (ahb_lock != 0)
            @(posedge hclk);
        ahb_lock = 1;
        do
            @(posedge hclk);
        while (int'($floor(($realtime - hclk_phase) / hclk_ns)) % 5 != alignment % 5);
        #(1.0);
        if (core)
            rst_n = 1'b0;
        if (ahb)
            hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #(1.0);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        release_ns = $realtime;
        if (core)
            core_reset_state();

        // The master drives the address phase at once for edge 1, and after edge 1 for edge 2.
        ahb_lock = 0;
        ahb_fast_start = phase_edge == 1;
        ahb_transfer(write, addr, new_value, 3'd2, data, resp);
        $display("%s, alignment %0d: address phase %0.1f ns and response %0.1f ns after the release, %s", what,
                 alignment % 5, ahb_accept_ns - release_ns, ahb_done_ns - release_ns, response_names[resp]);
        if (core && ahb)
            release_outcomes[write][phase_edge - 1][resp]++;
        if (ahb_accept_ns < release_ns + hclk_ns * (phase_edge - 1) || ahb_accept_ns > release_ns + hclk_ns * phase_edge)
            fail($sformatf("%s: address phase taken at %0.1f ns, release at %0.1f ns", what, ahb_accept_ns, release_ns));

        // response
        if (ahb && !core && resp != OKAY)
            fail($sformatf("%s answered %0d, not OKAY", what, resp));
        if (core && !ahb && resp != ERROR)
            fail($sformatf("%s answered %0d, not ERROR", what, resp));
        if (resp != OKAY && resp != ERROR)
            fail($sformatf("%s not answered", what));
        expected = core ? reset_value : start_value;
        if (!write && resp == OKAY && data !== expected)
            fail($sformatf("%s answered OKAY with 0x%08h, register holds 0x%08h", what, data, expected));

        // register afterwards
        if (write && resp == OKAY)
            expected = new_value;
        if (core)
            wait_core_ready();
        reg_expect(addr, 32'hFFFF_FFFF, expected, $sformatf("register after a %s", what));
        if (write) begin
            reg_write(addr, next_value);
            repeat (30) @(posedge hclk);
            reg_expect(addr, 32'hFFFF_FFFF, next_value, $sformatf("second write after a %s", what));
        end
    endtask

    task automatic stream_in_background();
        check_single = 0;
        fork
            begin
                stream(0, tile_count);
                check_single = 1;
            end
        join_none
    endtask

    // A write or read of MEAN_DELTA that hresetn cuts: the register holds the old or the new value.
    task automatic ahb_reset_during_access(input bit write, input real offset);
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] value;
        int resp;
        reg_read(MEAN_DELTA, old_value);
        value = write ? 32'h40 : old_value;
        fork
            ahb_transfer(write, MEAN_DELTA, value, 3'd2, data, resp);
            begin
                #(offset);
                pulse_hresetn(60.0);
            end
        join
        if (resp == OKAY && !write && data !== old_value)
            fail($sformatf("read cut by hresetn returned 0x%08h as OKAY, register holds 0x%08h", data, old_value));
        reg_read(MEAN_DELTA, data);
        if (data !== old_value && data !== value)
            fail($sformatf("MEAN_DELTA 0x%08h after a write of 0x%08h cut by hresetn, was 0x%08h", data, value, old_value));
        if (write)
            reg_write(MEAN_DELTA, old_value);
    endtask


    // -------------------------------------------------------------------------
    // Threshold edges
    // -------------------------------------------------------------------------

    // Sends tile k once more and checks the outcome and low-texture bit of its verdict.
    task automatic resend_expect(input int k, input int outcome, input bit low, input string what);
        logic [31:0] word;
        logic [31:0] status;
        int start;
        reg_write(STATUS, 32'hF);
        send_tile(k);
        start = cycle;
        do begin
            reg_read(STATUS, status);
        end while (status[3] !== 1'b1 && cycle - start < 20000);
        reg_read(LAST_TILE, word);
        if (status[3] !== 1'b1 || outcome_of(word) != outcome || word[23] !== low)
            fail($sformatf("threshold edge, %s: LAST_TILE 0x%08h, expected outcome %0d and low texture %0d",
                           what, word, outcome, low));
    endtask

    // Puts each threshold of the verdict exactly on its edge for one passing, textured tile of the
    // loaded case, and checks that one step across the edge flips the verdict.
    task automatic check_threshold_edges();
        logic [31:0] delta_old;
        logic [31:0] rho_old;
        logic [31:0] floor_old;
        logic signed [127:0] sa;
        logic signed [127:0] sb;
        logic signed [127:0] va;
        logic signed [127:0] vb;
        logic signed [127:0] cov;
        logic signed [127:0] diff;
        int k;
        int low;
        int high;
        int middle;
        int delta_edge;

        k = -1;
        for (int j = 0; j < tile_count && k < 0; j++)
            if (t_single[j] != 0 && outcome_of(expected_word(j, 0)) == 0 && expected_word(j, 0)[23] == 1'b0)
                k = j;
        if (k < 0) begin
            fail("threshold edge: the case has no passing textured tile");
            return;
        end

        sa  = expected_word(k, 1);
        sb  = expected_word(k, 2);
        va  = 256 * $signed({96'd0, expected_word(k, 3)}) - sa * sa;
        vb  = 256 * $signed({96'd0, expected_word(k, 4)}) - sb * sb;
        cov = 256 * $signed({96'd0, expected_word(k, 5)}) - sa * sb;
        diff = sa > sb ? sa - sb : sb - sa;

        reg_read(MEAN_DELTA, delta_old);
        reg_read(CORR_RHO2, rho_old);
        reg_read(VAR_FLOOR, floor_old);

        // correlation: the largest rho^2 that still passes
        low = 0;
        high = 65535;
        while (low < high) begin
            middle = (low + high + 1) / 2;
            if (cov * cov >= ((128'(middle) * va * vb) >>> 16))
                low = middle;
            else
                high = middle - 1;
        end
        if (low < 65535) begin
            reg_write(CORR_RHO2, 32'(low));
            resend_expect(k, 0, 1'b0, $sformatf("CORR_RHO2 0x%04h on the edge", low));
            reg_write(CORR_RHO2, 32'(low + 1));
            resend_expect(k, 2, 1'b0, $sformatf("CORR_RHO2 0x%04h past the edge", low + 1));
        end else begin
            fail("threshold edge: the tile passes every CORR_RHO2");
        end
        reg_write(CORR_RHO2, rho_old);

        // mean: the smallest delta that still passes
        if (diff > 0) begin
            delta_edge = int'((diff + 255) / 256);
            reg_write(MEAN_DELTA, 32'(delta_edge));
            resend_expect(k, 0, 1'b0, $sformatf("MEAN_DELTA %0d on the edge", delta_edge));
            reg_write(MEAN_DELTA, 32'(delta_edge - 1));
            resend_expect(k, 1, 1'b0, $sformatf("MEAN_DELTA %0d past the edge", delta_edge - 1));
        end
        reg_write(MEAN_DELTA, delta_old);

        // texture floor: low texture once both variances lie below it
        reg_write(CORR_RHO2, 32'hFFFF);
        reg_write(VAR_FLOOR, 32'(va > vb ? va : vb));
        resend_expect(k, 2, 1'b0, "VAR_FLOOR at the larger variance");
        reg_write(VAR_FLOOR, 32'((va > vb ? va : vb) + 1));
        resend_expect(k, 0, 1'b1, "VAR_FLOOR just above the larger variance");
        reg_write(CORR_RHO2, rho_old);
        reg_write(VAR_FLOOR, floor_old);
    endtask

    // -------------------------------------------------------------------------
    // Entries and test mode
    // -------------------------------------------------------------------------

    // Eight tiles waiting for windows fill the eight entries, so the ninth is dropped. The second
    // pass follows a core reset that found all eight entries busy, so every entry must be free again.
    task automatic check_entry_count();
        logic [31:0] value;
        int base;
        core_reset(60.0);
        u_fabric.stall_from = cycle;
        u_fabric.stall_to   = cycle + 1000000;
        for (int pass = 0; pass < 2; pass++) begin
            start_case("basic");
            reg_read(CNT_DROPPED, value);
            base = int'(value[15:0]);
            for (int k = 0; k < 8; k++)
                send_tile(k % tile_count);
            tap_idle(40);
            reg_expect(CNT_DROPPED, 32'hFFFF, 32'(base),
                       $sformatf("CNT_DROPPED with eight tiles waiting for windows, pass %0d", pass));
            send_tile(8 % tile_count);
            tap_idle(40);
            reg_expect(CNT_DROPPED, 32'hFFFF, 32'(base + 1), $sformatf("CNT_DROPPED after a ninth tile, pass %0d", pass));
            core_reset(60.0);
        end
        u_fabric.stall_to = cycle;
    endtask

    // In test mode the reset synchronizers are bypassed, so the core leaves reset with rst_n.
    task automatic check_test_mode_reset();
        logic [31:0] data;
        int resp;
        test_mode = 1'b1;
        repeat (4) @(posedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge hclk);
        ahb_transfer(1'b0, ID, 32'd0, 3'd2, data, resp);
        if (resp != ERROR)
            fail($sformatf("test mode: read of ID with rst_n low answered %0d, not ERROR", resp));
        rst_n = 1'b1;
        core_reset_state();
        repeat (8) @(posedge hclk);
        ahb_transfer(1'b0, ID, 32'd0, 3'd2, data, resp);
        if (resp != OKAY || data !== ID_VALUE)
            fail($sformatf("test mode: read of ID after rst_n answered %0d with 0x%08h", resp, data));

        // The test enable opens every clock gate, so a write to a free address loads its data into
        // every gated register. The check waits for functional mode, where reads load nothing.
        reg_write(12'h04C, TEST_PATTERN);
        test_mode = 1'b0;
        repeat (4) @(posedge clk);
        reg_expect(CTRL,       32'hFFFF_FFFF, TEST_PATTERN & 32'h3,    "test mode: CTRL after a write elsewhere");
        reg_expect(IRQ_ENABLE, 32'hFFFF_FFFF, TEST_PATTERN & 32'hF,    "test mode: IRQ_ENABLE after a write elsewhere");
        reg_expect(MEAN_DELTA, 32'hFFFF_FFFF, TEST_PATTERN & 32'hFF,   "test mode: MEAN_DELTA after a write elsewhere");
        reg_expect(CORR_RHO2,  32'hFFFF_FFFF, TEST_PATTERN & 32'hFFFF, "test mode: CORR_RHO2 after a write elsewhere");
        reg_expect(VAR_FLOOR,  32'hFFFF_FFFF, TEST_PATTERN,            "test mode: VAR_FLOOR after a write elsewhere");
        for (int c = 0; c < 4; c++)
            for (int offset = 0; offset <= 12'h54; offset += 4)
                reg_expect(CAM0 + 12'(12'h80 * c + offset), 32'hFFFF_FFFF, TEST_PATTERN & camera_mask(offset),
                           $sformatf("test mode: camera %0d offset 0x%02h after a write elsewhere", c, offset));
        core_reset(60.0);
    endtask

    task automatic test_resets();
        int start;

        // both resets at their minimum length from the start state, then an access after each reset
        first_reset(60.0);
        check_reset_values("after a 60 ns reset from the start state");
        access_after_release(1, 1, 1, 1, 0, MEAN_DELTA, 32'hFF, 32'd16);
        access_after_release(0, 1, 1, 1, 0, MEAN_DELTA, 32'hFF, 32'd16);
        access_after_release(1, 0, 1, 1, 0, MEAN_DELTA, 32'hFF, 32'd16);

        // rst_n alone in mid-traffic, with the fabric reset alongside
        u_fabric.latency_min = 40;
        u_fabric.latency_max = 200;
        start_case("basic");
        stream_in_background();
        start = cycle;
        while ((u_fabric.in_flight == 0 || sent < 3) && cycle - start < 30000)
            @(posedge clk);
        if (u_fabric.in_flight == 0)
            fail("resets: no request in flight to interrupt");
        #(3.1 + real'($urandom % 90) / 10.0);
        pulse_rst_n(60.0 + real'($urandom % 100));
        wait (check_single != 0);
        tap_idle(300);
        wait_core_ready();
        check_reset_values("after rst_n in mid-traffic");
        if (u_fabric.idle() == 0)
            fail("resets: a request survived rst_n at the fabric");

        // the block works afterwards
        u_fabric.latency_min = 0;
        u_fabric.latency_max = 80;
        run_case("basic");

        // hresetn alone during writes and reads, with tiles flowing
        core_reset(60.0);
        start_case("basic");
        stream_in_background();

        // Accesses on the first two HCLK edges after hresetn come during the beats of tile 5 or
        // later, because the headers of tiles 0 to 3 copy the staging models.
        for (int n = 0; n < 4; n++) begin
            while (check_single == 0 && (sent < 5 || tap_valid !== 1'b1))
                @(posedge clk);
            if (check_single != 0) begin
                fail("resets: no tile streaming for an access after hresetn");
                break;
            end
            if (n == 0)
                reg_expect(COMMIT, 32'h8, 32'h0, "COMMIT[3] before the accesses after hresetn");
            access_after_release(0, 1, n % 2 == 0, 1 + n / 2, n, CAM3_R00, 32'hFFFF, 32'd0);
        end

        // then cuts during writes and reads
        for (int n = 0; n < 6; n++) begin
            repeat (50 + $urandom % 300) @(posedge clk);
            ahb_reset_during_access(n % 2 == 0, 20.0 + real'($urandom % 2300) / 10.0);
        end
        wait (check_single != 0);
        end_pass(0);

        // both resets together in mid-traffic, the core first, then the block works again
        start_case("basic");
        stream_in_background();
        repeat (700 + $urandom % 500) @(posedge clk);
        #(0.9);
        rst_n = 1'b0;
        #(7.0 + real'($urandom % 40));
        hresetn = 1'b0;
        #(60.0);
        rst_n = 1'b1;
        #(real'($urandom % 30));
        hresetn = 1'b1;
        core_reset_state();
        wait (check_single != 0);
        wait_core_ready();
        check_reset_values("after both resets in mid-traffic");

        // both resets with the block idle, and a write or read on the first or second HCLK edge
        // after them, at the five phases of the core clock
        for (int n = 0; n < 20; n++)
            access_after_release(1, 1, n % 2 == 0, 1 + n / 2 % 2, n / 4, MEAN_DELTA, 32'hFF, 32'd16);
        for (int write = 0; write < 2; write++)
            for (int phase_edge = 1; phase_edge <= 2; phase_edge++)
                $display("%s at HCLK edge %0d after both resets at %0.1f ns: %0d OKAY, %0d ERROR",
                         write != 0 ? string'("writes") : string'("reads"), phase_edge, period_ns,
                         release_outcomes[write][phase_edge - 1][OKAY], release_outcomes[write][phase_edge - 1][ERROR]);
        run_case("basic");

        check_entry_count();
        check_test_mode_reset();
        run_case("basic");
    endtask

    // -------------------------------------------------------------------------
    // AHB reset sweep
    // -------------------------------------------------------------------------

    // CNT_DROPPED counts one header outside the grid in every cycle, so its value dates its last clear.
    int ticking = 0;

    task automatic tick_headers();
        forever begin
            @(posedge clk);
            if (ticking != 0) begin
                tap_valid  <= 1'b1;
                tap_first  <= 1'b1;
                tap_camera <= 2'($urandom);
                tap_tile_x <= 7'd127;
                tap_tile_y <= 6'($urandom);
            end else begin
                tap_valid <= 1'b0;
                tap_first <= 1'b0;
            end
        end
    endtask

    // sweep points by kind, response and when the transfer ended against the reset
    int    sweep_outcomes [5][4][3];
    string ending_names   [3] = '{"before the reset", "across it", "after it"};

    task automatic report_outcomes(input int kind);
        string line;
        string separator;
        line      = "";
        separator = "";
        for (int response = 0; response < 4; response++)
            for (int ending = 0; ending < 3; ending++)
                if (sweep_outcomes[kind][response][ending] != 0) begin
                    line = {line, separator, $sformatf("%0d %s %s", sweep_outcomes[kind][response][ending],
                                                       response_names[response], ending_names[ending])};
                    separator = ", ";
                end
        $display("sweep %0d outcomes at %0.1f ns: %s", kind, period_ns, line);
    endtask

    // Kinds: 0 hresetn cuts a write, 1 hresetn cuts a read, 2 rst_n cuts a write, 3 rst_n cuts a read,
    // 4 both cut a write. The offset is from the edge before the address phase.
    task automatic sweep_point(input int kind, input real offset);
        logic [31:0] data;
        logic [31:0] count;
        logic [31:0] ctrl_value;
        real cleared_ns;
        real assert_ns;
        real accept_ns;
        real done_ns;
        real read_ns;
        real latest_ns;
        int resp;
        int lower;
        int taken;
        int late;
        bit write;
        bit core;
        bit ahb;
        string where;

        write = kind == 0 || kind == 2 || kind == 4;
        core  = kind >= 2;
        ahb   = kind <= 1 || kind == 4;
        where = $sformatf("sweep %0d at %0.1f ns", kind, offset);

        // date the counter, then let it run
        reg_write(CTRL, 32'h3);
        reg_write(CNT_DROPPED, 32'h0);
        cleared_ns = ahb_done_ns;
        repeat (80 + $urandom % 8) @(posedge hclk);

        assert_ns = 0.0;
        fork
            begin
                if (write && core)
                    ahb_transfer(1'b1, CTRL, 32'h1, 3'd2, data, resp);
                else if (write)
                    ahb_transfer(1'b1, CNT_DROPPED, 32'h0, 3'd2, data, resp);
                else
                    ahb_transfer(1'b0, core ? ID : CNT_DROPPED, 32'h0, 3'd2, data, resp);
            end
            begin
                @(posedge hclk);
                #(offset + 20.0);
                assert_ns = $realtime;
                if (core)
                    rst_n = 1'b0;
                if (ahb)
                    hresetn = 1'b0;
                #(60.0);
                rst_n   = 1'b1;
                hresetn = 1'b1;
                if (core)
                    core_reset_state();
            end
        join
        accept_ns = ahb_accept_ns;
        done_ns   = ahb_done_ns;
        taken = resp == OKAY && done_ns <= assert_ns;
        late  = accept_ns > assert_ns + 59.0;
        sweep_outcomes[kind][resp][done_ns <= assert_ns ? 0 : late != 0 ? 2 : 1]++;

        // A transfer whose address phase came after the reset is an ordinary one.
        if (ahb && resp != ABANDONED && taken == 0 && late == 0)
            fail($sformatf("%s: transfer answered %0d across hresetn", where, resp));
        if (ahb && !core && late != 0 && resp != OKAY)
            fail($sformatf("%s: transfer after hresetn answered %0d", where, resp));
        if (resp == HUNG)
            fail($sformatf("%s: transfer hung", where));

        // the core cannot have taken a transfer that rst_n cut within two core cycles of its address phase
        if (core && !ahb && resp == OKAY && taken == 0 && late == 0 && assert_ns < accept_ns + 2.0 * period_ns)
            fail($sformatf("%s: OKAY for a transfer that rst_n cut before the core could take it", where));
        if (core && !ahb && !write && resp == OKAY && data !== ID_VALUE)
            fail($sformatf("%s: read answered OKAY with 0x%08h", where, data));

        if (core) begin
            // A write that both resets cut and that was answered OKAY after them was applied once, after the
            // core reset. Any other write was refused, abandoned or cleared, and no access is replayed.
            ctrl_value = write && resp == OKAY && late != 0 ? 32'h1 : 32'h2;
            wait_core_ready();
            reg_expect(CTRL, 32'hFFFF_FFFF, ctrl_value, {where, ": CTRL after rst_n"});
            repeat (30) @(posedge hclk);
            reg_expect(CTRL, 32'hFFFF_FFFF, ctrl_value, {where, ": CTRL later"});
        end else begin
            // The last clear must not be later than the transfer allows, or an access was repeated.
            repeat (20) @(posedge hclk);
            read_ns = $realtime;
            reg_read(CNT_DROPPED, count);
            if (!write)
                latest_ns = cleared_ns;
            else if (taken != 0 || late != 0)
                latest_ns = done_ns;
            else
                latest_ns = assert_ns + 6.0 * period_ns;
            lower = int'((read_ns - latest_ns) / period_ns) - 4;
            if (int'(count[15:0]) < lower)
                fail($sformatf("%s: CNT_DROPPED %0d, at least %0d unless an access was repeated", where, count[15:0], lower));
            if (write && (taken != 0 || late != 0) && int'(count[15:0]) > int'((ahb_done_ns - accept_ns) / period_ns) + 8)
                fail($sformatf("%s: write answered OKAY but not applied (CNT_DROPPED %0d)", where, count[15:0]));
        end
    endtask

    task automatic test_ahb_resets();
        first_reset(60.0);
        fork
            tick_headers();
        join_none
        ticking = 1;
        for (int kind = 0; kind < 5; kind++) begin
            for (real offset = -15.0; offset < 300.0; offset += 6.9)
                sweep_point(kind, offset + real'($urandom % 30) / 10.0);
            $display("sweep %0d done at %0.1f us", kind, $realtime / 1000.0);
            report_outcomes(kind);
        end
        ticking = 0;
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    int started = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.5;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("test=%s", test))
            test = "basic";
        ahb_log = $test$plusargs("ahb_log");
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        void'($urandom(seed));

        // HCLK phase off the core clock, different for each seed
        hclk_phase = 1.1 + real'($urandom % 1700) / 100.0;
        if (hclk_phase - period_ns * $floor(hclk_phase / period_ns) < 0.3)
            hclk_phase += 0.45;
        watchdog_us = test == "frame" ? 12000.0 : 3000.0;
        $display("run %s, seed %0d, clk %0.3f ns, hclk %0.1f ns from %0.2f ns", test, seed, period_ns, hclk_ns, hclk_phase);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(hclk_phase);
                forever #(hclk_ns / 2.0) hclk = ~hclk;
            end
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: run %s still going after %0.0f us", test, watchdog_us));
                finish_run();
            end
        join_none

        started = 1;
        if (!(test inside {"basic", "faults", "unchecked", "workload", "latency", "scatter", "drops", "model_write",
                           "frame", "resets", "ahb_resets", "slots"})) begin
            fail({"unknown test ", test});
            finish_run();
        end
    end

    // Each test is a process of its own.
    initial begin
        wait (started != 0);
        if (test == "basic") begin
            test_basic();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "faults") begin
            test_faults();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "unchecked") begin
            test_unchecked();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "workload") begin
            test_workload();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "latency") begin
            test_latency();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "scatter") begin
            test_scatter();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "drops") begin
            test_drops();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "model_write") begin
            test_model_write();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "frame") begin
            test_frame();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "resets") begin
            test_resets();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "ahb_resets") begin
            test_ahb_resets();
            finish_run();
        end
    end

    initial begin
        wait (started != 0);
        if (test == "slots") begin
            test_slots();
            finish_run();
        end
    end

endmodule
