// Exponential of a Q8.8 distance as a BF16 value, and that value times 256.
// A far distance, 2^16 or more, gives +0.

module nce_softmax_exp (
    input  logic [15:0] distance,
    input  logic        far,
    output logic [14:0] exponential,
    output logic [8:0]  quantized
);

    // Stored mantissa of 2^(1 - f/32)
    function automatic logic [6:0] exp2_mantissa(logic [4:0] f);
        case (f)
            5'd0: exp2_mantissa = 7'd0;
            5'd1: exp2_mantissa = 7'd123;
            5'd2: exp2_mantissa = 7'd117;
            5'd3: exp2_mantissa = 7'd112;
            5'd4: exp2_mantissa = 7'd107;
            5'd5: exp2_mantissa = 7'd102;
            5'd6: exp2_mantissa = 7'd97;
            5'd7: exp2_mantissa = 7'd92;
            5'd8: exp2_mantissa = 7'd87;
            5'd9: exp2_mantissa = 7'd83;
            5'd10: exp2_mantissa = 7'd78;
            5'd11: exp2_mantissa = 7'd74;
            5'd12: exp2_mantissa = 7'd69;
            5'd13: exp2_mantissa = 7'd65;
            5'd14: exp2_mantissa = 7'd61;
            5'd15: exp2_mantissa = 7'd57;
            5'd16: exp2_mantissa = 7'd53;
            5'd17: exp2_mantissa = 7'd49;
            5'd18: exp2_mantissa = 7'd45;
            5'd19: exp2_mantissa = 7'd42;
            5'd20: exp2_mantissa = 7'd38;
            5'd21: exp2_mantissa = 7'd34;
            5'd22: exp2_mantissa = 7'd31;
            5'd23: exp2_mantissa = 7'd28;
            5'd24: exp2_mantissa = 7'd24;
            5'd25: exp2_mantissa = 7'd21;
            5'd26: exp2_mantissa = 7'd18;
            5'd27: exp2_mantissa = 7'd15;
            5'd28: exp2_mantissa = 7'd12;
            5'd29: exp2_mantissa = 7'd9;
            5'd30: exp2_mantissa = 7'd6;
            default: exp2_mantissa = 7'd3;
        endcase
    endfunction

    // 369 is log2(e) in Q8.8
    logic [24:0] scaled;
    logic [8:0]  whole;
    logic [4:0]  fraction;
    logic [6:0]  mantissa;
    logic        underflow;
    logic [7:0]  exponent;

    assign scaled = 25'(distance) * 25'd369;
    assign whole = scaled[24:16];
    assign fraction = scaled[15:11];
    assign mantissa = exp2_mantissa(fraction);

    // The exponent is 127 - n for f = 0 and 126 - n otherwise, and zero or
    // less gives +0.
    assign underflow = far | ((fraction == '0) ? (whole >= 9'd127) : (whole >= 9'd126));
    assign exponent = (fraction == '0) ? 8'd127 - whole[7:0] : 8'd126 - whole[7:0];
    assign exponential = underflow ? 15'd0 : {exponent, mantissa};

    // Times 256 this is 256 >> n for f = 0 and (128 + mantissa) >> n otherwise.
    logic [8:0] significand;

    assign significand = (fraction == '0) ? 9'd256 : {2'b01, mantissa};
    assign quantized = (far | (whole >= 9'd9)) ? 9'd0 : significand >> whole[3:0];

endmodule
