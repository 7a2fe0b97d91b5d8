// FP32 adder for non-negative normal or zero operands, round to nearest even.
// The first stage orders the operands and aligns the smaller one. The second
// adds, normalizes by at most one bit and rounds. Sign bits are left out,
// being always zero.

module nce_softmax_adder (
    input  logic        clk_align,
    input  logic        clk_round,
    input  logic [30:0] a,
    input  logic [30:0] b,
    output logic [30:0] sum
);

    // Order by exponent
    logic [8:0]  a_minus_b;
    logic [8:0]  b_minus_a;
    logic        b_larger;
    logic [30:0] larger_operand;
    logic [30:0] smaller_operand;
    logic [7:0]  distance;

    assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
    assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
    assign b_larger = a_minus_b[8];
    assign larger_operand = b_larger ? b : a;
    assign smaller_operand = b_larger ? a : b;
    assign distance = b_larger ? b_minus_a[7:0] : a_minus_b[7:0];

    // Align with guard and round bits and a sticky bit
    logic [23:0] larger_significand;
    logic [23:0] smaller_significand;
    logic [25:0] aligned;
    logic [25:0] lost_mask;
    logic        sticky;

    assign larger_significand = {larger_operand[30:23] != '0, larger_operand[22:0]};
    assign smaller_significand = {smaller_operand[30:23] != '0, smaller_operand[22:0]};
    assign aligned = (distance > 8'd25) ? 26'd0 : {smaller_significand, 2'b0} >> distance[4:0];
    assign lost_mask = (distance > 8'd25) ? '1 : ~('1 << distance[4:0]);
    assign sticky = ({smaller_significand, 2'b0} & lost_mask) != '0;

    // Stage register
    logic [7:0]  stage_exponent;
    logic [23:0] stage_larger;
    logic [25:0] stage_aligned;
    logic        stage_sticky;

    always_ff @(posedge clk_align) begin
        stage_exponent <= larger_operand[30:23];
        stage_larger <= larger_significand;
        stage_aligned <= aligned;
        stage_sticky <= sticky;
    end

    // Add
    logic [26:0] stage_sum;

    assign stage_sum = {1'b0, stage_larger, 2'b0} + {1'b0, stage_aligned};

    // Normalize
    logic [23:0] significand;
    logic        guard;
    logic        rest;
    logic [7:0]  exponent;

    assign significand = stage_sum[26] ? stage_sum[26:3] : stage_sum[25:2];
    assign guard = stage_sum[26] ? stage_sum[2] : stage_sum[1];
    assign rest = stage_sticky | stage_sum[0] | (stage_sum[26] & stage_sum[1]);
    assign exponent = stage_exponent + 8'(stage_sum[26]);

    // Round
    logic        round_up;
    logic [24:0] rounded;

    assign round_up = guard & (rest | significand[0]);
    assign rounded = {1'b0, significand} + 25'(round_up);

    always_ff @(posedge clk_round) begin
        if (rounded[24]) begin
            sum <= {exponent + 8'd1, 23'd0};
        end else begin
            sum <= {exponent, rounded[22:0]};
        end
    end

endmodule
