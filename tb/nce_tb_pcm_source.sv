// PCM source of the testbench
`timescale 1ns/1ps

module nce_tb_pcm_source #(
  parameter int MAX_WORDS = 16384
) (
  input  logic        pcm_clk,
  input  logic        pcm_rst_n,
  input  logic        core_rst_n,
  input  longint      core_cycle,
  input  logic        pcm_ready,
  output logic        pcm_valid,
  output logic [31:0] pcm_data
);

  int errors = 0;
  logic [31:0] words [MAX_WORDS];
  int total = 0;

  // Control from the test
  int index = 0;
  int limit = 0;
  int gap_percent = 0;
  bit junk = 1'b0;
  bit core_restart = 1'b1;
  bit filler = 1'b0;
  int detour_at = -1;
  int detour_to = 0;
  bit detour_word_valid = 1'b0;
  logic [31:0] detour_word;

  // Record
  int accepted = 0;
  longint accept_cycle [MAX_WORDS];
  realtime accept_time [MAX_WORDS];
  bit in_detour = 1'b0;
  bit in_filler = 1'b0;
  realtime detour_time;

  int pcm_falls = 0;
  int pcm_falls_seen = 0;
  int core_falls = 0;
  int core_falls_seen = 0;

  initial begin
    pcm_valid = 1'b0;
    pcm_data = '0;
  end

  task automatic load(input string directory, input int count);
    $readmemh({directory, "/pcm.hex"}, words, 0, count - 1);
    total = count;
  endtask

  function automatic logic [31:0] word_at(input int position);
    logic [31:0] value;
    value = words[position];
    if (junk) value[31:18] = 14'($urandom);
    return value;
  endfunction

  // The next word to present. A detour without a word of its own jumps before the word at detour_at,
  // one with a word sends that word in its place and then jumps.
  function automatic void present();
    if (index == detour_at && !detour_word_valid) begin
      detour_at = -1;
      index = detour_to;
    end
    in_filler = filler;
    if (filler) begin
      // Tag 3 words, which the framer discards while it waits for tag 0
      in_detour = 1'b0;
      pcm_valid <= 1'b1;
      pcm_data <= 32'h0003_0000 | 32'(16'($urandom));
    end else if (index == detour_at && detour_word_valid) begin
      in_detour = 1'b1;
      pcm_valid <= 1'b1;
      pcm_data <= detour_word;
    end else if (index < limit && index < total) begin
      in_detour = 1'b0;
      pcm_valid <= 1'b1;
      pcm_data <= word_at(index);
    end else begin
      in_detour = 1'b0;
      pcm_valid <= 1'b0;
    end
  endfunction

  task automatic restart(input int position);
    index = position;
  endtask

  always @(negedge core_rst_n) core_falls++;

  always @(negedge pcm_rst_n) begin
    pcm_falls++;
    pcm_valid <= 1'b0;
  end

  // An access in the first cycle after each reset ends
  always @(posedge pcm_rst_n) present();

  // After a core reset PCM_SHIFT is 0 until it is written again, so the
  // source sends filler words until the test has written it.
  always @(posedge core_rst_n) begin
    if (core_restart) begin
      index = 0;
      filler = 1'b1;
      if (pcm_rst_n) present();
    end
  end

  // Transfers are counted only while neither reset has acted since the
  // last edge, because the design empties its FIFO on both.
  always @(posedge pcm_clk) begin
    bit blocked;
    bit taken;

    blocked = !pcm_rst_n || pcm_falls != pcm_falls_seen || !core_rst_n || core_falls != core_falls_seen;
    pcm_falls_seen = pcm_falls;
    core_falls_seen = core_falls;
    taken = pcm_valid && pcm_ready && !blocked;

    if (taken) begin
      if (in_filler) begin
        // nothing to count
      end else if (in_detour) begin
        detour_time = $realtime;
        detour_at = -1;
        index = detour_to;
      end else begin
        accept_cycle[index] = core_cycle;
        accept_time[index] = $realtime;
        index++;
      end
      accepted++;
    end

    if (!pcm_rst_n) begin
      pcm_valid <= 1'b0;
    end else if (pcm_valid && !taken && !blocked) begin
      pcm_valid <= 1'b1;
    end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      pcm_valid <= 1'b0;
    end else begin
      present();
    end
  end

endmodule
