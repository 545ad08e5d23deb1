// -----------------------------------------------------------------------------
// clock_gate_box.v : clock gate as a black box for the enable model
// -----------------------------------------------------------------------------

(* blackbox *)
module gcv_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);
endmodule
