// Wrapper of the 256x128 SRAM macro with a registered read valid

module nce_sram_256x128 (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data,
    output logic         read_valid
);

    logic chip_enable;
    logic sram_clk;

    // Scan holds the macro idle
    assign chip_enable = enable & !scan_mode;

    // The macro draws its clock energy on every edge, enabled or not, so its
    // clock runs only in the cycles in which it is enabled. The gate follows
    // the chip enable alone, since the macro holds no state that a reset clears.
    nce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(chip_enable),
        .test_enable(scan_en),
        .gated_clk(sram_clk)
    );

    fakeram_256x128 u_sram (
        .rd_out(read_data),
        .addr_in(address),
        .we_in(write),
        .wd_in(write_data),
        .clk(sram_clk),
        .ce_in(chip_enable)
    );

    // Read data is unknown unless a read was enabled in the cycle before
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= chip_enable & !write;
        end
    end

endmodule
