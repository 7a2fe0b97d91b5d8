// Reset synchronizer: asserted asynchronously, released after two edges

module nce_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Scan bypass
    assign reset = scan_mode ? !reset_n : !stage[1];

endmodule
