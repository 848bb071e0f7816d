// ==========================================================================
// kit_cells.sv
// Two-state models of the kit cells that the RTL instantiates
// ==========================================================================
// The kit's own cell models hold UDPs and specify blocks, which this
// bench's simulator does not take.

module sg13g2_and2_1 (output wire X, input wire A, input wire B);
    assign X = A & B;
endmodule

module sg13g2_or2_1 (output wire X, input wire A, input wire B);
    assign X = A | B;
endmodule

module sg13g2_a21o_1 (output wire X, input wire A1, input wire A2, input wire B1);
    assign X = (A1 & A2) | B1;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule
