// -----------------------------------------------------------------------------
// gcv_ahb_slave.v : AHB-Lite slave with four-phase handshake to core
// -----------------------------------------------------------------------------

module gcv_ahb_slave #(
    parameter [9:0] EARLY_WORD = 10'd0
) (
    // AHB-Lite, hclk
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hresetn_sync,
    input  wire        ahb_hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output reg  [31:0] ahb_hrdata,
    output wire        ahb_hresp,

    // register access, clk
    input  wire        clk,
    input  wire        rst_n,
    output reg         reg_valid,
    output reg         reg_write,
    output wire [11:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    output wire        reg_load,
    output reg         early_select,
    output reg  [31:0] early_word,
    output reg  [5:0]  early_block
);

    // -------------------------------------------------------------------------
    // Transfer state, hclk
    // -------------------------------------------------------------------------

    // state bits are {hreadyout, hresp, request}
    localparam [2:0] IDLE      = 3'b100;
    localparam [2:0] WAIT      = 3'b000;
    localparam [2:0] REQUEST   = 3'b001;
    localparam [2:0] ERROR     = 3'b010;
    localparam [2:0] ERROR_END = 3'b110;

    reg  [2:0]  state;
    reg  [9:0]  transfer_word;
    reg         transfer_write;
    reg  [31:0] transfer_wdata;
    reg  [31:0] read_hold;
    reg         acknowledge;
    reg         core_ready;
    wire        request;
    wire        acknowledge_sync;
    wire        core_ready_sync;
    wire        address_phase;
    wire        word_size;
    wire        raise;
    wire        complete;

    assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign word_size     = (ahb_hsize == 3'd2);

    assign raise    = (state == WAIT) & core_ready_sync & ~acknowledge_sync;
    assign complete = (state == REQUEST) & core_ready_sync & acknowledge_sync;

    gcv_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn_sync),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    gcv_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn_sync),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    // The transfer state takes hresetn as it arrives, because AHB-Lite
    // releases it synchronously and lets the master start a transfer in the
    // next cycle. The synchronized copies above hold 1 for two more edges, so
    // a transfer taken then waits for the core's real levels.
    // A core that is not ready ends the transfer in ERROR even when the
    // acknowledge is seen in the same cycle, because the core may have been
    // reset after it served the access.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE, ERROR_END: begin
                    if (address_phase & word_size) begin
                        state <= WAIT;
                    end else if (address_phase) begin
                        state <= ERROR;
                    end else begin
                        state <= IDLE;
                    end
                end
                WAIT: begin
                    if (!core_ready_sync) begin
                        state <= ERROR;
                    end else if (!acknowledge_sync) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (!core_ready_sync) begin
                        state <= ERROR;
                    end else if (acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= ERROR_END;
                end
            endcase
        end
    end

    assign ahb_hreadyout = state[2];
    assign ahb_hresp     = state[1];
    assign request       = state[0];

    // Payload without reset, so that an hresetn never changes it while the
    // core may still take an abandoned request. A new address phase comes
    // at least 71 ns after such a request fell, when the core has settled.
    always @(posedge hclk) begin
        if (ahb_hreadyout & address_phase) begin
            transfer_word  <= ahb_haddr[11:2];
            transfer_write <= ahb_hwrite;
            early_select <= ahb_haddr[11:2] == EARLY_WORD;
            early_word <= 32'd1 << ahb_haddr[6:2];
            early_block <= 6'd1 << ahb_haddr[11:7];
        end
        if (raise) begin
            transfer_wdata <= ahb_hwdata;
        end
    end

    always @(posedge hclk or negedge hresetn_sync) begin
        if (!hresetn_sync) begin
            ahb_hrdata <= 32'd0;
        end else if (complete & ~transfer_write) begin
            ahb_hrdata <= read_hold;
        end
    end

    // -------------------------------------------------------------------------
    // Access, clk
    // -------------------------------------------------------------------------

    reg        read_capture;
    reg  [9:0] reg_word;
    wire       request_sync;
    wire       serve;

    gcv_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign serve = core_ready & request_sync & ~reg_valid & ~read_capture & ~acknowledge;

    // ready only once the request is seen low, so a request that was
    // pending across a core reset is never served
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready   <= 1'b0;
            reg_valid    <= 1'b0;
            read_capture <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            if (!request_sync) begin
                core_ready <= 1'b1;
            end
            reg_valid    <= serve;
            read_capture <= reg_valid;
            acknowledge  <= read_capture | (acknowledge & request_sync);
        end
    end

    // The read hold has no reset, so that a core reset cannot change it
    // while the slave may still see the acknowledge high.
    always @(posedge clk) begin
        if (serve) begin
            reg_word  <= transfer_word;
            reg_write <= transfer_write;
            reg_wdata <= transfer_wdata;
        end
        if (read_capture & ~reg_write) begin
            read_hold <= reg_rdata;
        end
    end

    assign reg_addr = {reg_word, 2'b00};

    // The address is also decoded here, one-hot by word and by 128-byte block,
    // and one word alone, so that the core can load its read selects with
    // reg_word and start its read data from registers.
    assign reg_load = serve;

endmodule
