// Softmax of one head of 32 scores. The scores are converted to BF16 as they
// arrive, the running maximum is kept, and the values shift into a 32-entry
// store. A second pass pops each value, forms its exponential for the FP32 sum
// and pushes its quantized form back; the sum alternates between two partial
// sums so that the two-stage adder loop never waits. After a division for the
// reciprocal, a third pass turns the store into the probability bytes.

module nce_softmax (
    input  logic           clk,
    input  logic           reset,
    input  logic           scan_en,
    input  logic           score_valid,
    input  logic           score_last,
    input  logic [31:0]    score,
    input  logic [4:0]     shift,
    output logic           busy,
    output logic           prob_valid,
    output logic [255:0]   prob_data
);

    // Steps counted from the cycle after the last score is stored. The store
    // shifts 33 times in the second pass because its pushes trail its pops by
    // one cycle.
    localparam logic [6:0] LAST_POP = 7'd31;
    localparam logic [6:0] LAST_PUSH = 7'd32;
    localparam logic [6:0] FIRST_ODD_LOAD = 7'd2;
    localparam logic [6:0] GATHER = 7'd34;
    localparam logic [6:0] FINAL_ADD = 7'd35;
    localparam logic [6:0] DIVIDE_START = 7'd36;
    localparam logic [6:0] DIVIDE_END = 7'd44;
    localparam logic [6:0] SCALE_END = 7'd76;

    // Unit clock
    logic clk_unit;

    nce_clock_gate u_unit_gate (
        .clk(clk),
        .enable(reset | busy | score_valid),
        .test_enable(scan_en),
        .gated_clk(clk_unit)
    );

    // Phase and step
    logic       receiving;
    logic       running;
    logic [6:0] step;
    logic       converted_valid;
    logic       converted_last;

    always_ff @(posedge clk_unit) begin
        if (reset) begin
            receiving <= 1'b0;
            running <= 1'b0;
            prob_valid <= 1'b0;
        end else begin
            receiving <= (receiving | score_valid) & ~(converted_valid & converted_last);
            running <= (running & ~prob_valid) | (converted_valid & converted_last);
            prob_valid <= running & (step == SCALE_END);
        end
    end

    always_ff @(posedge clk_unit) begin
        if (converted_valid & converted_last) begin
            step <= 7'd0;
        end else begin
            step <= step + 7'd1;
        end
    end

    assign busy = receiving | running;

    // Conversion
    // A score is registered as it arrives, since it comes straight from the
    // array. Its magnitude is then normalized to a multiple of four bits, and
    // the last two shifts and the exponent, 158 less the leading zeros and the
    // shift, follow that register.
    logic        taken_valid;
    logic        taken_first;
    logic        taken_last;
    logic [31:0] taken_score;
    logic [4:0]  held_shift;
    logic [2:0]  score_coarse_zeros;
    logic [10:0] score_coarse;
    logic        converted_sign;
    logic [2:0]  converted_coarse_zeros;
    logic [10:0] converted_coarse;
    logic        converted_first;
    logic [1:0]  fine_zeros;
    logic [10:0] fine;
    logic [7:0]  converted_exponent;
    logic [15:0] converted;

    always_ff @(posedge clk_unit) begin
        if (reset) begin
            taken_valid <= 1'b0;
            converted_valid <= 1'b0;
        end else begin
            taken_valid <= score_valid;
            converted_valid <= taken_valid;
        end
    end

    always_ff @(posedge clk_unit) begin
        if (score_valid) begin
            taken_score <= score;
            taken_first <= ~receiving;
            taken_last <= score_last;
        end
        if (score_valid & ~receiving) begin
            held_shift <= shift;
        end
    end

    nce_softmax_normalize u_normalize (
        .score(taken_score),
        .coarse_zeros(score_coarse_zeros),
        .coarse(score_coarse)
    );

    always_ff @(posedge clk_unit) begin
        if (taken_valid) begin
            converted_sign <= taken_score[31];
            converted_coarse_zeros <= score_coarse_zeros;
            converted_coarse <= score_coarse;
            converted_first <= taken_first;
            converted_last <= taken_last;
        end
    end

    logic [10:0] half_fine;

    assign fine_zeros[1] = converted_coarse[10:9] == 2'b00;
    assign half_fine = fine_zeros[1] ? {converted_coarse[8:0], 2'b00} : converted_coarse;
    assign fine_zeros[0] = ~half_fine[10];
    assign fine = fine_zeros[0] ? {half_fine[9:0], 1'b0} : half_fine;

    // Only a zero score is left without a leading one
    assign converted_exponent = 8'd158 - {3'b0, converted_coarse_zeros, fine_zeros} - 8'(held_shift);
    assign converted = fine[10] ? {converted_sign, converted_exponent, fine[9:3]} : 16'h0000;

    // Running maximum
    logic [15:0] maximum;
    logic        larger;

    always_comb begin
        if (converted[15] != maximum[15]) begin
            larger = maximum[15];
        end else if (converted[15]) begin
            larger = converted[14:0] < maximum[14:0];
        end else begin
            larger = converted[14:0] > maximum[14:0];
        end
    end

    always_ff @(posedge clk_unit) begin
        if (converted_valid & (converted_first | larger)) begin
            maximum <= converted;
        end
    end

    // Store
    // Word j is store[16*j +: 16], and word 0 is the one that leaves next.
    // The store is one packed vector because synthesis renames the bits of an
    // unpacked array, and the equivalence check then cannot match them.
    logic [511:0] store;
    logic [15:0]  push;
    logic         shifting;
    logic         clk_store;

    assign shifting = converted_valid | (running & ~prob_valid & ((step <= LAST_PUSH) | (step > DIVIDE_END)));

    nce_clock_gate u_store_gate (
        .clk(clk),
        .enable(reset | shifting),
        .test_enable(scan_en),
        .gated_clk(clk_store)
    );

    always_ff @(posedge clk_store) begin
        store <= {push, store[511:16]};
    end

    // Exponential pipeline
    logic [15:0] distance;
    logic [15:0] held_distance;
    logic        distance_far;
    logic        held_far;
    logic        distance_valid;
    logic [14:0] exponential;
    logic [8:0]  quantized;
    logic        term_valid;

    nce_softmax_distance u_distance (
        .maximum(maximum),
        .value(store[15:0]),
        .distance(distance),
        .far(distance_far)
    );

    always_ff @(posedge clk_unit) begin
        if (reset) begin
            distance_valid <= 1'b0;
            term_valid <= 1'b0;
        end else begin
            distance_valid <= running & (step <= LAST_POP);
            term_valid <= distance_valid;
        end
    end

    always_ff @(posedge clk_unit) begin
        held_distance <= distance;
        held_far <= distance_far;
    end

    nce_softmax_exp u_exp (
        .distance(held_distance),
        .far(held_far),
        .exponential(exponential),
        .quantized(quantized)
    );

    // Sum
    // Terms 0 and 1 start their partial sums from +0. After the last term the
    // even sum is parked in the term register and added to the odd one.
    logic [30:0] term;
    logic        term_starts;
    logic [30:0] partial;
    logic [30:0] addend;
    logic        adding;
    logic        added;
    logic        clk_term;
    logic        clk_align;
    logic        clk_round;

    nce_clock_gate u_term_gate (
        .clk(clk),
        .enable(reset | distance_valid | (running & (step == GATHER))),
        .test_enable(scan_en),
        .gated_clk(clk_term)
    );

    always_ff @(posedge clk_term) begin
        if (distance_valid) begin
            term <= {exponential, 16'd0};
        end else begin
            term <= partial;
        end
        term_starts <= distance_valid & (step <= FIRST_ODD_LOAD);
    end

    assign adding = term_valid | (running & (step == FINAL_ADD));
    assign addend = term_starts ? 31'd0 : partial;

    always_ff @(posedge clk_unit) begin
        if (reset) begin
            added <= 1'b0;
        end else begin
            added <= adding;
        end
    end

    nce_clock_gate u_align_gate (
        .clk(clk),
        .enable(reset | adding),
        .test_enable(scan_en),
        .gated_clk(clk_align)
    );

    nce_clock_gate u_round_gate (
        .clk(clk),
        .enable(reset | added),
        .test_enable(scan_en),
        .gated_clk(clk_round)
    );

    nce_softmax_adder u_adder (
        .clk_align(clk_align),
        .clk_round(clk_round),
        .a(addend),
        .b(term),
        .sum(partial)
    );

    // Reciprocal
    // With the sum S in the adder's output, R = floor(32767 / (128 + i)) is
    // found by eight steps of restoring division, one quotient bit a step.
    logic [7:0] divisor;
    logic [7:0] remainder;
    logic [8:0] trial;
    logic [8:0] reduced;
    logic [7:0] reciprocal;

    assign divisor = {1'b1, partial[22:16]};
    assign trial = {remainder, 1'b1};
    assign reduced = trial - {1'b0, divisor};

    always_ff @(posedge clk_unit) begin
        if (step == DIVIDE_START) begin
            remainder <= 8'd127;
        end else if ((step > DIVIDE_START) & (step <= DIVIDE_END)) begin
            remainder <= reduced[8] ? trial[7:0] : reduced[7:0];
            reciprocal <= {reciprocal[6:0], ~reduced[8]};
        end
    end

    // Probabilities
    // E is the sum's exponent less 127, from 0 to 5. The product is at most
    // 256 * 255, so the shifted result never exceeds 127.
    logic [2:0]  sum_exponent;
    logic [16:0] scaled;
    logic [6:0]  probability;

    assign sum_exponent = partial[25:23] + 3'd1;
    assign scaled = store[8:0] * reciprocal;
    assign probability = 7'(scaled >> (5'd9 + 5'(sum_exponent)));

    // Push
    always_comb begin
        if (converted_valid) begin
            push = converted;
        end else if (step <= LAST_PUSH) begin
            push = {7'd0, quantized};
        end else begin
            push = {9'd0, probability};
        end
    end

    for (genvar j = 0; j < 32; j++) begin : output_byte
        assign prob_data[8*j +: 8] = store[16*j +: 8];
    end

endmodule
