// ==========================================================================
// tsf_model_pkg.sv
// Reference model of the segment finder
// ==========================================================================

package tsf_model_pkg;

    // ======================================================================
    // Sizes
    // ======================================================================

    localparam int WIRES       = 64;
    localparam int PAIR_COUNT  = 93;
    localparam int BINS        = 1024;
    localparam int VOTE_BANKS  = 4;
    localparam int ENTRIES     = 8;
    localparam int KEPT        = 2;
    localparam int QUEUE_DEPTH = 32;
    localparam int COUNT_MAX   = 1023;
    localparam int PAIRS_MAX   = 511;

    // Bank mappings compared in the bin mapping table
    localparam int MAP_SBIN       = 0;
    localparam int MAP_SBIN_2OBIN = 1;
    localparam int MAP_SBIN_OBIN  = 2;
    localparam int MAP_XOR        = 3;
    localparam int MAP_OBIN       = 4;
    localparam int MAP_COUNT      = 5;

    // ======================================================================
    // Settings
    // ======================================================================

    typedef struct packed {
        logic [15:0][9:0] base;
        logic [15:0][7:0] slope;
        logic [9:0]       threshold;
    } settings_t;

    function automatic settings_t reset_settings();
        settings_t settings;
        for (int s = 0; s < 16; s++) begin
            settings.base[s]  = 10'(64 * s);
            settings.slope[s] = 8'd16;
        end
        settings.threshold = 10'd4;
        return settings;
    endfunction

    function automatic int distance(settings_t settings, int drift_time);
        int segment;
        int fraction;
        int result;
        segment  = (drift_time >> 8) & 15;
        fraction = drift_time & 255;
        result   = int'(settings.base[segment]) + ((int'(settings.slope[segment]) * fraction) >> 6);
        return (result > COUNT_MAX) ? COUNT_MAX : result;
    endfunction

    // ======================================================================
    // Geometry
    // ======================================================================

    function automatic int layer_of(int w);
        return (w >> 4) & 3;
    endfunction

    function automatic int index_of(int w);
        return w & 15;
    endfunction

    function automatic int wire_x(int w);
        return 1024 * index_of(w) + 512 * (layer_of(w) % 2) + 512;
    endfunction

    function automatic int queue_bank(int w);
        return (index_of(w) + 2 * layer_of(w)) % 8;
    endfunction

    // Pairs in issue order: layer pair, index of wire a, then partner
    function automatic void build_pairs(output int wire_a [PAIR_COUNT], output int wire_b [PAIR_COUNT]);
        int n;
        int first;
        n = 0;
        for (int layer = 0; layer < 3; layer++) begin
            for (int i = 0; i < 16; i++) begin
                first = (layer % 2 == 0) ? i - 1 : i;
                for (int j = first; j <= first + 1; j++) begin
                    if (j >= 0 && j <= 15) begin
                        wire_a[n] = 16 * layer + i;
                        wire_b[n] = 16 * (layer + 1) + j;
                        n++;
                    end
                end
            end
        end
    endfunction

    // ======================================================================
    // Tangents and bins
    // ======================================================================

    typedef struct packed {
        logic       valid;
        logic [9:0] bin;
    } vote_t;

    function automatic vote_t tangent(int wire_a, int wire_b, int radius_a, int radius_b, int lane);
        vote_t vote;
        int    sign_a;
        int    sign_b;
        int    layer;
        int    dx;
        int    u;
        int    x0;
        sign_a = (lane == 0 || lane == 2) ? 1 : -1;
        sign_b = (lane == 0 || lane == 3) ? 1 : -1;
        layer  = layer_of(wire_a);
        dx     = wire_x(wire_b) - wire_x(wire_a);
        u      = dx + sign_b * radius_b - sign_a * radius_a;
        x0     = wire_x(wire_a) + sign_a * radius_a + (((3 - 2 * layer) * u) >>> 1);
        vote.valid = (u >= -2048) && (u <= 2047) && (x0 >= 0) && (x0 <= 16383);
        vote.bin   = vote.valid ? 10'((((u + 2048) >> 7) << 5) | (x0 >> 9)) : 10'd0;
        return vote;
    endfunction

    function automatic int slope_bin(int bin);
        return (bin >> 5) & 31;
    endfunction

    function automatic int offset_bin(int bin);
        return bin & 31;
    endfunction

    function automatic int vote_bank(int bin, int mapping = MAP_SBIN);
        int sbin;
        int obin;
        sbin = slope_bin(bin);
        obin = offset_bin(bin);
        case (mapping)
            MAP_SBIN_2OBIN: return (sbin + 2 * obin) % 4;
            MAP_SBIN_OBIN:  return (sbin + obin) % 4;
            MAP_XOR:        return (sbin ^ obin) % 4;
            MAP_OBIN:       return obin % 4;
            default:        return sbin % 4;
        endcase
    endfunction

    function automatic int vote_address(int bin);
        return ((slope_bin(bin) >> 2) << 5) | offset_bin(bin);
    endfunction

    // Largest number of valid votes in one bank, less one
    function automatic int pair_conflicts(int wire_a, int wire_b, int radius_a, int radius_b,
                                          int mapping = MAP_SBIN);
        int    per_bank [VOTE_BANKS];
        int    most;
        vote_t vote;
        most = 0;
        for (int k = 0; k < VOTE_BANKS; k++) per_bank[k] = 0;
        for (int lane = 0; lane < 4; lane++) begin
            vote = tangent(wire_a, wire_b, radius_a, radius_b, lane);
            if (vote.valid) begin
                per_bank[vote_bank(vote.bin, mapping)]++;
            end
        end
        for (int k = 0; k < VOTE_BANKS; k++) begin
            if (per_bank[k] > most) most = per_bank[k];
        end
        return (most > 0) ? most - 1 : 0;
    endfunction

    // ======================================================================
    // Segment word
    // ======================================================================

    function automatic logic [63:0] segment_word(int number, bit last, int rank, int bin, int count,
                                                 int pairs);
        logic [63:0] word;
        word        = '0;
        word[63:56] = 8'(number);
        word[55]    = last;
        word[54:52] = 3'(rank);
        word[51:42] = 10'(bin);
        word[41:32] = 10'(count);
        word[31:23] = 9'((pairs > PAIRS_MAX) ? PAIRS_MAX : pairs);
        return word;
    endfunction

    // ======================================================================
    // One window
    // ======================================================================

    class tsf_window;

        // Inputs
        int          number;
        settings_t   settings;
        int          free_entries [WIRES];

        // Queue contents
        int          accepted [WIRES];
        int          kept     [WIRES];
        int          kept_distance [WIRES][KEPT];
        int          clusters;
        int          wrong_link;
        int          queue_full;

        // Results
        int          pairs;
        int          conflicts;
        int          out_of_range;
        int          near_votes [4];
        logic [63:0] segments [$];

        function new(int number, settings_t settings);
            this.number   = number;
            this.settings = settings;
            clusters      = 0;
            wrong_link    = 0;
            queue_full    = 0;
            pairs         = 0;
            conflicts     = 0;
            out_of_range  = 0;
            for (int d = 0; d < 4; d++) near_votes[d] = 0;
            for (int w = 0; w < WIRES; w++) begin
                free_entries[w] = QUEUE_DEPTH;
                accepted[w]     = 0;
                kept[w]         = 0;
                kept_distance[w][0] = 0;
                kept_distance[w][1] = 0;
            end
        endfunction

        // One accepted link word; end-of-window words carry nothing
        function void add_word(int link, logic [31:0] word);
            int w;
            if (word[31]) return;
            w = int'(word[30:25]);
            if (layer_of(w) != link || w >= WIRES) begin
                wrong_link++;
                return;
            end
            accepted[w]++;
            if (accepted[w] > free_entries[w]) begin
                queue_full++;
                return;
            end
            clusters++;
            if (kept[w] < KEPT) begin
                kept_distance[w][kept[w]] = distance(settings, int'(word[24:13]));
                kept[w]++;
            end
        endfunction

        function void evaluate();
            int    wire_a [PAIR_COUNT];
            int    wire_b [PAIR_COUNT];
            int    histogram [BINS];
            int    last_cycle [BINS];
            bit    entry_valid [ENTRIES];
            int    entry_bin   [ENTRIES];
            int    entry_count [ENTRIES];
            bit    is_maximum  [ENTRIES];
            int    order [$];
            int    per_bank [VOTE_BANKS];
            int    threshold;
            int    cycle;
            int    most;
            int    count;
            int    bank;
            int    gap;
            vote_t vote;

            build_pairs(wire_a, wire_b);
            threshold = (settings.threshold == 0) ? 1 : int'(settings.threshold);
            for (int bin = 0; bin < BINS; bin++) begin
                histogram[bin]  = 0;
                last_cycle[bin] = -100;
            end
            for (int e = 0; e < ENTRIES; e++) begin
                entry_valid[e] = 0;
                entry_bin[e]   = 0;
                entry_count[e] = 0;
            end
            segments.delete();
            pairs        = 0;
            conflicts    = 0;
            out_of_range = 0;
            cycle        = 0;

            // Radius pairs and votes
            for (int p = 0; p < PAIR_COUNT; p++) begin
                for (int ka = 0; ka < kept[wire_a[p]]; ka++) begin
                    for (int kb = 0; kb < kept[wire_b[p]]; kb++) begin
                        pairs++;
                        for (int k = 0; k < VOTE_BANKS; k++) per_bank[k] = 0;
                        for (int lane = 0; lane < 4; lane++) begin
                            vote = tangent(wire_a[p], wire_b[p], kept_distance[wire_a[p]][ka],
                                           kept_distance[wire_b[p]][kb], lane);
                            if (vote.valid) begin
                                bank = vote_bank(int'(vote.bin));

                                // Nominal read distance to the last vote on this bin
                                gap = cycle + per_bank[bank] - last_cycle[vote.bin];
                                if (gap >= 1 && gap <= 3) near_votes[gap]++;
                                last_cycle[vote.bin] = cycle + per_bank[bank];
                                per_bank[bank]++;

                                count = histogram[vote.bin] + 1;
                                if (count > COUNT_MAX) count = COUNT_MAX;
                                histogram[vote.bin] = count;
                                update_entries(entry_valid, entry_bin, entry_count, int'(vote.bin), count,
                                               threshold);
                            end else begin
                                out_of_range++;
                            end
                        end
                        most = 0;
                        for (int k = 0; k < VOTE_BANKS; k++) begin
                            if (per_bank[k] > most) most = per_bank[k];
                        end
                        if (most > 0) begin
                            conflicts += most - 1;
                            cycle     += most;
                        end else begin
                            cycle += 1;
                        end
                    end
                end
            end

            // Local maxima
            for (int e = 0; e < ENTRIES; e++) begin
                is_maximum[e] = entry_valid[e];
                for (int f = 0; f < ENTRIES; f++) begin
                    if (f == e || !entry_valid[f] || !entry_valid[e]) continue;
                    if (near(entry_bin[e], entry_bin[f]) &&
                        (entry_count[f] > entry_count[e] ||
                         (entry_count[f] == entry_count[e] && entry_bin[f] < entry_bin[e]))) begin
                        is_maximum[e] = 0;
                    end
                end
            end

            // Descending count, then ascending bin
            for (int e = 0; e < ENTRIES; e++) begin
                if (is_maximum[e]) order.push_back(e);
            end
            for (int i = 1; i < order.size(); i++) begin
                for (int j = i; j > 0; j--) begin
                    if (ranks_ahead(entry_count[order[j]], entry_bin[order[j]],
                               entry_count[order[j-1]], entry_bin[order[j-1]])) begin
                        int held;
                        held       = order[j];
                        order[j]   = order[j-1];
                        order[j-1] = held;
                    end
                end
            end
            foreach (order[r]) begin
                segments.push_back(segment_word(number, r == order.size() - 1, r, entry_bin[order[r]],
                                                entry_count[order[r]], pairs));
            end
        endfunction

        static function bit near(int bin_e, int bin_f);
            int ds;
            int d_o;
            ds  = slope_bin(bin_e) - slope_bin(bin_f);
            d_o = offset_bin(bin_e) - offset_bin(bin_f);
            return ds >= -1 && ds <= 1 && d_o >= -1 && d_o <= 1;
        endfunction

        static function bit ranks_ahead(int count_x, int bin_x, int count_y, int bin_y);
            return count_x > count_y || (count_x == count_y && bin_x < bin_y);
        endfunction

        // Candidate rules for one vote, within the two entries of its bank
        static function void update_entries(ref bit entry_valid [ENTRIES], ref int entry_bin [ENTRIES],
                                            ref int entry_count [ENTRIES], input int bin, input int count,
                                            input int threshold);
            int first;
            int second;
            int target;
            first  = 2 * vote_bank(bin);
            second = first + 1;
            if (entry_valid[first] && entry_bin[first] == bin) begin
                entry_count[first] = count;
                return;
            end
            if (entry_valid[second] && entry_bin[second] == bin) begin
                entry_count[second] = count;
                return;
            end
            if (count < threshold) return;
            if (!entry_valid[first]) begin
                target = first;
            end else if (!entry_valid[second]) begin
                target = second;
            end else begin
                target = (entry_count[first] < entry_count[second]) ? first : second;
                if (count <= entry_count[target]) return;
            end
            entry_valid[target] = 1;
            entry_bin[target]   = bin;
            entry_count[target] = count;
        endfunction

    endclass

endpackage
