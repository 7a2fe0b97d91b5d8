// Multiply-accumulate array of LANES lanes over 32-byte operands. A pass is in
// the operand register in cycle 3, pre-subtracted in cycle 4 and multiplied in
// cycles 5 and 6. Lane mode adds each product to its lane's accumulator and
// hands an output's last pass to the requantizer, while the dot modes sum the
// lanes in a two-stage tree with the saturated differences carried beside it.
// At 16 lanes a pass runs as two half passes, and one more register adds the
// two half sums.

module nce_mac_array #(
    parameter int LANES = 32
) (
    input  logic           clk,
    input  logic           reset,
    input  logic           scan_en,
    input  logic           in_valid,
    input  logic [1:0]     in_mode,
    input  logic           in_first,
    input  logic           in_last,
    input  logic [7:0]     in_bcast,
    input  logic [255:0]   in_avec,
    input  logic [255:0]   in_b,
    input  logic [4:0]     in_shift,
    input  logic           in_relu,
    input  logic [255:0]   res_vec,
    output logic           dot_valid,
    output logic           dot_first,
    output logic           dot_last,
    output logic [31:0]    dot_sum,
    output logic [255:0]   dot_diff,
    output logic           rq_valid,
    output logic [255:0]   rq_data
);

    localparam int WIDTH = 8 * LANES;
    localparam logic [1:0] MODE_LANE = 2'd0;
    localparam logic [1:0] MODE_DISTANCE = 2'd2;

    // Half selection
    logic             second_half;
    logic             operand_load;
    logic [WIDTH-1:0] b_half;
    logic [WIDTH-1:0] avec_half;

    if (LANES == 32) begin : full
        assign second_half = 1'b0;
        assign b_half = in_b;
        assign avec_half = in_avec;
    end else begin : halves
        always_ff @(posedge clk) begin
            if (reset) begin
                second_half <= 1'b0;
            end else begin
                second_half <= in_valid;
            end
        end

        assign b_half = second_half ? in_b[255:128] : in_b[127:0];
        assign avec_half = second_half ? in_avec[255:128] : in_avec[127:0];
    end

    assign operand_load = in_valid | second_half;

    // Control pipeline, cycles 3 to 8
    logic valid_3, valid_4, valid_5, valid_6, valid_7, valid_8;
    logic lane_3, lane_4, lane_5, lane_6;
    logic distance_3, distance_4, distance_5, distance_6, distance_7;
    logic first_3, first_4, first_5, first_6, first_7, first_8;
    logic last_3, last_4, last_5, last_6, last_7, last_8;
    logic half_3, half_4, half_5, half_6, half_7, half_8;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
        end else begin
            valid_3 <= operand_load;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6 & ~lane_6;
            valid_8 <= valid_7;
        end
    end

    always_ff @(posedge clk) begin
        lane_3 <= in_mode == MODE_LANE;
        distance_3 <= in_mode == MODE_DISTANCE;
        first_3 <= in_first;
        last_3 <= in_last;
        half_3 <= second_half;
        lane_4 <= lane_3;
        distance_4 <= distance_3;
        first_4 <= first_3;
        last_4 <= last_3;
        half_4 <= half_3;
        lane_5 <= lane_4;
        distance_5 <= distance_4;
        first_5 <= first_4;
        last_5 <= last_4;
        half_5 <= half_4;
        lane_6 <= lane_5;
        distance_6 <= distance_5;
        first_6 <= first_5;
        last_6 <= last_5;
        half_6 <= half_5;
        distance_7 <= distance_6;
        first_7 <= first_6;
        last_7 <= last_6;
        half_7 <= half_6;
        first_8 <= first_7;
        last_8 <= last_7;
        half_8 <= half_7;
    end

    // Requantizer settings
    // They are taken with an output's last pass and held until its
    // accumulators reach the shadow register, since outputs are at least
    // eight passes apart.
    logic [4:0] pending_shift;
    logic       pending_relu;

    always_ff @(posedge clk) begin
        if (in_valid & in_last & (in_mode == MODE_LANE)) begin
            pending_shift <= in_shift;
            pending_relu <= in_relu;
        end
    end

    // Clock gates of the lane registers
    logic clk_operand;
    logic clk_presub;
    logic clk_multiply;
    logic clk_product;

    nce_clock_gate u_operand_gate (
        .clk(clk),
        .enable(reset | operand_load),
        .test_enable(scan_en),
        .gated_clk(clk_operand)
    );

    nce_clock_gate u_presub_gate (
        .clk(clk),
        .enable(reset | valid_3),
        .test_enable(scan_en),
        .gated_clk(clk_presub)
    );

    nce_clock_gate u_multiply_gate (
        .clk(clk),
        .enable(reset | valid_4),
        .test_enable(scan_en),
        .gated_clk(clk_multiply)
    );

    nce_clock_gate u_product_gate (
        .clk(clk),
        .enable(reset | valid_5),
        .test_enable(scan_en),
        .gated_clk(clk_product)
    );

    // Operand register
    logic [WIDTH-1:0] operand_a;
    logic [WIDTH-1:0] operand_b;

    always_ff @(posedge clk_operand) begin
        operand_a <= (in_mode == MODE_LANE) ? {LANES{in_bcast}} : avec_half;
        operand_b <= b_half;
    end

    // Lanes
    logic [WIDTH-1:0]    residual;
    logic [WIDTH-1:0]    difference_4;
    logic [17*LANES-1:0] product;

    if (LANES == 32) begin : full_residual
        assign residual = res_vec;
    end else begin : half_residual
        assign residual = half_3 ? res_vec[255:128] : res_vec[127:0];
    end

    for (genvar l = 0; l < LANES; l++) begin : lane
        nce_mac_lane u_lane (
            .clk_presub(clk_presub),
            .clk_multiply(clk_multiply),
            .clk_product(clk_product),
            .distance(distance_3),
            .square(distance_4),
            .operand_a(operand_a[8*l +: 8]),
            .operand_b(operand_b[8*l +: 8]),
            .residual(residual[8*l +: 8]),
            .difference(difference_4[8*l +: 8]),
            .product(product[17*l +: 17])
        );
    end

    // Accumulators and requantizer
    logic [32*LANES-1:0] total;

    nce_mac_accumulator #(
        .LANES(LANES)
    ) u_accumulator (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .write(valid_6 & lane_6),
        .first(first_6),
        .half(half_6),
        .product(product),
        .total(total)
    );

    nce_mac_requant #(
        .LANES(LANES)
    ) u_requant (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .load(valid_6 & lane_6 & last_6),
        .half(half_6),
        .total(total),
        .shift(pending_shift),
        .relu(pending_relu),
        .rq_valid(rq_valid),
        .rq_data(rq_data)
    );

    // Reduction tree
    logic               clk_rows;
    logic               clk_sum;
    logic signed [21:0] tree_sum;

    nce_clock_gate u_rows_gate (
        .clk(clk),
        .enable(reset | (valid_6 & ~lane_6)),
        .test_enable(scan_en),
        .gated_clk(clk_rows)
    );

    nce_clock_gate u_sum_gate (
        .clk(clk),
        .enable(reset | valid_7),
        .test_enable(scan_en),
        .gated_clk(clk_sum)
    );

    nce_mac_tree #(
        .LANES(LANES)
    ) u_tree (
        .clk_rows(clk_rows),
        .clk_sum(clk_sum),
        .product(product),
        .sum(tree_sum)
    );

    // Carry line of the saturated differences, cycles 5 to 8
    logic [WIDTH-1:0] difference_5;
    logic [WIDTH-1:0] difference_6;
    logic [WIDTH-1:0] difference_7;
    logic [WIDTH-1:0] difference_8;
    logic             clk_carry_5;
    logic             clk_carry_6;
    logic             clk_carry_7;
    logic             clk_carry_8;

    nce_clock_gate u_carry_5_gate (
        .clk(clk),
        .enable(reset | (valid_4 & distance_4)),
        .test_enable(scan_en),
        .gated_clk(clk_carry_5)
    );

    nce_clock_gate u_carry_6_gate (
        .clk(clk),
        .enable(reset | (valid_5 & distance_5)),
        .test_enable(scan_en),
        .gated_clk(clk_carry_6)
    );

    nce_clock_gate u_carry_7_gate (
        .clk(clk),
        .enable(reset | (valid_6 & distance_6)),
        .test_enable(scan_en),
        .gated_clk(clk_carry_7)
    );

    nce_clock_gate u_carry_8_gate (
        .clk(clk),
        .enable(reset | (valid_7 & distance_7)),
        .test_enable(scan_en),
        .gated_clk(clk_carry_8)
    );

    always_ff @(posedge clk_carry_5) begin
        difference_5 <= difference_4;
    end

    always_ff @(posedge clk_carry_6) begin
        difference_6 <= difference_5;
    end

    always_ff @(posedge clk_carry_7) begin
        difference_7 <= difference_6;
    end

    always_ff @(posedge clk_carry_8) begin
        difference_8 <= difference_7;
    end

    // Dot outputs
    if (LANES == 32) begin : full_dot
        assign dot_valid = valid_8;
        assign dot_first = first_8;
        assign dot_last = last_8;
        assign dot_sum = 32'(tree_sum);
        assign dot_diff = difference_8;
    end else begin : half_dot
        // The first half sum waits in a register for the second. The first
        // half's differences are caught in cycle 8 and hold through cycle 10.
        logic signed [21:0] first_sum;
        logic signed [21:0] pass_sum;
        logic [127:0]       diff_low;
        logic [127:0]       diff_high;
        logic               clk_halves;
        logic               clk_pass;

        nce_clock_gate u_halves_gate (
            .clk(clk),
            .enable(reset | (valid_8 & ~half_8)),
            .test_enable(scan_en),
            .gated_clk(clk_halves)
        );

        nce_clock_gate u_pass_gate (
            .clk(clk),
            .enable(reset | (valid_8 & half_8)),
            .test_enable(scan_en),
            .gated_clk(clk_pass)
        );

        always_ff @(posedge clk_halves) begin
            first_sum <= tree_sum;
            diff_low <= difference_8;
        end

        always_ff @(posedge clk_pass) begin
            pass_sum <= first_sum + tree_sum;
            diff_high <= difference_8;
            dot_first <= first_8;
            dot_last <= last_8;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                dot_valid <= 1'b0;
            end else begin
                dot_valid <= valid_8 & half_8;
            end
        end

        assign dot_sum = 32'(pass_sum);
        assign dot_diff = {diff_high, diff_low};
    end

endmodule
