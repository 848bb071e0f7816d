// ==========================================================================
// tsf_merge.sv
// Merge unit, head registers and radius pair issue
// ==========================================================================

module tsf_merge #(
    parameter  int WIRES = 64,
    localparam int BANKS = WIRES / 8
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Window sequencer
    input  logic                   read_start,
    input  logic [WIRES-1:0][1:0]  closed_count,
    input  logic [7:0]             closed_window,
    input  logic [9:0]             closed_threshold,
    output logic                   merge_release,
    output logic                   merge_busy,

    // Queue banks
    input  logic [BANKS-1:0][9:0]  capture_data,
    input  logic [BANKS-1:0][15:0] capture_select,
    input  logic [BANKS-1:0]       bank_read_busy,

    // Radius pairs
    output logic                   pair_valid,
    input  logic                   pair_ready,
    output logic [1:0]             pair_layer,
    output logic [3:0]             pair_index_a,
    output logic [3:0]             pair_index_b,
    output logic [9:0]             pair_radius_a,
    output logic [9:0]             pair_radius_b,
    output logic                   pair_last,
    output logic [7:0]             pair_window,
    output logic [9:0]             pair_threshold,

    output logic                   count_pairs
);

    localparam int LAYER_WIRES = WIRES / 4;
    localparam int LAYER_PAIRS = 2 * LAYER_WIRES;
    localparam int PAIRS       = 3 * LAYER_PAIRS;

    // ----------------------------------------------------------------------
    // Pair table
    // ----------------------------------------------------------------------

    // Position v = layer pair, index of wire a, partner. The positions run in
    // issue order. One position per layer pair has no partner wire and stays 0.
    function automatic int pair_layer_of(int position);
        return position / LAYER_PAIRS;
    endfunction

    function automatic int pair_index_a_of(int position);
        return (position % LAYER_PAIRS) / 2;
    endfunction

    function automatic int pair_index_b_of(int position);
        int layer;

        layer = pair_layer_of(position);
        return pair_index_a_of(position) + (position % 2) - ((layer % 2 == 0) ? 1 : 0);
    endfunction

    function automatic bit pair_exists(int position);
        return (pair_index_b_of(position) >= 0) && (pair_index_b_of(position) < LAYER_WIRES);
    endfunction

    function automatic int wire_a_of(int position);
        return pair_layer_of(position) * LAYER_WIRES + pair_index_a_of(position);
    endfunction

    function automatic int wire_b_of(int position);
        return (pair_layer_of(position) + 1) * LAYER_WIRES + pair_index_b_of(position);
    endfunction

    function automatic int bank_of(int w);
        return ((w % LAYER_WIRES) + 2 * (w / LAYER_WIRES)) % BANKS;
    endfunction

    function automatic int select_of(int w, int entry);
        return 2 * (2 * (w / LAYER_WIRES) + (w % LAYER_WIRES) / 8) + entry;
    endfunction

    function automatic logic [PAIRS-1:0] lowest_one(input logic [PAIRS-1:0] bits);
        logic [PAIRS-1:0] below;

        below = bits << 1;
        for (int step = 1; step < PAIRS; step = step * 2) begin
            below = below | (below << step);
        end
        return bits & ~below;
    endfunction

    // ----------------------------------------------------------------------
    // Head registers
    // ----------------------------------------------------------------------

    logic [WIRES-1:0][1:0][9:0] head_data;
    logic [WIRES-1:0][1:0]      head_valid;
    logic [WIRES-1:0][1:0]      capture_hit;
    logic [WIRES-1:0][1:0][9:0] current_data;
    logic [WIRES-1:0][1:0]      current_valid;
    logic                       release_now;

    // A capture is usable in its own cycle, so the first pair of a window
    // leaves two cycles after its read.
    for (genvar w = 0; w < WIRES; w++) begin : g_head
        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            assign capture_hit[w][entry]   = capture_select[bank_of(w)][select_of(w, entry)];
            assign current_data[w][entry]  = capture_hit[w][entry] ? capture_data[bank_of(w)]
                                                                         : head_data[w][entry];
            assign current_valid[w][entry] = capture_hit[w][entry] || head_valid[w][entry];

            always_ff @(posedge clk) begin
                if (capture_hit[w][entry]) begin
                    head_data[w][entry] <= capture_data[bank_of(w)];
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head_valid[w][entry] <= 1'b0;
                end else begin
                    head_valid[w][entry] <= current_valid[w][entry] && !release_now;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Pair search
    // ----------------------------------------------------------------------

    logic [WIRES-1:0] hit;
    logic [WIRES-1:0] two;
    logic [PAIRS-1:0] pair_hit;
    logic [PAIRS-1:0] done;
    logic [PAIRS-1:0] remaining;
    logic [PAIRS-1:0] found;
    logic             active;
    logic             searching;

    for (genvar w = 0; w < WIRES; w++) begin : g_hit
        assign hit[w] = (closed_count[w] != 2'd0);
        assign two[w] = closed_count[w][1];
    end

    for (genvar position = 0; position < PAIRS; position++) begin : g_pair
        if (pair_exists(position)) begin : g_real
            assign pair_hit[position] = hit[wire_a_of(position)] && hit[wire_b_of(position)];
        end else begin : g_none
            assign pair_hit[position] = 1'b0;
        end
    end

    assign searching = active || read_start;
    assign remaining = pair_hit & ~done;
    assign found     = lowest_one(remaining);

    // ----------------------------------------------------------------------
    // Found pair
    // ----------------------------------------------------------------------

    logic             found_valid;
    logic [PAIRS-1:0] found_pair;
    logic             found_load;
    logic             current_load;

    assign found_load = searching && (!found_valid || current_load);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
            found_pair  <= '0;
            done        <= '0;
        end else if (release_now) begin
            found_valid <= 1'b0;
            done        <= '0;
        end else if (found_load) begin
            found_valid <= (remaining != '0);
            found_pair  <= found;
            done        <= done | found;
        end
    end

    // ----------------------------------------------------------------------
    // Decode
    // ----------------------------------------------------------------------

    logic [WIRES-1:0] decode_a;
    logic [WIRES-1:0] decode_b;
    logic [1:0]       decode_layer;
    logic [3:0]       decode_index_a;
    logic [3:0]       decode_index_b;

    always_comb begin
        decode_a       = '0;
        decode_b       = '0;
        decode_layer   = '0;
        decode_index_a = '0;
        decode_index_b = '0;

        for (int position = 0; position < PAIRS; position++) begin
            if (pair_exists(position) && found_pair[position]) begin
                decode_a[wire_a_of(position)] = 1'b1;
                decode_b[wire_b_of(position)] = 1'b1;
                decode_layer   = decode_layer   | 2'(pair_layer_of(position));
                decode_index_a = decode_index_a | 4'(pair_index_a_of(position));
                decode_index_b = decode_index_b | 4'(pair_index_b_of(position));
            end
        end
    end

    // ----------------------------------------------------------------------
    // Current wire pair
    // ----------------------------------------------------------------------

    logic             current_pair_valid;
    logic [WIRES-1:0] current_a;
    logic [WIRES-1:0] current_b;
    logic             current_a_two;
    logic             current_b_two;
    logic [1:0]       current_layer;
    logic [3:0]       current_index_a;
    logic [3:0]       current_index_b;
    logic [1:0]       current_step;

    logic             issue;
    logic             last_step;
    logic             spare_valid;

    assign last_step    = (current_step == {current_a_two && current_b_two, current_a_two || current_b_two});
    assign current_load = !current_pair_valid || (issue && last_step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_pair_valid <= 1'b0;
            current_a          <= '0;
            current_b          <= '0;
            current_a_two      <= 1'b0;
            current_b_two      <= 1'b0;
            current_layer      <= '0;
            current_index_a    <= '0;
            current_index_b    <= '0;
            current_step       <= '0;
        end else if (current_load) begin
            current_pair_valid <= found_valid;
            current_a          <= decode_a;
            current_b          <= decode_b;
            current_a_two      <= ((decode_a & two) != '0);
            current_b_two      <= ((decode_b & two) != '0);
            current_layer      <= decode_layer;
            current_index_a    <= decode_index_a;
            current_index_b    <= decode_index_b;
            current_step       <= '0;
        end else if (issue) begin
            current_step <= current_step + 2'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Radius selection
    // ----------------------------------------------------------------------

    // Steps run (a0, b0), (a0, b1), (a1, b0), (a1, b1), without the entries
    // that a wire does not have.
    logic       entry_a;
    logic       entry_b;
    logic [9:0] radius_a;
    logic [9:0] radius_b;
    logic       ready_a;
    logic       ready_b;

    assign entry_a = current_b_two ? current_step[1] : current_step[0];
    assign entry_b = current_b_two && current_step[0];

    always_comb begin
        radius_a = '0;
        radius_b = '0;
        ready_a  = 1'b0;
        ready_b  = 1'b0;

        for (int w = 0; w < WIRES; w++) begin
            radius_a = radius_a | ({10{current_a[w]}} & current_data[w][entry_a]);
            radius_b = radius_b | ({10{current_b[w]}} & current_data[w][entry_b]);
            ready_a  = ready_a  | (current_a[w] && current_valid[w][entry_a]);
            ready_b  = ready_b  | (current_b[w] && current_valid[w][entry_b]);
        end
    end

    assign issue = current_pair_valid && ready_a && ready_b && !spare_valid;

    // ----------------------------------------------------------------------
    // Output register and spare
    // ----------------------------------------------------------------------

    typedef struct packed {
        logic [1:0] layer;
        logic [3:0] index_a;
        logic [3:0] index_b;
        logic [9:0] radius_a;
        logic [9:0] radius_b;
        logic       last;
        logic [7:0] window;
        logic [9:0] threshold;
    } pair_t;

    pair_t issued;
    pair_t output_pair;
    pair_t spare_pair;
    logic  output_free;

    // The spare keeps pair_ready out of the issue logic.
    assign issued.layer     = current_layer;
    assign issued.index_a   = current_index_a;
    assign issued.index_b   = current_index_b;
    assign issued.radius_a  = radius_a;
    assign issued.radius_b  = radius_b;
    assign issued.last      = last_step && !found_valid && (remaining == '0);
    assign issued.window    = closed_window;
    assign issued.threshold = closed_threshold;

    assign output_free = !pair_valid || pair_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            pair_valid  <= spare_valid || issue || !output_free;
            spare_valid <= (spare_valid || issue) && !output_free;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free && spare_valid) begin
            output_pair <= spare_pair;
        end else if (output_free && issue) begin
            output_pair <= issued;
        end

        if (issue && !output_free) begin
            spare_pair <= issued;
        end
    end

    assign pair_layer     = output_pair.layer;
    assign pair_index_a   = output_pair.index_a;
    assign pair_index_b   = output_pair.index_b;
    assign pair_radius_a  = output_pair.radius_a;
    assign pair_radius_b  = output_pair.radius_b;
    assign pair_last      = output_pair.last;
    assign pair_window    = output_pair.window;
    assign pair_threshold = output_pair.threshold;

    assign count_pairs = pair_valid && pair_ready;

    // ----------------------------------------------------------------------
    // Release
    // ----------------------------------------------------------------------

    // The window is held until its last pair has been issued and every bank
    // has delivered its last capture, so no late capture lands in the next
    // window's head registers.
    assign release_now = active
                      && !current_pair_valid
                      && !found_valid
                      && (remaining == '0)
                      && (bank_read_busy == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            merge_release <= 1'b0;
        end else begin
            active        <= read_start || (active && !release_now);
            merge_release <= release_now;
        end
    end

    assign merge_busy = active || pair_valid || spare_valid;

endmodule
