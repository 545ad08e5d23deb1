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

endmodule
