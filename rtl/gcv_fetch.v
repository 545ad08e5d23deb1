// -----------------------------------------------------------------------------
// gcv_fetch.v : window requests, slot allocator, credits and responses
// -----------------------------------------------------------------------------

module gcv_fetch #(
    parameter RD_CREDITS = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    // window requests from the corner unit
    input  wire        request_valid,
    input  wire [3:0]  request_owner,
    input  wire [1:0]  request_camera,
    input  wire [10:0] request_x,
    input  wire [10:0] request_y,
    input  wire [4:0]  request_rows,
    output wire        request_ready,

    // read link
    output reg         rd_req_valid,
    output reg  [3:0]  rd_req_tag,
    output reg  [1:0]  rd_req_camera,
    output reg  [10:0] rd_req_x,
    output reg  [10:0] rd_req_y,
    output reg  [4:0]  rd_req_rows,
    input  wire        rd_credit,
    input  wire        rd_rsp_valid,
    input  wire [3:0]  rd_rsp_tag,
    input  wire [63:0] rd_rsp_data,

    // slot owners
    output reg         grant_valid,
    output reg  [3:0]  grant_owner,
    output reg  [3:0]  grant_slot,
    input  wire [11:0] discard,
    input  wire        run_start,
    input  wire [3:0]  run_slot,
    input  wire        run_slot_release,
    input  wire [3:0]  run_release_slot,
    output wire [11:0] slot_complete,

    // response words to the bank writer
    output wire        beat_push,
    output wire        beat_upper,
    output wire [8:0]  beat_address,
    output wire [63:0] beat_data,
    output wire [3:0]  beat_slot,
    output wire        beat_final,
    input  wire [3:0]  final_written,
    input  wire [15:0] final_slot,

    (* keep *)
    output reg  [3:0]  outstanding_count,
    output reg  [3:0]  credit_count
);

    localparam [1:0] SLOT_FREE      = 2'd0;
    localparam [1:0] SLOT_REQUESTED = 2'd1;
    localparam [1:0] SLOT_COMPLETE  = 2'd2;
    localparam [1:0] SLOT_IN_USE    = 2'd3;

    localparam [3:0] CREDITS_FULL = RD_CREDITS;

    // -------------------------------------------------------------------------
    // Request queue
    // -------------------------------------------------------------------------

    // {owner, camera, x, y, rows}. The corner unit waits while it is full,
    // which costs nothing because the queue is served in order.
    reg [131:0] queue;
    reg [1:0]   queue_read;
    reg [1:0]   queue_write;
    reg [2:0]   queue_count;

    wire [32:0] queue_head;
    wire        queue_push;

    (* keep *) wire alloc_grant;

    reg         queue_waiting;
    wire [2:0]  queue_count_next;

    assign request_ready = queue_count != 3'd4;
    assign queue_push = request_valid & request_ready;
    assign queue_head = queue[33*queue_read +: 33];
    assign queue_count_next = queue_count + {2'b00, queue_push} - {2'b00, alloc_grant};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            queue_waiting <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (alloc_grant) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count_next;
            queue_waiting <= queue_count_next != 3'd0;
        end
    end

    // Each entry is written by its own process, because a store through a
    // variable part-select was read differently by two front ends.
    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            always @(posedge clk) begin
                if (queue_push & (queue_write == entry)) begin
                    queue[33*entry +: 33] <= {request_owner, request_camera, request_x, request_y, request_rows};
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Allocator
    // -------------------------------------------------------------------------

    reg  [23:0] slot_state;
    reg  [11:0] slot_discard;
    reg  [11:0] pick_one_hot;
    reg  [3:0]  free_slot;
    reg         any_free;
    reg         credit_available;

    wire [11:0] slot_free_next;
    wire [11:0] lowest_free;
    wire [11:0] second_free;
    wire [3:0]  lowest_slot;
    wire [3:0]  second_slot;
    wire        take_second;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_complete
            assign slot_complete[slot] = slot_state[2*slot +: 2] == SLOT_COMPLETE;
        end
    endgenerate

    // The pick of the next cycle is formed from the slot states of the next
    // cycle without this cycle's grant, as the lowest and the second lowest
    // free slot. A grant that takes the lowest one leaves the second; a slot
    // freed in this cycle below the granted one is then the lowest. The pick
    // register therefore always names the lowest free slot, as a priority
    // encoder on the slot states would, and the grant cycle holds only the
    // queue, credit and free-slot flags.
    assign lowest_free = slot_free_next & (~slot_free_next + 12'd1);
    assign second_free = (slot_free_next & ~lowest_free) & (~(slot_free_next & ~lowest_free) + 12'd1);

    function [3:0] slot_number;
        input [11:0] one_hot;
        integer index;
        begin
            slot_number = 4'd0;
            for (index = 0; index < 12; index = index + 1) begin
                if (one_hot[index]) begin
                    slot_number = slot_number | index[3:0];
                end
            end
        end
    endfunction

    assign lowest_slot = slot_number(lowest_free);
    assign second_slot = slot_number(second_free);
    assign take_second = alloc_grant & (|(pick_one_hot & lowest_free));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_one_hot <= 12'd1;
            free_slot <= 4'd0;
            any_free <= 1'b1;
        end else if (take_second) begin
            pick_one_hot <= second_free;
            free_slot <= second_slot;
            any_free <= |second_free;
        end else begin
            pick_one_hot <= lowest_free;
            free_slot <= lowest_slot;
            any_free <= |lowest_free;
        end
    end

    // This one net drives the request, the slot state, the credit, the
    // outstanding count and the queue, so B0 can hold them with one gate.
    // Its inputs are registered flags, which leaves the slack that the
    // specification keeps for that gate.
    assign alloc_grant = queue_waiting & any_free & credit_available;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req_valid <= 1'b0;
            rd_req_tag <= 4'd0;
            rd_req_camera <= 2'd0;
            rd_req_x <= 11'd0;
            rd_req_y <= 11'd0;
            rd_req_rows <= 5'd0;
            grant_valid <= 1'b0;
            grant_owner <= 4'd0;
            grant_slot <= 4'd0;
        end else begin
            rd_req_valid <= alloc_grant;
            grant_valid <= alloc_grant;
            if (alloc_grant) begin
                rd_req_tag <= free_slot;
                {rd_req_camera, rd_req_x, rd_req_y, rd_req_rows} <= queue_head[28:0];
                grant_owner <= queue_head[32:29];
                grant_slot <= free_slot;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    // A pulse at RD_CREDITS breaks the protocol and is dropped.
    reg        credit_pulse;
    wire       credit_return;
    wire [3:0] credit_count_next;

    assign credit_return = credit_pulse & (credit_count != CREDITS_FULL);
    assign credit_count_next = credit_count + {3'd0, credit_return} - {3'd0, alloc_grant};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credit_count <= CREDITS_FULL;
            credit_available <= 1'b1;
        end else begin
            credit_pulse <= rd_credit;
            credit_count <= credit_count_next;
            credit_available <= credit_count_next != 4'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Responses
    // -------------------------------------------------------------------------

    reg        response_valid;
    reg [3:0]  response_tag;
    reg [63:0] response_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= rd_rsp_valid;
        end
    end

    always @(posedge clk) begin
        response_tag <= rd_rsp_tag;
        response_data <= rd_rsp_data;
    end

    // per-slot beat count and length, 3 x rows beats
    reg [83:0] slot_beats;
    reg [83:0] slot_length;

    wire [6:0] beat_index;
    wire [6:0] beat_length;
    wire       tag_known;
    wire       beat_take;
    wire [8:0] slot_base;

    assign tag_known = response_tag < 4'd12;
    assign beat_index = slot_beats[7*response_tag +: 7];
    assign beat_length = slot_length[7*response_tag +: 7];
    assign beat_take = response_valid
                     & tag_known
                     & (slot_state[2*response_tag +: 2] == SLOT_REQUESTED)
                     & (beat_index < beat_length);

    // Beat k holds words 2k and 2k + 1, both at address 36s + k/2. The last
    // two beats hold the slot's last word in each of the four banks.
    assign slot_base = {response_tag, 5'd0} + {3'd0, response_tag, 2'd0};
    assign beat_push = beat_take;
    assign beat_upper = beat_index[0];
    assign beat_address = slot_base + {3'd0, beat_index[6:1]};
    assign beat_data = response_data;
    assign beat_slot = response_tag;
    assign beat_final = beat_index >= beat_length - 7'd2;

    // -------------------------------------------------------------------------
    // Slot table
    // -------------------------------------------------------------------------

    reg  [47:0] slot_banks;
    wire [11:0] slot_leave;
    wire [2:0]  leave_count;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_slot
            wire       granted;
            wire       beat_here;
            wire [3:0] final_here;
            wire [3:0] banks_next;
            wire       words_done;
            wire [1:0] state;
            wire [1:0] state_held;

            assign granted = alloc_grant & pick_one_hot[slot];
            assign beat_here = beat_take & (response_tag == slot);
            assign final_here[0] = final_written[0] & (final_slot[3:0] == slot);
            assign final_here[1] = final_written[1] & (final_slot[7:4] == slot);
            assign final_here[2] = final_written[2] & (final_slot[11:8] == slot);
            assign final_here[3] = final_written[3] & (final_slot[15:12] == slot);
            assign banks_next = slot_banks[4*slot +: 4] | final_here;
            assign state = slot_state[2*slot +: 2];

            // Complete once every bank has written the slot's last word in
            // that bank. Each bank writes in order, so the slot's earlier
            // words in that bank are then written too.
            assign words_done = (state == SLOT_REQUESTED) & (banks_next == 4'b1111);
            assign slot_leave[slot] = words_done;

            // next state unless the slot is granted
            assign state_held = words_done ? ((slot_discard[slot] | discard[slot]) ? SLOT_FREE : SLOT_COMPLETE)
                              : (discard[slot] & (state == SLOT_COMPLETE)) ? SLOT_FREE
                              : (run_start & (run_slot == slot) & (state == SLOT_COMPLETE)) ? SLOT_IN_USE
                              : (run_slot_release & (run_release_slot == slot) & (state == SLOT_IN_USE)) ? SLOT_FREE
                              : state;
            assign slot_free_next[slot] = state_held == SLOT_FREE;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_state[2*slot +: 2] <= SLOT_FREE;
                    slot_discard[slot] <= 1'b0;
                    slot_beats[7*slot +: 7] <= 7'd0;
                    slot_banks[4*slot +: 4] <= 4'd0;
                end else begin
                    if (granted) begin
                        slot_state[2*slot +: 2] <= SLOT_REQUESTED;
                        slot_discard[slot] <= 1'b0;
                        slot_beats[7*slot +: 7] <= 7'd0;
                        slot_banks[4*slot +: 4] <= 4'd0;
                    end else begin
                        if (beat_here) begin
                            slot_beats[7*slot +: 7] <= slot_beats[7*slot +: 7] + 7'd1;
                        end
                        slot_banks[4*slot +: 4] <= banks_next;
                        slot_state[2*slot +: 2] <= state_held;
                        if (discard[slot] & (state == SLOT_REQUESTED)) begin
                            slot_discard[slot] <= 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (granted) begin
                    slot_length[7*slot +: 7] <= {queue_head[4:0], 1'b0} + {2'd0, queue_head[4:0]};
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Outstanding count
    // -------------------------------------------------------------------------

    // Up to four slots can leave REQUESTED in one cycle, one per bank.
    assign leave_count = {2'd0, slot_leave[0]} + {2'd0, slot_leave[1]} + {2'd0, slot_leave[2]}
                       + {2'd0, slot_leave[3]} + {2'd0, slot_leave[4]} + {2'd0, slot_leave[5]}
                       + {2'd0, slot_leave[6]} + {2'd0, slot_leave[7]} + {2'd0, slot_leave[8]}
                       + {2'd0, slot_leave[9]} + {2'd0, slot_leave[10]} + {2'd0, slot_leave[11]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_count <= 4'd0;
        end else begin
            outstanding_count <= outstanding_count + {3'd0, alloc_grant} - {1'b0, leave_count};
        end
    end

endmodule
