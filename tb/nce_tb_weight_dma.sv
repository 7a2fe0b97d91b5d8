// Weight DMA of the testbench
`timescale 1ns/1ps

module nce_tb_weight_dma #(
  parameter int MAX_BEATS = 4096
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wgt_ready,
  output logic         wgt_valid,
  output logic [127:0] wgt_data
);

  logic [127:0] codebook [MAX_BEATS];
  logic [127:0] weights [MAX_BEATS];
  int codebook_beats = 0;
  int weight_beats = 0;

  // Control from the test
  bit enabled = 1'b0;
  bit offer_in_reset = 1'b0;
  bit stall = 1'b0;
  int gap_percent = 0;

  // Record
  longint beat = 0;

  int core_falls = 0;
  int core_falls_seen = 0;

  initial begin
    wgt_valid = 1'b0;
    wgt_data = '0;
  end

  task automatic load(input string directory, input int codebook_count, input int weight_count);
    $readmemh({directory, "/cb.hex"}, codebook, 0, codebook_count - 1);
    $readmemh({directory, "/wgt.hex"}, weights, 0, weight_count - 1);
    codebook_beats = codebook_count;
    weight_beats = weight_count;
  endtask

  // The codebook beats once, then the channel program over and over
  function automatic logic [127:0] beat_data(input longint position);
    if (position < longint'(codebook_beats)) return codebook[12'(position)];
    return weights[12'((position - longint'(codebook_beats)) % longint'(weight_beats))];
  endfunction

  always @(negedge core_rst_n) core_falls++;

  // The DMA channel restarts with the core reset, from the first codebook beat
  always @(posedge core_clk) begin
    bit blocked;

    blocked = !core_rst_n || core_falls != core_falls_seen;
    core_falls_seen = core_falls;

    if (blocked) begin
      beat = 0;
      enabled = offer_in_reset;
      wgt_valid <= offer_in_reset;
      wgt_data <= beat_data(0);
    end else begin
      if (wgt_valid && wgt_ready) beat++;
      if (wgt_valid && !wgt_ready) begin
        wgt_valid <= 1'b1;
      end else if (enabled && !stall && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        wgt_valid <= 1'b1;
        wgt_data <= beat_data(beat);
      end else begin
        wgt_valid <= 1'b0;
      end
    end
  end

endmodule
