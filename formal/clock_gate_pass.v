// -----------------------------------------------------------------------------
// clock_gate_pass.v : clock gate that passes every edge
// -----------------------------------------------------------------------------

// Only for proofs whose assertions read no gated register: every register
// then takes the one clock.
module gcv_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
