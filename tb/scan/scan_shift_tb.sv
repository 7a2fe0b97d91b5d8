// Scan shift of the gate netlist: one tester clock on all three clock ports

`timescale 1ps / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PATTERN = 256;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    always #5000 clock = ~clock;

    nce dut (
        .core_clk(clock),
        .apb_pclk(clock),
        .pcm_clk(clock),
        .core_rst_n(1'b1),
        .apb_presetn(1'b1),
        .pcm_rst_n(1'b1),
        .wgt_valid(1'b0),
        .wgt_data('0),
        .code_ready(1'b0),
        .pcm_valid(1'b0),
        .pcm_data('0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr('0),
        .apb_pwdata('0),
        .apb_pstrb('0),
        .apb_pprot('0),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Shift random bits into every chain and record both ends
    int flops;
    int shortest;
    int cycles;
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen [];

    // A chain of n flops gives back the bit sent n cycles earlier, inverted
    // when n is odd, since every SDFH passes its QN on.
    function automatic int mismatches(int chain, int length);
        int count = 0;
        logic [CHAINS-1:0] output_word;
        logic [CHAINS-1:0] input_word;
        for (int cycle = length; cycle < cycles; cycle++) begin
            output_word = seen[cycle];
            input_word = sent[cycle - length];
            if (output_word[chain] !== (input_word[chain] ^ length[0])) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int failures;
        int total;
        int length;

        if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
            $display("FAIL: no +flops=N");
            $finish;
        end
        shortest = flops / CHAINS;
        cycles = shortest + 1 + PATTERN;
        sent = new[cycles];
        seen = new[cycles];

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            seen[cycle] = scan_out;
            scan_in = $urandom;
            sent[cycle] = scan_in;
        end

        // Each chain must match at one of the two lengths, and they must add up
        failures = 0;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = 0;
            for (int candidate = shortest; candidate <= shortest + 1; candidate++) begin
                if (mismatches(chain, candidate) == 0) begin
                    length = candidate;
                end
            end
            if (length == 0) begin
                $display("FAIL chain %0d: %0d and %0d of %0d bits differ at %0d and %0d flops", chain,
                         mismatches(chain, shortest), mismatches(chain, shortest + 1), PATTERN, shortest, shortest + 1);
                failures++;
            end else begin
                $display("chain %0d: %0d flops, %0d bits checked, scan_out %0s", chain, length, cycles - length,
                         length[0] ? "inverted" : "not inverted");
                total += length;
            end
        end
        if (failures == 0 && total != flops) begin
            $display("FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
            failures++;
        end
        if (failures == 0) begin
            $display("PASS scan shift: %0d chains, %0d flops, %0d cycles", CHAINS, flops, cycles);
        end
        $finish;
    end

endmodule
