// ==========================================================================
// handoff_top.v
// Small top around the tsf timing view
// ==========================================================================

module handoff_top (
    input  wire clk,
    input  wire cfg_clk,
    input  wire rst_n,
    input  wire valid_in,
    input  wire scan_bit_in,
    output wire ready_out,
    output wire scan_bit_out
);

    wire link_valid;
    wire link_ready;
    wire scan_in;
    wire scan_out;
    wire [6:0] scan_unused;

    // Launch registers
    sg13g2_dfrbp_1 valid_reg (.CLK(clk), .RESET_B(rst_n), .D(valid_in),    .Q(link_valid), .Q_N());
    sg13g2_dfrbp_1 scan_reg  (.CLK(clk), .RESET_B(rst_n), .D(scan_bit_in), .Q(scan_in),    .Q_N());

    tsf u_tsf (
        .clk          (clk),
        .cfg_clk      (cfg_clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (rst_n),
        .link0_valid  (link_valid),
        .link0_ready  (link_ready),
        .scan_in      ({7'b0, scan_in}),
        .scan_out     ({scan_unused, scan_out})
    );

    // Capture registers
    sg13g2_dfrbp_1 ready_reg (.CLK(clk), .RESET_B(rst_n), .D(link_ready), .Q(ready_out),    .Q_N());
    sg13g2_dfrbp_1 out_reg   (.CLK(clk), .RESET_B(rst_n), .D(scan_out),   .Q(scan_bit_out), .Q_N());

endmodule
