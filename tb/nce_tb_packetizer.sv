// Packetizer of the testbench, checking every code word
`timescale 1ns/1ps

module nce_tb_packetizer #(
  parameter int MAX_CODES = 256
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  longint      core_cycle,
  input  logic        code_valid,
  input  logic [31:0] code_data,
  output logic        code_ready
);

  int errors = 0;
  logic [31:0] codes [MAX_CODES];
  int total = 0;

  // Control from the test
  int ready_percent = 100;
  bit hold_low = 1'b0;

  // Record
  int index = 0;
  int words = 0;
  longint accept_cycle [MAX_CODES];

  bit offered = 1'b0;
  logic [31:0] offered_data;
  int core_falls = 0;
  int core_falls_seen = 0;

  initial code_ready = 1'b0;

  task automatic load(input string directory, input int count);
    $readmemh({directory, "/codes.hex"}, codes, 0, count - 1);
    total = count;
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %.3f ns code port: %s", $realtime, message);
  endfunction

  always @(negedge core_rst_n) core_falls++;

  // The packetizer restarts with the core reset, at channel 0 of frame 0
  always @(posedge core_clk) begin
    bit blocked;

    blocked = !core_rst_n || core_falls != core_falls_seen;
    core_falls_seen = core_falls;

    if (blocked) begin
      if (code_valid) fail("code_valid high in the cycle of a core reset or during it");
      index = 0;
      offered = 1'b0;
    end else begin
      if (offered && !code_valid) fail("code_valid fell before the word was taken");
      if (offered && code_valid && code_data != offered_data)
        fail($sformatf("code_data changed from %08h to %08h while waiting", offered_data, code_data));

      if (code_valid && code_ready) begin
        if (index >= total) begin
          fail($sformatf("code word %0d (%08h) beyond the %0d expected", index, code_data, total));
        end else if (code_data !== codes[index]) begin
          fail($sformatf("frame %0d channel %0d: code %08h, expected %08h",
                         index / 4, index % 4, code_data, codes[index]));
        end
        if (index < MAX_CODES) accept_cycle[index] = core_cycle;
        index++;
        words++;
        offered = 1'b0;
      end else begin
        offered = code_valid;
        offered_data = code_data;
      end
    end

    code_ready <= !hold_low && $urandom_range(99) < ready_percent;
  end

endmodule
