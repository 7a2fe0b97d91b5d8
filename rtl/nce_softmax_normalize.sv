// Coarse normalization of a score's magnitude: shifts of 16, 8 and 4 bits
// leave the leading one in the top four bits of the result

module nce_softmax_normalize (
    input  logic [31:0] score,
    output logic [2:0]  coarse_zeros,
    output logic [10:0] coarse
);

    logic [31:0] magnitude;
    logic [31:0] normal [4];
    logic [31:0] lower [6];

    // Negation flips every bit above the lowest one. The prefix OR that finds
    // those bits is built in five doubling steps to keep it shallow.
    assign lower[0] = {score[30:0], 1'b0};

    for (genvar k = 0; k < 5; k++) begin : prefix
        assign lower[k+1] = lower[k] | (lower[k] << (1 << k));
    end

    assign magnitude = score ^ ({32{score[31]}} & lower[5]);
    assign normal[0] = magnitude;

    for (genvar k = 0; k < 3; k++) begin : normalize
        localparam int STEP = 16 >> k;

        assign coarse_zeros[2-k] = normal[k][31 -: STEP] == '0;
        assign normal[k+1] = coarse_zeros[2-k] ? {normal[k][31-STEP:0], STEP'(0)} : normal[k];
    end

    // Eight significant bits below a leading one in the top four need 11 bits
    assign coarse = normal[3][31:21];

endmodule
