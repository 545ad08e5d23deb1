// -----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v : quiet behavioural model of the SRAM macro
// -----------------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 8;
    parameter RAM_DEPTH  = 1 << ADDR_WIDTH;
    parameter DELAY      = 3;
    parameter VERBOSE    = 0;
    parameter T_HOLD     = 1;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    reg                  csb0_reg;
    reg                  web0_reg;
    reg [NUM_WMASKS-1:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;
    reg [DATA_WIDTH-1:0] dout0;
    reg                  dout0_valid;

    integer              b;

    reg                  csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;
    reg [DATA_WIDTH-1:0] dout1;
    reg                  dout1_valid;

    // Data goes unknown after each rising edge. Only a port that has read schedules it, which
    // keeps the simulation light, and an idle port's output is unknown already.
    initial begin
        dout0_valid = 1'b1;
        dout1_valid = 1'b1;
    end

    // Port 0 inputs
    always @(posedge clk0) begin
        csb0_reg   = csb0;
        web0_reg   = web0;
        wmask0_reg = wmask0;
        addr0_reg  = addr0;
        din0_reg   = din0;
        if (dout0_valid)
            dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
        dout0_valid = 1'b0;
    end

    // Port 1 inputs
    always @(posedge clk1) begin
        csb1_reg  = csb1;
        addr1_reg = addr1;
        if (dout1_valid)
            dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
        dout1_valid = 1'b0;
    end

    // Port 0 write and read
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (b = 0; b < NUM_WMASKS; b = b + 1)
                if (wmask0_reg[b])
                    mem[addr0_reg][8 * b +: 8] = din0_reg[8 * b +: 8];
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= #(DELAY) mem[addr0_reg];
            dout0_valid = 1'b1;
        end
    end

    // Port 1 read
    // A read of the word that port 0 writes in the same cycle returns unknown data, as the macro does not define it.
    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1_valid = 1'b1;
            if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
                dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
            else
                dout1 <= #(DELAY) mem[addr1_reg];
        end
    end

endmodule
