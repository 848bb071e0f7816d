// ==========================================================================
// tsf_candidates.sv
// Candidate hand-off, local maxima and output order
// ==========================================================================

module tsf_candidates (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  candidate_valid,
    input  logic [79:0] candidate_bin,
    input  logic [79:0] candidate_count,
    input  logic        window_end,
    input  logic [7:0]  window_number,
    input  logic [8:0]  window_pairs,
    input  logic [3:0]  bank_sweep_busy,
    input  logic [3:0]  bank_clear_busy,
    input  logic [3:0]  bank_busy,
    output logic        candidate_clear,
    output logic        sweep_start,
    output logic        window_done,
    input  logic        output_pending,
    output logic        word_valid,
    output logic        word_last,
    output logic [2:0]  word_rank,
    output logic [9:0]  word_bin,
    output logic [9:0]  word_count,
    output logic [7:0]  word_window,
    output logic [8:0]  word_pairs,
    input  logic        word_take,
    output logic        vote_busy,
    output logic        vote_clear_busy
);

    // ----------------------------------------------------------------------
    // End of window marker
    // ----------------------------------------------------------------------

    // The marker leaves the crossbar with the last issue and runs beside the
    // bank read, access, capture and modify stages, so stage 3 is the cycle
    // after the last vote is modified. Stage 4 is the first cycle in which
    // the entry copies hold the final entries.
    logic [4:0] end_stage;
    logic       handoff_pending;
    logic       closing;
    logic       finishing;
    logic       sweep_active;
    logic       handoff_request;
    logic       handoff;
    logic [7:0] pass_remaining;

    assign handoff_request = end_stage[4] || handoff_pending;
    assign handoff         = handoff_request && (pass_remaining == 8'd0) && !output_pending;
    assign finishing       = closing && !handoff_pending && !sweep_active;

    // Each bank registers the sweep start, so it sweeps from stage 3.
    assign sweep_start = end_stage[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_stage       <= '0;
            handoff_pending <= 1'b0;
            closing         <= 1'b0;
            sweep_active    <= 1'b0;
            candidate_clear <= 1'b0;
            window_done     <= 1'b0;
        end else begin
            end_stage       <= {end_stage[3:0], window_end};
            handoff_pending <= handoff_request && !handoff;
            closing         <= (closing || end_stage[4]) && !finishing;
            sweep_active    <= bank_sweep_busy != 4'd0;
            candidate_clear <= handoff;
            window_done     <= finishing;
        end
    end

    // ----------------------------------------------------------------------
    // Entry copies
    // ----------------------------------------------------------------------

    // The banks sit up to the length of the vote row away, so their entries
    // are copied here once they are final and the comparisons use the copy.
    logic [7:0] entry_valid;
    logic [9:0] entry_bin [8];
    logic [9:0] entry_count [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else if (end_stage[3]) begin
            entry_valid <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (end_stage[3]) begin
            for (int e = 0; e < 8; e++) begin
                entry_bin[e]   <= candidate_bin[10*e +: 10];
                entry_count[e] <= candidate_count[10*e +: 10];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Order and neighbourhood
    // ----------------------------------------------------------------------

    // One bit for each pair i < j. Entry i goes before entry j when its count
    // is greater, or equal with a lower bin. Bins in the list are distinct, so
    // j goes before i exactly when i does not go before j. The same relation
    // decides the local maxima and the output order. Inverting the bins turns
    // the tie rule into part of a single comparison.
    function automatic int order_index(int i, int j);
        return 7 * i - (i * (i - 1)) / 2 + (j - i - 1);
    endfunction

    logic [27:0] goes_before;
    logic [27:0] adjacent;

    for (genvar i = 0; i < 8; i++) begin : g_row
        for (genvar j = i + 1; j < 8; j++) begin : g_column
            logic [5:0] slope_difference;
            logic [5:0] offset_difference;

            assign slope_difference  = {1'b0, entry_bin[j][9:5]} - {1'b0, entry_bin[i][9:5]};
            assign offset_difference = {1'b0, entry_bin[j][4:0]} - {1'b0, entry_bin[i][4:0]};

            assign adjacent[order_index(i, j)] = ((slope_difference == 6'd0) || (slope_difference == 6'd1) || (slope_difference == 6'h3f))
                                              && ((offset_difference == 6'd0) || (offset_difference == 6'd1) || (offset_difference == 6'h3f));

            assign goes_before[order_index(i, j)] = {entry_count[i], ~entry_bin[i]} > {entry_count[j], ~entry_bin[j]};
        end
    end

    logic [7:0] local_maximum;

    for (genvar e = 0; e < 8; e++) begin : g_maximum
        logic [7:0] suppressors;

        for (genvar f = 0; f < 8; f++) begin : g_suppress
            if (f < e) begin : g_below
                assign suppressors[f] = entry_valid[f] && adjacent[order_index(f, e)] && goes_before[order_index(f, e)];
            end else if (f > e) begin : g_above
                assign suppressors[f] = entry_valid[f] && adjacent[order_index(e, f)] && !goes_before[order_index(e, f)];
            end else begin : g_self
                assign suppressors[f] = 1'b0;
            end
        end

        assign local_maximum[e] = entry_valid[e] && (suppressors == 8'd0);
    end

    // ----------------------------------------------------------------------
    // Pass registers
    // ----------------------------------------------------------------------

    logic [9:0]  pass_bin [8];
    logic [9:0]  pass_count [8];
    logic [27:0] pass_order;
    logic [7:0]  pass_window;
    logic [8:0]  pass_pairs;
    logic [2:0]  pass_rank;
    logic [7:0]  first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_remaining <= '0;
            pass_rank      <= '0;
        end else if (handoff) begin
            pass_remaining <= local_maximum;
            pass_rank      <= '0;
        end else if (word_take) begin
            pass_remaining <= pass_remaining & ~first;
            pass_rank      <= pass_rank + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (handoff) begin
            for (int i = 0; i < 8; i++) begin
                pass_bin[i]   <= entry_bin[i];
                pass_count[i] <= entry_count[i];
            end
            pass_order  <= goes_before;
            pass_window <= window_number;
            pass_pairs  <= window_pairs;
        end
    end

    // ----------------------------------------------------------------------
    // Next word
    // ----------------------------------------------------------------------

    for (genvar e = 0; e < 8; e++) begin : g_first
        logic [7:0] ahead;

        for (genvar f = 0; f < 8; f++) begin : g_ahead
            if (f < e) begin : g_below
                assign ahead[f] = pass_remaining[f] && pass_order[order_index(f, e)];
            end else if (f > e) begin : g_above
                assign ahead[f] = pass_remaining[f] && !pass_order[order_index(e, f)];
            end else begin : g_self
                assign ahead[f] = 1'b0;
            end
        end

        assign first[e] = pass_remaining[e] && (ahead == 8'd0);
    end

    always_comb begin
        word_bin   = '0;
        word_count = '0;
        for (int e = 0; e < 8; e++) begin
            word_bin   = word_bin | ({10{first[e]}} & pass_bin[e]);
            word_count = word_count | ({10{first[e]}} & pass_count[e]);
        end
    end

    assign word_valid  = pass_remaining != 8'd0;
    assign word_last   = (pass_remaining & ~first) == 8'd0;
    assign word_rank   = pass_rank;
    assign word_window = pass_window;
    assign word_pairs  = pass_pairs;

    // ----------------------------------------------------------------------
    // Region activity
    // ----------------------------------------------------------------------

    assign vote_busy = (bank_busy != 4'd0)
                    || (end_stage != 5'd0)
                    || handoff_pending
                    || closing
                    || word_valid;

    assign vote_clear_busy = bank_clear_busy != 4'd0;

endmodule
