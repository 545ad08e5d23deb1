# ------------------------------------------------------------------------------
# alloc_limit_bad.sed : B0 fetch unit with a late outstanding limit
# ------------------------------------------------------------------------------

# The limit reads a copy of count bit 3 taken one cycle late, so a grant at
# seven outstanding lets the next one through as well.
/^ *assign alloc_grant = alloc_ready & ~outstanding_count\[3\];$/{
i\
    reg outstanding_full;\
\
    always @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            outstanding_full <= 1'b0;\
        end else begin\
            outstanding_full <= outstanding_count[3];\
        end\
    end\

s/~outstanding_count\[3\]/~outstanding_full/
}
