// Resets of the three domains and the closing handshake of the core reset.
// A core reset first closes the other two domains: the synchronized core_rst_n
// drops pcm_ready on a pcm_clk edge and makes the APB side answer with
// apb_pslverr, each side reports back, and core_reset rises only when both
// reports have arrived. In scan mode each reset port drives its own domain
// directly and the foreign resets are held off.

module nce_resets (
    input  logic core_clk,
    input  logic apb_pclk,
    input  logic pcm_clk,
    input  logic core_rst_n,
    input  logic apb_presetn,
    input  logic pcm_rst_n,
    input  logic scan_mode,
    output logic core_reset,
    output logic core_stop,
    output logic core_closing,
    output logic core_apb_reset,
    output logic core_pcm_reset,
    output logic pcm_reset,
    output logic apb_reset,
    output logic apb_core_reset
);

    logic pcm_own_reset;
    logic core_request;
    logic pcm_core_request;
    logic apb_core_request;
    logic core_apb_request;
    logic core_pcm_request;
    logic pcm_closed;
    logic apb_closed;
    logic core_reset_q;

    // Own domains
    nce_reset_sync u_core_stop (
        .clk(core_clk),
        .reset_n(core_rst_n),
        .scan_mode(scan_mode),
        .reset(core_stop)
    );

    nce_reset_sync u_apb_reset (
        .clk(apb_pclk),
        .reset_n(apb_presetn),
        .scan_mode(scan_mode),
        .reset(apb_reset)
    );

    nce_reset_sync u_pcm_reset (
        .clk(pcm_clk),
        .reset_n(pcm_rst_n),
        .scan_mode(scan_mode),
        .reset(pcm_own_reset)
    );

    // Core reset request in each domain
    nce_sync u_core_request (
        .clk(core_clk),
        .d(!core_rst_n),
        .q(core_request)
    );

    nce_sync u_pcm_core_request (
        .clk(pcm_clk),
        .d(!core_rst_n),
        .q(pcm_core_request)
    );

    nce_sync u_apb_core_request (
        .clk(apb_pclk),
        .d(!core_rst_n),
        .q(apb_core_request)
    );

    // Foreign resets into core_clk
    nce_sync u_core_apb_request (
        .clk(core_clk),
        .d(!apb_presetn),
        .q(core_apb_request)
    );

    nce_sync u_core_pcm_request (
        .clk(core_clk),
        .d(!pcm_rst_n),
        .q(core_pcm_request)
    );

    // Closing reports
    nce_sync u_pcm_closed (
        .clk(core_clk),
        .d(pcm_core_request),
        .q(pcm_closed)
    );

    nce_sync u_apb_closed (
        .clk(core_clk),
        .d(apb_core_request),
        .q(apb_closed)
    );

    // A report stays high for a few cycles after its domain has reopened, so
    // core_rst_n must stay high for four pcm_clk cycles between two resets.
    always_ff @(posedge core_clk) begin
        core_reset_q <= core_request & pcm_closed & apb_closed;
    end

    // Outputs and scan bypass
    // core_stop gates the core's ready and valid outputs at once, and
    // core_closing stops the core side of the crossings before core_reset.
    assign core_reset = scan_mode ? !core_rst_n : core_reset_q;
    assign core_closing = scan_mode ? !core_rst_n : core_request;
    assign core_apb_reset = !scan_mode & core_apb_request;
    assign core_pcm_reset = !scan_mode & core_pcm_request;
    assign pcm_reset = pcm_own_reset | (!scan_mode & pcm_core_request);
    assign apb_core_reset = !scan_mode & apb_core_request;

endmodule
