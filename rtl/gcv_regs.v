// -----------------------------------------------------------------------------
// gcv_regs.v : register file, camera models, counters and interrupt
// -----------------------------------------------------------------------------

module gcv_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // register access
    input  wire         reg_valid,
    input  wire         reg_write,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]  reg_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]  reg_wdata,
    input  wire         reg_load,
    input  wire         reg_status_word,
    input  wire [31:0]  reg_read_word,
    input  wire [5:0]   reg_read_block,
    output reg  [31:0]  reg_rdata,

    // configuration
    output wire         cfg_enable,
    output wire         cfg_lookahead,
    output wire [7:0]   cfg_mean_delta,
    output wire [15:0]  cfg_rho2,
    output wire [31:0]  cfg_var_floor,
    output reg  [3:0]   commit,
    input  wire [3:0]   shadow_load,

    // shadow camera models
    output wire [575:0] cam_rot,
    output wire [63:0]  cam_cxo,
    output wire [63:0]  cam_cyo,
    output wire [63:0]  cam_fo,
    output wire [383:0] cam_k,
    output wire [63:0]  cam_fx,
    output wire [63:0]  cam_fy,
    output wire [63:0]  cam_cx,
    output wire [63:0]  cam_cy,
    output wire [43:0]  cam_width,
    output wire [43:0]  cam_height,

    // verdicts
    input  wire         verdict_valid,
    input  wire         verdict_mean_fault,
    input  wire         verdict_corr_fault,
    input  wire         verdict_low_texture,
    input  wire [1:0]   verdict_camera,
    input  wire [6:0]   verdict_tile_x,
    input  wire [5:0]   verdict_tile_y,
    input  wire [15:0]  verdict_sum_a,
    input  wire [15:0]  verdict_sum_b,
    input  wire [23:0]  verdict_sum_aa,
    input  wire [23:0]  verdict_sum_bb,
    input  wire [23:0]  verdict_sum_ab,

    // events
    input  wire         ev_drop,
    input  wire         ev_retire_size,
    input  wire         ev_retire_edge,
    input  wire         ev_retire_step,
    input  wire [1:0]   ev_retire_camera,
    input  wire [6:0]   ev_retire_tile_x,
    input  wire [5:0]   ev_retire_tile_y,
    input  wire         ev_corner,
    input  wire         ev_lookahead_used,
    input  wire         ev_lookahead_wasted,
    input  wire [3:0]   outstanding_count,
    input  wire [3:0]   credit_count,

    // interrupt
    output reg          irq
);

    // -------------------------------------------------------------------------
    // Map
    // -------------------------------------------------------------------------

    // words of the first 128 bytes
    localparam [4:0] WORD_ID              = 5'd0;
    localparam [4:0] WORD_CTRL            = 5'd1;
    localparam [4:0] WORD_STATUS          = 5'd2;
    localparam [4:0] WORD_IRQ_ENABLE      = 5'd3;
    localparam [4:0] WORD_MEAN_DELTA      = 5'd4;
    localparam [4:0] WORD_CORR_RHO2       = 5'd5;
    localparam [4:0] WORD_VAR_FLOOR       = 5'd6;
    localparam [4:0] WORD_COMMIT          = 5'd7;
    localparam [4:0] WORD_CNT_CHECKED     = 5'd8;
    localparam [4:0] WORD_CNT_MEAN_FAULT  = 5'd9;
    localparam [4:0] WORD_CNT_CORR_FAULT  = 5'd10;
    localparam [4:0] WORD_CNT_LOW_TEXTURE = 5'd11;
    localparam [4:0] WORD_CNT_DROPPED     = 5'd12;
    localparam [4:0] WORD_CNT_SIZE        = 5'd13;
    localparam [4:0] WORD_CNT_EDGE        = 5'd14;
    localparam [4:0] WORD_CNT_STEP        = 5'd15;
    localparam [4:0] WORD_CNT_LA_USED     = 5'd16;
    localparam [4:0] WORD_CNT_LA_WASTED   = 5'd17;
    localparam [4:0] WORD_CNT_CORNERS     = 5'd18;
    localparam [4:0] WORD_LAST_TILE       = 5'd20;
    localparam [4:0] WORD_FAULT_TILE      = 5'd21;
    localparam [4:0] WORD_SUM_A           = 5'd22;
    localparam [4:0] WORD_SUM_B           = 5'd23;
    localparam [4:0] WORD_SUM_AA          = 5'd24;
    localparam [4:0] WORD_SUM_BB          = 5'd25;
    localparam [4:0] WORD_SUM_AB          = 5'd26;

    localparam       COUNTERS             = 11;

    // camera model fields, packed in map order
    localparam       MODEL_FIELDS         = 22;
    localparam       MODEL_BITS           = 374;
    localparam       LSB_ROT              = 0;
    localparam       LSB_CXO              = 144;
    localparam       LSB_CYO              = 160;
    localparam       LSB_FO               = 176;
    localparam       LSB_K                = 192;
    localparam       LSB_FX               = 288;
    localparam       LSB_FY               = 304;
    localparam       LSB_CX               = 320;
    localparam       LSB_CY               = 336;
    localparam       LSB_WIDTH            = 352;
    localparam       LSB_HEIGHT           = 363;

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------

    wire [4:0] word;
    wire       top_select;
    wire       model_select;
    wire [1:0] model_camera;
    wire       write_access;
    wire       read_access;
    wire       top_write;
    wire       model_write;

    assign word         = reg_addr[6:2];
    assign top_select   = (reg_addr[11:7] == 5'd0);
    assign model_select = (reg_addr[11:10] == 2'b00) & (reg_addr[9] ^ reg_addr[8]);
    assign model_camera = {reg_addr[9], reg_addr[7]};
    assign write_access = reg_valid & reg_write;
    assign read_access  = reg_valid & ~reg_write;
    assign top_write    = write_access & top_select;
    assign model_write  = write_access & model_select;

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    wire [1:0] ctrl;
    wire [3:0] irq_enable;
    wire       commit_write;

    gcv_gated_reg #(
        .WIDTH       (2),
        .RESET_VALUE (2'b10)
    ) u_ctrl (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (top_write & (word == WORD_CTRL)),
        .d           (reg_wdata[1:0]),
        .q           (ctrl)
    );

    gcv_gated_reg #(
        .WIDTH       (4),
        .RESET_VALUE (4'h0)
    ) u_irq_enable (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (top_write & (word == WORD_IRQ_ENABLE)),
        .d           (reg_wdata[3:0]),
        .q           (irq_enable)
    );

    gcv_gated_reg #(
        .WIDTH       (8),
        .RESET_VALUE (8'd16)
    ) u_mean_delta (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (top_write & (word == WORD_MEAN_DELTA)),
        .d           (reg_wdata[7:0]),
        .q           (cfg_mean_delta)
    );

    gcv_gated_reg #(
        .WIDTH       (16),
        .RESET_VALUE (16'hE666)
    ) u_corr_rho2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (top_write & (word == WORD_CORR_RHO2)),
        .d           (reg_wdata[15:0]),
        .q           (cfg_rho2)
    );

    gcv_gated_reg #(
        .WIDTH       (32),
        .RESET_VALUE (32'h0004_0000)
    ) u_var_floor (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (top_write & (word == WORD_VAR_FLOOR)),
        .d           (reg_wdata),
        .q           (cfg_var_floor)
    );

    assign cfg_enable    = ctrl[0];
    assign cfg_lookahead = ctrl[1];

    // commit, set by software and cleared at the shadow load
    assign commit_write = top_write & (word == WORD_COMMIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 4'h0;
        end else begin
            commit <= (commit & ~shadow_load) | ({4{commit_write}} & reg_wdata[3:0]);
        end
    end

    // -------------------------------------------------------------------------
    // Camera models
    // -------------------------------------------------------------------------

    function integer field_width;
        input integer field;
        begin
            if (field >= 20) begin
                field_width = 11;
            end else if ((field >= 12) && (field < 16)) begin
                field_width = 24;
            end else begin
                field_width = 16;
            end
        end
    endfunction

    function integer field_offset;
        input integer field;
        begin
            if (field < 12) begin
                field_offset = LSB_ROT + 16 * field;
            end else if (field < 16) begin
                field_offset = LSB_K + 24 * (field - 12);
            end else if (field < 20) begin
                field_offset = LSB_FX + 16 * (field - 16);
            end else begin
                field_offset = LSB_WIDTH + 11 * (field - 20);
            end
        end
    endfunction

    wire [4*MODEL_BITS-1:0] staging;
    wire [4*MODEL_BITS-1:0] shadow;
    wire [MODEL_BITS-1:0]   model_stage;
    wire [32*24-1:0]        field_read;
    reg  [23:0]             model_read;

    genvar camera;
    genvar field;

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : model

            // staging, one gate per field
            for (field = 0; field < MODEL_FIELDS; field = field + 1) begin : stage
                localparam WIDTH  = field_width(field);
                localparam OFFSET = field_offset(field);

                wire load;

                assign load = model_write & (model_camera == camera) & (word == field);

                gcv_gated_reg #(
                    .WIDTH       (WIDTH)
                ) u_field (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .test_enable (test_enable),
                    .load        (load),
                    .d           (reg_wdata[WIDTH-1:0]),
                    .q           (staging[camera*MODEL_BITS+OFFSET +: WIDTH])
                );
            end

            // shadow copy
            gcv_gated_reg #(
                .WIDTH       (MODEL_BITS)
            ) u_shadow (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .load        (shadow_load[camera]),
                .d           (staging[camera*MODEL_BITS +: MODEL_BITS]),
                .q           (shadow[camera*MODEL_BITS +: MODEL_BITS])
            );

            assign cam_rot[camera*144 +: 144]  = shadow[camera*MODEL_BITS+LSB_ROT +: 144];
            assign cam_cxo[camera*16 +: 16]    = shadow[camera*MODEL_BITS+LSB_CXO +: 16];
            assign cam_cyo[camera*16 +: 16]    = shadow[camera*MODEL_BITS+LSB_CYO +: 16];
            assign cam_fo[camera*16 +: 16]     = shadow[camera*MODEL_BITS+LSB_FO +: 16];
            assign cam_k[camera*96 +: 96]      = shadow[camera*MODEL_BITS+LSB_K +: 96];
            assign cam_fx[camera*16 +: 16]     = shadow[camera*MODEL_BITS+LSB_FX +: 16];
            assign cam_fy[camera*16 +: 16]     = shadow[camera*MODEL_BITS+LSB_FY +: 16];
            assign cam_cx[camera*16 +: 16]     = shadow[camera*MODEL_BITS+LSB_CX +: 16];
            assign cam_cy[camera*16 +: 16]     = shadow[camera*MODEL_BITS+LSB_CY +: 16];
            assign cam_width[camera*11 +: 11]  = shadow[camera*MODEL_BITS+LSB_WIDTH +: 11];
            assign cam_height[camera*11 +: 11] = shadow[camera*MODEL_BITS+LSB_HEIGHT +: 11];
        end

        // read back, zero-extended to 24 bits per field
        for (field = 0; field < 32; field = field + 1) begin : readback
            localparam WIDTH  = field_width(field);
            localparam OFFSET = field_offset(field);

            if (field >= MODEL_FIELDS) begin : unmapped
                assign field_read[field*24 +: 24] = 24'd0;
            end else if (WIDTH == 24) begin : full
                assign field_read[field*24 +: 24] = model_stage[OFFSET +: 24];
            end else begin : padded
                assign field_read[field*24 +: WIDTH]          = model_stage[OFFSET +: WIDTH];
                assign field_read[field*24+WIDTH +: 24-WIDTH] = {(24-WIDTH){1'b0}};
            end
        end
    endgenerate

    // Read selects, loaded with the address from its decode on the bus side.
    // Block 0 holds the top words and blocks 2 to 5 the four cameras.
    reg [31:0] read_word;
    reg [5:0]  read_block;

    always @(posedge clk) begin
        if (reg_load) begin
            read_word <= reg_read_word;
            read_block <= reg_read_block;
        end
    end

    assign model_stage = ({MODEL_BITS{read_block[2]}} & staging[0*MODEL_BITS +: MODEL_BITS])
                       | ({MODEL_BITS{read_block[3]}} & staging[1*MODEL_BITS +: MODEL_BITS])
                       | ({MODEL_BITS{read_block[4]}} & staging[2*MODEL_BITS +: MODEL_BITS])
                       | ({MODEL_BITS{read_block[5]}} & staging[3*MODEL_BITS +: MODEL_BITS]);

    integer read_index;

    always @(*) begin
        model_read = 24'd0;
        for (read_index = 0; read_index < 32; read_index = read_index + 1) begin
            model_read = model_read | ({24{read_word[read_index]}} & field_read[read_index*24 +: 24]);
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    (* keep *) wire status_w1c_strobe;
    (* keep *) reg  status_read_select;

    reg  [3:0] status;
    wire       retire_unchecked;
    wire [3:0] status_set;
    wire [3:0] status_clear;

    assign status_w1c_strobe  = top_write & (word == WORD_STATUS);

    // The STATUS read select is decoded on the bus side and loaded with the
    // address, so that B0's gate on it starts from a register.
    always @(posedge clk) begin
        if (reg_load) begin
            status_read_select <= reg_status_word;
        end
    end

    assign retire_unchecked = ev_retire_size | ev_retire_edge | ev_retire_step;

    assign status_set[0] = verdict_valid & verdict_mean_fault;
    assign status_set[1] = verdict_valid & verdict_corr_fault;
    assign status_set[2] = ev_drop;
    assign status_set[3] = verdict_valid | retire_unchecked;

    assign status_clear = {4{status_w1c_strobe}} & reg_wdata[3:0];

    // a bit set by hardware in the cycle of its clear stays set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 4'h0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status & irq_enable);
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    wire [COUNTERS-1:0]    counter_event;
    wire [16*COUNTERS-1:0] counter_value;

    assign counter_event[0]  = verdict_valid;
    assign counter_event[1]  = verdict_valid & verdict_mean_fault;
    assign counter_event[2]  = verdict_valid & verdict_corr_fault;
    assign counter_event[3]  = verdict_valid & verdict_low_texture;
    assign counter_event[4]  = ev_drop;
    assign counter_event[5]  = ev_retire_size;
    assign counter_event[6]  = ev_retire_edge;
    assign counter_event[7]  = ev_retire_step;
    assign counter_event[8]  = ev_lookahead_used;
    assign counter_event[9]  = ev_lookahead_wasted;
    assign counter_event[10] = ev_corner;

    genvar index;

    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            reg  [15:0] count;
            wire        clear;
            wire        count_clk;

            assign clear = top_write & (word == WORD_CNT_CHECKED + index);

            gcv_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (clear | counter_event[index]),
                .test_enable (test_enable),
                .gated_clk   (count_clk)
            );

            // a write in the cycle of an event clears and loses the event
            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (clear) begin
                    count <= 16'd0;
                end else begin
                    count <= count + 16'd1;
                end
            end

            assign counter_value[16*index +: 16] = count;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Tile records and sums
    // -------------------------------------------------------------------------

    // {valid, low texture, outcome, camera, y, x}, and outcome bit 2 is
    // never set in a fault record
    reg  [19:0] last_tile;
    reg  [18:0] fault_tile;
    reg  [15:0] sum_a;
    reg  [15:0] sum_b;
    reg  [23:0] sum_aa;
    reg  [23:0] sum_bb;
    reg  [23:0] sum_ab;
    wire [2:0]  unchecked_outcome;
    wire [19:0] verdict_record;
    wire [19:0] unchecked_record;
    wire        fault_load;

    assign unchecked_outcome = ev_retire_size ? 3'd4 : (ev_retire_edge ? 3'd5 : 3'd6);

    assign verdict_record   = {1'b1, verdict_low_texture, 1'b0, verdict_corr_fault, verdict_mean_fault,
                               verdict_camera, verdict_tile_y, verdict_tile_x};
    assign unchecked_record = {1'b1, 1'b0, unchecked_outcome,
                               ev_retire_camera, ev_retire_tile_y, ev_retire_tile_x};

    assign fault_load = verdict_valid & (verdict_mean_fault | verdict_corr_fault) & (status[1:0] == 2'b00);

    // a verdict and an unchecked retirement can meet, and the verdict wins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_tile <= 20'd0;
        end else if (verdict_valid) begin
            last_tile <= verdict_record;
        end else if (retire_unchecked) begin
            last_tile <= unchecked_record;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fault_tile <= 19'd0;
        end else if (fault_load) begin
            fault_tile <= {verdict_record[19:18], verdict_record[16:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_a  <= 16'd0;
            sum_b  <= 16'd0;
            sum_aa <= 24'd0;
            sum_bb <= 24'd0;
            sum_ab <= 24'd0;
        end else if (verdict_valid) begin
            sum_a  <= verdict_sum_a;
            sum_b  <= verdict_sum_b;
            sum_aa <= verdict_sum_aa;
            sum_bb <= verdict_sum_bb;
            sum_ab <= verdict_sum_ab;
        end
    end

    // -------------------------------------------------------------------------
    // Read
    // -------------------------------------------------------------------------

    reg  [31:0] top_read;
    wire [31:0] status_read;
    wire [31:0] read_value;

    always @(*) begin
        top_read = 32'd0;
        top_read = top_read | ({32{read_word[WORD_ID]}} & 32'h4743_5630);
        top_read = top_read | ({32{read_word[WORD_CTRL]}} & {30'd0, ctrl});
        top_read = top_read | ({32{read_word[WORD_IRQ_ENABLE]}} & {28'd0, irq_enable});
        top_read = top_read | ({32{read_word[WORD_MEAN_DELTA]}} & {24'd0, cfg_mean_delta});
        top_read = top_read | ({32{read_word[WORD_CORR_RHO2]}} & {16'd0, cfg_rho2});
        top_read = top_read | ({32{read_word[WORD_VAR_FLOOR]}} & cfg_var_floor);
        top_read = top_read | ({32{read_word[WORD_COMMIT]}} & {28'd0, commit});
        top_read = top_read | ({32{read_word[WORD_CNT_CHECKED]}} & {16'd0, counter_value[0*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_MEAN_FAULT]}} & {16'd0, counter_value[1*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_CORR_FAULT]}} & {16'd0, counter_value[2*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_LOW_TEXTURE]}} & {16'd0, counter_value[3*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_DROPPED]}} & {16'd0, counter_value[4*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_SIZE]}} & {16'd0, counter_value[5*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_EDGE]}} & {16'd0, counter_value[6*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_STEP]}} & {16'd0, counter_value[7*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_LA_USED]}} & {16'd0, counter_value[8*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_LA_WASTED]}} & {16'd0, counter_value[9*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_CNT_CORNERS]}} & {16'd0, counter_value[10*16 +: 16]});
        top_read = top_read | ({32{read_word[WORD_LAST_TILE]}} & {last_tile[19], 7'd0, last_tile[18:15], 2'd0, last_tile[14:13], 2'd0, last_tile[12:7], 1'b0, last_tile[6:0]});
        top_read = top_read | ({32{read_word[WORD_FAULT_TILE]}} & {fault_tile[18], 7'd0, fault_tile[17], 1'b0, fault_tile[16:15], 2'd0, fault_tile[14:13], 2'd0, fault_tile[12:7], 1'b0, fault_tile[6:0]});
        top_read = top_read | ({32{read_word[WORD_SUM_A]}} & {16'd0, sum_a});
        top_read = top_read | ({32{read_word[WORD_SUM_B]}} & {16'd0, sum_b});
        top_read = top_read | ({32{read_word[WORD_SUM_AA]}} & {8'd0, sum_aa});
        top_read = top_read | ({32{read_word[WORD_SUM_BB]}} & {8'd0, sum_bb});
        top_read = top_read | ({32{read_word[WORD_SUM_AB]}} & {8'd0, sum_ab});
    end

    // STATUS enters the read data through its own select, which B0 uses to
    // return bit 4 with one spare gate
    assign status_read = {32{status_read_select}} & {16'd0, credit_count, outstanding_count, 4'd0, status};

    assign read_value = ({32{read_block[0]}} & top_read)
                      | status_read
                      | {8'd0, model_read};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (read_access) begin
            reg_rdata <= read_value;
        end
    end

endmodule
