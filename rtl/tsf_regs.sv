// ==========================================================================
// tsf_regs.sv
// Register map, settings and event counters
// ==========================================================================

module tsf_regs (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    // Control port, core side
    input  logic               core_request_sync,
    input  logic               core_write,
    input  logic [11:0]        core_address,
    input  logic [31:0]        core_write_data,
    output logic               core_done,
    output logic [31:0]        core_read_data,

    // Sequencer and vote banks
    input  logic               window_opening,
    input  logic               window_open,
    input  logic [7:0]         window_number,
    input  logic               vote_clear_busy,

    // Events
    input  logic               count_windows,
    input  logic [2:0]         count_clusters,
    input  logic [2:0]         count_wrong_link,
    input  logic [2:0]         count_queue_full,
    input  logic [2:0]         count_link_error,
    input  logic               count_pairs,
    input  logic [2:0]         count_out_of_range,
    input  logic               count_segments,

    // Live settings
    output logic               run,
    output logic [15:0]        timeout,
    output logic [9:0]         live_threshold,
    output logic [16*10-1:0]   live_base,
    output logic [16*8-1:0]    live_slope
);

    // --------------------------------------------------------------------
    // Register map
    // --------------------------------------------------------------------

    localparam logic [11:0] ADDRESS_CONTROL        = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS         = 12'h001;
    localparam logic [11:0] ADDRESS_THRESHOLD      = 12'h002;
    localparam logic [11:0] ADDRESS_TIMEOUT        = 12'h003;
    localparam logic [11:0] ADDRESS_LIVE_THRESHOLD = 12'h004;
    localparam logic [7:0]  ADDRESS_TABLE_PAGE     = 8'h01;
    localparam logic [8:0]  ADDRESS_COUNTER_PAGE   = 9'h004;

    localparam logic [9:0]  THRESHOLD_RESET        = 10'd4;
    localparam logic [15:0] TIMEOUT_RESET          = 16'h1000;
    localparam logic [7:0]  SLOPE_RESET            = 8'd16;

    localparam int COUNTERS = 8;

    logic                      access;
    logic                      write;
    logic                      table_selected;
    logic                      counter_selected;
    logic [3:0]                entry;
    logic [2:0]                counter_index;
    logic                      copy;

    logic                      commit;
    logic [9:0]                threshold;
    logic [15:0][9:0]          shadow_base;
    logic [15:0][7:0]          shadow_slope;
    logic [15:0][9:0]          live_base_entries;
    logic [15:0][7:0]          live_slope_entries;

    logic [COUNTERS-1:0][2:0]  increment;
    logic [COUNTERS-1:0][15:0] counter;

    logic [31:0]               read_value;

    // --------------------------------------------------------------------
    // Access decode
    // --------------------------------------------------------------------

    assign access           = core_request_sync && !core_done;
    assign write            = access && core_write;
    assign table_selected   = core_address[11:4] == ADDRESS_TABLE_PAGE;
    assign counter_selected = core_address[11:3] == ADDRESS_COUNTER_PAGE;
    assign entry            = core_address[3:0];
    assign counter_index    = core_address[2:0];

    // --------------------------------------------------------------------
    // Clock gates
    // --------------------------------------------------------------------

    // The control registers change only during a request or at a window
    // opening, and the counters only on an event or a write. Both gates
    // also pass the clock in reset, so that a simulation whose reset is low
    // from time 0 still loads the reset values.
    logic control_enable;
    logic control_clk;
    logic counter_enable;
    logic counter_clk;

    assign control_enable = !rst_n || core_request_sync || core_done || window_opening;
    assign counter_enable = !rst_n || (increment != '0) || (write && counter_selected);

    tsf_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    tsf_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (counter_enable),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
    );

    // Done is the synchronized request delayed by one cycle. The access is
    // therefore made in the first cycle of each request and never repeated.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_done <= 1'b0;
        end else begin
            core_done <= core_request_sync;
        end
    end

    // --------------------------------------------------------------------
    // Control
    // --------------------------------------------------------------------

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (write && core_address == ADDRESS_CONTROL) begin
            run <= core_write_data[0];
        end
    end

    // A COMMIT write in the cycle of a copy keeps COMMIT set. The copy then
    // repeats at the next open, which is harmless, and no request is lost.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else if (write && core_address == ADDRESS_CONTROL && core_write_data[1]) begin
            commit <= 1'b1;
        end else if (window_opening) begin
            commit <= 1'b0;
        end
    end

    // --------------------------------------------------------------------
    // Shadow settings and timeout
    // --------------------------------------------------------------------

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= THRESHOLD_RESET;
        end else if (write && core_address == ADDRESS_THRESHOLD) begin
            threshold <= core_write_data[9:0];
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout <= TIMEOUT_RESET;
        end else if (write && core_address == ADDRESS_TIMEOUT) begin
            timeout <= core_write_data[15:0];
        end
    end

    // Table entry s resets to base 64 s, slope 16
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 16; s++) begin
                shadow_base[s]  <= 10'(64 * s);
                shadow_slope[s] <= SLOPE_RESET;
            end
        end else if (write && table_selected) begin
            shadow_base[entry]  <= core_write_data[9:0];
            shadow_slope[entry] <= core_write_data[23:16];
        end
    end

    // --------------------------------------------------------------------
    // Live settings
    // --------------------------------------------------------------------

    assign copy = window_opening && commit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_threshold <= THRESHOLD_RESET;
            for (int s = 0; s < 16; s++) begin
                live_base_entries[s]  <= 10'(64 * s);
                live_slope_entries[s] <= SLOPE_RESET;
            end
        end else if (copy) begin
            live_threshold     <= threshold;
            live_base_entries  <= shadow_base;
            live_slope_entries <= shadow_slope;
        end
    end

    assign live_base  = live_base_entries;
    assign live_slope = live_slope_entries;

    // --------------------------------------------------------------------
    // Event counters
    // --------------------------------------------------------------------

    assign increment[0] = {2'b00, count_windows};
    assign increment[1] = count_clusters;
    assign increment[2] = count_wrong_link;
    assign increment[3] = count_queue_full;
    assign increment[4] = count_link_error;
    assign increment[5] = {2'b00, count_pairs};
    assign increment[6] = count_out_of_range;
    assign increment[7] = {2'b00, count_segments};

    // Write wins over a count in the same cycle
    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            counter <= '0;
        end else begin
            for (int c = 0; c < COUNTERS; c++) begin
                if (write && counter_selected && counter_index == 3'(c)) begin
                    counter[c] <= '0;
                end else if (increment[c] != 3'd0) begin
                    counter[c] <= counter[c] + 16'(increment[c]);
                end
            end
        end
    end

    // --------------------------------------------------------------------
    // Read
    // --------------------------------------------------------------------

    always_comb begin
        read_value = '0;
        if (table_selected) begin
            read_value = {8'd0, shadow_slope[entry], 6'd0, shadow_base[entry]};
        end else if (counter_selected) begin
            read_value = {16'd0, counter[counter_index]};
        end else begin
            case (core_address)
                ADDRESS_CONTROL:        read_value = {30'd0, commit, run};
                ADDRESS_STATUS:         read_value = {16'd0, window_number, 6'd0, window_open, vote_clear_busy};
                ADDRESS_THRESHOLD:      read_value = {22'd0, threshold};
                ADDRESS_TIMEOUT:        read_value = {16'd0, timeout};
                ADDRESS_LIVE_THRESHOLD: read_value = {22'd0, live_threshold};
                default:                read_value = '0;
            endcase
        end
    end

    // No reset on the read word. A core reset must not change it while the
    // control side may be capturing it on a done that it saw before the reset.
    always_ff @(posedge clk) begin
        if (access) begin
            core_read_data <= read_value;
        end
    end

endmodule
