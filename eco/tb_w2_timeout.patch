--- a/tb/tsf_tb.sv
+++ b/tb/tsf_tb.sv
@@ -144,6 +144,8 @@
         int        eows_seen;
         longint    first_eow_cycle;
         longint    close_cycle;
+        longint    link_start [4];
+        int        first_eow_link;
         int        latency;
         bit        measured;
         bit        full;
@@ -200,6 +202,7 @@
     int           near_total [4];
     longint       accepted_cycle [4];
     int           valid_held [4];
+    logic [63:0]  ready_history [4];
     int           latency_max  = -1;
     int           latency_zero = -1;
 
@@ -212,6 +215,7 @@
             ready_low_cycles[k] = 0;
             accepted_cycle[k] = 0;
             valid_held[k] = 0;
+            ready_history[k] = '0;
         end
         for (int d = 0; d < 4; d++) near_total[d] = 0;
         for (int c = 0; c < 8; c++) expected_counter[c] = 0;
@@ -302,6 +306,7 @@
 
         // Cluster links
         for (int k = 0; k < 4; k++) begin
+            ready_history[k] = {ready_history[k][62:0], link_ready[k] === 1'b1};
             if (!pins.rst_n) begin
                 if (link_ready[k] !== 1'b0) error($sformatf("link%0d_ready high in core reset", k));
                 link_valid[k] <= 1'b0;
@@ -412,13 +417,17 @@
         window_record record;
         last_accepted_window = int'(item.window);
         accepted_cycle[k]    = cycle;
+        record               = windows[item.window];
+        if (record.link_start[k] < 0) record.link_start[k] = cycle;
         if (!item.word[31]) return;
 
         // A late EOW leaves its link open
         if (eow_outcome(int'(item.word[7:0]), int'(item.window)) == EOW_LATE) return;
-        record = windows[item.window];
         record.eows_seen++;
-        if (record.eows_seen == 1) record.first_eow_cycle = cycle;
+        if (record.eows_seen == 1) begin
+            record.first_eow_cycle = cycle;
+            record.first_eow_link  = k;
+        end
         held_window[k]  = int'(item.window);
         held_through[k] = int'(item.window) + ((int'(item.word[7:0]) - int'(item.window)) & 255);
         if (record.eows_seen == record.eows_expected) begin
@@ -839,6 +848,8 @@
             record.measured      = measured;
             record.full          = full;
             record.first_seen    = 1'b0;
+            record.first_eow_link = -1;
+            for (int k = 0; k < 4; k++) record.link_start[k] = -1;
             windows.push_back(record);
 
             for (int k = 0; k < 4; k++) begin
@@ -1797,6 +1808,47 @@
             return 1'b0;
         endfunction
 
+        // Core reset delay cycles after the first EOW word of a window that
+        // waits for its timeout. TIMEOUT is written as the reset ends, and the
+        // first window after the reset takes its fourth EOW word in the cycle
+        // in which its own timeout expires. A count left over from before the
+        // reset would have closed that window earlier.
+        task reset_in_timeout(input int delay);
+            window_stimulus stimulus;
+            int             index;
+            int             elapsed;
+
+            cfg_write(REG_TIMEOUT, 40);
+            wait_quiet(16);
+            index = submit(make_occupancy(16, 1, 0), '{0, 0, 0, 0}, '{0, 0, 0, 1});
+            while (windows[index].eows_seen == 0) @(posedge clk);
+            while (cycle < windows[index].first_eow_cycle + delay) @(posedge clk);
+            #0.5;
+            fork
+                begin
+                    assert_core_reset();
+                    repeat (3) @(posedge clk);
+                    #0.5;
+                    release_core_reset();
+                end
+                cfg_write(REG_TIMEOUT, 400);
+            join
+
+            wait_clear_done();
+            cfg_write(REG_CONTROL, 32'h1);
+            while (link_ready[0] !== 1'b1) @(negedge clk);
+            stimulus = new();
+            index    = submit(stimulus, '{0, 0, 0, 403});
+            while (windows[index].eows_seen < 4) @(negedge clk);
+            elapsed = int'(windows[index].close_cycle - windows[index].first_eow_cycle);
+            if (elapsed != 403) begin
+                error($sformatf("core reset %0d cycles into a timeout: fourth EOW accepted %0d cycles after the first, not 403",
+                                delay, elapsed));
+            end
+            wait_quiet(16);
+            check_counters($sformatf("core reset %0d cycles into a timeout", delay));
+        endtask
+
         task test_reset_core();
             logic [31:0] rdata;
             bit          done;
@@ -1872,6 +1924,10 @@
             wait_clear_done();
             cfg_write(REG_CONTROL, 32'h1);
             finish_checks(40);
+
+            // Core reset while the timeout counts
+            for (int delay = 0; delay <= 2; delay++) reset_in_timeout(delay);
+            reset_in_timeout(20);
         endtask
 
         task test_reset_cfg();
@@ -1968,6 +2024,8 @@
                 record.measured        = 1'b0;
                 record.full            = 1'b0;
                 record.first_seen      = 1'b0;
+                record.first_eow_link  = -1;
+                for (int k = 0; k < 4; k++) record.link_start[k] = -1;
                 windows.push_back(record);
 
                 for (int k = 0; k < 4; k++) begin
@@ -2184,36 +2242,179 @@
             check_realigned("EOW two windows ahead", errors, 1);
         endtask
 
+        logic [31:0] opening [4][$];
+
+        // Counters from zero, so that a miss stays in its own case
+        task clear_counters();
+            for (int c = 0; c < 8; c++) cfg_write(REG_COUNTERS + 12'(c), 0);
+        endtask
+
+        function logic [31:0] wrong_word(int link);
+            return cluster_word(16 * ((link + 1) % 4) + random_range(0, 15), random_range(0, 2800));
+        endfunction
+
+        function int bank_wire(int layer, int bank, int slot);
+            return 16 * layer + (bank - 2 * layer + 8) % 8 + 8 * slot;
+        endfunction
+
+        // First words of each link in a window that all links open in one
+        // cycle, so that the early link's EOW word waits stall cycles in its
+        // skid register. The early link's first cluster, alone at the queue
+        // bank, leaves the bank's round-robin serving that link last. Its
+        // second cluster meets the second clusters of the next stall links in
+        // the rotation, and its third fills the converter's first stage, so its
+        // EOW word leaves the skid register only when the second cluster is
+        // written. Wrong-link words never reach a converter, so they keep the
+        // other links off the crossbar. Wires in use are left alone, to keep
+        // each wire's clusters in time order.
+        function bit make_opening(int early, int stall, int bank, bit used [WIRES]);
+            int drift_time;
+            int slot;
+            int wire_number;
+            int k;
+            for (int j = 0; j < 4; j++) opening[j].delete();
+
+            // Early link
+            drift_time = random_range(0, 1400);
+            opening[early].push_back(cluster_word(bank_wire(early, bank, 0), drift_time));
+            opening[early].push_back(cluster_word(bank_wire(early, bank, 1), random_range(0, 2800)));
+            opening[early].push_back(cluster_word(bank_wire(early, bank, 0), random_range(drift_time, 2800)));
+
+            // Stalled links, then the others
+            for (int step = 1; step < 4; step++) begin
+                k = (early + step) % 4;
+                opening[k].push_back(wrong_word(k));
+                if (step > stall) begin
+                    for (int n = 0; n < 3; n++) opening[k].push_back(wrong_word(k));
+                    continue;
+                end
+                slot        = random_range(0, 1);
+                wire_number = bank_wire(k, bank, used[bank_wire(k, bank, slot)] ? 1 - slot : slot);
+                if (used[wire_number]) return 1'b0;
+                opening[k].push_back(cluster_word(wire_number, random_range(0, 2800)));
+            end
+            return 1'b1;
+        endfunction
+
+        // A stalled link shows at its ready how long its second cluster waited
+        // at the queue bank, because the two clusters behind it fill the skid
+        // register until it is written. The early link's second cluster waits
+        // at the same bank from the same cycle, behind all of them.
+        task check_opening(input int early, input int stall, input int index);
+            window_record record;
+            longint       start;
+            int           waited;
+            int           k;
+
+            record = windows[index];
+            start  = record.link_start[early];
+            for (int j = 0; j < 4; j++) begin
+                if (record.link_start[j] != start) begin
+                    error($sformatf("link%0d opened window %0d %0d cycles after link%0d", j, index,
+                                    record.link_start[j] - start, early));
+                end
+            end
+            if (record.first_eow_link != early || record.first_eow_cycle != start + 3) begin
+                error($sformatf("first EOW of window %0d is not link%0d's fourth word", index, early));
+            end
+
+            // Second clusters of the stalled links
+            do @(posedge clk); while (cycle < start + 12);
+            for (int step = 1; step <= stall; step++) begin
+                k = (early + step) % 4;
+                for (int c = 0; c <= 4; c++) begin
+                    if (!ready_history[k][int'(cycle - start) - c]) begin
+                        error($sformatf("link%0d not ready %0d cycles after window %0d opened", k, c, index));
+                    end
+                end
+                waited = 0;
+                while (waited < 8 && !ready_history[k][int'(cycle - start) - 5 - waited]) waited++;
+                if (waited != step - 1) begin
+                    error($sformatf("link%0d waited %0d cycles for its queue bank in window %0d, not %0d", k, waited,
+                                    index, step - 1));
+                end
+            end
+            $display("window %0d: link%0d's EOW word held %0d cycles in its skid register", index, early, stall);
+        endtask
+
+        // Window n+1 of the timeout case opens with the early link's EOW word
+        // held stall cycles. The opening words take the place of the early
+        // link's clusters in window n+1. They go ahead of window n+1 on the other
+        // timely links, and ahead of the rest of window n on the late link.
+        function bit open_stalled(window_stimulus late_window, window_stimulus next, int late, int early, int split,
+                                  int stall);
+            bit used [WIRES];
+            int k;
+
+            // Wires taken, and clusters behind each stalled link's opening
+            for (int w = 0; w < WIRES; w++) used[w] = 1'b0;
+            for (int j = 0; j < 4; j++) begin
+                if (j == early || j == late) continue;
+                foreach (next.words[j][i]) used[int'(next.words[j][i][30:25])] = 1'b1;
+            end
+            foreach (late_window.words[late][i]) used[int'(late_window.words[late][i][30:25])] = 1'b1;
+            for (int step = 1; step <= stall; step++) begin
+                k = (early + step) % 4;
+                if (((k == late) ? late_window.words[late].size() - split : next.words[k].size()) < 3) return 1'b0;
+            end
+            if (!make_opening(early, stall, random_range(0, 7), used)) return 1'b0;
+
+            // Opening words in place
+            next.words[early].delete();
+            next.gaps[early].delete();
+            for (int j = 0; j < 4; j++) begin
+                for (int i = opening[j].size() - 1; i >= 0; i--) begin
+                    if (j == late) begin
+                        late_window.words[late].insert(split, opening[j][i]);
+                        late_window.gaps[late].insert(split, 0);
+                    end else begin
+                        next.words[j].push_front(opening[j][i]);
+                        next.gaps[j].push_front(0);
+                    end
+                end
+            end
+            return 1'b1;
+        endfunction
+
         // The late link misses the timeout of window n, sends the rest of window
         // n in window n+1 and offers its late EOW n offset cycles from the cycle in
         // which the timeout of window n+1 expires. Taken up to that cycle, the
         // word discards the rest of window n. Offered later, it waits for the
-        // forced close, and the rest of window n stays in window n+1.
-        task case_timeout_eow(input int limit, input int offset, input int late = 3);
+        // forced close, and the rest of window n stays in window n+1. With a
+        // stall of 0 to 3, every link opens window n+1 in the same cycle and the
+        // first EOW word of window n+1 waits that long in its skid register.
+        task case_timeout_eow(input int limit, input int offset, input int late = 3, input int stall = -1);
             tsf_link_streams streams;
             window_stimulus  window [4];
+            bit              found;
             bit              in_window;
+            int              early;
             int              split;
             int              first;
             int              errors;
             longint          target;
+            string           stalled;
 
             wait_quiet(16);
-            first  = windows.size();
-            errors = expected_counter[CNT_LINK_ERRORS];
-            for (int t = 0; t < 20; t++) begin
+            if (stall >= 0) clear_counters();
+            first   = windows.size();
+            errors  = expected_counter[CNT_LINK_ERRORS];
+            early   = (late + 1) % 4;
+            stalled = (stall < 0) ? "" : $sformatf(" behind a first EOW held %0d cycles", stall);
+            found   = 1'b0;
+            for (int t = 0; t < 20 && !found; t++) begin
                 window[0] = make_link_dependent(late);
                 window[1] = make_link_dependent(late);
-                if (words_matter(window[0], window[0].words[late].size() / 2, window[0].words[late].size(),
-                                 window[1], late)) break;
-                if (t == 19) error("no window pair found in which the discard shows");
+                split     = window[0].words[late].size() / 2;
+                if (stall >= 0 && !open_stalled(window[0], window[1], late, early, split, stall)) continue;
+                found = words_matter(window[0], split, window[0].words[late].size(), window[1], late);
             end
+            if (!found) error("no window pair found in which the discard shows");
             for (int n = 2; n < 4; n++) window[n] = make_link_dependent(late);
 
             // The late link pauses in window n, and after a late EOW taken in
             // window n+1
             in_window = offset <= 0;
-            split     = window[0].words[late].size() / 2;
             streams   = new();
             for (int n = 0; n < 4; n++) begin
                 for (int k = 0; k < 4; k++) begin
@@ -2231,8 +2432,20 @@
 
             // The late link in step with the first EOW of window n+1
             release_words(late, split, 0);
-            while (windows[first + 1].eows_seen == 0) @(negedge clk);
-            release_words(late, window[0].words[late].size() - split, 0);
+            if (stall < 0) begin
+                while (windows[first + 1].eows_seen == 0) @(negedge clk);
+                release_words(late, window[0].words[late].size() - split, 0);
+            end else begin
+                // The rest of window n waits at the late link's port from its
+                // forced boundary, so that it opens window n+1 with the others.
+                wait_link_sent(late);
+                while (windows[first].eows_seen < windows[first].eows_expected) @(negedge clk);
+                wait_cycles(16);
+                while (link_ready[late] === 1'b1) @(negedge clk);
+                release_words(late, window[0].words[late].size() - split, 0);
+                while (windows[first + 1].eows_seen == 0) @(negedge clk);
+                check_opening(early, stall, first + 1);
+            end
             wait_link_sent(late);
 
             // The timeout expires TIMEOUT + 3 cycles after the first EOW word.
@@ -2242,16 +2455,176 @@
             release_words(late, 1, int'(target - cycle) - 1);
             wait_link_sent(late);
             if (in_window && accepted_cycle[late] != target) begin
-                error($sformatf("late EOW of link %0d offered %0d cycles from the timeout was accepted %0d cycles from it", late, offset,
-                                accepted_cycle[late] - target + offset));
+                error($sformatf("late EOW of link %0d offered %0d cycles from the timeout%s was accepted %0d cycles from it", late,
+                                offset, stalled, accepted_cycle[late] - target + offset));
             end
             if (!in_window && accepted_cycle[late] == target) begin
-                error($sformatf("late EOW of link %0d offered %0d cycles after the timeout was accepted in that cycle", late, offset));
+                error($sformatf("late EOW of link %0d offered %0d cycles after the timeout%s was accepted in that cycle", late,
+                                offset, stalled));
             end
 
             // The late link's later windows after the forced close
             release_words(late, held_words.size(), 30);
-            check_realigned($sformatf("late EOW of link %0d %0d cycles from the timeout", late, offset), errors, 4);
+            check_realigned($sformatf("late EOW of link %0d %0d cycles from the timeout%s", late, offset, stalled), errors, 4);
+            cfg_write(REG_TIMEOUT, 32'h1000);
+        endtask
+
+        // Link 0's EOW word starts the timeout of window n+1 after waiting stall
+        // cycles in its skid register, and link 3's EOW word, the fourth, is
+        // offered offset cycles from the expiry. Taken up to the expiry, it
+        // closes the window normally. Offered later, it finds the window closed
+        // by the timeout and is late in window n+2.
+        task case_fourth_eow(input int limit, input int stall, input int offset);
+            tsf_link_streams streams;
+            window_stimulus  next;
+            bit              used [WIRES];
+            bit              found;
+            int              kept [4];
+            int              first;
+            int              errors;
+            longint          target;
+            string           what;
+
+            wait_quiet(16);
+            clear_counters();
+            first  = windows.size();
+            errors = expected_counter[CNT_LINK_ERRORS];
+            what   = $sformatf("fourth EOW %0d cycles from a timeout of %0d, first EOW held %0d cycles", offset, limit,
+                               stall);
+
+            // Three clusters behind each stalled link's opening
+            found = 1'b0;
+            for (int t = 0; t < 20 && !found; t++) begin
+                next = make_occupancy(24, 2, 0);
+                for (int w = 0; w < WIRES; w++) used[w] = 1'b0;
+                found = 1'b1;
+                for (int k = 0; k < 4; k++) begin
+                    kept[k] = (k > 0 && k <= stall) ? 3 : 0;
+                    if (next.words[k].size() < kept[k]) found = 1'b0;
+                    for (int i = 0; i < kept[k] && found; i++) used[int'(next.words[k][i][30:25])] = 1'b1;
+                end
+                found = found && make_opening(0, stall, random_range(0, 7), used);
+            end
+            if (!found) fatal("no opening found for a stalled first EOW");
+
+            // Windows n and n+2 without clusters. Every link waits for window n+1
+            // to open, and window n+2 gets all its EOW words at its open, since
+            // they would not meet a short timeout otherwise.
+            streams = new();
+            for (int k = 0; k < 4; k++) begin
+                streams.add(k, eow_word(first));
+                foreach (opening[k][i]) streams.add(k, opening[k][i]);
+                for (int i = 0; i < kept[k]; i++) streams.add(k, next.words[k][i]);
+                streams.add(k, eow_word(first + 1), k == 3 && offset > 0);
+                streams.add(k, eow_word(first + 2));
+            end
+            cfg_write(REG_TIMEOUT, limit);
+            submit_streams(streams, 0, 3);
+            release_words(3, 1 + opening[3].size() + kept[3], 0);
+
+            // Fourth EOW word, and link 3's EOW n+2 right behind it
+            while (windows[first + 1].eows_seen == 0) @(negedge clk);
+            wait_link_sent(3);
+            @(posedge clk);
+            target = windows[first + 1].first_eow_cycle + limit + 3 + offset;
+            if (target <= cycle) fatal($sformatf("%s: link3 cannot be offered its EOW in time", what));
+            release_words(3, 1, int'(target - cycle) - 1);
+            release_words(3, held_words.size(), 0);
+            check_opening(0, stall, first + 1);
+            wait_link_sent(3);
+            if (offset <= 0 && windows[first + 1].close_cycle != target) begin
+                error($sformatf("%s: not taken as the fourth EOW word of window %0d", what, first + 1));
+            end
+            if (offset > 0 && windows[first + 2].link_start[3] == target) error($sformatf("%s: accepted in that cycle", what));
+            check_realigned(what, errors, (offset > 0) ? 2 : 0);
+            cfg_write(REG_TIMEOUT, 32'h1000);
+        endtask
+
+        function bit links_ready();
+            for (int k = 0; k < 4; k++) begin
+                if (!ready_history[k][0]) return 1'b0;
+            end
+            return 1'b1;
+        endfunction
+
+        // Cycles from the acceptance of the window's fourth EOW word, all four
+        // taken in one cycle, until the links are ready again
+        task wait_reopen(input int index, input string what, output int reopen);
+            longint accepted;
+
+            while (windows[index].eows_seen < windows[index].eows_expected) @(posedge clk);
+            accepted = windows[index].close_cycle;
+            for (int k = 0; k < 4; k++) begin
+                if (accepted_cycle[k] != accepted) begin
+                    error($sformatf("%s: link%0d's EOW of window %0d accepted %0d cycles before the fourth", what, k,
+                                    index, accepted - accepted_cycle[k]));
+                end
+            end
+            do @(posedge clk); while (!links_ready());
+            reopen = int'(cycle - accepted);
+        endtask
+
+        // Window n takes its four EOW words in one cycle, so that its close
+        // follows the start of its timeout as closely as it can. Window n+1
+        // then sends no EOW word for 200 cycles, with or without a cluster on
+        // each link at its open. A start carried across the close would time
+        // out window n+1 and force its links.
+        task case_back_to_back(input int limit, input bit clusters);
+            window_stimulus next;
+            int             index;
+            int             errors;
+            int             reopen;
+            int             reopen_next;
+            bit             dropped;
+            string          load;
+            string          what;
+
+            wait_quiet(16);
+            clear_counters();
+            cfg_write(REG_TIMEOUT, limit);
+            errors = expected_counter[CNT_LINK_ERRORS];
+            load   = clusters ? "one cluster a link" : "no clusters";
+            what   = $sformatf("back-to-back windows, TIMEOUT %0d, %s", limit, load);
+
+            // Window n with EOW words only, then window n+1
+            next = new();
+            if (clusters) begin
+                for (int k = 0; k < 4; k++) add_cluster(next, 16 * k + random_range(0, 15), random_range(0, 2800));
+            end
+            index = submit_idle();
+            void'(submit(next, '{200, 200, 200, 200}));
+            wait_reopen(index, what, reopen);
+            $display("window %0d: links ready again %0d cycles after its four EOW words", index, reopen);
+
+            // Window n+1 until its first EOW word
+            dropped = 1'b0;
+            fork
+                begin
+                    while (windows[index + 1].eows_seen == 0) begin
+                        for (int k = 0; k < 4; k++) begin
+                            if (!ready_history[k][0] && !dropped) begin
+                                error($sformatf("%s: link%0d_ready low %0d cycles into window %0d, before its EOW words",
+                                                what, k, cycle - windows[index].close_cycle - reopen, index + 1));
+                                dropped = 1'b1;
+                            end
+                        end
+                        @(posedge clk);
+                    end
+                end
+                begin
+                    wait_cycles(16);
+                    cfg_expect(REG_COUNTERS + CNT_LINK_ERRORS, 32'(errors), {what, ", LINK_ERRORS before the EOW words"});
+                    cfg_expect(REG_STATUS, {16'h0, 8'(index + 1), 8'h2}, {what, ", open window before the EOW words"});
+                end
+            join
+
+            // Normal close of window n+1
+            wait_reopen(index + 1, what, reopen_next);
+            if (reopen_next != reopen) begin
+                error($sformatf("%s: links ready again %0d cycles after the EOW words of window %0d, not %0d", what,
+                                reopen_next, index + 1, reopen));
+            end
+            check_realigned(what, errors, 0);
             cfg_write(REG_TIMEOUT, 32'h1000);
         endtask
 
@@ -2365,12 +2738,32 @@
                 if (links_case == "all" || links_case == "missing") case_missing_eow(k);
             end
             if (links_case == "all" || links_case == "ahead") case_eow_ahead();
+            for (int stall = 0; stall <= 3; stall++) begin
+                for (int offset = -3; offset <= 3; offset++) begin
+                    if (links_case == "all" || links_case == "timeout") case_timeout_eow(200, offset, 3, stall);
+                end
+            end
             for (int offset = -3; offset <= 3; offset++) begin
                 if (links_case == "all" || links_case == "timeout") case_timeout_eow(200, offset);
             end
+            for (int stall = 0; stall <= 3; stall++) begin
+                for (int offset = 0; offset <= 1; offset++) begin
+                    if (links_case == "all" || links_case == "fourth") case_fourth_eow(40, stall, offset);
+                end
+            end
+            for (int stall = 0; stall <= 2; stall++) begin
+                for (int offset = -1; offset <= 1; offset++) begin
+                    if (links_case == "all" || links_case == "fourth") case_fourth_eow(1, stall, offset);
+                end
+            end
             for (int offset = -1; offset <= 0; offset++) begin
                 if (links_case == "all" || links_case == "timeout_edge") case_timeout_eow(200, offset, 2);
             end
+            for (int limit = 1; limit <= 2; limit++) begin
+                for (int clusters = 0; clusters <= 1; clusters++) begin
+                    if (links_case == "all" || links_case == "back_to_back") case_back_to_back(limit, clusters);
+                end
+            end
             if (links_case == "all" || links_case == "held") case_held_valid();
             for (int lag = 2; lag <= 3; lag++) begin
                 if (links_case == "all" || links_case == "lag") case_long_lag(lag);
