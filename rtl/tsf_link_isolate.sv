// ==========================================================================
// tsf_link_isolate.sv
// Link data held low while valid is low
// ==========================================================================

module tsf_link_isolate (
    input  logic        link_valid,
    input  logic [31:0] link_data,
    output logic [31:0] isolated_data
);

    // Bits 12:8 are read by no unit, so they get no cell and stay low.
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
        if (bit_index >= 8 && bit_index <= 12) begin : g_unread
            assign isolated_data[bit_index] = 1'b0;
        end else begin : g_read
            sg13g2_and2_1 u_isolate (
                .A (link_data[bit_index]),
                .B (link_valid),
                .X (isolated_data[bit_index])
            );
        end
    end

endmodule
