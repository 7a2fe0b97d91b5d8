// Register file behind the APB bridge. A request is decoded and answered in
// the next cycle with its read data, its error and the interrupt level after
// the access, and the answer registers then hold until the next request
// because the APB side reads them from its own clock. The descriptor table is
// clock-gated by byte and has two read ports for the sequencer.

module nce_regs #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        request,
    input  logic        request_write,
    input  logic [11:2] request_address,
    input  logic [31:0] request_wdata,
    input  logic [3:0]  request_strobe,
    output logic        answer,
    output logic [31:0] answer_rdata,
    output logic        answer_error,
    output logic        answer_irq,
    output logic        irq_level,

    output logic        run,
    output logic [3:0]  pcm_shift,
    input  logic [3:0]  desc_index_a,
    output logic [63:0] desc_a,
    input  logic [3:0]  desc_index_b,
    output logic [63:0] desc_b,

    input  logic        busy,
    input  logic        ready,
    input  logic        frame_waiting,
    input  logic        ev_frame_start,
    input  logic        ev_frame_end,
    input  logic        ev_tag_error,
    input  logic        ev_desc_error,
    input  logic        ev_conv_pass,
    input  logic        ev_conv_first,
    input  logic        ev_conv_last,
    input  logic [1:0]  ev_layer,
    input  logic        ev_rvq_first,
    input  logic        ev_rvq_last,
    input  logic        ev_rvq_index,
    input  logic [1:0]  ev_stage
);

    localparam logic [31:0] ID_VALUE = {16'h4E43, 8'h01, 8'(LANES)};

    logic [9:0]       word;
    logic             low_hit;
    logic             perf_hit;
    logic             desc_hit;
    logic             write_access;
    logic             control_write;
    logic             status_write;
    logic             enable_write;
    logic             shift_write;
    logic [2:0]       irq_status;
    logic [2:0]       irq_status_next;
    logic [2:0]       irq_enable;
    logic [2:0]       irq_enable_next;
    logic [2:0]       irq_events;
    logic             level_next;
    logic [31:0]      frame_count;
    logic             frame_count_clk;
    logic             answer_clk;
    logic [31:0]      low_data;
    logic [31:0]      perf_data;
    logic [63:0]      desc_word;
    logic [31:0]      desc_data;
    logic [31:0]      read_data;
    logic [31:0]      desc_write_data;
    logic [15:0][63:0] descriptor;
    logic [3:0][31:0] conv_busy;
    logic [3:0][31:0] conv_total;
    logic [31:0]      rvq_stage_max;
    logic [31:0]      rvq_turn_max;
    logic [31:0]      frame_cycles;

    // Address decode
    // Low registers sit at 0x000 to 0x018, counters at 0x040 to 0x068 and
    // descriptors at 0x100 to 0x17C.
    assign word = request_address[11:2];
    assign low_hit = (word[9:3] == 7'd0) & (word[2:0] != 3'd7);
    assign perf_hit = (word[9:4] == 6'd1) & (word[3:0] <= 4'd10);
    assign desc_hit = word[9:5] == 5'd2;
    assign write_access = request & request_write;
    assign control_write = write_access & (word == 10'd1) & request_strobe[0];
    assign status_write = write_access & (word == 10'd3) & request_strobe[0];
    assign enable_write = write_access & (word == 10'd4) & request_strobe[0];
    assign shift_write = write_access & (word == 10'd5) & request_strobe[0];

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            run <= 1'b0;
            pcm_shift <= 4'd0;
            irq_enable <= 3'd0;
        end else begin
            if (control_write) begin
                run <= request_wdata[0];
            end
            if (shift_write) begin
                pcm_shift <= request_wdata[3:0];
            end
            irq_enable <= irq_enable_next;
        end
    end

    // Interrupt status
    // An event in the cycle of a clearing write wins.
    assign irq_events = {ev_desc_error, ev_tag_error, ev_frame_end};
    assign irq_status_next = (irq_status & ~({3{status_write}} & request_wdata[2:0])) | irq_events;
    assign irq_enable_next = enable_write ? request_wdata[2:0] : irq_enable;
    assign level_next = |(irq_status_next & irq_enable_next);

    always_ff @(posedge clk) begin
        if (reset) begin
            irq_status <= 3'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_level <= level_next;
        end
    end

    // Frame count
    nce_clock_gate u_frame_count_gate (
        .clk(clk),
        .enable(ev_frame_end | reset),
        .test_enable(scan_en),
        .gated_clk(frame_count_clk)
    );

    always_ff @(posedge frame_count_clk) begin
        frame_count <= reset ? 32'd0 : frame_count + 32'd1;
    end

    // Descriptor table
    assign desc_write_data = reset ? 32'd0 : request_wdata;

    for (genvar n = 0; n < 16; n++) begin : g_descriptor
        for (genvar half = 0; half < 2; half++) begin : g_half
            logic word_write;

            assign word_write = write_access & desc_hit & (word[4:0] == 5'(2 * n + half));

            for (genvar b = 0; b < 4; b++) begin : g_byte
                logic byte_clk;
                logic [7:0] value;

                nce_clock_gate u_gate (
                    .clk(clk),
                    .enable((word_write & request_strobe[b]) | reset),
                    .test_enable(scan_en),
                    .gated_clk(byte_clk)
                );

                always_ff @(posedge byte_clk) begin
                    value <= desc_write_data[8 * b +: 8];
                end

                assign descriptor[n][32 * half + 8 * b +: 8] = value;
            end
        end
    end

    assign desc_a = descriptor[desc_index_a];
    assign desc_b = descriptor[desc_index_b];

    // Performance counters
    nce_perf u_perf (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .ev_frame_start(ev_frame_start),
        .ev_frame_end(ev_frame_end),
        .ev_conv_pass(ev_conv_pass),
        .ev_conv_first(ev_conv_first),
        .ev_conv_last(ev_conv_last),
        .ev_layer(ev_layer),
        .ev_rvq_first(ev_rvq_first),
        .ev_rvq_last(ev_rvq_last),
        .ev_rvq_index(ev_rvq_index),
        .ev_stage(ev_stage),
        .conv_busy(conv_busy),
        .conv_total(conv_total),
        .rvq_stage_max(rvq_stage_max),
        .rvq_turn_max(rvq_turn_max),
        .frame_cycles(frame_cycles)
    );

    // Read data
    always_comb begin
        case (word[2:0])
            3'd0: low_data = ID_VALUE;
            3'd1: low_data = {31'd0, run};
            3'd2: low_data = {29'd0, frame_waiting, ready, busy};
            3'd3: low_data = {29'd0, irq_status};
            3'd4: low_data = {29'd0, irq_enable};
            3'd5: low_data = {28'd0, pcm_shift};
            3'd6: low_data = frame_count;
            default: low_data = 32'd0;
        endcase
    end

    always_comb begin
        case (word[3:0])
            4'd0: perf_data = conv_busy[0];
            4'd1: perf_data = conv_total[0];
            4'd2: perf_data = conv_busy[1];
            4'd3: perf_data = conv_total[1];
            4'd4: perf_data = conv_busy[2];
            4'd5: perf_data = conv_total[2];
            4'd6: perf_data = conv_busy[3];
            4'd7: perf_data = conv_total[3];
            4'd8: perf_data = rvq_stage_max;
            4'd9: perf_data = rvq_turn_max;
            4'd10: perf_data = frame_cycles;
            default: perf_data = 32'd0;
        endcase
    end

    assign desc_word = descriptor[word[4:1]];
    assign desc_data = word[0] ? desc_word[63:32] : desc_word[31:0];

    always_comb begin
        case ({desc_hit, perf_hit, low_hit})
            3'b001: read_data = low_data;
            3'b010: read_data = perf_data;
            3'b100: read_data = desc_data;
            default: read_data = 32'd0;
        endcase
    end

    // Answer
    nce_clock_gate u_answer_gate (
        .clk(clk),
        .enable(request),
        .test_enable(scan_en),
        .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_rdata <= read_data;
        answer_error <= !(low_hit | perf_hit | desc_hit);
        answer_irq <= level_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            answer <= 1'b0;
        end else begin
            answer <= request;
        end
    end

endmodule
