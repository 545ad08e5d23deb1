# ------------------------------------------------------------------------------
# scheduler_idle_entry.sed : proof environment of the scheduler for mutant 104
# ------------------------------------------------------------------------------

# Added to both the scheduler and its mutant. The assumptions state what the
# capture, the corner unit and the fetch unit are believed to guarantee: no
# event names an idle entry 2, and every slot number is below 12. No proof
# of them about those units exists yet.
/^endmodule/i\
    always @(*) begin\
        if (!busy[2]) begin\
            assume (!(capture_select[2] | abandon_select[2] | job_select[2] | bind_select[2]));\
        end\
        if (job_done & job_slot_valid) begin\
            assume (job_slot < 4'd12);\
        end\
        if (bind_valid) begin\
            assume (bind_slot < 4'd12);\
        end\
    end\

