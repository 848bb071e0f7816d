// ==========================================================================
// tsf_queue_xbar.sv
// Queue write crossbar, round-robin per bank
// ==========================================================================

module tsf_queue_xbar #(
    parameter  int WIRES = 64,
    localparam int BANKS = WIRES / 8
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // Distance converters
    input  logic [3:0]                  link_valid,
    input  logic [3:0]                  link_eow,
    input  logic [3:0][BANKS-1:0]       link_bank,
    input  logic [3:0][2:0]             link_slot,
    input  logic [3:0][9:0]             link_distance,
    output logic [3:0]                  link_take,

    // Window sequencer
    input  logic                        close_pulse,
    output logic [3:0]                  eow_at_head,

    // Queue banks
    output logic [BANKS-1:0]            write_request,
    output logic [BANKS-1:0][2:0]       write_slot,
    output logic [BANKS-1:0][9:0]       write_distance
);

    logic [BANKS-1:0][1:0] first_link;
    logic [BANKS-1:0][3:0] grant;

    // ----------------------------------------------------------------------
    // Arbitration
    // ----------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            logic [3:0] request;
            logic       found;
            logic [1:0] link;

            for (int k = 0; k < 4; k++) begin
                request[k] = link_valid[k] && !link_eow[k] && link_bank[k][bank];
            end

            grant[bank] = '0;
            found       = 1'b0;

            for (int offset = 0; offset < 4; offset++) begin
                link = first_link[bank] + 2'(offset);
                if (request[link] && !found) begin
                    grant[bank][link] = 1'b1;
                    found             = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_link <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int k = 0; k < 4; k++) begin
                    if (grant[bank][k]) begin
                        first_link[bank] <= 2'(k + 1);
                    end
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Bank write ports
    // ----------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            write_request[bank]  = |grant[bank];
            write_slot[bank]     = '0;
            write_distance[bank] = '0;

            for (int k = 0; k < 4; k++) begin
                write_slot[bank]     = write_slot[bank]     | ({3{grant[bank][k]}}  & link_slot[k]);
                write_distance[bank] = write_distance[bank] | ({10{grant[bank][k]}} & link_distance[k]);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Link advance
    // ----------------------------------------------------------------------

    // An EOW word waits at the head of its link until the window closes, so
    // the close sees every earlier word of that link already granted.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic granted;

            granted = 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
                granted = granted || grant[bank][k];
            end

            eow_at_head[k] = link_valid[k] && link_eow[k];
            link_take[k]   = granted || (eow_at_head[k] && close_pulse);
        end
    end

endmodule
