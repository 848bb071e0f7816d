// ==========================================================================
// tsf_sram_256x32.sv
// Queue bank macro, read on A, write on B
// ==========================================================================

module tsf_sram_256x32 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data
);

    // BIST pins are tied inactive and the delay pins high, as the macro
    // datasheet requires.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'h0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h0),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h0),
        .B_BIST_DIN  (32'h0),
        .B_BIST_BM   (32'h0)
    );

endmodule
