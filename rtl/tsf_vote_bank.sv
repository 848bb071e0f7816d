// ==========================================================================
// tsf_vote_bank.sv
// Vote bank pipeline with forwarding and two candidates
// ==========================================================================

module tsf_vote_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        vote_valid,
    input  logic [7:0]  vote_address,
    input  logic [9:0]  threshold_minus_one,
    input  logic        sweep_start,
    input  logic        candidate_clear,
    output logic [1:0]  candidate_valid,
    output logic [19:0] candidate_bin,
    output logic [19:0] candidate_count,
    output logic        sweep_busy,
    output logic        clear_busy,
    output logic        busy
);

    localparam logic [1:0] BANK_BITS = 2'(BANK);

    // ----------------------------------------------------------------------
    // Pipeline registers
    // ----------------------------------------------------------------------

    logic        read_valid;
    logic [7:0]  read_address;
    logic        access_valid;
    logic [7:0]  access_address;
    logic        capture_valid;
    logic [7:0]  capture_address;
    logic [15:0] capture_word;

    logic        write_enable;
    logic [7:0]  write_address;
    logic [15:0] write_data;
    logic        last_write_enable;
    logic [7:0]  last_write_address;
    logic [15:0] last_write_data;
    logic [9:0]  older_write_count;

    logic        select_near;
    logic        select_last;
    logic        select_older;
    logic        select_stored;

    logic [5:0]  vote_tag;
    logic [7:0]  sweep_address;
    logic        sweep_request;

    logic [1:0]  entry_valid;
    logic [7:0]  entry_address [2];
    logic [9:0]  entry_count [2];

    logic [15:0] read_data;

    // ----------------------------------------------------------------------
    // Macro
    // ----------------------------------------------------------------------

    tsf_sram_256x16 u_sram (
        .clk           (clk),
        .read_enable   (read_valid),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // ----------------------------------------------------------------------
    // Read, access and capture
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid      <= 1'b0;
            read_address    <= '0;
            access_valid    <= 1'b0;
            access_address  <= '0;
            capture_valid   <= 1'b0;
            capture_address <= '0;
        end else begin
            read_valid    <= vote_valid;
            access_valid  <= read_valid;
            capture_valid <= access_valid;

            if (vote_valid) begin
                read_address <= vote_address;
            end

            if (read_valid) begin
                access_address <= read_address;
            end

            if (access_valid) begin
                capture_address <= access_address;
            end
        end
    end

    // The macro output arrives 5.3 ns after the edge at the slow corner, so
    // it is registered every cycle with no enable or other logic in front.
    always_ff @(posedge clk) begin
        capture_word <= read_data;
    end

    // ----------------------------------------------------------------------
    // Next port B write
    // ----------------------------------------------------------------------

    logic       sweep_write;
    logic       next_write_enable;
    logic [7:0] next_write_address;
    logic [5:0] next_write_tag;

    assign sweep_write = !capture_valid && (clear_busy || sweep_busy || sweep_request);

    assign next_write_enable  = capture_valid || sweep_write;
    assign next_write_address = capture_valid ? capture_address : sweep_address;
    assign next_write_tag     = capture_valid ? vote_tag : 6'd0;

    // ----------------------------------------------------------------------
    // Forwarding selection
    // ----------------------------------------------------------------------

    // Hits are found one stage ahead against the writes that the vote will
    // see at distances 1, 2 and 3 in its modify cycle, so only the count of
    // the oldest write is kept. A write at distance 3 lands on the edge that
    // reads the macro, so that read is undefined and the forwarded word
    // replaces it.
    logic near_hit;
    logic last_hit;
    logic older_hit;
    logic near_tag_match;
    logic last_tag_match;
    logic older_tag_match;

    assign near_hit  = next_write_enable && (next_write_address == access_address);
    assign last_hit  = write_enable && (write_address == access_address);
    assign older_hit = last_write_enable && (last_write_address == access_address);

    assign near_tag_match  = (next_write_tag == vote_tag);
    assign last_tag_match  = (write_data[15:10] == vote_tag);
    assign older_tag_match = (last_write_data[15:10] == vote_tag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_near   <= 1'b0;
            select_last   <= 1'b0;
            select_older  <= 1'b0;
            select_stored <= 1'b0;
        end else begin
            select_near   <= near_hit && near_tag_match;
            select_last   <= !near_hit && last_hit && last_tag_match;
            select_older  <= !near_hit && !last_hit && older_hit && older_tag_match;
            select_stored <= !near_hit && !last_hit && !older_hit;
        end
    end

    // ----------------------------------------------------------------------
    // Modify
    // ----------------------------------------------------------------------

    // A forwarded word with another tag selects nothing and reads as zero.
    // The bank tag serves every vote in flight, because the next window's
    // first pair waits until the sweep that advances the tag is done.
    logic [9:0] stored_count;
    logic [9:0] other_count;
    logic [9:0] near_count;

    assign stored_count = (capture_word[15:10] == vote_tag) ? capture_word[9:0] : 10'd0;
    assign near_count   = write_data[9:0];

    assign other_count = ({10{select_last}} & last_write_data[9:0])
                       | ({10{select_older}} & older_write_count)
                       | ({10{select_stored}} & stored_count);

    // Both inputs of the distance-1 select are incremented and compared in
    // parallel to keep the select last on the loop.
    logic [9:0] near_increment;
    logic [9:0] other_increment;
    logic [9:0] new_count;

    assign near_increment  = (&near_count) ? near_count : near_count + 10'd1;
    assign other_increment = (&other_count) ? other_count : other_count + 10'd1;
    assign new_count       = select_near ? near_increment : other_increment;

    // count + 1 >= T is count >= T - 1, and count + 1 > E is count >= E
    // unless E is already saturated.
    logic       reaches_threshold;
    logic [1:0] beats_entry;
    logic [1:0] entry_saturated;

    assign reaches_threshold = select_near ? (near_count >= threshold_minus_one)
                                           : (other_count >= threshold_minus_one);

    for (genvar k = 0; k < 2; k++) begin : g_beats
        assign entry_saturated[k] = &entry_count[k];
        assign beats_entry[k] = !entry_saturated[k]
                              && (select_near ? (near_count >= entry_count[k])
                                              : (other_count >= entry_count[k]));
    end

    // ----------------------------------------------------------------------
    // Candidate update
    // ----------------------------------------------------------------------

    logic [1:0] entry_hit;
    logic       first_is_smaller;
    logic [1:0] entry_update;
    logic [1:0] entry_take;

    assign entry_hit[0] = entry_valid[0] && (entry_address[0] == capture_address);
    assign entry_hit[1] = entry_valid[1] && (entry_address[1] == capture_address);

    assign first_is_smaller = entry_count[0] < entry_count[1];

    always_comb begin
        entry_update = 2'b00;
        entry_take   = 2'b00;

        if (capture_valid) begin
            if (entry_hit[0]) begin
                entry_update[0] = 1'b1;
            end else if (entry_hit[1]) begin
                entry_update[1] = 1'b1;
            end else if (reaches_threshold) begin
                if (!entry_valid[0]) begin
                    entry_take[0] = 1'b1;
                end else if (!entry_valid[1]) begin
                    entry_take[1] = 1'b1;
                end else if (first_is_smaller) begin
                    entry_take[0] = beats_entry[0];
                end else begin
                    entry_take[1] = beats_entry[1];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
        end else if (candidate_clear) begin
            entry_valid <= 2'b00;
        end else begin
            entry_valid <= entry_valid | entry_take;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if (entry_take[k]) begin
                entry_address[k] <= capture_address;
            end

            if (entry_take[k] || entry_update[k]) begin
                entry_count[k] <= new_count;
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_entry
        assign candidate_bin[10*k +: 10]   = {entry_address[k][7:5], BANK_BITS, entry_address[k][4:0]};
        assign candidate_count[10*k +: 10] = entry_count[k];
    end

    assign candidate_valid = entry_valid;

    // ----------------------------------------------------------------------
    // Port B write and write history
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable       <= 1'b0;
            write_address      <= '0;
            last_write_enable  <= 1'b0;
            last_write_address <= '0;
        end else begin
            write_enable      <= next_write_enable;
            last_write_enable <= write_enable;

            if (next_write_enable) begin
                write_address <= next_write_address;
            end

            if (write_enable) begin
                last_write_address <= write_address;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (next_write_enable) begin
            write_data <= capture_valid ? {vote_tag, new_count} : 16'h0000;
        end

        if (write_enable) begin
            last_write_data <= write_data;
        end

        if (last_write_enable) begin
            older_write_count <= last_write_data[9:0];
        end
    end

    // ----------------------------------------------------------------------
    // Clear, sweep and vote tag
    // ----------------------------------------------------------------------

    // The clear after reset walks all 256 words and leaves the address at 0,
    // so each later sweep of 8 words advances the sweep counter in bits 7:3.
    logic clear_last;
    logic sweep_last;

    assign clear_last = sweep_write && clear_busy && (sweep_address == 8'hff);
    assign sweep_last = sweep_write && !clear_busy && (sweep_address[2:0] == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= '0;
            sweep_request <= 1'b0;
            clear_busy    <= 1'b1;
            sweep_busy    <= 1'b0;
            vote_tag      <= '0;
        end else begin
            sweep_request <= sweep_start;

            if (sweep_write) begin
                sweep_address <= sweep_address + 8'd1;
            end

            if (clear_last) begin
                clear_busy <= 1'b0;
            end

            if (sweep_last) begin
                sweep_busy <= 1'b0;
            end else if (sweep_request) begin
                sweep_busy <= 1'b1;
            end

            if (sweep_last) begin
                vote_tag <= vote_tag + 6'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Region activity
    // ----------------------------------------------------------------------

    assign busy = read_valid
               || access_valid
               || capture_valid
               || write_enable
               || last_write_enable
               || sweep_request
               || sweep_busy
               || clear_busy;

endmodule
