// ==========================================================================
// tsf_cfg_port.sv
// Control port handshake and crossing to the core
// ==========================================================================

module tsf_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n_sync,
    input  logic        clk,
    input  logic        core_rst_n,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        core_request_sync,
    output logic        core_write,
    output logic [11:0] core_address,
    output logic [31:0] core_write_data,
    input  logic        core_done,
    input  logic [31:0] core_read_data
);

    logic       core_request;
    logic       done_sync;
    logic [1:0] done_sync_filled;
    logic       accept;
    logic       complete;
    logic       release_request;

    // --------------------------------------------------------------------
    // Control clock side
    // --------------------------------------------------------------------

    // The done synchronizer reads 0 straight after a control reset, before
    // it has sampled the core. New requests wait until both of its stages
    // have been refilled, so a done left over from a dropped request is seen.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
        if (!cfg_rst_n_sync) begin
            done_sync_filled <= '0;
        end else begin
            done_sync_filled <= {done_sync_filled[0], 1'b1};
        end
    end

    // Handshake conditions
    assign accept          = cfg_req && !cfg_ack && !core_request && !done_sync && done_sync_filled[1];
    assign complete        = core_request && done_sync && !cfg_ack;
    assign release_request = cfg_ack && !cfg_req;

    // Request to the core
    always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
        if (!cfg_rst_n_sync) begin
            core_request <= 1'b0;
        end else if (accept) begin
            core_request <= 1'b1;
        end else if (release_request) begin
            core_request <= 1'b0;
        end
    end

    // The held fields have no reset. A control reset must not change them
    // while the core may still take the request that the reset dropped.
    always_ff @(posedge cfg_clk) begin
        if (accept) begin
            core_write      <= cfg_we;
            core_address    <= cfg_addr;
            core_write_data <= cfg_wdata;
        end
    end

    // Acknowledge
    always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
        if (!cfg_rst_n_sync) begin
            cfg_ack <= 1'b0;
        end else if (complete) begin
            cfg_ack <= 1'b1;
        end else if (release_request) begin
            cfg_ack <= 1'b0;
        end
    end

    // Read data, qualified by the synchronized done
    always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
        if (!cfg_rst_n_sync) begin
            cfg_rdata <= '0;
        end else if (complete) begin
            cfg_rdata <= core_read_data;
        end
    end

    // --------------------------------------------------------------------
    // Synchronizers
    // --------------------------------------------------------------------

    tsf_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (core_request),
        .q     (core_request_sync)
    );

    tsf_sync #(
        .WIDTH (1)
    ) u_done_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n_sync),
        .d     (core_done),
        .q     (done_sync)
    );

endmodule
