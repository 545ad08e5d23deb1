// -----------------------------------------------------------------------------
// gcv_reset_tb.sv : outputs of the netlist known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module gcv_reset_tb;

    localparam real CLK_NS      = 12.5;
    localparam real HCLK_NS     = 20.0;
    localparam real HCLK_PHASE  = 3.3;
    localparam real START_NS    = 10.0;
    localparam real RESET_NS    = 60.0;
    localparam int  SETTLE      = 8;
    localparam int  WINDOW      = 8;

    // -------------------------------------------------------------------------
    // Design in functional mode, inputs idle
    // -------------------------------------------------------------------------

    logic       clk     = 1'b0;
    logic       hclk    = 1'b0;
    logic       rst_n   = 1'bx;
    logic       hresetn = 1'bx;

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
    wire [7:0]  scan_out;

    gcv dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    always #(CLK_NS / 2) clk = ~clk;

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_NS / 2) hclk = ~hclk;
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    // Control outputs must be known. Data outputs are meaningful only with
    // their valid, and scan_out only in shift mode, so both are reported.
    localparam int OUTPUTS = 11;
    localparam int CONTROL = 0;
    localparam int DATA    = 1;
    localparam int SCAN    = 2;

    string      name  [OUTPUTS] = '{"irq", "rd_req_valid", "ahb_hreadyout", "ahb_hresp",
                                    "rd_req_tag", "rd_req_camera", "rd_req_x", "rd_req_y", "rd_req_rows",
                                    "ahb_hrdata", "scan_out"};
    int         kind  [OUTPUTS] = '{CONTROL, CONTROL, CONTROL, CONTROL, DATA, DATA, DATA, DATA, DATA, DATA, SCAN};
    int         width [OUTPUTS] = '{1, 1, 1, 1, 4, 2, 11, 11, 5, 32, 8};
    logic [31:0] unknown [OUTPUTS];

    function automatic logic [31:0] value(int index);
        case (index)
            0:       return {31'd0, irq};
            1:       return {31'd0, rd_req_valid};
            2:       return {31'd0, ahb_hreadyout};
            3:       return {31'd0, ahb_hresp};
            4:       return {28'd0, rd_req_tag};
            5:       return {30'd0, rd_req_camera};
            6:       return {21'd0, rd_req_x};
            7:       return {21'd0, rd_req_y};
            8:       return {27'd0, rd_req_rows};
            9:       return ahb_hrdata;
            10:      return {24'd0, scan_out};
            default: return 32'd0;
        endcase
    endfunction

    function automatic string pad(string text, int size);
        while (text.len() < size)
            text = {text, " "};
        return text;
    endfunction

    function automatic string bits(logic [31:0] word, int count);
        string text = "";
        for (int position = count - 1; position >= 0; position--)
            text = {text, word[position] === 1'b0 ? "0" : word[position] === 1'b1 ? "1" :
                          word[position] === 1'bz ? "z" : "x"};
        return text;
    endfunction

    function automatic void sample();
        for (int index = 0; index < OUTPUTS; index++) begin
            logic [31:0] word = value(index);
            for (int position = 0; position < width[index]; position++)
                if (word[position] !== 1'b0 && word[position] !== 1'b1)
                    unknown[index][position] = 1'b1;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Reset, settle and check
    // -------------------------------------------------------------------------

    int failed = 0;

    initial begin
        foreach (unknown[index])
            unknown[index] = 32'd0;

        // Both resets start unknown, with the state, and are asserted together
        // for their minimum length.
        #(START_NS);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(RESET_NS);
        rst_n   = 1'b1;
        hresetn = 1'b1;

        repeat (SETTLE) @(posedge hclk);
        repeat (WINDOW) begin
            @(negedge hclk);
            sample();
            @(negedge clk);
            sample();
        end

        $display("%0d ns after release, sampled on %0d falling edges of each clock", int'($realtime - START_NS - RESET_NS),
                 WINDOW);
        $display("Output           Class    Value                             Result");
        for (int index = 0; index < OUTPUTS; index++) begin
            string result;
            if (unknown[index] == 32'd0)
                result = "known";
            else if (kind[index] == CONTROL) begin
                result = "UNKNOWN";
                failed++;
            end else
                result = "unknown, reported only";
            $display("%s %s %s %s", pad(name[index], 16),
                     pad(kind[index] == CONTROL ? "control" : kind[index] == DATA ? "data" : "scan", 8),
                     pad(bits(value(index), width[index]), 33), result);
        end
        $display("Data outputs are defined only with their valid, and scan_out only in shift mode, so neither fails the check.");

        if (failed) begin
            for (int index = 0; index < OUTPUTS; index++)
                if (kind[index] == CONTROL && unknown[index] != 32'd0)
                    $display("UNKNOWN %s", name[index]);
            $display("FOUR-STATE FAILED: %0d control outputs unknown after reset", failed);
            $fatal(1);
        end
        $display("FOUR-STATE PASSED: every control output known after reset");
        $finish;
    end

endmodule
