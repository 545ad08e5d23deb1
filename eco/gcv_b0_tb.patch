--- a/tb/gcv_b0_tests.sv
+++ b/tb/gcv_b0_tests.sv
@@ -0,0 +1,704 @@
+// -----------------------------------------------------------------------------
+// gcv_b0_tests.sv : stepping B0 checks, included in gcv_tb
+// -----------------------------------------------------------------------------
+
+    // -------------------------------------------------------------------------
+    // Outstanding limit
+    // -------------------------------------------------------------------------
+
+    localparam OUTSTANDING_LIMIT = 8;
+
+    // The grant waits for a slot's last word after its last beat, so a
+    // waiting request follows that beat by a few cycles.
+    localparam GRANT_LAG_MAX = 8;
+
+    int limit_failed  = 0;
+    int peak_outstanding = 0;
+
+    always @(posedge clk) begin
+        if (reset_seen != 0 && limit_failed == 0 && u_fabric.in_flight > OUTSTANDING_LIMIT) begin
+            limit_failed = 1;
+            fail($sformatf("%0d windows in flight at the fabric, more than %0d", u_fabric.in_flight, OUTSTANDING_LIMIT));
+        end
+    end
+
+    // Header and the first beats of tile k, which the next header abandons.
+    task automatic send_beats(input int k, input int beats);
+        for (int beat = 0; beat < beats; beat++)
+            tap_beat(beat == 0, tile_words[t_data[k] + beat][15:0], t_camera[k], t_x[k], t_y[k]);
+        tap_idle(1);
+    endtask
+
+    // Tags of the requests from index first on, as a mask.
+    function automatic int tag_mask(input int first, input int last);
+        int mask;
+        mask = 0;
+        for (int n = first; n < last; n++)
+            mask = mask | (1 << u_fabric.request_tag(requests_base + n));
+        return mask;
+    endfunction
+
+    // The lowest slot outside a mask of slots in use.
+    function automatic int lowest_free(input int used);
+        for (int s = 0; s < 12; s++)
+            if (((used >> s) & 1) == 0)
+                return s;
+        return -1;
+    endfunction
+
+    // A request waits at the limit: nothing on the link, and STATUS keeps eight
+    // outstanding with every credit home.
+    task automatic expect_waiting(input int count, input int unchecked, input string what);
+        logic [31:0] status;
+        repeat (300) @(posedge clk);
+        reg_read(STATUS, status);
+        if (u_fabric.requests - requests_base != count)
+            fail($sformatf("limit, %s: %0d requests, expected %0d", what, u_fabric.requests - requests_base, count));
+        if (int'(status[11:8]) != OUTSTANDING_LIMIT || status[15:12] !== 4'(RD_CREDITS) || status[4] !== 1'(unchecked))
+            fail($sformatf("limit, %s: STATUS 0x%08h, expected %0d outstanding, %0d credits and UNCHECKED %0d", what,
+                           status, OUTSTANDING_LIMIT, RD_CREDITS, unchecked));
+        if (int'(status[11:8]) > peak_outstanding)
+            peak_outstanding = status[11:8];
+    endtask
+
+    // Lets the window of one held tag go, and checks that the waiting request n
+    // takes the lowest free slot soon after its last beat.
+    task automatic release_one(input int tag, input int used, input int n, input int keep_held, input string what);
+        int released;
+        int start;
+        int lag;
+        int expected;
+        released = u_fabric.requests - 1;
+        for (int r = u_fabric.requests - 1; r >= requests_base; r--)
+            if (u_fabric.request_tag(r) == tag && u_fabric.answered(r) == 0)
+                released = r;
+        expected = lowest_free(used & ~(1 << tag));
+        u_fabric.hold_mask = u_fabric.hold_mask & ~(1 << tag);
+        start = cycle;
+        while (u_fabric.requests - requests_base <= n && cycle - start < 4000)
+            @(posedge clk);
+        if (keep_held != 0)
+            u_fabric.hold_mask = 12'hFFF;
+        if (u_fabric.requests - requests_base <= n) begin
+            fail($sformatf("limit, %s: the waiting request was not issued after tag %0d was answered", what, tag));
+            return;
+        end
+        lag = u_fabric.log_cycle[(requests_base + n) % u_fabric.LOG] - u_fabric.log_last[released % u_fabric.LOG];
+        $display("limit, %s: tag %0d answered, waiting request issued with tag %0d after %0d cycles", what, tag,
+                 u_fabric.request_tag(requests_base + n), lag);
+        if (u_fabric.answered(released) == 0 || lag < 0 || lag > GRANT_LAG_MAX)
+            fail($sformatf("limit, %s: waiting request issued %0d cycles after the last beat of tag %0d", what, lag, tag));
+        if (u_fabric.request_tag(requests_base + n) != expected)
+            fail($sformatf("limit, %s: waiting request has tag %0d, expected %0d", what,
+                           u_fabric.request_tag(requests_base + n), expected));
+    endtask
+
+    // The record of each camera is the last request of that camera among the first ones.
+    function automatic int record_mask(input int count, input int cameras);
+        int mask;
+        int last [4];
+        for (int c = 0; c < 4; c++)
+            last[c] = -1;
+        for (int n = 0; n < count; n++)
+            last[u_fabric.log_camera[(requests_base + n) % u_fabric.LOG]] = n;
+        mask = 0;
+        for (int c = 0; c < 4; c++)
+            if (((cameras >> c) & 1) != 0 && last[c] >= 0)
+                mask = mask | (1 << u_fabric.request_tag(requests_base + last[c]));
+        return mask;
+    endfunction
+
+    // Waits until tile k is retired and compares LAST_TILE and the sums with the model.
+    task automatic expect_retired(input int k, input int checked_before, input string what);
+        logic [31:0] value;
+        int start;
+        start = cycle;
+        do begin
+            repeat (50) @(posedge clk);
+            reg_read(CNT_CHECKED, value);
+        end while (int'(value[15:0]) == checked_before && cycle - start < 20000);
+        reg_read(LAST_TILE, value);
+        if (value !== expected_word(k, 0))
+            fail($sformatf("limit, %s: LAST_TILE 0x%08h, expected 0x%08h", what, value, expected_word(k, 0)));
+        for (int n = 0; n < 5; n++) begin
+            reg_read(SUM_A + 12'(4 * n), value);
+            if (value !== expected_word(k, n + 1))
+                fail($sformatf("limit, %s: %s 0x%08h, expected 0x%08h", what, sum_name(n), value, expected_word(k, n + 1)));
+        end
+    endtask
+
+    // The workload case sends tile x of camera c as tile 4x + c. Tiles 0 leave an
+    // answered look-ahead record for each camera. Abandoned tiles of camera 3 at
+    // every other column hold their entries and seven held windows, and tile 1 of
+    // camera 1 runs on its record and sends a held look-ahead, the eighth.
+    task automatic fill_limit();
+        u_fabric.latency_min = 20;
+        u_fabric.latency_max = 40;
+        stream(0, 4);
+        wait_requests(8, 1'b1, "look-aheads for tiles 1");
+        u_fabric.hold_mask = 12'hFFF;
+        for (int n = 0; n < 7; n++)
+            send_beats(4 * (2 * n + 2) + 3, 8);
+        send_tile(5);
+        wait_requests(16, 1'b0, "eight held windows");
+    endtask
+
+    // Tile 1 of camera 0 runs on its record while eight windows are held, and its
+    // look-ahead, the ninth request, waits until one held window is answered. Tile
+    // 2 of camera 0 then runs on that look-ahead. With measure set, the verdict
+    // latency of tile 1 is taken from irq.
+    task automatic ninth_request(input int measure_tile, input int unchecked, input string what);
+        logic [31:0] value;
+        int used;
+        int checked;
+        int used_before;
+
+        reg_read(CNT_LOOKAHEAD_USED, value);
+        used_before = value[15:0];
+        reg_read(CNT_CHECKED, value);
+        checked = value[15:0];
+        if (measure_tile != 0) begin
+            reg_write(IRQ_ENABLE, 32'h8);
+            reg_write(STATUS, 32'hF);
+            irq_edge  = -1;
+            irq_armed = 1;
+        end
+        send_tile(4);
+        if (measure_tile != 0) begin
+            while (irq_edge < 0 && cycle - t_last[4] < 4000)
+                @(posedge clk);
+            irq_armed = 0;
+            if (irq_edge < 0)
+                fail($sformatf("%s: tile 4 not retired", what));
+            else
+                measure_latency(4);
+            reg_write(IRQ_ENABLE, 32'h0);
+        end
+        expect_retired(4, checked, {what, ", tile 4"});
+        expect_waiting(16, unchecked, {what, ", look-ahead of camera 0"});
+
+        used = record_mask(8, 4'b0100) | tag_mask(8, 16);
+        u_fabric.hold_mask = tag_mask(8, 16);
+        release_one(u_fabric.request_tag(requests_base + 8), used, 16, 0, {what, ", look-ahead of camera 0"});
+        wait_requests(17, 1'b1, "look-ahead of camera 0 answered");
+        reg_read(CNT_CHECKED, value);
+        checked = value[15:0];
+        send_tile(8);
+        u_fabric.hold_mask = 12'hFFF;
+        expect_retired(8, checked, {what, ", tile 8 on the look-ahead that waited"});
+        reg_expect(CNT_LOOKAHEAD_USED, 32'hFFFF, 32'(used_before + 2), {what, ": CNT_LOOKAHEAD_USED"});
+        wait_requests(18, 1'b0, "look-ahead of camera 0 held");
+    endtask
+
+    // The ninth request, then a waiting request for each credit and one more, so
+    // a grant that spent a credit or a queue entry while it waited would stop
+    // the link.
+    task automatic test_limit();
+        logic [31:0] value;
+        int used;
+        int dropped;
+        int count;
+        int held [$];
+
+        first_reset(100.0);
+        start_case("workload");
+        reg_read(CNT_DROPPED, value);
+        dropped = value[15:0];
+        fill_limit();
+        reg_expect(CNT_DROPPED, 32'hFFFF, 32'(dropped + 7), "limit: CNT_DROPPED after seven abandoned tiles");
+        ninth_request(0, 0, "limit");
+
+        // abandoned tiles of camera 3 wait in turn
+        held = {};
+        for (int n = 9; n < 16; n++)
+            held.push_back(n);
+        held.push_back(17);
+        count = 18;
+        for (int event_count = 0; event_count < RD_CREDITS + 1; event_count++) begin
+            used = record_mask(8, 4'b0100);
+            foreach (held[h])
+                used = used | (1 << u_fabric.request_tag(requests_base + held[h]));
+            send_beats(4 * (2 * event_count + 23) + 3, 8);
+            wait_requests(count, 1'b0, "waiting request");
+            expect_waiting(count, 0, $sformatf("waiting request %0d", event_count + 2));
+            release_one(u_fabric.request_tag(requests_base + held[0]), used, count, 1,
+                        $sformatf("waiting request %0d", event_count + 2));
+            void'(held.pop_front());
+            held.push_back(count);
+            count++;
+        end
+        $display("FIGURE outstanding_slots %0d", peak_outstanding);
+
+        // all answered, the last tile abandoned by a header outside the grid
+        u_fabric.hold_mask = 12'h0;
+        tap_beat(1'b1, 16'h0, 0, 127, 0);
+        tap_idle(20);
+        check_link_idle();
+        reg_expect(CNT_DROPPED, 32'hFFFF, 32'(dropped + 7 + RD_CREDITS + 2), "limit: CNT_DROPPED at the end");
+        reg_expect(STATUS, 32'h13, 32'h0, "limit: fault and unchecked bits");
+        if (u_fabric.peak_in_flight != OUTSTANDING_LIMIT)
+            fail($sformatf("limit: peak of %0d windows in flight, expected %0d", u_fabric.peak_in_flight, OUTSTANDING_LIMIT));
+
+        check_upper_slots();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Slots 8 to 11
+    // -------------------------------------------------------------------------
+
+    // The fabric reads the hold mask on the rising edge, so the bench changes
+    // it on the falling edge.
+    task automatic set_held(input int tag, input bit held);
+        @(negedge clk);
+        if (held)
+            u_fabric.hold_mask = u_fabric.hold_mask | (1 << tag);
+        else
+            u_fabric.hold_mask = u_fabric.hold_mask & ~(1 << tag);
+    endtask
+
+    // Header and eight beats of tile k, abandoned by a header outside the grid.
+    task automatic abandon_tile(input int k, input int count, input int tag, input string what);
+        send_beats(k, 8);
+        tap_beat(1'b1, 16'h0, 0, 127, 0);
+        tap_idle(1);
+        wait_requests(count, 1'b0, what);
+        expect_tag(count - 1, tag, what);
+    endtask
+
+    // Lets the held window of request n go, and expects tile k to be retired
+    // on it and to match the model.
+    task automatic release_tile(input int n, input int k, input string what);
+        logic [31:0] value;
+        int tag;
+        int checked;
+        int start;
+
+        tag = u_fabric.request_tag(requests_base + n);
+        reg_read(CNT_CHECKED, value);
+        checked = value[15:0];
+        set_held(tag, 1'b0);
+        start = cycle;
+        while (u_fabric.answered(requests_base + n) == 0 && cycle - start < 2000)
+            @(posedge clk);
+        set_held(tag, 1'b1);
+        do begin
+            reg_read(CNT_CHECKED, value);
+        end while (int'(value[15:0]) == checked && cycle - start < 3000);
+        if (int'(value[15:0]) != checked + 1) begin
+            fail($sformatf("%s: CNT_CHECKED moved by %0d after tag %0d was answered, expected 1", what,
+                           int'(value[15:0]) - checked, tag));
+            return;
+        end
+        expect_retired(k, checked, what);
+    endtask
+
+    // Lets the held tags of a mask go until each is one beat short of its
+    // window, then sends the last beats together. The slots then complete
+    // within a few cycles of each other, well inside the first lane run.
+    task automatic answer_together(input int mask, input string what);
+        int short;
+        int start;
+
+        start = cycle;
+        @(negedge clk);
+        u_fabric.hold_mask = u_fabric.hold_mask & ~mask;
+        do begin
+            @(negedge clk);
+            short = 0;
+            for (int t = 0; t < 12; t++)
+                if (((mask >> t) & 1) != 0) begin
+                    if (u_fabric.tag_beat[t] + 1 >= 3 * u_fabric.log_rows[u_fabric.tag_entry[t]])
+                        u_fabric.hold_mask = u_fabric.hold_mask | (1 << t);
+                    else
+                        short = 1;
+                end
+        end while (short != 0 && cycle - start < 4000);
+        if (short != 0)
+            fail($sformatf("upper slots, %s: tags 0x%03h not one beat short after %0d cycles", what, mask, cycle - start));
+        u_fabric.hold_mask = u_fabric.hold_mask & ~mask;
+    endtask
+
+    // Each waiting request n takes slot 8 + n soon after the n-th last beat of
+    // the windows that were answered together.
+    task automatic expect_upper_grants(input int released, input int waiting, input string what);
+        int last [$];
+        int lag;
+        int n;
+
+        for (int r = released; r < released + 4; r++)
+            last.push_back(u_fabric.log_last[(requests_base + r) % u_fabric.LOG]);
+        last.sort();
+        for (int g = 0; g < 4; g++) begin
+            n = waiting + g;
+            lag = u_fabric.log_cycle[(requests_base + n) % u_fabric.LOG] - last[g];
+            $display("upper slots: waiting request %0d issued with tag %0d, %0d cycles after last beat %0d", n,
+                     u_fabric.request_tag(requests_base + n), lag, g);
+            expect_tag(n, 8 + g, what);
+            if (last[g] < 0 || lag < 0 || lag > GRANT_LAG_MAX)
+                fail($sformatf("upper slots, %s: request %0d issued %0d cycles after last beat %0d", what, n, lag, g));
+        end
+    endtask
+
+    // Reads LAST_TILE until every tile of the list has been retired, in any
+    // order, then compares the sums of the last one with the model.
+    task automatic expect_each_retired(input int tiles [$], input string what);
+        logic [31:0] word;
+        logic [31:0] previous;
+        logic [31:0] value;
+        int seen [$];
+        int match;
+        int start;
+
+        reg_read(LAST_TILE, previous);
+        start = cycle;
+        while (seen.size() < tiles.size() && cycle - start < 3000) begin
+            reg_read(LAST_TILE, word);
+            if (word === previous)
+                continue;
+            previous = word;
+            match = -1;
+            foreach (tiles[i])
+                if (word === expected_word(tiles[i], 0))
+                    match = tiles[i];
+            foreach (seen[i])
+                if (seen[i] == match)
+                    match = -1;
+            if (match < 0) begin
+                fail($sformatf("upper slots, %s: LAST_TILE 0x%08h matches no tile still expected", what, word));
+                return;
+            end
+            seen.push_back(match);
+        end
+        if (seen.size() != tiles.size()) begin
+            fail($sformatf("upper slots, %s: %0d of %0d tiles retired", what, seen.size(), tiles.size()));
+            return;
+        end
+        for (int n = 0; n < 5; n++) begin
+            reg_read(SUM_A + 12'(4 * n), value);
+            if (value !== expected_word(seen[$], n + 1))
+                fail($sformatf("upper slots, %s: %s 0x%08h, expected 0x%08h", what, sum_name(n), value,
+                               expected_word(seen[$], n + 1)));
+        end
+    endtask
+
+    // tiles 1 to 3 of cameras 0 to 2, in the order sent
+    int upper_tiles [$] = '{4, 5, 6, 8, 9, 10, 12, 13};
+
+    // Abandoned tiles hold slots 0, 2 and 3 and the look-ahead record of
+    // camera 3 holds slot 1, none of them with an entry. Tiles 1 to 3 of
+    // cameras 0 to 2 then fill the eight entries in order: four hold slots 4
+    // to 7 and four wait at the limit. Slots 4 to 7 complete together, so the
+    // waiting windows take slots 8 to 11 while every lower slot is in use.
+    // Entry 5 then waits on slot 9 while slot 1 is complete, and slot 10
+    // completes before slot 8.
+    task automatic check_upper_slots();
+        logic [31:0] value;
+        int checked;
+
+        core_reset(60.0);
+        u_fabric.hold_mask = 12'h0;
+        u_fabric.latency_min = 20;
+        u_fabric.latency_max = 40;
+        start_case("workload");
+
+        // tiles 0, without look-ahead
+        reg_write(CTRL, 32'h1);
+        stream(0, 4);
+        wait_requests(4, 1'b1, "upper slots, windows of tiles 0");
+        drain(20000);
+        u_fabric.hold_mask = 12'hFFF;
+
+        // slot 0, abandoned tile 30 of camera 0
+        abandon_tile(120, 5, 0, "upper slots, abandoned tile of camera 0");
+
+        // slot 1, look-ahead of camera 3 after its tile 1
+        reg_write(CTRL, 32'h3);
+        send_tile(7);
+        wait_requests(6, 1'b0, "upper slots, window of camera 3 tile 1");
+        expect_tag(5, 1, "upper slots, window of camera 3 tile 1");
+        release_tile(5, 7, "upper slots, camera 3 tile 1");
+        wait_requests(7, 1'b0, "upper slots, look-ahead of camera 3");
+        expect_tag(6, 1, "upper slots, look-ahead of camera 3");
+        reg_write(CTRL, 32'h1);
+
+        // slots 2 and 3, abandoned tiles 30 of cameras 1 and 2
+        abandon_tile(121, 8, 2, "upper slots, abandoned tile of camera 1");
+        abandon_tile(122, 9, 3, "upper slots, abandoned tile of camera 2");
+
+        // eight entries, four windows held and four waiting
+        foreach (upper_tiles[i])
+            send_tile(upper_tiles[i]);
+        tap_idle(1);
+        wait_requests(13, 1'b0, "upper slots, windows of the first four tiles");
+        for (int n = 9; n < 13; n++)
+            expect_tag(n, n - 5, "upper slots, window of one of the first four tiles");
+        expect_waiting(13, 0, "upper slots, four windows waiting");
+        reg_expect(CNT_DROPPED, 32'hFFFF, 32'(dropped_base + 6), "upper slots: CNT_DROPPED with eight entries in use");
+
+        // slots 4 to 7 complete, and the waiting windows take slots 8 to 11
+        reg_read(CNT_CHECKED, value);
+        checked = value[15:0];
+        answer_together(tag_mask(9, 13), "slots 4 to 7");
+        wait_requests(17, 1'b0, "upper slots, windows of the last four tiles");
+        expect_upper_grants(9, 13, "slots 8 to 11");
+        expect_each_retired(upper_tiles[0:3], "tiles on slots 4 to 7");
+        reg_expect(CNT_CHECKED, 32'hFFFF, 32'(checked + 4), "upper slots: CNT_CHECKED after slots 4 to 7");
+        expect_waiting(17, 0, "upper slots, slots 0 to 3 and 8 to 11 requested");
+
+        // The record's window completes, but no tile is bound to slot 1.
+        reg_read(CNT_CHECKED, value);
+        set_held(1, 1'b0);
+        repeat (300) @(posedge clk);
+        if (u_fabric.answered(requests_base + 6) == 0)
+            fail("upper slots: look-ahead of camera 3 not answered");
+        reg_expect(CNT_CHECKED, 32'hFFFF, value, "upper slots: CNT_CHECKED with only the record of camera 3 complete");
+        expect_outstanding(7, "record of camera 3 complete");
+
+        // slot 10 before slot 8, then slots 11 and 9
+        release_tile(15, upper_tiles[6], "upper slots, slot 10 with slot 8 held");
+        release_tile(16, upper_tiles[7], "upper slots, slot 11 with slot 8 held");
+        release_tile(14, upper_tiles[5], "upper slots, slot 9 of entry 5");
+        release_tile(13, upper_tiles[4], "upper slots, slot 8");
+
+        // abandoned windows, then tile 2 of camera 3 on the record
+        u_fabric.hold_mask = 12'h0;
+        reg_write(CTRL, 32'h3);
+        reg_read(CNT_CHECKED, value);
+        checked = value[15:0];
+        send_tile(11);
+        tap_idle(1);
+        expect_retired(11, checked, "upper slots, camera 3 tile 2 on its record");
+        check_link_idle();
+        reg_expect(CNT_CHECKED, 32'hFFFF, 32'(counter_base[0] + 14), "upper slots: CNT_CHECKED at the end");
+        reg_expect(CNT_DROPPED, 32'hFFFF, 32'(dropped_base + 6), "upper slots: CNT_DROPPED at the end");
+        reg_expect(CNT_LOOKAHEAD_USED, 32'hFFFF, 32'(used_base + 1), "upper slots: CNT_LOOKAHEAD_USED");
+        reg_expect(CNT_LOOKAHEAD_WASTED, 32'hFFFF, 32'(wasted_base), "upper slots: CNT_LOOKAHEAD_WASTED");
+        reg_expect(STATUS, 32'h13, 32'h0, "upper slots: fault and unchecked bits");
+        if (u_fabric.requests - requests_base != 18)
+            fail($sformatf("upper slots: %0d requests, expected 18", u_fabric.requests - requests_base));
+        if (u_fabric.peak_in_flight > OUTSTANDING_LIMIT)
+            fail($sformatf("upper slots: peak of %0d windows in flight", u_fabric.peak_in_flight));
+    endtask
+
+    // R1 at the limit: the measured tile's own look-ahead is the ninth request.
+    task automatic check_latency_at_limit();
+        core_reset(60.0);
+        start_case("workload");
+        fill_limit();
+        ninth_request(1, 0, "latency at the limit");
+        u_fabric.hold_mask = 12'h0;
+        check_link_idle();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // UNCHECKED bit
+    // -------------------------------------------------------------------------
+
+    task automatic wait_status_retired(input string what);
+        logic [31:0] status;
+        int start;
+        start = cycle;
+        do begin
+            reg_read(STATUS, status);
+        end while (status[3] !== 1'b1 && cycle - start < 20000);
+        if (status[3] !== 1'b1)
+            fail($sformatf("%s: tile not retired", what));
+    endtask
+
+    // W1C of bit 4 alone and with the other bits, a write of zero, and irq
+    // with every enable set.
+    task automatic check_unchecked_writes(input int k, input int outcome, input string what);
+        logic [31:0] value;
+        reg_read(outcome == 4 ? CNT_UNCHECKED_SIZE : CNT_UNCHECKED_EDGE, value);
+        reg_write(STATUS, 32'h1F);
+        reg_expect(STATUS, 32'h1F, 32'h0, {what, ": STATUS cleared"});
+        send_tile(k);
+        wait_status_retired(what);
+        reg_expect(outcome == 4 ? CNT_UNCHECKED_SIZE : CNT_UNCHECKED_EDGE, 32'hFFFF, value + 1, {what, ": counter"});
+        reg_expect(STATUS, 32'h1F, 32'h18, {what, ": STATUS after the tile"});
+        reg_write(STATUS, 32'h0);
+        reg_expect(STATUS, 32'h1F, 32'h18, {what, ": STATUS after a write of zero"});
+        reg_write(STATUS, 32'hFFFF_FFEF);
+        reg_expect(STATUS, 32'h1F, 32'h10, {what, ": STATUS after clearing the other bits"});
+        reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+        reg_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, {what, ": IRQ_ENABLE"});
+        repeat (4) @(posedge clk);
+        if (irq !== 1'b0)
+            fail($sformatf("%s: irq high with only UNCHECKED set", what));
+        reg_write(IRQ_ENABLE, 32'h0);
+        reg_write(STATUS, 32'h10);
+        reg_expect(STATUS, 32'h1F, 32'h0, {what, ": STATUS after W1C of UNCHECKED"});
+    endtask
+
+    // irq follows RETIRED with IRQ_ENABLE at 8. With RETIRED and UNCHECKED set,
+    // a write of 0x18 at cycle offset from the tile start either dips irq (write
+    // first), leaves it high (write in the cycle of the retirement) or drops it
+    // (write later). The class and the dip give the write's cycle.
+    int irq_low_first = -1;
+    int irq_low_last  = -1;
+    int irq_watch     = 0;
+
+    always @(posedge clk) begin
+        if (irq_watch != 0 && irq === 1'b0) begin
+            if (irq_low_first < 0)
+                irq_low_first = cycle;
+            irq_low_last = cycle;
+        end
+    end
+
+    // Returns the write's distance from the retirement in cycles, 0 when they meet,
+    // or 1000 when the write came later.
+    task automatic coincidence_trial(input int k, input int shift, output int distance);
+        logic [31:0] data;
+        logic [31:0] status;
+        int resp;
+        int start;
+        int finish;
+
+        // RETIRED and UNCHECKED set, irq high
+        reg_read(STATUS, status);
+        if (status[4:3] !== 2'b11) begin
+            send_tile(k);
+            wait_status_retired("coincidence setup");
+        end
+        reg_write(IRQ_ENABLE, 32'h8);
+        repeat (4) @(posedge clk);
+        while (cycle % 8 != 0)
+            @(posedge clk);
+        start = cycle;
+        irq_low_first = -1;
+        irq_low_last  = -1;
+        irq_watch = 1;
+        fork
+            begin
+                tap_idle(shift);
+                send_tile(k);
+            end
+            begin
+                repeat (t_gap[k] + 176) @(posedge clk);
+                ahb_transfer(1'b1, STATUS, 32'h18, 3'd2, data, resp);
+            end
+        join
+        repeat (60) @(posedge clk);
+        finish = cycle;
+        irq_watch = 0;
+        reg_read(STATUS, status);
+        if (irq_low_first < 0)
+            distance = 0;
+        else if (irq_low_last >= finish - 2)
+            distance = 1000;
+        else
+            distance = irq_low_first - irq_low_last - 1;
+        $display("coincidence: tile %0d cycles late, irq low %0d to %0d, STATUS 0x%02h",
+                 shift, irq_low_first < 0 ? -1 : irq_low_first - start, irq_low_last < 0 ? -1 : irq_low_last - start,
+                 status[7:0]);
+        if (resp != OKAY)
+            fail($sformatf("coincidence: write answered %0d", resp));
+        if (status[4] !== status[3] || status[3] !== 1'(distance != 1000))
+            fail($sformatf("coincidence: STATUS 0x%02h after a write %s the retirement", status[7:0],
+                           distance == 1000 ? "after" : distance == 0 ? "in the cycle of" : "before"));
+        reg_write(IRQ_ENABLE, 32'h0);
+    endtask
+
+    task automatic check_unchecked_bit();
+        int size_tile;
+        int edge_tile;
+        int shift;
+        int distance;
+        int met;
+
+        core_reset(60.0);
+        reg_expect(STATUS, 32'h1F, 32'h0, "UNCHECKED after rst_n");
+        start_case("unchecked");
+        size_tile = -1;
+        edge_tile = -1;
+        for (int k = 0; k < tile_count; k++) begin
+            if (size_tile < 0 && outcome_of(expected_word(k, 0)) == 4)
+                size_tile = k;
+            if (edge_tile < 0 && outcome_of(expected_word(k, 0)) == 5)
+                edge_tile = k;
+        end
+        if (size_tile < 0 || edge_tile < 0) begin
+            fail("unchecked: the case lacks a SIZE or an EDGE tile");
+            return;
+        end
+        stream(0, 4);
+        check_unchecked_writes(size_tile, 4, "SIZE tile");
+        check_unchecked_writes(edge_tile, 5, "EDGE tile");
+
+        // set and clear in one cycle: find the write's distance, then move the tile onto it
+        shift = 10;
+        met = 0;
+        for (int trial = 0; trial < 8 && met == 0 && shift > 0; trial++) begin
+            coincidence_trial(edge_tile, shift, distance);
+            if (distance == 0)
+                met = 1;
+            else if (distance == 1000)
+                shift = shift + 8;
+            else
+                shift = shift + distance;
+        end
+        if (met == 0)
+            fail("unchecked: no write met a retirement in its cycle");
+        coincidence_trial(edge_tile, shift + 1, distance);
+        if (distance != -1)
+            fail($sformatf("unchecked: a write one cycle early gave distance %0d", distance));
+        coincidence_trial(edge_tile, shift - 1, distance);
+        if (distance != 1000)
+            fail($sformatf("unchecked: a write one cycle late gave distance %0d", distance));
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Resets at the limit
+    // -------------------------------------------------------------------------
+
+    // UNCHECKED set, eight windows held and a ninth waiting; hresetn alone keeps
+    // all of it, rst_n alone and both resets clear it, and no request survives.
+    task automatic check_resets_at_limit();
+        int used;
+
+        for (int kind = 0; kind < 3; kind++) begin
+            core_reset(60.0);
+            start_case("unchecked");
+            stream(0, 1);
+            start_case("workload");
+            fill_limit();
+            send_tile(4);
+            repeat (200) @(posedge clk);
+            expect_waiting(16, 1, $sformatf("reset kind %0d", kind));
+
+            if (kind == 0) begin
+                // hresetn alone changes no core state
+                pulse_hresetn(60.0);
+                expect_waiting(16, 1, "after hresetn");
+                used = record_mask(8, 4'b0100) | tag_mask(8, 16);
+                u_fabric.hold_mask = tag_mask(8, 16);
+                release_one(u_fabric.request_tag(requests_base + 8), used, 16, 0, "after hresetn");
+            end else begin
+                #(1.7 + real'($urandom % 90) / 10.0);
+                if (kind == 1) begin
+                    pulse_rst_n(60.0 + real'($urandom % 100));
+                end else begin
+                    rst_n = 1'b0;
+                    #(3.0 + real'($urandom % 40));
+                    hresetn = 1'b0;
+                    #(60.0);
+                    rst_n = 1'b1;
+                    #(real'($urandom % 30));
+                    hresetn = 1'b1;
+                    core_reset_state();
+                end
+                u_fabric.hold_mask = 12'h0;
+                wait_core_ready();
+                reg_expect(STATUS, 32'hFFFF_FFFF, RD_CREDITS << 12, $sformatf("STATUS after reset kind %0d at the limit", kind));
+                repeat (300) @(posedge clk);
+                if (u_fabric.requests - requests_base != 16 || u_fabric.idle() == 0)
+                    fail($sformatf("resets at the limit: %0d requests and the link %s after reset kind %0d",
+                                   u_fabric.requests - requests_base, u_fabric.idle() != 0 ? "idle" : "busy", kind));
+            end
+            u_fabric.hold_mask = 12'h0;
+            tap_beat(1'b1, 16'h0, 0, 127, 0);
+            tap_idle(20);
+            check_link_idle();
+        end
+    endtask
--- a/tb/gcv_tb.sv
+++ b/tb/gcv_tb.sv
@@ -672,7 +672,7 @@
             reg_write(IRQ_ENABLE, ie_pattern[k % ie_pattern.size()]);
 
         full = !(keep_faults != 0 && k % 2 == 1 && k > sent_base && t_single[k - 1] != 0);
-        reg_write(STATUS, full != 0 ? 32'hF : 32'hC);
+        reg_write(STATUS, full != 0 ? 32'h1F : 32'h1C);
         if (full != 0) begin
             fault_bits  = 2'b00;
             fault_clear = 1;
@@ -770,7 +770,7 @@
         end
         fault_bits = fault_bits | faults;
         reg_read(STATUS, status);
-        if (status[3] !== 1'b1 || status[2] !== 1'b0 || status[4] !== 1'b0 || status[1:0] !== fault_bits)
+        if (status[3] !== 1'b1 || status[2] !== 1'b0 || status[4] !== 1'(outcome == 4 || outcome == 5) || status[1:0] !== fault_bits)
             fail($sformatf("%s tile %0d: STATUS 0x%08h after outcome %0d, fault bits expected %b",
                            case_name, k, status, outcome, fault_bits));
         if (fault_expected != 0)
@@ -1248,6 +1248,7 @@
         run_case("edges");
         core_reset(60.0);
         run_case("step");
+        check_unchecked_bit();
     endtask
 
     // Verdicts counted from irq with IRQ_ENABLE at RETIRED, each cleared as it comes.
@@ -1316,6 +1317,7 @@
         reg_read(CNT_LOOKAHEAD_USED, value);
         if (int'(value[15:0]) - used_base == 0)
             fail("latency: no look-ahead window was used");
+        check_latency_at_limit();
         if (worst_latency < 0)
             fail("latency: no tile measured");
         else begin
@@ -1987,6 +1989,7 @@
         check_entry_count();
         check_test_mode_reset();
         run_case("basic");
+        check_resets_at_limit();
     endtask
 
     // -------------------------------------------------------------------------
@@ -2150,6 +2153,8 @@
         ticking = 0;
     endtask
 
+    `include "gcv_b0_tests.sv"
+
     // -------------------------------------------------------------------------
     // Main
     // -------------------------------------------------------------------------
@@ -2288,7 +2293,7 @@
     initial begin
         wait (started != 0);
         if (test == "slots") begin
-            test_slots();
+            test_limit();
             finish_run();
         end
     end
