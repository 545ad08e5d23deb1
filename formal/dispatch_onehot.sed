/^endmodule/i\
\
    // dispatch picks at most one entry, and one whenever any is eligible\
    always @(*) begin\
        assert ((chosen & (chosen - 8'd1)) == 8'd0);\
        assert ((eligible == 8'd0) || (chosen != 8'd0));\
    end
