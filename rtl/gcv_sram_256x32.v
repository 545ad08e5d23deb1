// -----------------------------------------------------------------------------
// gcv_sram_256x32.v : 256x32 dual-port SRAM with read registers
// -----------------------------------------------------------------------------

module gcv_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,

    // port 0, read and write
    input  wire        p0_cs,
    input  wire        p0_we,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output reg  [31:0] p0_rdata,

    // port 1, read
    input  wire        p1_cs,
    input  wire [7:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    reg         p0_read;
    reg         p1_read;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_cs),
        .web0   (~p0_we),
        .wmask0 (4'hf),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~p1_cs),
        .addr1  (p1_addr),
        .dout1  (macro_dout1)
    );

    // read strobes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_read <= 1'b0;
            p1_read <= 1'b0;
        end else begin
            p0_read <= p0_cs & ~p0_we;
            p1_read <= p1_cs;
        end
    end

    // Read data is valid only after the falling edge, so these registers
    // must be placed at the macro pins.
    always @(posedge clk) begin
        if (p0_read) begin
            p0_rdata <= macro_dout0;
        end
        if (p1_read) begin
            p1_rdata <= macro_dout1;
        end
    end

endmodule
