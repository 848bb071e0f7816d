// ==========================================================================
// scan_shift_tb.sv
// Shift of a random pattern through every scan chain
// ==========================================================================

`timescale 1ns / 1ps

// Top module of the level, which the script takes from its design file
`ifndef TSF_TOP
`define TSF_TOP tsf
`endif

module scan_shift_tb;

    localparam int  CHAINS     = 8;
    localparam int  EXTRA_BITS = 256;
    localparam int  MAX_BITS   = 4096;
    localparam real PERIOD     = 40.0;

    // ======================================================================
    // Design
    // ======================================================================

    logic        clk       = 1'b0;
    logic        cfg_clk   = 1'b0;
    logic        rst_n     = 1'b1;
    logic        cfg_rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic [7:0]  scan_in   = '0;
    wire  [7:0]  scan_out;

    wire         link0_ready;
    wire         link1_ready;
    wire         link2_ready;
    wire         link3_ready;
    wire         seg_valid;
    wire  [63:0] seg_data;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;

    `TSF_TOP dut (
        .clk         (clk),
        .cfg_clk     (cfg_clk),
        .rst_n       (rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .link0_valid (1'b0),
        .link0_data  (32'h0),
        .link0_ready (link0_ready),
        .link1_valid (1'b0),
        .link1_data  (32'h0),
        .link1_ready (link1_ready),
        .link2_valid (1'b0),
        .link2_data  (32'h0),
        .link2_ready (link2_ready),
        .link3_valid (1'b0),
        .link3_data  (32'h0),
        .link3_ready (link3_ready),
        .seg_valid   (seg_valid),
        .seg_data    (seg_data),
        .seg_ready   (1'b0),
        .cfg_req     (1'b0),
        .cfg_we      (1'b0),
        .cfg_addr    (12'h0),
        .cfg_wdata   (32'h0),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Both clocks at the shift rate, in phase
    always #(PERIOD / 2) clk     = ~clk;
    always #(PERIOD / 2) cfg_clk = ~cfg_clk;

    // ======================================================================
    // Chain lengths and patterns
    // ======================================================================

    int          length   [CHAINS];
    int          value;
    int          compared [CHAINS];
    int          errors   [CHAINS];
    logic        pattern  [CHAINS][MAX_BITS];
    int          shift_cycles;
    int          failures;
    logic [31:0] state;

    initial begin
        failures     = 0;
        shift_cycles = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("FAIL chain %0d has no length (+length%0d=N)", chain, chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] < 1 || length[chain] > MAX_BITS - EXTRA_BITS) begin
                $display("FAIL chain %0d length %0d is out of range", chain, length[chain]);
                $finish;
            end
            if (length[chain] + EXTRA_BITS > shift_cycles) begin
                shift_cycles = length[chain] + EXTRA_BITS;
            end
            compared[chain] = 0;
            errors[chain]   = 0;
        end

        // Xorshift stream, seeded apart for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
            for (int bit_index = 0; bit_index < shift_cycles; bit_index++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][bit_index] = state[0];
            end
        end
    end

    // ======================================================================
    // Shift
    // ======================================================================

    // Inputs change and outputs are sampled on the falling edge. After edge
    // n the last register of a chain of length L holds bit n - L.
    initial begin
        #1;
        @(negedge clk);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end

            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle + 1 >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== pattern[chain][cycle + 1 - length[chain]]) begin
                        if (errors[chain] < 4) begin
                            $display("FAIL chain %0d after %0d shifts: scan_out %b, expected %b",
                                     chain, cycle + 1, scan_out[chain],
                                     pattern[chain][cycle + 1 - length[chain]]);
                        end
                        errors[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  length %4d  compared %4d  mismatches %4d",
                     chain, length[chain], compared[chain], errors[chain]);
            if (errors[chain] != 0) begin
                $display("FAIL chain %0d does not shift through %0d registers", chain, length[chain]);
                failures++;
            end
        end

        // ==================================================================
        // Scan outputs gated off
        // ==================================================================

        scan_en = 1'b0;
        #1;
        check_gated("capture");
        repeat (8) begin
            @(negedge clk);
            check_gated("capture");
        end

        test_mode = 1'b0;
        #1;
        check_gated("func");
        repeat (8) begin
            @(negedge clk);
            check_gated("func");
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS  %0d chains, %0d shifts", CHAINS, shift_cycles);
        end else begin
            $display("SCAN SHIFT FAIL  %0d failures", failures);
        end
        $finish;
    end

    task automatic check_gated(input string mode);
        if (scan_out !== 8'h00) begin
            $display("FAIL scan_out is %b with scan_en low (%s)", scan_out, mode);
            failures++;
        end
    endtask

endmodule
