// -----------------------------------------------------------------------------
// gcv_sram_256x32.v : 256x32 dual-port SRAM with port clock gates
// -----------------------------------------------------------------------------

module gcv_sram_256x32 #(
    // A port 0 that is selected in every cycle in which port 1 reads needs
    // no closing edge, so its clock runs only while it is selected.
    parameter P0_CLOSING_EDGE = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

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
    wire        p0_clock_enable;
    wire        p1_clock_enable;
    wire        p0_clk;
    wire        p1_clk;
    reg         p1_cs_last;
    reg         p0_read;
    reg         p1_read;

    // Port clocks
    // A stopped port clock leaves the macro holding its last access, and a
    // read on the other port of a word that port 0 last wrote would then be
    // a read during write. Each burst therefore ends with one edge at which
    // the port is deselected. The select of the cycle before resets to 1, so
    // that the clocks run through reset and the first edge after it.
    generate
        if (P0_CLOSING_EDGE) begin : g_p0_closing_edge
            reg p0_cs_last;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    p0_cs_last <= 1'b1;
                end else begin
                    p0_cs_last <= p0_cs;
                end
            end

            assign p0_clock_enable = p0_cs | p0_cs_last;
        end else begin : g_p0_select_only
            assign p0_clock_enable = p0_cs;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_cs_last <= 1'b1;
        end else begin
            p1_cs_last <= p1_cs;
        end
    end

    assign p1_clock_enable = p1_cs | p1_cs_last;

    gcv_clock_gate u_p0_clock_gate (
        .clk         (clk),
        .enable      (p0_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (p0_clk)
    );

    gcv_clock_gate u_p1_clock_gate (
        .clk         (clk),
        .enable      (p1_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (p1_clk)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (p0_clk),
        .csb0   (~p0_cs),
        .web0   (~p0_we),
        .wmask0 (4'hf),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (macro_dout0),
        .clk1   (p1_clk),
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
