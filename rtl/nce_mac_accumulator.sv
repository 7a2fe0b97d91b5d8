// Lane-mode accumulators: one adder per lane, one 32-bit register per output

module nce_mac_accumulator #(
    parameter int LANES = 32
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  write,
    input  logic                  first,
    input  logic                  half,
    input  logic [17*LANES-1:0]   product,
    output logic [32*LANES-1:0]   total
);

    localparam int GROUP_LANES = 8;
    localparam int GROUPS = 32 / GROUP_LANES;

    logic [31:0] accumulator [32];

    // Adders
    // At 16 lanes an adder serves output l in the first half of a pass and
    // output l + 16 in the second.
    for (genvar l = 0; l < LANES; l++) begin : lane
        logic [31:0] previous;

        if (LANES == 32) begin : full
            assign previous = accumulator[l];
        end else begin : halves
            assign previous = half ? accumulator[l+LANES] : accumulator[l];
        end

        assign total[32*l +: 32] = (first ? 32'b0 : previous) + 32'($signed(product[17*l +: 17]));
    end

    // Registers, gated per group of eight outputs
    for (genvar g = 0; g < GROUPS; g++) begin : group
        localparam bit GROUP_HALF = (g * GROUP_LANES) >= LANES;

        logic enable;
        logic gated_clk;

        assign enable = reset | (write & (half == GROUP_HALF));

        nce_clock_gate u_gate (
            .clk(clk),
            .enable(enable),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        for (genvar i = 0; i < GROUP_LANES; i++) begin : output_lane
            localparam int OUTPUT = g * GROUP_LANES + i;

            logic [31:0] register;

            always_ff @(posedge gated_clk) begin
                register <= total[32*(OUTPUT%LANES) +: 32];
            end

            assign accumulator[OUTPUT] = register;
        end
    end

endmodule
