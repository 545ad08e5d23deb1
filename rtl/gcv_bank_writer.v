// -----------------------------------------------------------------------------
// gcv_bank_writer.v : window bank write queues and port 0 sharing
// -----------------------------------------------------------------------------

module gcv_bank_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // response words, two a beat
    input  wire         beat_push,
    input  wire         beat_upper,
    input  wire [8:0]   beat_address,
    input  wire [63:0]  beat_data,
    input  wire [3:0]   beat_slot,
    input  wire         beat_final,

    // slot completion
    output wire [3:0]   final_written,
    output wire [15:0]  final_slot,

    // gather reads on port 0
    input  wire [3:0]   gather_p0_read,
    input  wire [35:0]  gather_p0_addr,
    output reg          write_stall,

    // window banks, port 0
    output wire [3:0]   wb_p0_cs,
    output wire [3:0]   wb_p0_we,
    output wire [35:0]  wb_p0_addr,
    output wire [127:0] wb_p0_wdata
);

    // A bank takes at most one word a cycle. With three entries and the
    // stall at one free entry, the queue absorbs the cycle of the stall
    // register and the cycle of the gather's registered read that follow.
    localparam DEPTH = 3;

    reg [3:0] write_stall_next;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            // entries {slot, final, address, data}
            reg [45:0] entry0;
            reg [45:0] entry1;
            reg [45:0] entry2;
            reg [1:0]  head;
            reg [1:0]  tail;
            reg [1:0]  count;

            wire        push;
            wire [31:0] push_data;
            wire        write;
            wire [45:0] head_entry;
            wire [1:0]  count_next;

            assign push = beat_push & (beat_upper == bank[1]);
            assign push_data = bank[0] ? beat_data[63:32] : beat_data[31:0];

            assign head_entry = (head == 2'd0) ? entry0 :
                                (head == 2'd1) ? entry1 :
                                                 entry2;

            // the gather's registered read has port 0 in its cycle
            assign write = ~gather_p0_read[bank] & (count != 2'd0);
            assign count_next = count + {1'b0, push} - {1'b0, write};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head <= 2'd0;
                    tail <= 2'd0;
                    count <= 2'd0;
                end else begin
                    if (push) begin
                        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
                    end
                    if (write) begin
                        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
                    end
                    count <= count_next;
                end
            end

            // entries, each clocked only when the tail points at it
            wire [2:0] entry_clk;

            gcv_clock_gate u_entry0_gate (
                .clk         (clk),
                .enable      (push & (tail == 2'd0)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk[0])
            );

            gcv_clock_gate u_entry1_gate (
                .clk         (clk),
                .enable      (push & (tail == 2'd1)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk[1])
            );

            gcv_clock_gate u_entry2_gate (
                .clk         (clk),
                .enable      (push & (tail == 2'd2)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk[2])
            );

            always @(posedge entry_clk[0]) begin
                entry0 <= {beat_slot, beat_final, beat_address, push_data};
            end

            always @(posedge entry_clk[1]) begin
                entry1 <= {beat_slot, beat_final, beat_address, push_data};
            end

            always @(posedge entry_clk[2]) begin
                entry2 <= {beat_slot, beat_final, beat_address, push_data};
            end

            always @(*) begin
                write_stall_next[bank] = count_next >= DEPTH - 1;
            end

            assign wb_p0_cs[bank] = gather_p0_read[bank] | write;
            assign wb_p0_we[bank] = write;
            assign wb_p0_addr[9*bank +: 9] = gather_p0_read[bank] ? gather_p0_addr[9*bank +: 9] : head_entry[40:32];
            assign wb_p0_wdata[32*bank +: 32] = head_entry[31:0];
            assign final_written[bank] = write & head_entry[41];
            assign final_slot[4*bank +: 4] = head_entry[45:42];
        end
    endgenerate

    // Registered, so the gather skips its read in the cycle after
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stall <= 1'b0;
        end else begin
            write_stall <= |write_stall_next;
        end
    end

endmodule
