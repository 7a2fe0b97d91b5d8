// Reduction tree over the lane products: carry-save rows, then the final add

module nce_mac_tree #(
    parameter int LANES = 32
) (
    input  logic                    clk_rows,
    input  logic                    clk_sum,
    input  logic [17*LANES-1:0]     product,
    output logic signed [21:0]      sum
);

    // Each product enters with its sign bit inverted, which adds 2^16 per lane
    // and makes every row non-negative. The final add takes the total back off.
    localparam logic [21:0] OFFSET = 22'(-(LANES * (1 << 16)));

    logic [22*LANES-1:0] rows;

    for (genvar l = 0; l < LANES; l++) begin : lane
        assign rows[22*l +: 22] = {5'b0, ~product[17*l+16], product[17*l +: 16]};
    end

    logic [21:0] sum_row;
    logic [21:0] carry_row;

    nce_mac_compressor #(
        .ROWS(LANES),
        .WIDTH(22)
    ) u_compressor (
        .rows(rows),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

    // Tree registers
    logic [21:0] held_sum_row;
    logic [21:0] held_carry_row;

    always_ff @(posedge clk_rows) begin
        held_sum_row <= sum_row;
        held_carry_row <= carry_row;
    end

    always_ff @(posedge clk_sum) begin
        sum <= held_sum_row + held_carry_row + OFFSET;
    end

endmodule
