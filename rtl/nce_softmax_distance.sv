// Fixed-point distance of a BF16 score below the maximum

module nce_softmax_distance (
    input  logic [15:0] maximum,
    input  logic [15:0] value,
    output logic [15:0] distance,
    output logic        far
);

    // Magnitude of F(x), which saturates at 2^24 - 1 for positive and at 2^24
    // for negative values. Exponents from 143 saturate and those to 118 give
    // zero, so only 24 shift positions are built.
    function automatic logic [24:0] fixed_magnitude(logic [15:0] x);
        logic [7:0]  exponent;
        logic [31:0] significand;

        exponent = x[14:7];
        significand = {24'b0, 1'b1, x[6:0]};
        if (exponent >= 8'd143) begin
            fixed_magnitude = x[15] ? 25'h1000000 : 25'h0ffffff;
        end else if (exponent <= 8'd118) begin
            fixed_magnitude = '0;
        end else begin
            fixed_magnitude = 25'((significand << (exponent - 8'd119)) >> 7);
        end
    endfunction

    logic [24:0] maximum_fixed;
    logic [24:0] value_fixed;
    logic [24:0] minuend;
    logic [24:0] subtrahend;
    logic [24:0] difference;

    assign maximum_fixed = fixed_magnitude(maximum);
    assign value_fixed = fixed_magnitude(value);

    // The maximum is never negative while the value is positive, so the
    // difference is a sum of magnitudes or a difference in the right order.
    assign minuend = maximum[15] ? value_fixed : maximum_fixed;
    assign subtrahend = maximum[15] ? maximum_fixed : value_fixed;
    assign difference = (maximum[15] == value[15]) ? minuend - subtrahend : minuend + subtrahend;

    // A distance of 2^16 or more leaves far set and the low bits as they are.
    // Its exponential is +0 like that of the capped 65535, so the cap itself
    // is not built.
    assign distance = difference[15:0];
    assign far = difference[24:16] != '0;

endmodule
