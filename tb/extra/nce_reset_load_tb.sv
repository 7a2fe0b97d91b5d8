// Weight loads and RUN straight after a core reset, against the memory clearing
`timescale 1ns/1ps

module nce_reset_load_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PCM_SHIFT = 12'h014;
  localparam logic [11:0] FRAME_COUNT = 12'h018;
  localparam logic [11:0] DESC_BASE = 12'h100;

  localparam int WORDS_PER_FRAME = 1280;

  // The core domain leaves reset two core_clk edges after the release, and
  // the clearing then writes for 256 cycles, so edge 259 is the earliest on
  // which a weight beat may be taken. The interface gives no latest edge.
  // We allow 16 core cycles after the earliest one for the step from the
  // end of clearing through the loader to wgt_ready.
  localparam int SYNC_EDGES = 2;
  localparam int CLEAR_CYCLES = 256;
  localparam int FIRST_BEAT_EDGE = SYNC_EDGES + CLEAR_CYCLES + 1;
  localparam int START_ALLOWANCE = 16;
  localparam int LAST_BEAT_EDGE = FIRST_BEAT_EDGE + START_ALLOWANCE;

  // Clocks and resets

  real core_period = 1.176;
  real apb_period = 10.0;
  real pcm_period = 40.69;
  real core_reset_ns;
  real apb_reset_ns;
  real pcm_reset_ns;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic pcm_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic pcm_rst_n = 1'b0;

  longint core_cycle = 0;
  realtime core_edge = -100.0;
  realtime apb_edge = -100.0;
  realtime pcm_edge = -100.0;

  // Ports

  logic         wgt_valid;
  logic         wgt_ready;
  logic [127:0] wgt_data;
  logic         code_valid;
  logic         code_ready;
  logic [31:0]  code_data;
  logic         pcm_valid;
  logic         pcm_ready;
  logic [31:0]  pcm_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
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

  // Models around the block

  nce_tb_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .irq         (irq),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  nce_tb_weight_dma dma (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .wgt_ready  (wgt_ready),
    .wgt_valid  (wgt_valid),
    .wgt_data   (wgt_data)
  );

  nce_tb_pcm_source pcm (
    .pcm_clk    (pcm_clk),
    .pcm_rst_n  (pcm_rst_n),
    .core_rst_n (core_rst_n),
    .core_cycle (core_cycle),
    .pcm_ready  (pcm_ready),
    .pcm_valid  (pcm_valid),
    .pcm_data   (pcm_data)
  );

  nce_tb_packetizer packetizer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_cycle (core_cycle),
    .code_valid (code_valid),
    .code_data  (code_data),
    .code_ready (code_ready)
  );

  // Test case data

  string case_name = "workload";
  logic [63:0] descriptors [16];
  logic [31:0] case_config [8];
  int frames;
  int pcm_shift;
  int table_end;
  longint beats_before [16];

  // Failures

  int errors = 0;
  bit finishing = 1'b0;
  bit keep_going = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50) $display("BENCH FAIL %.3f ns: %s", $realtime, message);
  endfunction

  function automatic int all_errors();
    return errors + apb.errors + pcm.errors + packetizer.errors;
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL case %s: %0d checks failed", case_name, all_errors());
    end
    $finish;
  endtask

  // A failed run ends soon after its first failure
  always @(posedge apb_pclk) begin
    if (!keep_going && !finishing && all_errors() > 0) begin
      finishing = 1'b1;
      fork
        begin
          #2000;
          finishing = 1'b0;
          finish_run();
        end
      join_none
    end
  end

  // Clock generators. Each records its edge time before the edge, so that
  // the monitors see it in the same time step.

  task automatic start_clocks();
    real core_phase;
    real apb_phase;
    real pcm_phase;

    core_phase = $urandom_range(int'(core_period * 1000.0) - 1) / 1000.0;
    apb_phase = $urandom_range(int'(apb_period * 1000.0) - 1) / 1000.0;
    pcm_phase = $urandom_range(int'(pcm_period * 1000.0) - 1) / 1000.0;
    $display("clock phases: core_clk %.3f ns, apb_pclk %.3f ns, pcm_clk %.3f ns", core_phase, apb_phase, pcm_phase);
    fork
      begin
        #(core_phase);
        forever begin
          core_edge = $realtime;
          core_cycle++;
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(apb_phase);
        forever begin
          apb_edge = $realtime;
          apb_pclk = 1'b1;
          #(apb_period / 2.0);
          apb_pclk = 1'b0;
          #(apb_period / 2.0);
        end
      end
      begin
        #(pcm_phase);
        forever begin
          pcm_edge = $realtime;
          pcm_clk = 1'b1;
          #(pcm_period / 2.0);
          pcm_clk = 1'b0;
          #(pcm_period / 2.0);
        end
      end
    join_none
  endtask

  // Resets change between clock edges, never on one, so that the monitor
  // knows which edge is the first after a release.

  function automatic bit near_edge(input realtime last, input real period);
    real since;
    since = $realtime - last;
    return since < 0.006 || period - since < 0.006;
  endfunction

  task automatic avoid_edges();
    while (near_edge(core_edge, core_period) || near_edge(apb_edge, apb_period) || near_edge(pcm_edge, pcm_period))
      #0.011;
  endtask

  // Weight port monitor

  int round = 0;
  bit port_checks = 1'b0;
  realtime release_time = 0.0;
  longint release_cycle = 0;
  bit waiting_first_beat = 1'b0;
  bit offered_throughout = 1'b1;
  int first_beat_edge = 0;
  realtime first_beat_time = 0.0;
  int core_falls = 0;
  int core_falls_seen = 0;

  always @(negedge core_rst_n) core_falls++;

  always @(posedge core_clk) begin
    bit blocked;
    longint edge_number;

    blocked = !core_rst_n || core_falls != core_falls_seen;
    core_falls_seen = core_falls;
    edge_number = core_cycle - release_cycle;

    if (port_checks && blocked && wgt_ready) fail("wgt_ready high in the cycle of a core reset or during it");

    if (port_checks && !blocked && waiting_first_beat) begin
      if (!wgt_valid) offered_throughout = 1'b0;
      if (wgt_valid && wgt_ready) begin
        waiting_first_beat = 1'b0;
        first_beat_edge = int'(edge_number);
        first_beat_time = $realtime;
        $display("round %0d: first weight beat taken on core_clk edge %0d after core_rst_n rose (clearing ends on edge %0d at the earliest, limit edge %0d)",
                 round, first_beat_edge, FIRST_BEAT_EDGE - 1, LAST_BEAT_EDGE);
        if (first_beat_edge < FIRST_BEAT_EDGE)
          fail($sformatf("weight beat taken on edge %0d after the core reset, while the memories may still be clearing",
                         first_beat_edge));
        if (!offered_throughout) fail("the DMA did not offer a beat on every edge before the first one was taken");
      end else if (edge_number > longint'(LAST_BEAT_EDGE)) begin
        waiting_first_beat = 1'b0;
        fail($sformatf("no weight beat taken by edge %0d after the core reset, with beats offered since the release",
                       LAST_BEAT_EDGE));
      end
    end
  end

  task automatic release_core_reset();
    avoid_edges();
    release_time = $realtime;
    release_cycle = core_cycle;
    waiting_first_beat = 1'b1;
    offered_throughout = 1'b1;
    first_beat_edge = 0;
    core_rst_n = 1'b1;
  endtask

  // Register access

  logic [31:0] last_rdata;
  bit last_error;
  bit last_abandoned;
  bit last_irq;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    apb.access(write, address, wdata, write ? 4'hF : 4'h0, 1'b1, last_rdata, last_error, last_abandoned, last_irq);
    if (last_abandoned) fail($sformatf("%s of 0x%03h abandoned", write ? "write" : "read", address));
    else if (last_error) fail($sformatf("%s of 0x%03h ended with apb_pslverr", write ? "write" : "read", address));
  endtask

  function automatic logic [11:0] descriptor_address(input int index, input bit high);
    return DESC_BASE + 12'(8 * index) + (high ? 12'h4 : 12'h0);
  endfunction

  // The loader reads a descriptor when its walk reaches it, so a descriptor
  // written after RUN must be in place before the beats ahead of it are taken
  task automatic write_descriptor(input int index);
    access(1'b1, descriptor_address(index, 1'b0), descriptors[index][31:0]);
    access(1'b1, descriptor_address(index, 1'b1), descriptors[index][63:32]);
    if (index > 0 && dma.beat >= beats_before[index])
      fail($sformatf("bench: descriptor %0d written after %0d beats, when the loader may already have read it",
                     index, dma.beat));
  endtask

  // STATUS.READY. No frame can be complete within the few microseconds of
  // a round's register accesses, so BUSY and WAITING read 0 throughout.

  bit ready_low_seen;
  bit ready_high_seen;

  task automatic read_status();
    logic [31:0] value;
    realtime clearing_end;

    access(1'b0, STATUS, '0);
    value = last_rdata;
    clearing_end = release_time + (SYNC_EDGES + CLEAR_CYCLES) * core_period;
    if ((value & ~32'h2) !== 32'h0)
      fail($sformatf("STATUS reads %08h before any frame can be complete", value));
    if (value[1]) begin
      ready_high_seen = 1'b1;
      if (apb.ready_time < clearing_end)
        fail($sformatf("STATUS.READY set %.1f core cycles after the core reset, before the memories can be cleared",
                       (apb.ready_time - release_time) / core_period));
    end else begin
      ready_low_seen = 1'b1;
      if (ready_high_seen) fail("STATUS.READY fell after it had been read as 1");
      if (!waiting_first_beat && first_beat_time < apb.setup_time)
        fail("weight beat taken before a STATUS read that shows the clearing still running");
    end
  endtask

  // Bring-up

  task automatic load_case(input string directory);
    longint beats;
    logic [3:0] op;
    int words;

    $readmemh({directory, "/desc.hex"}, descriptors);
    $readmemh({directory, "/config.hex"}, case_config, 0, 4);
    pcm_shift = case_config[0];
    frames = case_config[1];
    if (frames < 1 || frames > 12 || case_config[2] < 1 || case_config[2] > 4096 || case_config[3] < 1 || case_config[3] > 4096) begin
      fail($sformatf("case %s: config.hex not readable", directory));
      finish_run();
    end
    pcm.load(directory, frames * WORDS_PER_FRAME);
    dma.load(directory, case_config[3], case_config[2]);
    packetizer.load(directory, frames * 4);

    // Beats of the first walk ahead of each descriptor
    beats = 0;
    table_end = 15;
    for (int n = 0; n < 16; n++) begin
      beats_before[n] = beats;
      op = descriptors[n][3:0];
      words = int'(descriptors[n][13:5]);
      if (op == 4'd1 || op == 4'd2 || op == 4'd5) beats += 2 * words;
      if (op == 4'd0 && table_end == 15) table_end = n;
    end
    $display("case %s: PCM_SHIFT %0d, descriptors 0 to %0d, %0d beats ahead of descriptor %0d", directory, pcm_shift,
             table_end, beats_before[table_end], table_end);
  endtask

  // One round: the core leaves reset with the DMA offering beats, and the
  // CPU sets up the codebook load of descriptor 0 and RUN at once, reads
  // STATUS, then writes the rest of the program while the loader waits
  task automatic program_after_release();
    realtime third_edge;
    realtime run_time;

    ready_low_seen = 1'b0;
    ready_high_seen = 1'b0;

    // The first access has its setup phase sampled on the fourth apb_pclk
    // edge after the release, from which on accesses are answered normally.
    // The others follow back to back.
    third_edge = apb_edge + 3.0 * apb_period;
    #(third_edge + 0.1 - $realtime);
    write_descriptor(0);
    access(1'b1, CTRL, 32'h1);
    run_time = apb.ready_time;
    if (run_time - release_time > (SYNC_EDGES + CLEAR_CYCLES) * core_period)
      fail("bench: RUN written after the clearing may have ended, so the round does not test a load during it");
    read_status();
    if (!ready_low_seen) fail("STATUS.READY read as 1 at once after RUN, so no read showed the clearing running");

    for (int n = 1; n <= table_end; n++) write_descriptor(n);
    access(1'b1, PCM_SHIFT, pcm_shift);
    pcm.filler = 1'b0;

    while (!ready_high_seen) begin
      read_status();
      if ($realtime - release_time > 2000.0 * core_period) begin
        fail("STATUS.READY not set 2000 core cycles after the core reset");
        break;
      end
    end
    read_status();

    $display("round %0d: RUN written %.1f core cycles after the release, the rest of the program by %.1f",
             round, (run_time - release_time) / core_period, ($realtime - release_time) / core_period);
  endtask

  task automatic wait_codes(input int count);
    while (packetizer.index < count) @(posedge apb_pclk);
  endtask

  task automatic check_frame(input int expected_count);
    wait_codes(4);
    access(1'b0, FRAME_COUNT, '0);
    if (last_rdata !== 32'(expected_count))
      fail($sformatf("FRAME_COUNT reads %0d after frame 0, expected %0d", last_rdata, expected_count));
    $display("round %0d: frame 0 gave its four code words", round);
  endtask

  // Main

  initial begin
    int seed;
    real first_release [3];

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", core_period));
    keep_going = $test$plusargs("keep_going");
    seed = 7;
    for (int i = 0; i < case_name.len(); i++) seed = seed * 31 + int'(case_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("case %s, seed %0d, core_clk period %.3f ns", case_name, seed, core_period);

    core_reset_ns = 8.0 * pcm_period;
    apb_reset_ns = 4.0 * apb_period;
    pcm_reset_ns = 4.0 * pcm_period;

    load_case({"tests/cases/", case_name});
    if (frames < 2) begin
      fail("the case needs two frames of PCM, for traffic at the second core reset");
      finish_run();
    end

    fork
      begin
        #(400.0 * 1000.0);
        fail("watchdog: still running after 400 us");
        finish_run();
      end
    join_none

    dma.offer_in_reset = 1'b1;
    start_clocks();

    // Power-on: the APB and PCM domains leave reset first
    first_release[1] = apb_period + apb_reset_ns + $urandom_range(20000) / 1000.0;
    first_release[2] = pcm_period + pcm_reset_ns + $urandom_range(20000) / 1000.0;
    first_release[0] = pcm_period + core_reset_ns + $urandom_range(20000) / 1000.0;
    #(4.0 * core_period);
    port_checks = 1'b1;
    if (first_release[1] < first_release[2]) begin
      #(first_release[1] - $realtime);
      avoid_edges();
      apb_presetn = 1'b1;
      #(first_release[2] - $realtime);
      avoid_edges();
      pcm_rst_n = 1'b1;
    end else begin
      #(first_release[2] - $realtime);
      avoid_edges();
      pcm_rst_n = 1'b1;
      #(first_release[1] - $realtime);
      avoid_edges();
      apb_presetn = 1'b1;
    end
    #(first_release[0] - $realtime);

    // Round 1, after power-on, with frame 1 following
    round = 1;
    pcm.limit = 2 * WORDS_PER_FRAME;
    release_core_reset();
    program_after_release();
    check_frame(1);

    // Round 2, a core reset alone in traffic, with frame 1's samples and
    // the next channel's weights on the way
    #(real'($urandom_range(20000)));
    round = 2;
    avoid_edges();
    core_rst_n = 1'b0;
    pcm.limit = WORDS_PER_FRAME;
    #(core_reset_ns + $urandom_range(10000) / 1000.0);
    release_core_reset();
    program_after_release();
    check_frame(1);

    // Nothing more may arrive
    #(2000.0 * core_period);
    if (packetizer.index != 4) fail($sformatf("%0d code words after the second core reset, expected 4", packetizer.index));
    $display("case %s: %0d code words checked, %0d APB accesses, %.1f us", case_name, packetizer.words, apb.accesses,
             $realtime / 1000.0);
    finish_run();
  end

endmodule
