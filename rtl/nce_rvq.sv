// Residual vector quantizer. Each distance of a stage is compared with the
// best so far, and a smaller one takes over the best distance, index and
// saturated differences; equal distances keep the earlier, lower index. With
// the stage's last distance the winner's differences become the new residual
// in the same edge, so the next stage's first pre-subtract already uses it.

module nce_rvq (
    input  logic           clk,
    input  logic           reset,
    input  logic           scan_en,
    input  logic           res_load,
    input  logic [255:0]   res_data,
    output logic [255:0]   res_vec,
    input  logic           dist_valid,
    input  logic           dist_first,
    input  logic           dist_last,
    input  logic [31:0]    dist_sum,
    input  logic [255:0]   dist_diff,
    output logic           index_valid,
    output logic [7:0]     index,
    output logic [1:0]     stage,
    output logic           code_valid,
    output logic [31:0]    code_word
);

    // A distance is at most 32 * 255^2 = 2,080,800, so 21 bits are compared.
    localparam int DISTANCE_WIDTH = 21;

    // Compare
    logic [7:0]                candidate;
    logic [7:0]                count;
    logic [DISTANCE_WIDTH-1:0] best_distance;
    logic [7:0]                best_index;
    logic [255:0]              best_diff;
    logic                      smaller;
    logic                      take;

    assign candidate = dist_first ? 8'd0 : count;
    assign smaller = dist_sum[DISTANCE_WIDTH-1:0] < best_distance;
    assign take = dist_first | smaller;

    always_ff @(posedge clk) begin
        if (dist_valid) begin
            count <= candidate + 8'd1;
        end
    end

    // Best registers
    logic clk_best;

    nce_clock_gate u_best_gate (
        .clk(clk),
        .enable(reset | (dist_valid & take)),
        .test_enable(scan_en),
        .gated_clk(clk_best)
    );

    always_ff @(posedge clk_best) begin
        best_distance <= dist_sum[DISTANCE_WIDTH-1:0];
        best_index <= candidate;
        best_diff <= dist_diff;
    end

    // Residual register
    logic clk_residual;

    nce_clock_gate u_residual_gate (
        .clk(clk),
        .enable(reset | res_load | (dist_valid & dist_last)),
        .test_enable(scan_en),
        .gated_clk(clk_residual)
    );

    always_ff @(posedge clk_residual) begin
        if (res_load) begin
            res_vec <= res_data;
        end else if (take) begin
            res_vec <= dist_diff;
        end else begin
            res_vec <= best_diff;
        end
    end

    // Index and stage
    always_ff @(posedge clk) begin
        if (reset) begin
            index_valid <= 1'b0;
            stage <= 2'd0;
        end else begin
            index_valid <= dist_valid & dist_last;
            if (res_load) begin
                stage <= 2'd0;
            end else if (index_valid) begin
                stage <= stage + 2'd1;
            end
        end
    end

    assign index = best_index;

    // Code word
    // The indices of stages 0 to 2 shift down one byte per stage, so they sit
    // in place when stage 3 ends.
    logic [23:0] earlier_indices;
    logic        clk_code;

    nce_clock_gate u_code_gate (
        .clk(clk),
        .enable(reset | index_valid),
        .test_enable(scan_en),
        .gated_clk(clk_code)
    );

    always_ff @(posedge clk_code) begin
        earlier_indices <= {best_index, earlier_indices[23:8]};
    end

    assign code_valid = index_valid & (stage == 2'd3);
    assign code_word = {best_index, earlier_indices};

endmodule
