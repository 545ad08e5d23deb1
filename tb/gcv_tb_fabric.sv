// -----------------------------------------------------------------------------
// gcv_tb_fabric.sv : frame-buffer end of the read link
// -----------------------------------------------------------------------------

module gcv_tb_fabric #(
    parameter DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  int          cycle,

    input  logic        rd_req_valid,
    input  logic [3:0]  rd_req_tag,
    input  logic [1:0]  rd_req_camera,
    input  logic [10:0] rd_req_x,
    input  logic [10:0] rd_req_y,
    input  logic [4:0]  rd_req_rows,
    output logic        rd_credit,
    output logic        rd_rsp_valid,
    output logic [3:0]  rd_rsp_tag,
    output logic [63:0] rd_rsp_data
);

    // -------------------------------------------------------------------------
    // Settings, written by the bench
    // -------------------------------------------------------------------------

    int latency_min   = 0;
    int latency_max   = 40;
    int interleave    = 1;       // pick a random ready tag for each beat
    int gap_percent   = 0;       // idle cycles between beats
    int burst_hold    = 0;       // hold dequeues until the queue is full or this many cycles pass
    int junk_percent  = 0;       // beats for tags 12 to 15, and one past the end of a window
    int stall_from    = -1;      // no dequeue and no beat in this interval of cycles
    int stall_to      = -1;
    int surplus       = 0;       // one credit pulse with every credit home
    int hold_mask     = 0;       // tags whose beats wait while their bit is set, with requests still taken
    int width [4]     = '{1280, 1280, 1280, 1280};
    int height [4]    = '{800, 800, 800, 800};

    // -------------------------------------------------------------------------
    // Results, read by the bench
    // -------------------------------------------------------------------------

    int    errors        = 0;
    string first_error   = "";
    int    requests      = 0;     // since time zero
    int    last_request  = -1;    // cycle of the last request
    int    in_flight     = 0;     // requests whose last beat has not been sent
    int    peak_in_flight = 0;
    int    credit_bursts = 0;
    int    junk_beats    = 0;

    // request log: tag, camera, origin, rows, cycle of the request and of its last beat
    localparam LOG = 8192;
    int log_tag    [LOG];
    int log_camera [LOG];
    int log_x      [LOG];
    int log_y      [LOG];
    int log_rows   [LOG];
    int log_cycle  [LOG];
    int log_last   [LOG];

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    int queue [DEPTH];
    int queue_count  = 0;
    int queue_since  = 0;
    int releasing    = 0;
    int received     = 0;
    int returned     = 0;
    int credit_prev  = 0;
    int credit_real  = 0;

    int tag_busy  [16];
    int tag_entry [16];
    int tag_ready [16];
    int tag_beat  [16];
    int tag_order [16];
    int order     = 0;
    int junk_tag  = -1;

    // -------------------------------------------------------------------------
    // Source frame
    // -------------------------------------------------------------------------

    function automatic int triangle(input int v);
        int low;
        low = v & 255;
        return (v & 128) != 0 ? 255 - low : low;
    endfunction

    function automatic logic [7:0] pixel(input int camera, input int x, input int y);
        if (camera == 3 && x < 160)
            return 8'd16;
        return 8'(triangle(3 * x + 40 * camera) + triangle(2 * x + 5 * y + 20 * camera));
    endfunction

    function automatic logic [63:0] beat_data(input int entry, input int beat);
        logic [63:0] data;
        int x;
        int y;
        x = log_x[entry] + 8 * (beat % 3);
        y = log_y[entry] + beat / 3;
        for (int b = 0; b < 8; b++)
            data[8 * b +: 8] = pixel(log_camera[entry], x + b, y);
        return data;
    endfunction

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    task automatic fail(input string message);
        errors++;
        if (errors == 1)
            first_error = message;
        $display("ERROR %0.1f ns: read link: %s", $realtime, message);
    endtask

    function automatic int random_between(input int low, input int high);
        if (high <= low)
            return low;
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic int stalled();
        return cycle >= stall_from && cycle < stall_to;
    endfunction

    function automatic int ready(input int tag);
        return tag_busy[tag] != 0 && tag_ready[tag] >= 0 && tag_ready[tag] <= cycle && hold_mask[tag] == 0;
    endfunction

    task automatic take_request();
        int entry;
        int camera;

        if (DEPTH - received + returned <= 0)
            fail($sformatf("request tag %0d without a credit", rd_req_tag));
        received++;

        if ($isunknown({rd_req_tag, rd_req_camera, rd_req_x, rd_req_y, rd_req_rows})) begin
            fail("request with unknown fields");
            return;
        end
        camera = rd_req_camera;
        if (rd_req_tag > 11) begin
            fail($sformatf("request tag %0d out of range", rd_req_tag));
            return;
        end
        if (tag_busy[rd_req_tag] != 0)
            fail($sformatf("request tag %0d already in flight", rd_req_tag));
        if (rd_req_rows < 2 || rd_req_rows > 24)
            fail($sformatf("request tag %0d with %0d rows", rd_req_tag, rd_req_rows));
        if (rd_req_x + 24 > width[camera] || rd_req_y + rd_req_rows > height[camera])
            fail($sformatf("request tag %0d camera %0d at (%0d, %0d) rows %0d leaves the %0d x %0d frame",
                           rd_req_tag, camera, rd_req_x, rd_req_y, rd_req_rows, width[camera], height[camera]));

        entry = requests % LOG;
        log_tag[entry]    = rd_req_tag;
        log_camera[entry] = camera;
        log_x[entry]      = rd_req_x;
        log_y[entry]      = rd_req_y;
        log_rows[entry]   = rd_req_rows;
        log_cycle[entry]  = cycle;
        log_last[entry]   = -1;
        requests++;
        last_request = cycle;

        tag_busy[rd_req_tag]  = 1;
        tag_entry[rd_req_tag] = entry;
        tag_ready[rd_req_tag] = -1;
        tag_beat[rd_req_tag]  = 0;
        in_flight++;
        if (in_flight > peak_in_flight)
            peak_in_flight = in_flight;
        if (queue_count < DEPTH) begin
            queue[queue_count] = rd_req_tag;
            queue_count++;
        end
        if (queue_count == 1)
            queue_since = cycle;
    endtask

    // -------------------------------------------------------------------------
    // Link
    // -------------------------------------------------------------------------

    // The block's outputs mean nothing before its first reset.
    bit started = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        int chosen;
        int ready_count;
        int pick;
        int entry;

        if (!rst_n) begin
            rd_credit    <= 1'b0;
            rd_rsp_valid <= 1'b0;
            rd_rsp_tag   <= 4'd0;
            rd_rsp_data  <= 64'd0;
            queue_count  = 0;
            releasing    = 0;
            received     = 0;
            returned     = 0;
            credit_prev  = 0;
            credit_real  = 0;
            in_flight    = 0;
            junk_tag     = -1;
            for (int t = 0; t < 16; t++)
                tag_busy[t] = 0;
            started      = 1'b1;
        end else if (started) begin
            // Credits that the block has seen by this edge: a pulse driven two edges ago or earlier.
            returned = returned + credit_prev;
            credit_prev = credit_real;
            credit_real = 0;

            // request
            if (rd_req_valid === 1'b1)
                take_request();
            else if (rd_req_valid !== 1'b0)
                fail("rd_req_valid unknown");

            // dequeue and return a credit
            rd_credit <= 1'b0;
            if (queue_count > 0 && !stalled()) begin
                if (burst_hold == 0 || releasing != 0 || queue_count == DEPTH || cycle - queue_since >= burst_hold) begin
                    if (burst_hold != 0 && releasing == 0 && queue_count > 1)
                        credit_bursts++;
                    releasing = burst_hold != 0 && queue_count > 1;
                    pick = queue[0];
                    for (int q = 1; q < queue_count; q++)
                        queue[q - 1] = queue[q];
                    queue_count--;
                    if (queue_count == 0)
                        releasing = 0;
                    else
                        queue_since = cycle;
                    tag_ready[pick] = cycle + random_between(latency_min, latency_max);
                    tag_order[pick] = order++;
                    rd_credit <= 1'b1;
                    credit_real = 1;
                end
            end
            if (credit_real == 0 && surplus != 0 && queue_count == 0 && in_flight == 0) begin
                rd_credit <= 1'b1;
                surplus = 0;
            end

            // response beat
            rd_rsp_valid <= 1'b0;
            chosen = -1;
            if (junk_tag >= 0 && tag_busy[junk_tag] != 0)
                junk_tag = -1;
            if (junk_tag < 0 && !stalled() && int'($urandom % 100) >= gap_percent) begin
                ready_count = 0;
                for (int t = 0; t < 12; t++)
                    if (ready(t) != 0)
                        ready_count++;
                if (ready_count > 0) begin
                    pick = interleave != 0 ? int'($urandom % ready_count) : 0;
                    for (int t = 0; t < 12; t++)
                        if (ready(t) != 0) begin
                            if (interleave == 0 && (chosen < 0 || tag_order[t] < tag_order[chosen]))
                                chosen = t;
                            else if (interleave != 0 && pick == 0 && chosen < 0)
                                chosen = t;
                            else if (interleave != 0)
                                pick--;
                        end
                end
            end

            if (chosen >= 0) begin
                entry = tag_entry[chosen];
                rd_rsp_valid <= 1'b1;
                rd_rsp_tag   <= 4'(chosen);
                rd_rsp_data  <= beat_data(entry, tag_beat[chosen]);
                tag_beat[chosen]++;
                if (tag_beat[chosen] == 3 * log_rows[entry]) begin
                    tag_busy[chosen] = 0;
                    log_last[entry]  = cycle + 1;
                    in_flight--;
                    if (int'($urandom % 100) < junk_percent)
                        junk_tag = chosen;
                end
            end else if (junk_tag >= 0 || (junk_percent != 0 && !stalled() && int'($urandom % 100) < junk_percent)) begin
                // A beat just past the end of a window, or for a tag that no slot has, must be dropped.
                rd_rsp_valid <= 1'b1;
                rd_rsp_tag   <= junk_tag >= 0 ? 4'(junk_tag) : 4'(12 + $urandom % 4);
                rd_rsp_data  <= {$urandom, $urandom};
                junk_beats++;
                junk_tag = -1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------

    // The window of a tile: the last request of its camera made at or before a cycle.
    function automatic int window_before(input int camera, input int limit);
        int first;
        first = requests > LOG ? requests - LOG : 0;
        for (int n = requests - 1; n >= first; n--)
            if (log_camera[n % LOG] == camera && log_cycle[n % LOG] <= limit)
                return n % LOG;
        return -1;
    endfunction

    function automatic int idle();
        return in_flight == 0 && queue_count == 0;
    endfunction

    // Tag of request n since time zero, and whether its last beat has been sent.
    function automatic int request_tag(input int n);
        return log_tag[n % LOG];
    endfunction

    function automatic int answered(input int n);
        return log_last[n % LOG] >= 0;
    endfunction

endmodule
