// Weight stream: pairs of 128-bit beats into 256-bit words for a tile or a
// codebook bank. The loader starts a load with its target and word count, and
// wgt_ready is high only while that load still needs beats. The two halves of
// a word are port registers, so the word is written from them in the cycle
// after its second beat, before the next word's second beat can arrive.
// The half registers are opened by registered state alone and take wgt_data
// in every ready cycle, so wgt_valid reaches no clock gate.

module nce_wstream (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         ready,
    input  logic         stop,

    // Port
    input  logic         wgt_valid,
    output logic         wgt_ready,
    input  logic [127:0] wgt_data,

    // Loader
    input  logic         load_start,
    input  logic [2:0]   load_memory,
    input  logic [8:0]   load_words,
    output logic         load_done,

    // Memory writes
    output logic         write,
    output logic [2:0]   write_memory,
    output logic [7:0]   write_address,
    output logic [255:0] write_data
);

    logic         beat;
    logic         ready_q;
    logic         high;
    logic [8:0]   words_left;
    logic         last_word;
    logic         active;
    logic [127:0] low_half;
    logic [127:0] high_half;

    // The port falls at once when core_rst_n arrives
    assign wgt_ready = ready_q & !stop;
    assign beat = wgt_valid & wgt_ready;
    assign last_word = words_left == 9'd1;

    // Load control
    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            high <= 1'b0;
            words_left <= 9'd0;
            write_memory <= 3'd0;
            ready_q <= 1'b0;
        end else begin
            if (load_start) begin
                active <= load_words != 9'd0;
                words_left <= load_words;
                write_memory <= load_memory;
            end else if (beat & high) begin
                words_left <= words_left - 9'd1;
                if (last_word) begin
                    active <= 1'b0;
                end
            end

            if (beat) begin
                high <= !high;
            end

            // Ready is a port register, so it falls with the last beat
            if (load_start) begin
                ready_q <= ready & (load_words != 9'd0);
            end else if (beat & high & last_word) begin
                ready_q <= 1'b0;
            end else begin
                ready_q <= active & ready;
            end
        end
    end

    // Word writes
    always_ff @(posedge clk) begin
        if (reset) begin
            write <= 1'b0;
            write_address <= 8'd0;
            load_done <= 1'b0;
        end else begin
            write <= beat & high;
            load_done <= beat & high & last_word;
            if (load_start) begin
                write_address <= 8'd0;
            end else if (write) begin
                write_address <= write_address + 8'd1;
            end
        end
    end

    // Beat registers
    logic low_clk;
    logic high_clk;

    nce_clock_gate u_low_gate (
        .clk(clk),
        .enable(reset | (ready_q & !high)),
        .test_enable(scan_en),
        .gated_clk(low_clk)
    );

    nce_clock_gate u_high_gate (
        .clk(clk),
        .enable(reset | (ready_q & high)),
        .test_enable(scan_en),
        .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
        low_half <= wgt_data;
    end

    always_ff @(posedge high_clk) begin
        high_half <= wgt_data;
    end

    assign write_data = {high_half, low_half};

endmodule
