// Performance counters of a frame, copied to their registers when it ends.
// Busy and total cycles are kept per convolution layer over all channels,
// the quantizer stage and turnaround lengths as maxima, and the frame length.
// The running counts need no reset because the frame start clears them.

module nce_perf (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        ev_frame_start,
    input  logic        ev_frame_end,
    input  logic        ev_conv_pass,
    input  logic        ev_conv_first,
    input  logic        ev_conv_last,
    input  logic [1:0]  ev_layer,
    input  logic        ev_rvq_first,
    input  logic        ev_rvq_last,
    input  logic        ev_rvq_index,
    input  logic [1:0]  ev_stage,

    output logic [3:0][31:0] conv_busy,
    output logic [3:0][31:0] conv_total,
    output logic [31:0] rvq_stage_max,
    output logic [31:0] rvq_turn_max,
    output logic [31:0] frame_cycles
);

    logic        in_frame;
    logic        conv_active;
    logic [1:0]  active_layer;
    logic [1:0]  total_layer;
    logic        layer_open;
    logic        stage_active;
    logic        stage_end;
    logic        stage_candidate;
    logic        turn_pending;
    logic        turn_candidate;
    logic [31:0] frame_count;
    logic [31:0] stage_count;
    logic [31:0] turn_count;
    logic [31:0] stage_max;
    logic [31:0] turn_max;
    logic [3:0][31:0] busy_running;
    logic [3:0][31:0] total_running;
    logic        frame_clk;
    logic        stage_clk;
    logic        turn_clk;
    logic        stage_max_clk;
    logic        turn_max_clk;
    logic        snapshot_clk;

    // Activity flags
    // A stage 3 index can never meet a stage start, so ev_stage belongs to
    // ev_rvq_first when both are high.
    assign total_layer = ev_conv_first ? ev_layer : active_layer;
    assign layer_open = ev_conv_first | conv_active;
    assign stage_end = ev_rvq_index & (ev_stage == 2'd3) & !ev_rvq_first;
    assign stage_candidate = stage_active & (ev_rvq_first | stage_end);
    assign turn_candidate = ev_rvq_first & turn_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_frame <= 1'b0;
            conv_active <= 1'b0;
            stage_active <= 1'b0;
            turn_pending <= 1'b0;
        end else begin
            in_frame <= (in_frame | ev_frame_start) & !ev_frame_end;
            conv_active <= (conv_active | ev_conv_first) & !ev_conv_last;
            stage_active <= (stage_active | ev_rvq_first) & !stage_end;
            turn_pending <= (turn_pending | ev_rvq_last) & !ev_rvq_first & !stage_end;
        end
    end

    always_ff @(posedge clk) begin
        if (ev_conv_first) begin
            active_layer <= ev_layer;
        end
    end

    // Layer counters
    for (genvar n = 0; n < 4; n++) begin : g_layer
        logic        busy_step;
        logic        total_step;
        logic        busy_clk;
        logic        total_clk;
        logic [31:0] busy_value;
        logic [31:0] total_value;

        assign busy_step = ev_conv_pass & (ev_layer == n);
        assign total_step = layer_open & (total_layer == n);

        nce_clock_gate u_busy_gate (
            .clk(clk),
            .enable(busy_step | ev_frame_start),
            .test_enable(scan_en),
            .gated_clk(busy_clk)
        );

        always_ff @(posedge busy_clk) begin
            busy_value <= ev_frame_start ? 32'd0 : busy_value + 32'd1;
        end

        assign busy_running[n] = busy_value;

        nce_clock_gate u_total_gate (
            .clk(clk),
            .enable(total_step | ev_frame_start),
            .test_enable(scan_en),
            .gated_clk(total_clk)
        );

        always_ff @(posedge total_clk) begin
            total_value <= ev_frame_start ? 32'd0 : total_value + 32'd1;
        end

        assign total_running[n] = total_value;
    end

    // Frame length
    nce_clock_gate u_frame_gate (
        .clk(clk),
        .enable(in_frame | ev_frame_start),
        .test_enable(scan_en),
        .gated_clk(frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame_count <= ev_frame_start ? 32'd1 : frame_count + 32'd1;
    end

    // Quantizer stage and turnaround
    // The turnaround count starts at 4 in the cycle after the last codebook
    // address, which adds the three cycles that the next stage's first
    // codeword needs to reach the pre-subtract.
    nce_clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_active | ev_rvq_first),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_count <= ev_rvq_first ? 32'd1 : stage_count + 32'd1;
    end

    nce_clock_gate u_turn_gate (
        .clk(clk),
        .enable(turn_pending | ev_rvq_last),
        .test_enable(scan_en),
        .gated_clk(turn_clk)
    );

    always_ff @(posedge turn_clk) begin
        turn_count <= ev_rvq_last ? 32'd4 : turn_count + 32'd1;
    end

    nce_clock_gate u_stage_max_gate (
        .clk(clk),
        .enable((stage_candidate & (stage_count > stage_max)) | ev_frame_start),
        .test_enable(scan_en),
        .gated_clk(stage_max_clk)
    );

    always_ff @(posedge stage_max_clk) begin
        stage_max <= ev_frame_start ? 32'd0 : stage_count;
    end

    nce_clock_gate u_turn_max_gate (
        .clk(clk),
        .enable((turn_candidate & (turn_count > turn_max)) | ev_frame_start),
        .test_enable(scan_en),
        .gated_clk(turn_max_clk)
    );

    always_ff @(posedge turn_max_clk) begin
        turn_max <= ev_frame_start ? 32'd0 : turn_count;
    end

    // Snapshot at frame end
    nce_clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(ev_frame_end | reset),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        for (int n = 0; n < 4; n++) begin
            conv_busy[n] <= reset ? 32'd0 : busy_running[n];
            conv_total[n] <= reset ? 32'd0 : total_running[n];
        end
        rvq_stage_max <= reset ? 32'd0 : stage_max;
        rvq_turn_max <= reset ? 32'd0 : turn_max;
        frame_cycles <= reset ? 32'd0 : frame_count;
    end

endmodule
