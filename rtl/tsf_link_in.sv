// ==========================================================================
// tsf_link_in.sv
// Cluster link ingress with skid register and EOW hold
// ==========================================================================

module tsf_link_in #(
    parameter int LINK  = 0,
    parameter int WIRES = 64
) (
    input  logic        clk,
    input  logic        rst_n,

    // Cluster link
    input  logic        link_valid,
    input  logic [31:0] link_data,
    output logic        link_ready,

    // Window sequencer
    input  logic        window_open,
    input  logic        force_eow,
    input  logic        close_pulse,
    output logic        eow_accepted,
    output logic        forced,
    output logic        wrong_link,

    // Distance converter
    output logic        out_valid,
    output logic        out_eow,
    output logic [5:0]  out_wire,
    output logic [11:0] out_time,
    input  logic        out_ready,

    // Region activity
    output logic        cluster_held,
    output logic        busy
);

    typedef struct packed {
        logic        eow;
        logic [5:0]  wire_number;
        logic [11:0] time_ticks;
    } link_word_t;

    link_word_t word_head;
    link_word_t word_next;
    logic [1:0] held_count;
    logic       eow_held;
    logic       marker_pending;

    // ----------------------------------------------------------------------
    // Accept and drop
    // ----------------------------------------------------------------------

    link_word_t incoming;
    logic       accept;
    logic       accept_eow;
    logic       head_present;
    logic       head_wrong;
    logic       pop;
    logic       marker_pop;
    logic       force_apply;

    assign incoming.eow         = link_data[31];
    assign incoming.wire_number = link_data[30:25];
    assign incoming.time_ticks  = link_data[24:13];

    assign accept     = link_valid && link_ready;
    assign accept_eow = accept && link_data[31];

    assign head_present = (held_count != 2'd0);
    assign head_wrong   = !word_head.eow
                       && ((word_head.wire_number[5:4] != 2'(LINK))
                        || ({1'b0, word_head.wire_number} >= 7'(WIRES)));

    assign pop        = head_present && (head_wrong || out_ready);
    assign marker_pop = !head_present && marker_pending && out_ready;

    // A forced boundary goes behind the words already accepted, so they stay
    // in the window that the timeout closes.
    assign force_apply = force_eow && !eow_held && !accept_eow;

    // ----------------------------------------------------------------------
    // Output word
    // ----------------------------------------------------------------------

    assign out_valid = (head_present && !head_wrong) || (!head_present && marker_pending);
    assign out_eow   = head_present ? word_head.eow : 1'b1;
    assign out_wire  = word_head.wire_number;
    assign out_time  = word_head.time_ticks;

    assign wrong_link = head_present && head_wrong;

    // ----------------------------------------------------------------------
    // Skid register
    // ----------------------------------------------------------------------

    logic [1:0] next_count;
    logic       next_eow_held;

    assign next_count    = held_count + {1'b0, accept} - {1'b0, pop};
    assign next_eow_held = !close_pulse && (eow_held || accept_eow || force_apply);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_head <= '0;
            word_next <= '0;
        end else begin
            if (pop && (held_count == 2'd2)) begin
                word_head <= word_next;
            end else if (accept && ((held_count == 2'd0) || pop)) begin
                word_head <= incoming;
            end

            if (accept && (pop ? (held_count == 2'd2) : (held_count == 2'd1))) begin
                word_next <= incoming;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Ready and EOW hold
    // ----------------------------------------------------------------------

    // Ready is registered, so it is computed from the next count.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_count     <= 2'd0;
            eow_held       <= 1'b0;
            marker_pending <= 1'b0;
            link_ready     <= 1'b0;
            eow_accepted   <= 1'b0;
            forced         <= 1'b0;
        end else begin
            held_count     <= next_count;
            eow_held       <= next_eow_held;
            marker_pending <= (marker_pending && !marker_pop) || force_apply;
            link_ready     <= window_open && !next_eow_held && (next_count != 2'd2);
            eow_accepted   <= accept_eow;
            forced         <= force_apply;
        end
    end

    // ----------------------------------------------------------------------
    // Activity
    // ----------------------------------------------------------------------

    assign cluster_held = ((held_count != 2'd0) && !word_head.eow)
                       || ((held_count == 2'd2) && !word_next.eow);

    assign busy = head_present || marker_pending || eow_accepted || forced;

endmodule
