// ==========================================================================
// xprop_tb.sv
// Four-state check of the outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

// Top module and size of the level, which the script takes from its
// design file
`ifndef TSF_TOP
`define TSF_TOP tsf
`endif
`ifndef TSF_WIRES
`define TSF_WIRES 64
`endif

module xprop_tb;

    localparam real CORE_PERIOD    = 7.142;
    localparam real CONTROL_PERIOD = 40.0;
    localparam int  RESET_CYCLES   = 3;
    localparam int  WAIT_LIMIT     = 2000;
    localparam int  REPORT_LIMIT   = 10;
    localparam int  LAYER_WIRES    = `TSF_WIRES / 4;

    localparam logic [11:0] REG_CONTROL   = 12'h000;
    localparam logic [11:0] REG_STATUS    = 12'h001;
    localparam logic [11:0] REG_THRESHOLD = 12'h002;
    localparam logic [11:0] REG_WINDOWS   = 12'h020;

    localparam logic [31:0] EOW_WORD = 32'h8000_0000;

    // ======================================================================
    // Design
    // ======================================================================

    logic        clk       = 1'b0;
    logic        cfg_clk   = 1'b0;
    logic        rst_n     = 1'b1;
    logic        cfg_rst_n = 1'b1;

    logic [3:0]  link_valid = '0;
    logic [31:0] link_data [4];
    wire  [3:0]  link_ready;

    wire         seg_valid;
    wire  [63:0] seg_data;
    logic        seg_ready = 1'b1;

    logic        cfg_req   = 1'b0;
    logic        cfg_we    = 1'b0;
    logic [11:0] cfg_addr  = '0;
    logic [31:0] cfg_wdata = '0;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;

    wire  [7:0]  scan_out;

    initial begin
        for (int link = 0; link < 4; link++) begin
            link_data[link] = '0;
        end
    end

    `TSF_TOP dut (
        .clk         (clk),
        .cfg_clk     (cfg_clk),
        .rst_n       (rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .link0_valid (link_valid[0]),
        .link0_data  (link_data[0]),
        .link0_ready (link_ready[0]),
        .link1_valid (link_valid[1]),
        .link1_data  (link_data[1]),
        .link1_ready (link_ready[1]),
        .link2_valid (link_valid[2]),
        .link2_data  (link_data[2]),
        .link2_ready (link_ready[2]),
        .link3_valid (link_valid[3]),
        .link3_data  (link_data[3]),
        .link3_ready (link_ready[3]),
        .seg_valid   (seg_valid),
        .seg_data    (seg_data),
        .seg_ready   (seg_ready),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    // The control clock starts off the core clock's edges.
    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #5.3;
        forever #(CONTROL_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    // ======================================================================
    // Output checks
    // ======================================================================

    // Outputs are sampled on the falling edge of their own clock, from the
    // end of the first reset of their domain onwards.
    logic core_checking    = 1'b0;
    logic control_checking = 1'b0;
    int   core_cycles      = 0;
    int   control_cycles   = 0;
    int   segments         = 0;
    int   acknowledges     = 0;
    int   failures         = 0;

    task automatic fail(input string message);
        if (failures < REPORT_LIMIT) begin
            $display("FAIL %0.1f ns: %s", $realtime, message);
        end
        failures++;
    endtask

    always @(negedge clk) begin
        if (core_checking) begin
            core_cycles++;
            if ($isunknown(link_ready)) begin
                fail($sformatf("link ready %b", link_ready));
            end
            if ($isunknown(seg_valid)) begin
                fail("seg_valid unknown");
            end
            if (seg_valid === 1'b1 && $isunknown(seg_data)) begin
                fail($sformatf("seg_data %h with seg_valid", seg_data));
            end
            if (seg_valid === 1'b1 && seg_ready === 1'b1) begin
                segments++;
            end
            if (scan_out !== 8'h00) begin
                fail($sformatf("scan_out %b", scan_out));
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (control_checking) begin
            control_cycles++;
            if ($isunknown(cfg_ack)) begin
                fail("cfg_ack unknown");
            end
            if ($isunknown(cfg_rdata)) begin
                fail($sformatf("cfg_rdata %h", cfg_rdata));
            end
            if (cfg_ack === 1'b1) begin
                acknowledges++;
            end
        end
    end

    // ======================================================================
    // Transfers
    // ======================================================================

    // The word is taken on the rising edge after a falling edge that sees
    // ready high.
    task automatic send_word(input int link, input logic [31:0] word);
        int waited;

        waited           = 0;
        link_valid[link] = 1'b1;
        link_data[link]  = word;
        while (link_ready[link] !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (waited == WAIT_LIMIT) begin
            fail($sformatf("link %0d never ready", link));
        end
        @(negedge clk);
        link_valid[link] = 1'b0;
        link_data[link]  = '0;
    endtask

    // One cluster on index 5 of layer 0 and one on index 5 of layer 1, an
    // adjacent pair, then the end-of-window word on every link
    task automatic send_window(input logic [7:0] number);
        fork
            begin
                send_word(0, {1'b0, 6'd5, 12'd400, 8'd90, 5'd0});
                send_word(0, EOW_WORD | 32'(number));
            end
            begin
                send_word(1, {1'b0, 6'(LAYER_WIRES + 5), 12'd600, 8'd70, 5'd0});
                send_word(1, EOW_WORD | 32'(number));
            end
            send_word(2, EOW_WORD | 32'(number));
            send_word(3, EOW_WORD | 32'(number));
        join
    endtask

    task automatic wait_segments(input int count);
        int waited;

        waited = 0;
        while (segments < count && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (segments < count) begin
            fail($sformatf("no segment word after %0d cycles", WAIT_LIMIT));
        end
    endtask

    task automatic control_access(input logic write, input logic [11:0] address,
                                  input logic [31:0] data);
        int waited;

        @(negedge cfg_clk);
        cfg_req   = 1'b1;
        cfg_we    = write;
        cfg_addr  = address;
        cfg_wdata = data;
        waited    = 0;
        while (cfg_ack !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge cfg_clk);
            waited++;
        end
        if (waited == WAIT_LIMIT) begin
            fail($sformatf("no acknowledge for address %h", address));
        end

        cfg_req   = 1'b0;
        cfg_we    = 1'b0;
        cfg_wdata = '0;
        waited    = 0;
        while (cfg_ack !== 1'b0 && waited < WAIT_LIMIT) begin
            @(negedge cfg_clk);
            waited++;
        end
    endtask

    task automatic core_reset;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        // Both resets together, from unknown state
        repeat (2) @(negedge cfg_clk);
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(negedge clk);
                rst_n         = 1'b1;
                core_checking = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(negedge cfg_clk);
                cfg_rst_n        = 1'b1;
                control_checking = 1'b1;
            end
        join

        // First window after settings and run
        control_access(1'b1, REG_THRESHOLD, 32'd1);
        control_access(1'b1, REG_CONTROL, 32'h3);
        control_access(1'b0, REG_STATUS, 32'h0);
        send_window(8'd0);
        wait_segments(1);

        // Core reset alone, while the window's pair is in the pipeline
        send_window(8'd1);
        repeat (8) @(negedge clk);
        core_reset();
        repeat (20) @(negedge clk);

        // Control reset alone, inside a transfer
        @(negedge cfg_clk);
        cfg_req  = 1'b1;
        cfg_we   = 1'b0;
        cfg_addr = REG_WINDOWS;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        cfg_req   = 1'b0;
        repeat (RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;

        // Run again after both, since the core reset restored the settings
        control_access(1'b1, REG_THRESHOLD, 32'd1);
        control_access(1'b1, REG_CONTROL, 32'h3);
        control_access(1'b0, REG_WINDOWS, 32'h0);
        send_window(8'd0);
        wait_segments(segments + 1);
        repeat (300) @(negedge clk);

        // Verdict
        $display("core cycles %0d, control cycles %0d, segment words %0d, acknowledged cycles %0d",
                 core_cycles, control_cycles, segments, acknowledges);
        if (core_cycles < 300 || control_cycles < 50 || acknowledges == 0 || segments < 2) begin
            fail("too little activity to judge");
        end
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL  %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #100_000;
        fail("time-out");
        $display("XPROP FAIL  %0d failures", failures);
        $finish;
    end

endmodule
