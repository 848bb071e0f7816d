// ==========================================================================
// tsf_seg_out.sv
// Segment word register on the segment link
// ==========================================================================

module tsf_seg_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic        word_last,
    input  logic [2:0]  word_rank,
    input  logic [9:0]  word_bin,
    input  logic [9:0]  word_count,
    input  logic [7:0]  word_window,
    input  logic [8:0]  word_pairs,
    output logic        word_take,
    output logic        seg_valid,
    output logic [63:0] seg_data,
    input  logic        seg_ready,
    output logic        count_segments,
    output logic        output_busy
);

    assign word_take = word_valid && (!seg_valid || seg_ready);

    // ----------------------------------------------------------------------
    // Output register
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_valid <= 1'b0;
            seg_data  <= '0;
        end else begin
            if (word_take) begin
                seg_valid <= 1'b1;
            end else if (seg_ready) begin
                seg_valid <= 1'b0;
            end

            if (word_take) begin
                seg_data <= {word_window, word_last, word_rank, word_bin, word_count, word_pairs, 23'd0};
            end
        end
    end

    // ----------------------------------------------------------------------
    // Events and activity
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_segments <= 1'b0;
        end else begin
            count_segments <= seg_valid && seg_ready;
        end
    end

    assign output_busy = seg_valid || count_segments;

endmodule
