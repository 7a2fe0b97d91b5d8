// One lane of the array: pre-subtractor and two-stage 9 x 9 multiplier

module nce_mac_lane (
    input  logic               clk_presub,
    input  logic               clk_multiply,
    input  logic               clk_product,
    input  logic               distance,
    input  logic               square,
    input  logic [7:0]         operand_a,
    input  logic [7:0]         operand_b,
    input  logic [7:0]         residual,
    output logic [7:0]         difference,
    output logic signed [16:0] product
);

    // Pre-subtract
    logic signed [8:0] minuend;
    logic signed [8:0] delta;
    logic              overflow;
    logic [7:0]        saturated;
    logic signed [8:0] multiplicand;
    logic [7:0]        multiplier_byte;

    assign minuend = distance ? {residual[7], residual} : {operand_a[7], operand_a};
    assign delta = minuend - {operand_b[7], operand_b};
    assign overflow = delta[8] ^ delta[7];
    assign saturated = overflow ? {delta[8], {7{~delta[8]}}} : delta[7:0];

    // In distance mode the multiplier squares the exact difference, and the
    // second byte register holds the saturated difference for the carry line.
    always_ff @(posedge clk_presub) begin
        multiplicand <= distance ? delta : minuend;
        multiplier_byte <= distance ? saturated : operand_b;
    end

    assign difference = multiplier_byte;

    // Multiply, first stage
    // A Baugh-Wooley array: the partial product bits with exactly one sign
    // bit among their factors are inverted, and 2^9 is added in the free bit
    // of the first row. The result is exact modulo 2^17, which holds every
    // product of bytes and every square of a 9-bit difference.
    logic signed [8:0] multiplier_word;
    logic [17*9-1:0]   rows;
    logic [16:0]       sum_row;
    logic [16:0]       carry_row;

    assign multiplier_word = square ? multiplicand : {multiplier_byte[7], multiplier_byte};

    for (genvar i = 0; i < 9; i++) begin : partial
        logic [8:0] bits;

        for (genvar j = 0; j < 9; j++) begin : column
            if ((i == 8) != (j == 8)) begin : inverted
                assign bits[j] = ~(multiplicand[j] & multiplier_word[i]);
            end else begin : plain
                assign bits[j] = multiplicand[j] & multiplier_word[i];
            end
        end

        if (i == 0) begin : first_row
            assign rows[16:0] = {7'b0, 1'b1, bits};
        end else begin : shifted_row
            assign rows[17*i +: 17] = 17'(bits) << i;
        end
    end

    nce_mac_compressor #(
        .ROWS(9),
        .WIDTH(17)
    ) u_compressor (
        .rows(rows),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

    logic [16:0] held_sum_row;
    logic [16:0] held_carry_row;

    always_ff @(posedge clk_multiply) begin
        held_sum_row <= sum_row;
        held_carry_row <= carry_row;
    end

    // Multiply, second stage
    always_ff @(posedge clk_product) begin
        product <= held_sum_row + held_carry_row;
    end

endmodule
