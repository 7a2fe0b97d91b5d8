// Requantizer: copies an output's 32 accumulators into a shadow register when
// its last pass is accumulated, then converts four lanes a cycle into bytes.
// The converted bytes shift into the output register, which is complete eight
// cycles after the copy and is shown for one cycle with rq_valid. A new copy
// may arrive in the cycle that the last group is converted.

module nce_mac_requant #(
    parameter int LANES = 32
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  load,
    input  logic                  half,
    input  logic [32*LANES-1:0]   total,
    input  logic [4:0]            shift,
    input  logic                  relu,
    output logic                  rq_valid,
    output logic [255:0]          rq_data
);

    localparam int GROUP_LANES = 8;
    localparam int GROUPS = 32 / GROUP_LANES;

    // Shadow register, gated per group of eight outputs
    logic [31:0] shadow [32];

    for (genvar g = 0; g < GROUPS; g++) begin : group
        localparam bit GROUP_HALF = (g * GROUP_LANES) >= LANES;

        logic enable;
        logic gated_clk;

        assign enable = reset | (load & (half == GROUP_HALF));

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

            assign shadow[OUTPUT] = register;
        end
    end

    // Conversion control
    logic       start;
    logic       active;
    logic [2:0] step;
    logic [4:0] active_shift;
    logic       active_relu;
    logic       control_enable;
    logic       clk_control;

    assign start = load & ~half;
    assign control_enable = reset | start | active | rq_valid;

    nce_clock_gate u_control_gate (
        .clk(clk),
        .enable(control_enable),
        .test_enable(scan_en),
        .gated_clk(clk_control)
    );

    always_ff @(posedge clk_control) begin
        if (reset) begin
            active <= 1'b0;
            rq_valid <= 1'b0;
        end else begin
            active <= start | (active & (step != 3'd7));
            rq_valid <= active & (step == 3'd7);
        end
    end

    always_ff @(posedge clk_control) begin
        if (start) begin
            step <= 3'd0;
            active_shift <= shift;
            active_relu <= relu;
        end else begin
            step <= step + 3'd1;
        end
    end

    // Conversion of four lanes
    // Shifting {acc, 0} right by s and rounding the last bit off gives
    // (acc + 2^(s-1)) >>> s, and acc itself for s = 0. The shifted value t
    // survives the clamp only from -256 to 254, so we build its low ten bits
    // and find whether it fits nine bits from the accumulator bits 31 to s + 7,
    // which must all equal the sign.
    logic [31:0] upper_mask;
    logic [31:0] selected [4];
    logic [7:0]  converted [4];

    assign upper_mask = 32'hffffffff << (6'd7 + 6'(active_shift));

    for (genvar i = 0; i < 4; i++) begin : converter
        logic        sign;
        logic [9:0]  scaled;
        logic        fits;
        logic        above;
        logic        below;
        logic [9:0]  rounded;
        logic [7:0]  clamped;

        assign selected[i] = shadow[4*step+i];
        assign sign = selected[i][31];
        assign scaled = 10'($signed({selected[i], 1'b0}) >>> active_shift);
        assign fits = ((selected[i] ^ {32{sign}}) & upper_mask) == '0;
        assign above = ~sign & (~fits | (scaled[8:0] == 9'h0ff));
        assign below = sign & ~fits;
        assign rounded = scaled + 10'd1;
        assign clamped = above ? 8'h7f : below ? 8'h80 : rounded[8:1];
        assign converted[i] = (active_relu & clamped[7]) ? 8'h00 : clamped;
    end

    // Output register
    logic clk_output;

    nce_clock_gate u_output_gate (
        .clk(clk),
        .enable(reset | active),
        .test_enable(scan_en),
        .gated_clk(clk_output)
    );

    always_ff @(posedge clk_output) begin
        rq_data <= {converted[3], converted[2], converted[1], converted[0], rq_data[255:32]};
    end

endmodule
