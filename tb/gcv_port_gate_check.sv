// -----------------------------------------------------------------------------
// gcv_port_gate_check.sv : SRAM port clock gate checker
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gcv_port_gate_check #(
    parameter P0_CLOSING_EDGE = 1
) (
    input wire clk,
    input wire rst_n,
    input wire test_enable,
    input wire p0_cs,
    input wire p1_cs,
    input wire p0_clk,
    input wire p1_clk
);

    // Selects of the cycle before
    logic p0_cs_last;
    logic p1_cs_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_cs_last <= 1'b1;
            p1_cs_last <= 1'b1;
        end else begin
            p0_cs_last <= p0_cs;
            p1_cs_last <= p1_cs;
        end
    end

    wire p0_open = p0_cs | (P0_CLOSING_EDGE != 0 && p0_cs_last) | test_enable;
    wire p1_open = p1_cs | p1_cs_last | test_enable;

    // Gated clock edges
    int unsigned p0_edges    = 0;
    int unsigned p1_edges    = 0;
    int unsigned p0_unknowns = 0;
    int unsigned p1_unknowns = 0;

    always @(p0_clk) begin
        if ($isunknown(p0_clk))
            p0_unknowns++;
        else if (p0_clk)
            p0_edges++;
    end

    always @(p1_clk) begin
        if ($isunknown(p1_clk))
            p1_unknowns++;
        else if (p1_clk)
            p1_edges++;
    end

    // Edge under check
    // Each edge is judged at the next one, from the counts sampled before
    // each, so that any edge of a gated clock in between counts as well.
    realtime edge_ns = 0.0;
    int unsigned checked = 0;
    int unsigned test_checked = 0;

    always @(posedge clk)
        edge_ns = $realtime;

    always @(posedge clk) begin
        if (!$isunknown($past(p0_open)) && !$isunknown($past(p1_open)))
            checked++;
        if ($past(test_enable) === 1'b1)
            test_checked++;
    end

    // Rule
    p0_gate: assert property (@(posedge clk)
        !$isunknown($past(p0_open)) |->
            p0_unknowns == $past(p0_unknowns) && p0_edges - $past(p0_edges) == 32'($past(p0_open)))
        else $error("PORT GATE %m: port 0 clock rose %0d times%s at the clk edge of %0.3f ns, %0d by the rule (select %b, previous select %b, test enable %b)",
                    $sampled(p0_edges) - $past(p0_edges), $sampled(p0_unknowns) == $past(p0_unknowns) ? "" : " and an unknown value",
                    $sampled(edge_ns), $past(p0_open), $past(p0_cs), $past(p0_cs_last), $past(test_enable));

    p1_gate: assert property (@(posedge clk)
        !$isunknown($past(p1_open)) |->
            p1_unknowns == $past(p1_unknowns) && p1_edges - $past(p1_edges) == 32'($past(p1_open)))
        else $error("PORT GATE %m: port 1 clock rose %0d times%s at the clk edge of %0.3f ns, %0d by the rule (select %b, previous select %b, test enable %b)",
                    $sampled(p1_edges) - $past(p1_edges), $sampled(p1_unknowns) == $past(p1_unknowns) ? "" : " and an unknown value",
                    $sampled(edge_ns), $past(p1_open), $past(p1_cs), $past(p1_cs_last), $past(test_enable));

    final
        $display("GATED EDGES %m: %0d edges checked, %0d with the test enable, port 0 passed %0d, port 1 passed %0d",
                 checked, test_checked, p0_edges, p1_edges);

endmodule

// Every instance of both wrappers, window banks with their own P0_CLOSING_EDGE
bind gcv_sram_512x32 gcv_port_gate_check #(
    .P0_CLOSING_EDGE (P0_CLOSING_EDGE)
) u_port_gate_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .p0_cs       (p0_cs),
    .p1_cs       (p1_cs),
    .p0_clk      (p0_clk),
    .p1_clk      (p1_clk)
);

bind gcv_sram_256x32 gcv_port_gate_check #(
    .P0_CLOSING_EDGE (P0_CLOSING_EDGE)
) u_port_gate_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .p0_cs       (p0_cs),
    .p1_cs       (p1_cs),
    .p0_clk      (p0_clk),
    .p1_clk      (p1_clk)
);
