// -----------------------------------------------------------------------------
// gcv_scan_tb.sv : scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module gcv_scan_tb;

    localparam int  CHAINS    = 8;
    localparam real PERIOD_NS = 40.0;
    localparam int  MARGIN    = 64;

    // -------------------------------------------------------------------------
    // Design in shift mode
    // -------------------------------------------------------------------------

    logic              clk     = 1'b0;
    logic              hclk    = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    wire        rd_req_valid;
    wire [3:0]  rd_req_tag;
    wire [1:0]  rd_req_camera;
    wire [10:0] rd_req_x;
    wire [10:0] rd_req_y;
    wire [4:0]  rd_req_rows;
    wire        ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire        ahb_hresp;
    wire        irq;

    gcv dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .tap_valid     (1'b0),
        .tap_first     (1'b0),
        .tap_data      (16'd0),
        .tap_camera    (2'd0),
        .tap_tile_x    (7'd0),
        .tap_tile_y    (6'd0),
        .rd_req_valid  (rd_req_valid),
        .rd_req_tag    (rd_req_tag),
        .rd_req_camera (rd_req_camera),
        .rd_req_x      (rd_req_x),
        .rd_req_y      (rd_req_y),
        .rd_req_rows   (rd_req_rows),
        .rd_credit     (1'b0),
        .rd_rsp_valid  (1'b0),
        .rd_rsp_tag    (4'd0),
        .rd_rsp_data   (64'd0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks run in phase, since no chain crosses between them.
    always #(PERIOD_NS / 2) clk  = ~clk;
    always #(PERIOD_NS / 2) hclk = ~hclk;

    // -------------------------------------------------------------------------
    // Chains
    // -------------------------------------------------------------------------

    int    length [CHAINS];
    string clock  [CHAINS];
    int    cycles;
    bit    sent     [];
    logic  received [];

    function automatic bit read_chains();
        bit complete = 1'b1;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock[chain]) || length[chain] < 1) begin
                $display("ERROR chain %0d: no length or clock given", chain);
                complete = 1'b0;
            end
            cycles = (2 * length[chain] + MARGIN > cycles) ? 2 * length[chain] + MARGIN : cycles;
        end
        return complete;
    endfunction

    // xorshift32, its own stream for each chain
    function automatic bit next_bit(ref logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    function automatic int mismatches(int chain, int offset);
        int count = 0;
        for (int bit_index = 0; bit_index + offset < cycles; bit_index++)
            if (received[chain * cycles + bit_index + offset] !== sent[chain * cycles + bit_index])
                count++;
        return count;
    endfunction

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------

    logic [31:0] state [CHAINS];
    int          failed = 0;
    int          flops  = 0;

    initial begin
        if (!read_chains()) begin
            $display("SCAN SHIFT FAILED: chain lengths missing");
            $fatal(1);
        end
        sent     = new[CHAINS * cycles];
        received = new[CHAINS * cycles];
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);

        // Inputs change and the scan outputs are read on the falling edge, so
        // the bit sent in cycle c leaves a chain of n flops in cycle c + n.
        @(negedge clk);
        for (int c = 0; c < cycles; c++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain * cycles + c] = scan_out[chain];
                sent[chain * cycles + c]     = next_bit(state[chain]);
                scan_in[chain]               = sent[chain * cycles + c];
            end
            @(negedge clk);
        end

        $display("Chain  Clock   Flops    Bits  Result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int found;
            wrong = mismatches(chain, length[chain]);
            flops += length[chain];
            if (wrong == 0) begin
                $display("%5d  %5s  %6d  %6d  PASS", chain, clock[chain], length[chain], cycles - length[chain]);
                continue;
            end
            failed++;
            found = -1;
            for (int offset = 0; offset < cycles - MARGIN && found < 0; offset++)
                if (mismatches(chain, offset) == 0)
                    found = offset;
            $display("%5d  %5s  %6d  %6d  FAIL, %0d bits wrong, %s", chain, clock[chain], length[chain],
                     cycles - length[chain], wrong,
                     found < 0 ? "the pattern never comes out" : $sformatf("the pattern comes out after %0d cycles", found));
        end

        if (failed) begin
            $display("SCAN SHIFT FAILED: %0d of %0d chains broken", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASSED: %0d chains, %0d flops, %0d cycles at %0.1f ns", CHAINS, flops, cycles, PERIOD_NS);
        $finish;
    end

endmodule
