// Four-state start-up run of nce
`timescale 1ns/1ps

module nce_four_state_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real APB_PERIOD = 10.0;
  localparam real PCM_PERIOD = 40.69;

  // Minimum reset lengths
  localparam real CORE_RESET = 8.0 * PCM_PERIOD;
  localparam real APB_RESET = 4.0 * APB_PERIOD;
  localparam real PCM_RESET = 4.0 * PCM_PERIOD;

  localparam real RUN_END = 6000.0;

  logic         core_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         pcm_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         pcm_rst_n = 1'b0;

  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [127:0] wgt_data = '0;
  logic         code_valid;
  logic         code_ready = 1'b1;
  logic [31:0]  code_data;
  logic         pcm_valid = 1'b0;
  logic         pcm_ready;
  logic [31:0]  pcm_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  nce dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .code_valid  (code_valid),
    .code_ready  (code_ready),
    .code_data   (code_data),
    .pcm_clk     (pcm_clk),
    .pcm_rst_n   (pcm_rst_n),
    .pcm_valid   (pcm_valid),
    .pcm_ready   (pcm_ready),
    .pcm_data    (pcm_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Self-test switches: a reset left out, or an X put into a register
  bit skip_core = 1'b0;
  bit skip_apb = 1'b0;
  bit skip_pcm = 1'b0;
  bit force_x = 1'b0;
  bit stop_early = 1'b0;

  // Clocks, with unrelated phases
  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    #11.9;
    forever #(PCM_PERIOD / 2.0) pcm_clk = ~pcm_clk;
  end

  // Control outputs
  wire [13:0] control = {wgt_ready, code_valid, pcm_ready, apb_pready, apb_pslverr, irq, scan_out};

  function automatic string control_names(input logic [13:0] value);
    string names;
    names = "";
    if ($isunknown(value[13])) names = {names, " wgt_ready"};
    if ($isunknown(value[12])) names = {names, " code_valid"};
    if ($isunknown(value[11])) names = {names, " pcm_ready"};
    if ($isunknown(value[10])) names = {names, " apb_pready"};
    if ($isunknown(value[9])) names = {names, " apb_pslverr"};
    if ($isunknown(value[8])) names = {names, " irq"};
    if ($isunknown(value[7:0])) names = {names, " scan_out"};
    return names;
  endfunction

  bit checking = 1'b0;
  realtime check_start = 0.0;
  int samples = 0;
  int unknowns = 0;

  task automatic check_control(input string when);
    if (!checking) return;
    samples++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("FOUR-STATE FAIL %.3f ns: X or Z on%s (%s)", $realtime, control_names(control), when);
    end
  endtask

  always @(control) check_control("change");
  always @(posedge core_clk) check_control("core_clk edge");
  always @(posedge apb_pclk) check_control("apb_pclk edge");
  always @(posedge pcm_clk) check_control("pcm_clk edge");

  // The macro models start unknown
  initial begin
    #0.1;
    if (!$isunknown(dut.u_mem.u_act0.u_sram.mem[0]) || !$isunknown(dut.u_mem.u_wgt0.u_sram.mem[255]))
      $display("FOUR-STATE FAIL: the SRAM models do not start with X contents");
  end

  // Watchdog
  initial begin
    #(3.0 * RUN_END);
    $display("FOUR-STATE FAIL: watchdog at %.1f ns", $realtime);
    $finish;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200 && apb_presetn);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic set_up_registers();
    // One codebook load of 16 words, so the weight port is taken
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h100, 32'h0000_0205);
    apb_access(1'b1, 12'h104, 32'h0);
    apb_access(1'b1, 12'h014, 32'h4);
    apb_access(1'b1, 12'h010, 32'h7);
    apb_access(1'b0, 12'h070, '0);
    apb_access(1'b1, 12'h004, 32'h1);
  endtask

  // PCM source with tags 0 to 3, and one tag out of order now and then
  int pcm_count = 0;

  always @(posedge pcm_clk) begin
    if (!pcm_rst_n) begin
      pcm_valid <= 1'b0;
    end else if (!pcm_valid || pcm_ready) begin
      pcm_valid <= 1'b1;
      pcm_data <= {14'd0, (pcm_count % 97 == 96) ? 2'd2 : 2'(pcm_count), 16'(pcm_count * 1237)};
      pcm_count <= pcm_count + 1;
    end
  end

  // Weight source, always offering
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      wgt_valid <= 1'b0;
    end else begin
      wgt_valid <= 1'b1;
      if (wgt_valid && wgt_ready) wgt_data <= {4{wgt_data[31:0] + 32'h9E37_79B9}};
    end
  end

  // Activity seen, so that a quiet run cannot pass
  int beats = 0;
  int pcm_words = 0;
  int answers = 0;
  int errors = 0;
  int irq_rises = 0;

  always @(posedge core_clk) if (wgt_valid === 1'b1 && wgt_ready === 1'b1) beats++;
  always @(posedge pcm_clk) if (pcm_valid === 1'b1 && pcm_ready === 1'b1) pcm_words++;
  always @(posedge apb_pclk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      answers++;
      if (apb_pslverr === 1'b1) errors++;
    end
  end
  always @(posedge irq) irq_rises++;

  initial begin
    skip_core = $test$plusargs("skip_core_reset");
    skip_apb = $test$plusargs("skip_apb_reset");
    skip_pcm = $test$plusargs("skip_pcm_reset");
    force_x = $test$plusargs("force_x");
    stop_early = $test$plusargs("stop_early");
    if (skip_core) core_rst_n = 1'b1;
    if (skip_apb) apb_presetn = 1'b1;
    if (skip_pcm) pcm_rst_n = 1'b1;

    // All three from time zero, each released after its minimum length
    fork
      begin #(APB_RESET); apb_presetn = 1'b1; end
      begin #(PCM_RESET); pcm_rst_n = 1'b1; end
      begin #(CORE_RESET); core_rst_n = 1'b1; end
    join
    checking = 1'b1;
    check_start = $realtime;
    check_control("release");

    // Memory clearing, registers and traffic
    #400.0;
    set_up_registers();
    #300.0;

    if (force_x) begin
      force dut.u_regs.irq_status = 3'bxxx;
      @(posedge core_clk);
      #0.1;
      release dut.u_regs.irq_status;
    end
    if (stop_early) $finish;

    // Each reset alone, at its minimum length, with traffic running
    apb_presetn = 1'b0;
    #(APB_RESET) apb_presetn = 1'b1;
    #200.0;
    apb_access(1'b0, 12'h00C, '0);
    pcm_rst_n = 1'b0;
    #(PCM_RESET) pcm_rst_n = 1'b1;
    #500.0;
    core_rst_n = 1'b0;
    #(CORE_RESET) core_rst_n = 1'b1;
    #400.0;
    set_up_registers();

    if ($realtime < RUN_END) #(RUN_END - $realtime);
    checking = 1'b0;
    $display("activity: %0d weight beats, %0d PCM words, %0d APB answers (%0d with apb_pslverr), %0d irq rises",
             beats, pcm_words, answers, errors, irq_rises);
    if (beats == 0 || pcm_words == 0 || answers == 0 || errors == 0 || irq_rises == 0)
      $display("FOUR-STATE FAIL: a port saw no activity");
    else if (unknowns == 0)
      $display("FOUR-STATE PASS: control outputs known from %.1f ns to %.1f ns, %0d samples", check_start,
               $realtime, samples);
    else
      $display("FOUR-STATE FAIL: %0d samples of %0d with X or Z", unknowns, samples);
    $display("FOUR-STATE END");
    $finish;
  end

endmodule
