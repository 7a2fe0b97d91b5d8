// APB4 slave that carries one access at a time across to core_clk. The APB
// side captures the access and flips the request toggle, the core side sees
// the toggle four stages later, hands the access to the registers and flips
// the acknowledge toggle when they answer. apb_pready rises the cycle after
// the acknowledge arrives, together with the answer's read data, error and
// interrupt level. While the core is closing or in reset the access ends with
// apb_pslverr instead.

module nce_apb_bridge (
    input  logic        scan_en,

    input  logic        apb_pclk,
    input  logic        apb_reset,
    input  logic        apb_core_reset,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    input  logic        core_clk,
    input  logic        reset,
    input  logic        core_closing,
    input  logic        core_apb_reset,
    output logic        request,
    output logic        request_write,
    output logic [11:2] request_address,
    output logic [31:0] request_wdata,
    output logic [3:0]  request_strobe,
    input  logic        answer,
    input  logic [31:0] answer_rdata,
    input  logic        answer_error,
    input  logic        answer_irq,
    input  logic        irq_level
);

    localparam int REQUEST_STAGES = 4;

    logic        waiting;
    logic        pready_q;
    logic        refusing;
    logic        idle;
    logic        start;
    logic        answered;
    logic        refused;
    logic        finish;
    logic        request_toggle;
    logic        acknowledge_synced;
    logic        irq_level_synced;
    logic        capture_clk;
    logic        result_clk;
    logic        held_write;
    logic [11:2] held_address;
    logic [31:0] held_wdata;
    logic [3:0]  held_strobe;

    logic        crossing_reset;
    logic        request_synced;
    logic        request_seen;
    logic        detect;
    logic        acknowledge;
    logic        request_clk;

    // APB side access state
    // An access starts on the sampled psel of its setup phase, so apb_pready
    // cannot rise before the second access cycle.
    assign idle = !waiting & !refusing & !pready_q;
    assign start = idle & apb_psel;
    assign answered = waiting & (acknowledge_synced == request_toggle) & !apb_core_reset;
    assign refused = refusing | (waiting & apb_core_reset);
    assign finish = answered | refused;

    always_ff @(posedge apb_pclk) begin
        if (apb_reset) begin
            waiting <= 1'b0;
            refusing <= 1'b0;
            pready_q <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            waiting <= (start & !apb_core_reset) | (waiting & !finish);
            refusing <= start & apb_core_reset;
            pready_q <= finish;
            apb_pslverr <= refused | (answered & answer_error);
        end
    end

    // apb_pready falls at once when apb_presetn arrives
    assign apb_pready = pready_q & !apb_reset;

    // The core side is reset too while the core is in reset, so the toggle
    // returns to zero on both sides.
    always_ff @(posedge apb_pclk) begin
        if (apb_reset | apb_core_reset) begin
            request_toggle <= 1'b0;
        end else if (start) begin
            request_toggle <= !request_toggle;
        end
    end

    // Access capture
    nce_clock_gate u_capture_gate (
        .clk(apb_pclk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        held_write <= apb_pwrite;
        held_address <= apb_paddr[11:2];
        held_wdata <= apb_pwdata;
        held_strobe <= apb_pstrb;
    end

    // Answer
    // The read data register loads only on a finish. It takes the core's
    // answer only when the acknowledge says that it is stable, and zero when
    // the access is refused.
    nce_clock_gate u_result_gate (
        .clk(apb_pclk),
        .enable(finish),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        apb_prdata <= answered ? answer_rdata : 32'd0;
    end

    // Interrupt
    // Between accesses irq follows the synchronized level, so that events
    // show without an access. That copy cannot undo the fresher level of an
    // answer, because the core registers the level in the same edge as the
    // answer and flips the acknowledge one cycle later. The level has passed
    // its synchronizer by the time apb_pready has come and gone.
    always_ff @(posedge apb_pclk) begin
        if (apb_reset) begin
            irq <= 1'b0;
        end else if (answered) begin
            irq <= answer_irq;
        end else if (idle) begin
            irq <= irq_level_synced;
        end
    end

    nce_sync u_irq_level (
        .clk(apb_pclk),
        .d(irq_level),
        .q(irq_level_synced)
    );

    nce_sync u_acknowledge (
        .clk(apb_pclk),
        .d(acknowledge),
        .q(acknowledge_synced)
    );

    // Core side
    // New requests stop as soon as the core starts closing, but the toggles
    // clear only with core_reset, after the APB side has stopped looking.
    assign crossing_reset = reset | core_apb_reset;

    nce_sync #(
        .STAGES(REQUEST_STAGES)
    ) u_request (
        .clk(core_clk),
        .d(request_toggle),
        .q(request_synced)
    );

    assign detect = (request_synced != request_seen) & !core_closing & !crossing_reset;

    always_ff @(posedge core_clk) begin
        if (crossing_reset) begin
            request_seen <= 1'b0;
            request <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_seen <= request_seen ^ detect;
            request <= detect;
            acknowledge <= acknowledge ^ answer;
        end
    end

    nce_clock_gate u_request_gate (
        .clk(core_clk),
        .enable(detect),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= held_write;
        request_address <= held_address;
        request_wdata <= held_wdata;
        request_strobe <= held_strobe;
    end

endmodule
