// -----------------------------------------------------------------------------
// clock_gate_model.v : latch and AND model of gcv_clock_gate
// -----------------------------------------------------------------------------

module gcv_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg open;

    always @(*) begin
        if (!clk) begin
            open = enable | test_enable;
        end
    end

    assign gated_clk = clk & open;

endmodule
