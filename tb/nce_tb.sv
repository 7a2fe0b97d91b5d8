// Top-level testbench of nce
`timescale 1ns/1ps

module nce_tb;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PCM_SHIFT = 12'h014;
  localparam logic [11:0] FRAME_COUNT = 12'h018;
  localparam logic [11:0] CONV_BUSY_0 = 12'h040;
  localparam logic [11:0] RVQ_STAGE_MAX = 12'h060;
  localparam logic [11:0] RVQ_TURN_MAX = 12'h064;
  localparam logic [11:0] FRAME_CYCLES = 12'h068;
  localparam logic [11:0] DESC_BASE = 12'h100;

  localparam int WORDS_PER_FRAME = 1280;
  localparam int CLEAR_CYCLES = 256;

  // The last PCM word crosses the FIFO (one cycle of phase and the four
  // pointer stages) and is converted, packed and written before the frame
  // can start. We allow 16 core cycles for all of it, and the pointer
  // stages alone take four, less one for a count that includes both ends.
  localparam int START_LATENCY = 16;
  localparam int CROSSING_CYCLES = 3;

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
  realtime core_fall_time = 0.0;
  realtime apb_fall_time = 0.0;
  realtime pcm_fall_time = 0.0;
  realtime core_release_time = 0.0;
  realtime pcm_release_time = 0.0;
  longint core_release_cycle = 0;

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

  string test_name = "workload";
  string case_directory;
  logic [63:0] descriptors [16];
  logic [31:0] case_config [8];
  int frames;
  int weight_beats;
  int codebook_beats;
  int pcm_shift;
  int lanes = 32;
  bit keep_going = 1'b0;
  bit verbose = 1'b0;

  // Failures

  int errors = 0;
  bit checks_on = 1'b0;
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 200) $display("BENCH FAIL %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    if (verbose) $display("%.3f ns: %s", $realtime, message);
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
      $display("BENCH FAIL test %s: %0d checks failed", test_name, all_errors());
    end
    $finish;
  endtask

  // A failed run ends soon after its first failure, to keep mutant runs short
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
  // the monitors below see it in the same time step.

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

  // Resets arrive between clock edges, never on one, so that each check
  // below knows which cycle a reset belongs to.

  function automatic bit near_edge(input realtime last, input real period);
    real since;
    since = $realtime - last;
    return since < 0.006 || period - since < 0.006;
  endfunction

  task automatic avoid_edges();
    while (near_edge(core_edge, core_period) || near_edge(apb_edge, apb_period) || near_edge(pcm_edge, pcm_period))
      #0.011;
  endtask

  task automatic set_core_reset(input logic level);
    avoid_edges();
    note($sformatf("core_rst_n %b", level));
    if (!level) begin
      core_fall_time = $realtime;
      pcm_closed_checked = 1'b0;
    end else begin
      if (checks_on && $realtime - core_fall_time > core_reset_ns - 0.05 && pcm_ready)
        fail("pcm_ready high at the end of a core reset of minimum length");
      core_release_time = $realtime;
      core_release_cycle = core_cycle;
      run_written = 1'b0;
      programmed = 1'b0;
      shift_now = '0;
    end
    core_rst_n = level;
  endtask

  task automatic set_apb_reset(input logic level);
    avoid_edges();
    note($sformatf("apb_presetn %b", level));
    if (!level) apb_fall_time = $realtime;
    apb_presetn = level;
  endtask

  task automatic set_pcm_reset(input logic level);
    avoid_edges();
    note($sformatf("pcm_rst_n %b", level));
    if (!level) pcm_fall_time = $realtime;
    else pcm_release_time = $realtime;
    pcm_rst_n = level;
  endtask

  // Port monitors

  int core_falls = 0;
  int core_falls_seen = 0;
  int apb_falls = 0;
  int apb_falls_seen = 0;
  int pcm_falls = 0;
  int pcm_falls_seen = 0;
  bit run_written = 1'b0;
  bit pcm_closed_checked = 1'b1;
  bit programmed = 1'b0;
  logic [31:0] shift_now = '0;
  int expected_codes = -1;

  always @(negedge core_rst_n) core_falls++;
  always @(negedge apb_presetn) apb_falls++;
  always @(negedge pcm_rst_n) pcm_falls++;

  // Outputs change only on their own clock edge or when their own reset arrives
  function automatic void check_change(input string name, input realtime edge_time, input realtime reset_time);
    if (checks_on && $realtime != edge_time && $realtime != reset_time)
      fail($sformatf("%s changed between clock edges", name));
  endfunction

  always @(wgt_ready) check_change("wgt_ready", core_edge, core_fall_time);
  always @(code_valid) check_change("code_valid", core_edge, core_fall_time);
  always @(pcm_ready) check_change("pcm_ready", pcm_edge, pcm_fall_time);
  always @(apb_pready) check_change("apb_pready", apb_edge, apb_fall_time);
  always @(apb_pslverr) check_change("apb_pslverr", apb_edge, apb_fall_time);
  always @(irq) check_change("irq", apb_edge, apb_fall_time);

  // No port accepts a transfer while the logic behind it is in reset
  always @(posedge core_clk) begin
    bit blocked;

    blocked = !core_rst_n || core_falls != core_falls_seen;
    core_falls_seen = core_falls;
    if (checks_on && blocked && wgt_ready) fail("wgt_ready high in the cycle of a core reset or during it");
    if (checks_on && !blocked && wgt_valid && wgt_ready) begin
      if (core_cycle - core_release_cycle <= longint'(CLEAR_CYCLES))
        fail($sformatf("weight beat taken %0d cycles after a core reset, before the memories are cleared",
                       core_cycle - core_release_cycle));
      if (!run_written) fail("weight beat taken before RUN was set");
    end
  end

  always @(posedge pcm_clk) begin
    bit blocked;

    blocked = !pcm_rst_n || pcm_falls != pcm_falls_seen;
    pcm_falls_seen = pcm_falls;
    if (checks_on && blocked && pcm_ready) fail("pcm_ready high in the cycle of a PCM reset or during it");
    if (checks_on && !blocked && pcm_ready && $realtime - pcm_release_time < 3.0 * pcm_period)
      fail("pcm_ready rose before the third pcm_clk edge after a PCM reset");

    // A core reset closes the PCM port through a two-stage synchronizer
    if (checks_on && !core_rst_n && !pcm_closed_checked && $realtime - core_fall_time > 3.0 * pcm_period) begin
      pcm_closed_checked = 1'b1;
      if (pcm_ready) fail("pcm_ready still high three pcm_clk cycles into a core reset");
    end
  end

  always @(posedge apb_pclk) begin
    bit blocked;

    blocked = !apb_presetn || apb_falls != apb_falls_seen;
    apb_falls_seen = apb_falls;
    if (checks_on && blocked && apb_psel && apb_penable && apb_pready)
      fail("APB access completed in the cycle of an APB reset or during it");
  end

  // Register access

  function automatic string register_name(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      ID: return "ID";
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      PCM_SHIFT: return "PCM_SHIFT";
      FRAME_COUNT: return "FRAME_COUNT";
      RVQ_STAGE_MAX: return "RVQ_STAGE_MAX";
      RVQ_TURN_MAX: return "RVQ_TURN_MAX";
      FRAME_CYCLES: return "FRAME_CYCLES";
      default: begin
        if (word >= CONV_BUSY_0 && word < RVQ_STAGE_MAX)
          return $sformatf("CONV_%s_%0d", word[2] ? "TOTAL" : "BUSY", (word - CONV_BUSY_0) / 8);
        if (word >= DESC_BASE && word < DESC_BASE + 12'h80)
          return $sformatf("DESC_%s_%0d", word[2] ? "HI" : "LO", (word - DESC_BASE) / 8);
        return $sformatf("0x%03h", address);
      end
    endcase
  endfunction

  // Result of the last access
  logic [31:0] last_rdata;
  bit last_error;
  bit last_abandoned;
  bit last_irq;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobe, input bit start_now);
    apb.access(write, address, wdata, strobe, start_now, last_rdata, last_error, last_abandoned, last_irq);
    note($sformatf("%s %s %08h%s%s", write ? "write" : "read", register_name(address), write ? wdata : last_rdata,
                   last_error ? " pslverr" : "", last_abandoned ? " abandoned" : ""));
    if (write && address[11:2] == PCM_SHIFT[11:2] && strobe[0] && !last_abandoned && !last_error)
      shift_now = wdata & 32'hF;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, 4'h0, 1'b0);
    if (last_abandoned) fail($sformatf("read of %s abandoned", register_name(address)));
    else if (last_error) fail($sformatf("read of %s ended with apb_pslverr", register_name(address)));
    data = last_rdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    // RUN takes effect before the write's apb_pready, so the bench allows beats from the setup phase on
    if (address[11:2] == CTRL[11:2] && strobe[0] && data[0]) run_written = 1'b1;
    access(1'b1, address, data, strobe, 1'b0);
    if (last_abandoned) fail($sformatf("write of %s abandoned", register_name(address)));
    else if (last_error) fail($sformatf("write of %s ended with apb_pslverr", register_name(address)));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", register_name(address), value, expected, mask));
  endtask

  function automatic logic [11:0] descriptor_address(input int index, input bit high);
    return DESC_BASE + 12'(8 * index) + (high ? 12'h4 : 12'h0);
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h4E43, 8'h01, 8'(lanes)};
  endfunction

  // Bring-up

  task automatic load_case(input string directory);
    case_directory = directory;
    $readmemh({case_directory, "/desc.hex"}, descriptors);
    $readmemh({case_directory, "/config.hex"}, case_config, 0, 4);
    pcm_shift = case_config[0];
    frames = case_config[1];
    weight_beats = case_config[2];
    codebook_beats = case_config[3];
    if (frames < 1 || frames > 12 || weight_beats < 1 || weight_beats > 4096 || codebook_beats < 1 || codebook_beats > 4096) begin
      fail($sformatf("case %s: config.hex not readable (frames %0d, beats %0d, codebook beats %0d)",
                     directory, frames, weight_beats, codebook_beats));
      finish_run();
    end
    pcm.load(case_directory, frames * WORDS_PER_FRAME);
    dma.load(case_directory, codebook_beats, weight_beats);
    packetizer.load(case_directory, frames * 4);
    $display("case %s: %0d frames, PCM_SHIFT %0d, %0d weight beats repeated, %0d codebook beats",
             directory, frames, pcm_shift, weight_beats, codebook_beats);
  endtask

  // Parallel branches are joined by a count, because a fork with a
  // blocking join does not compile in the split C++ that sign-off builds.
  int branches = 0;
  event branch_done;

  task automatic end_branch();
    branches--;
    ->branch_done;
  endtask

  task automatic join_branches();
    while (branches > 0) @(branch_done);
  endtask

  // All three resets from the start, each at least its minimum length,
  // released in random order
  task automatic power_on_reset();
    real release_time [3];
    int next;

    release_time[0] = pcm_period + core_reset_ns + $urandom_range(20000) / 1000.0;
    release_time[1] = apb_period + apb_reset_ns + $urandom_range(20000) / 1000.0;
    release_time[2] = pcm_period + pcm_reset_ns + $urandom_range(20000) / 1000.0;
    repeat (3) begin
      next = 0;
      for (int i = 1; i < 3; i++) if (release_time[i] < release_time[next]) next = i;
      if (release_time[next] > $realtime) #(release_time[next] - $realtime);
      case (next)
        0: set_core_reset(1'b1);
        1: set_apb_reset(1'b1);
        default: set_pcm_reset(1'b1);
      endcase
      release_time[next] = 1.0e9;
    end
    #(2.0 * pcm_period);
    checks_on = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    realtime limit;

    limit = core_release_time + 2000.0 * core_period;
    forever begin
      read(STATUS, value);
      if (value[1]) begin
        if (apb.ready_time - core_release_time < CLEAR_CYCLES * core_period)
          fail($sformatf("STATUS.READY set %.0f core cycles after the core reset, before the memories can be cleared",
                         (apb.ready_time - core_release_time) / core_period));
        return;
      end
      if ($realtime > limit) begin
        fail("STATUS.READY not set 2000 core cycles after the core reset");
        return;
      end
    end
  endtask

  task automatic program_descriptors(input logic [63:0] table_words [16]);
    for (int n = 0; n < 16; n++) begin
      write(descriptor_address(n, 1'b0), table_words[n][31:0]);
      write(descriptor_address(n, 1'b1), table_words[n][63:32]);
    end
  endtask

  task automatic start_encoder(input logic [31:0] irq_enable);
    program_descriptors(descriptors);
    programmed = 1'b1;
    write(PCM_SHIFT, pcm_shift);
    pcm.filler = 1'b0;
    write(IRQ_ENABLE, irq_enable);
    write(CTRL, 32'h1);
    dma.enabled = 1'b1;
  endtask

  // Waits poll on a clock edge, because the simulator evaluates the
  // condition of a wait() at every step, which costs a third of the run time.

  task automatic wait_codes(input int count);
    while (packetizer.index < count) @(posedge apb_pclk);
  endtask

  task automatic wait_pcm(input int count);
    while (pcm.index < count) @(posedge pcm_clk);
  endtask

  task automatic wait_apb_idle();
    while (apb.busy) @(posedge apb_pclk);
  endtask

  task automatic wait_core_cycles(input int count);
    #(count * core_period);
  endtask

  // The first access on each port once a reset has ended. The PCM source
  // and the DMA offer theirs by themselves, and code_ready is high. An APB
  // access in the first cycle may still meet the reset's synchronizers and
  // end with apb_pslverr and no effect. A read whose setup phase is sampled
  // on the fourth apb_pclk edge after the release then answers normally.
  // A write leaves the register at written if it ended normally, else at kept.
  task automatic first_access_after_reset(input bit write_access, input logic [11:0] address,
                                          input logic [31:0] written, input logic [31:0] kept);
    realtime third_edge;
    logic [31:0] expected;
    int core_seen;
    int apb_seen;
    bit core_running;
    bit apb_running;
    bit first_error;

    third_edge = apb_edge + 3.0 * apb_period;
    core_running = core_rst_n;
    apb_running = apb_presetn;
    core_seen = core_falls;
    apb_seen = apb_falls;
    access(write_access, address, written, 4'hF, 1'b1);
    if (last_abandoned) return;
    first_error = last_error;
    if (last_error) begin
      expected = write_access ? kept : 32'h0;
      if (!write_access && last_rdata !== 0)
        fail($sformatf("read of %s in the first cycle after a reset ended with apb_pslverr and %08h",
                       register_name(address), last_rdata));
    end else begin
      expected = written;
      if (!write_access && last_rdata !== written)
        fail($sformatf("read of %s in the first cycle after a reset returned %08h, expected %08h",
                       register_name(address), last_rdata, written));
    end
    if (write_access && address[11:2] == PCM_SHIFT[11:2] && !last_error) shift_now = written & 32'hF;

    if ($realtime < third_edge) #(third_edge + 0.1 - $realtime);
    access(1'b0, address, '0, 4'h0, 1'b1);
    if (last_abandoned || !core_running || !apb_running || core_falls != core_seen || apb_falls != apb_seen) return;
    if (last_error)
      fail($sformatf("read of %s in the fourth cycle after a reset ended with apb_pslverr", register_name(address)));
    else if (!write_access && last_rdata !== written)
      fail($sformatf("read of %s in the fourth cycle after a reset returned %08h, expected %08h",
                     register_name(address), last_rdata, written));
    else if (write_access && last_rdata !== expected)
      fail($sformatf("%s reads %08h after a write in the first cycle after a reset that ended %s, expected %08h",
                     register_name(address), last_rdata, first_error ? "with apb_pslverr" : "normally", expected));
  endtask

  task automatic pulse_core_reset(input real length, input bit first_access);
    set_core_reset(1'b0);
    #(length);
    set_core_reset(1'b1);
    if (first_access) first_access_after_reset(1'b0, ID, id_value(), '0);
  endtask

  // A core reset with accesses during it, once the port has closed
  task automatic core_reset_with_accesses(input real length);
    branches = 1;
    fork
      begin
        #(4.0 * apb_period);
        access(1'b0, ID, '0, 4'h0, 1'b0);
        if (!last_error || last_rdata !== 0) fail("read of ID during a core reset did not end with apb_pslverr and 0");
        access(1'b1, PCM_SHIFT, 32'h9, 4'hF, 1'b0);
        if (!last_error) fail("write of PCM_SHIFT during a core reset did not end with apb_pslverr");
        access(1'b0, 12'h070, '0, 4'h0, 1'b0);
        if (!last_error || last_rdata !== 0) fail("read of 0x070 during a core reset did not end with apb_pslverr and 0");
        end_branch();
      end
    join_none
    pulse_core_reset(length, 1'b1);
    join_branches();
  endtask

  task automatic pulse_apb_reset(input real length, input logic [11:0] address, input logic [31:0] expected);
    set_apb_reset(1'b0);
    #(length);
    set_apb_reset(1'b1);
    first_access_after_reset(1'b0, address, expected, '0);
  endtask

  task automatic pulse_pcm_reset(input real length, input int restart_word);
    set_pcm_reset(1'b0);
    pcm.restart(restart_word);
    #(length);
    set_pcm_reset(1'b1);
  endtask

  // Counters and figures

  function automatic int plan_passes(input int layer);
    case (layer)
      0: return 640;
      1: return 5120;
      2: return 1280;
      default: return 256;
    endcase
  endfunction

  int worst_busy_pct = 101;
  int worst_stage = 0;
  int worst_turnaround = 0;

  // Reads the counters of the frame that has just ended and checks them
  // against the bench's own count of core cycles at the ports.
  task automatic check_frame_counters(input int frame);
    logic [31:0] value;
    logic [31:0] busy [4];
    logic [31:0] total [4];
    logic [31:0] stage;
    logic [31:0] turnaround;
    logic [31:0] frame_cycles;
    longint start;
    longint stop;
    longint count;
    longint low;
    longint high;
    longint layer_sum;
    int scale;
    int pct;

    expect_read(FRAME_COUNT, frame + 1);
    for (int n = 0; n < 4; n++) begin
      read(CONV_BUSY_0 + 12'(8 * n), busy[n]);
      read(CONV_BUSY_0 + 12'(8 * n + 4), total[n]);
    end
    read(RVQ_STAGE_MAX, stage);
    read(RVQ_TURN_MAX, turnaround);
    read(FRAME_CYCLES, frame_cycles);

    // FRAME_DONE and its interrupt
    read(IRQ_STATUS, value);
    if (!value[0]) fail($sformatf("IRQ_STATUS.FRAME_DONE not set after frame %0d", frame));
    if (!last_irq) fail($sformatf("irq low after frame %0d with FRAME_DONE enabled", frame));
    write(IRQ_STATUS, 32'h1);
    if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared FRAME_DONE");
    expect_read(FRAME_COUNT, frame + 1);

    // Frame length at the ports
    // A frame whose samples came in while the previous one ran starts when
    // that one ends, with no crossing in between.
    start = pcm.accept_cycle[WORDS_PER_FRAME * frame + WORDS_PER_FRAME - 1];
    low = longint'(START_LATENCY);
    high = longint'(CROSSING_CYCLES);
    if (frame > 0 && packetizer.accept_cycle[4 * frame - 1] > start) begin
      start = packetizer.accept_cycle[4 * frame - 1];
      high = -1;
    end
    stop = packetizer.accept_cycle[4 * frame + 3];
    count = stop - start;
    $display("frame %0d: FRAME_CYCLES %0d, bench count %0d from its start to its fourth code word",
             frame, frame_cycles, count);
    if (longint'(frame_cycles) > count - high || longint'(frame_cycles) < count - low)
      fail($sformatf("frame %0d: FRAME_CYCLES %0d outside %0d to %0d, the bench count less the FIFO crossing",
                     frame, frame_cycles, count - low, count - high));

    // Layers
    scale = 32 / lanes;
    layer_sum = 0;
    for (int n = 0; n < 4; n++) begin
      $display("frame %0d: CONV_BUSY_%0d %0d, CONV_TOTAL_%0d %0d", frame, n, busy[n], n, total[n]);
      if (busy[n] != 4 * plan_passes(n) * scale)
        fail($sformatf("frame %0d: CONV_BUSY_%0d %0d, expected %0d passes of four channels", frame, n, busy[n],
                       4 * plan_passes(n) * scale));
      if (total[n] < busy[n])
        fail($sformatf("frame %0d: CONV_TOTAL_%0d %0d below CONV_BUSY_%0d", frame, n, total[n], n));
      layer_sum += longint'(total[n]);
      if (total[n] > 0) begin
        pct = int'((64'(busy[n]) * 100) / 64'(total[n]));
        if (pct < worst_busy_pct) worst_busy_pct = pct;
      end
    end

    // Quantizer
    $display("frame %0d: RVQ_STAGE_MAX %0d, RVQ_TURN_MAX %0d", frame, stage, turnaround);
    if (stage < 256 * scale) fail($sformatf("frame %0d: RVQ_STAGE_MAX %0d below 256 distances", frame, stage));
    if (turnaround < 4) fail($sformatf("frame %0d: RVQ_TURN_MAX %0d below the three operand stages", frame, turnaround));
    if (layer_sum + longint'(16 * 256 * scale) > longint'(frame_cycles))
      fail($sformatf("frame %0d: the layers (%0d cycles) and 16 quantizer stages do not fit in FRAME_CYCLES %0d",
                     frame, layer_sum, frame_cycles));
    if (int'(stage) > worst_stage) worst_stage = stage;
    if (int'(turnaround) > worst_turnaround) worst_turnaround = turnaround;
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    read(ID, value);
    lanes = int'(value[7:0]);
    if (value[31:8] !== 24'h4E4301 || (lanes != 16 && lanes != 32)) begin
      fail($sformatf("ID reads %08h", value));
      lanes = 32;
    end
  endtask

  // Background register polling during traffic
  bit polling = 1'b0;

  task automatic poll_registers();
    logic [31:0] value;
    int previous;
    int choice;

    while (polling) begin
      choice = $urandom_range(5);
      previous = packetizer.index;
      case (choice)
        0: expect_read(ID, id_value());
        1: expect_read(CTRL, 32'h1);
        2: expect_read(PCM_SHIFT, pcm_shift);
        3: begin
          read(FRAME_COUNT, value);
          if (int'(value) < previous / 4 || int'(value) > packetizer.index / 4)
            fail($sformatf("FRAME_COUNT %0d while %0d to %0d code words were taken", value, previous, packetizer.index));
        end
        4: begin
          int n;
          n = $urandom_range(15);
          expect_read(descriptor_address(n, 1'b0), descriptors[n][31:0]);
        end
        default: begin
          read(STATUS, value);
          if (!value[1]) fail("STATUS.READY low during traffic");
        end
      endcase
      repeat ($urandom_range(30)) @(posedge apb_pclk);
    end
  endtask

  // Tests

  task automatic test_workload();
    start_encoder(32'h1);
    read_lanes();
    pcm.limit = frames * WORDS_PER_FRAME;
    for (int frame = 0; frame < frames; frame++) begin
      wait_codes(4 * frame + 4);
      check_frame_counters(frame);
    end
    expected_codes = 4 * frames;
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE conv_busy_pct %0d", worst_busy_pct);
    $display("FIGURE rvq_stage_cycles %0d", worst_stage);
    $display("FIGURE rvq_turnaround_cycles %0d", worst_turnaround);
  endtask

  task automatic test_stalls();
    int count;

    count = frames < 2 ? frames : 2;
    start_encoder(32'h0);
    dma.gap_percent = 35;
    pcm.gap_percent = 30;
    pcm.junk = 1'b1;
    packetizer.ready_percent = 60;
    pcm.limit = count * WORDS_PER_FRAME;
    polling = 1'b1;
    branches = 2;
    fork
      begin
        poll_registers();
        end_branch();
      end
      begin
        // Long low stretches of code_ready and long DMA pauses
        while (polling) begin
          wait_core_cycles($urandom_range(3000));
          if ($urandom_range(1) == 1) begin
            packetizer.hold_low = 1'b1;
            wait_core_cycles($urandom_range(1, 800));
            packetizer.hold_low = 1'b0;
          end else begin
            dma.stall = 1'b1;
            wait_core_cycles($urandom_range(1, 800));
            dma.stall = 1'b0;
          end
        end
        end_branch();
      end
    join_none
    wait_codes(4 * count);
    expected_codes = 4 * count;
    polling = 1'b0;
    join_branches();
    expect_read(FRAME_COUNT, count);
  endtask

  task automatic test_long_stall();
    logic [31:0] value;

    if (frames < 3) begin
      fail("long_stall needs three frames in the workload case");
      return;
    end
    start_encoder(32'h0);
    pcm.limit = 3 * WORDS_PER_FRAME;

    // Frame 0 waits for its last code word. Once the framer writes frame 2,
    // the buffer of frame 0 has been released, and the DMA stops as well.
    wait_codes(3);
    packetizer.hold_low = 1'b1;
    wait_pcm(2 * WORDS_PER_FRAME + 128);
    dma.stall = 1'b1;
    wait_pcm(3 * WORDS_PER_FRAME);
    #2000;
    if (packetizer.index != 3) fail("frame 0 ended during the stall");
    read(STATUS, value);
    if (value[2:0] !== 3'b111) fail($sformatf("STATUS %08h with frame 0 held and frames 1 and 2 complete", value));
    expect_read(FRAME_COUNT, 0);
    packetizer.hold_low = 1'b0;
    dma.stall = 1'b0;
    wait_codes(12);
    expected_codes = 12;
    expect_read(FRAME_COUNT, 3);
  endtask

  task automatic test_reset_core();
    int beat;

    dma.offer_in_reset = 1'b1;
    start_encoder(32'h0);
    pcm.limit = 2 * WORDS_PER_FRAME;

    // In the middle of the codebook load, with beats flowing
    beat = $urandom_range(codebook_beats / 8, codebook_beats - 16);
    while (dma.beat < longint'(beat)) @(posedge core_clk);
    #($urandom_range(1000) / 1000.0 * core_period);
    core_reset_with_accesses(core_reset_ns + $urandom_range(10000) / 1000.0);
    wait_ready();
    expect_read(CTRL, 32'h0);
    expect_read(PCM_SHIFT, 32'h0);
    expect_read(descriptor_address(4, 1'b0), 32'h0);
    if (dma.beat != 0) fail("weight beats taken after a core reset before RUN was set");
    start_encoder(32'h0);

    // In the middle of a frame, with a code word waiting
    wait_codes(1);
    packetizer.hold_low = 1'b1;
    @(posedge core_clk);
    #0.1;
    while (!code_valid) @(posedge core_clk);
    wait_core_cycles($urandom_range(2, 20));
    #($urandom_range(1000) / 1000.0 * core_period);
    if (!code_valid || !pcm_valid)
      fail($sformatf("the bench missed the mid-frame state it wanted (code_valid %b, pcm_valid %b)", code_valid, pcm_valid));
    pulse_core_reset(core_reset_ns + $urandom_range(10000) / 1000.0, 1'b1);
    packetizer.hold_low = 1'b0;
    wait_ready();
    start_encoder(32'h0);
    wait_codes(4);
    expected_codes = 4;
    expect_read(FRAME_COUNT, 1);
  endtask

  task automatic test_reset_pcm();
    int word;

    start_encoder(32'h0);
    pcm.limit = 2 * WORDS_PER_FRAME;

    // In frame 0, at any tag
    word = $urandom_range(100, 600);
    wait_pcm(word);
    #($urandom_range(1000) / 1000.0 * pcm_period);
    pulse_pcm_reset(pcm_reset_ns + $urandom_range(3) * pcm_period, 0);

    // In frame 1 while frame 0 runs
    word = WORDS_PER_FRAME + $urandom_range(50, 400);
    wait_pcm(word);
    if (packetizer.index >= 4) fail("frame 0 ended before the second PCM reset");
    #($urandom_range(1000) / 1000.0 * pcm_period);
    pulse_pcm_reset(pcm_reset_ns + $urandom_range(3) * pcm_period, WORDS_PER_FRAME);

    wait_codes(8);
    expected_codes = 8;
    expect_read(FRAME_COUNT, 2);
    expect_read(IRQ_STATUS, 32'h0, 32'h2);
  endtask

  // An APB reset lands at a random point of an access
  task automatic apb_reset_in_access(input bit write_access, input real offset);
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] written;
    logic [11:0] target;

    target = descriptor_address(7, 1'b0);
    previous = descriptors[7][31:0];
    written = ~previous;
    branches = 1;
    fork
      begin
        if (write_access) access(1'b1, target, written, 4'hF, 1'b0);
        else access(1'b0, descriptor_address(3, 1'b0), '0, 4'h0, 1'b0);
        end_branch();
      end
    join_none
    @(posedge apb_pclk);
    #(offset);
    pulse_apb_reset(apb_reset_ns + $urandom_range(2) * apb_period, descriptor_address(5, 1'b1), descriptors[5][63:32]);
    join_branches();
    read(target, after);
    if (after !== previous && after !== written)
      fail($sformatf("DESC_LO_7 reads %08h after an APB reset in its write, neither %08h nor %08h", after, previous, written));
    if (after !== previous) write(target, previous);
  endtask

  task automatic test_reset_apb();
    start_encoder(32'h1);
    pcm.limit = WORDS_PER_FRAME;
    wait_pcm(WORDS_PER_FRAME);
    wait_core_cycles($urandom_range(500, 3000));

    // During a read and during a write, while frame 0 runs
    apb_reset_in_access(1'b0, $urandom_range(40000) / 1000.0);
    apb_reset_in_access(1'b1, $urandom_range(40000) / 1000.0);
    if (packetizer.index >= 4) fail("frame 0 ended before the APB resets");
    expect_read(CTRL, 32'h1);
    expect_read(PCM_SHIFT, pcm_shift);
    expect_read(IRQ_ENABLE, 32'h1);
    for (int n = 0; n < 16; n++) begin
      expect_read(descriptor_address(n, 1'b0), descriptors[n][31:0]);
      expect_read(descriptor_address(n, 1'b1), descriptors[n][63:32]);
    end

    // With FRAME_DONE pending, irq comes back with the first answer
    wait_codes(4);
    #500;
    if (!irq) fail("irq low with FRAME_DONE pending and enabled");
    apb_reset_in_access(1'b0, $urandom_range(40000) / 1000.0);
    if (!last_irq) fail("irq low at the first answer after an APB reset with FRAME_DONE pending");
    expected_codes = 4;
    expect_read(FRAME_COUNT, 1);
  endtask

  // Short checks after resets in reset_min
  task automatic check_after_resets(input bit core, input bit source);
    if (core) begin
      wait_ready();
      expect_read(CTRL, 32'h0);
      expect_read(PCM_SHIFT, 32'h0);
      expect_read(descriptor_address(0, 1'b0), 32'h0);
    end else begin
      expect_read(ID, id_value());
      expect_read(PCM_SHIFT, shift_now);
      expect_read(descriptor_address(0, 1'b1), programmed ? descriptors[0][63:32] : 32'h0);
    end
    if (source) begin
      // Two sample times through the FIFO, in order. The shift does not
      // matter here, so the source need not wait for PCM_SHIFT.
      pcm.filler = 1'b0;
      wait_pcm(8);
      #(6.0 * pcm_period);
      expect_read(IRQ_STATUS, 32'h0, 32'h2);
    end
  endtask

  task automatic pulse_resets(input int which);
    note($sformatf("resets %0d", which));
    branches = 3;
    fork
      begin
        if (which[0]) begin
          #($urandom_range(30000) / 1000.0);
          pulse_core_reset(core_reset_ns, 1'b1);
        end
        end_branch();
      end
      begin
        if (which[1]) begin
          #($urandom_range(30000) / 1000.0);
          pulse_apb_reset(apb_reset_ns, ID, id_value());
        end
        end_branch();
      end
      begin
        if (which[2]) begin
          #($urandom_range(30000) / 1000.0);
          pulse_pcm_reset(pcm_reset_ns, 0);
        end
        end_branch();
      end
    join_none
    join_branches();
  endtask

  task automatic test_reset_min();
    int order [7] = '{1, 2, 4, 7, 3, 5, 6};
    real duration;
    real offset;
    real pcm_offsets [$];
    real delay;

    dma.offer_in_reset = 1'b1;
    start_encoder(32'h0);
    pcm.limit = WORDS_PER_FRAME;

    // Alone and together, from a random state
    foreach (order[i]) begin
      wait_core_cycles($urandom_range(300, 3000));
      if ($urandom_range(1) == 1) begin
        fork
          access(1'b0, descriptor_address(2, 1'b1), '0, 4'h0, 1'b0);
        join_none
        #($urandom_range(30000) / 1000.0);
      end
      pulse_resets(order[i]);
      wait_apb_idle();
      check_after_resets(order[i][0], order[i][0] || order[i][2]);
      if (order[i][0]) start_encoder(32'h0);
    end

    // APB resets swept over an APB handshake
    access(1'b0, descriptor_address(5, 1'b1), '0, 4'h0, 1'b0);
    duration = apb.ready_time - apb.setup_time + 2.0 * apb_period;
    $display("APB handshake of %.1f ns swept in steps of %.3f ns", duration - 2.0 * apb_period, core_period);
    for (offset = 0.0; offset < duration; offset += core_period) begin
      apb_reset_in_access(1'b0, offset);
      apb_reset_in_access(1'b1, offset);
    end

    // Core resets swept over an APB handshake
    pcm.limit = 0;
    for (offset = 0.0; offset < duration; offset += core_period) begin
      write(PCM_SHIFT, 32'h5);
      branches = 1;
      fork
        begin
          access(1'b0, PCM_SHIFT, '0, 4'h0, 1'b0);
          end_branch();
        end
      join_none
      @(posedge apb_pclk);
      #(offset);
      pulse_core_reset(core_reset_ns, 1'b1);
      join_branches();
      wait_ready();
      expect_read(PCM_SHIFT, 32'h0);
    end

    // PCM and core resets swept over one word's FIFO transfer
    for (int k = 0; k < 16; k++) pcm_offsets.push_back(k * core_period + 0.3);
    for (int k = 1; k <= 6; k++) pcm_offsets.push_back(k * pcm_period - 0.5 * pcm_period);
    foreach (pcm_offsets[i]) begin
      for (int kind = 0; kind < 2; kind++) begin
        int previous;
        bit core;
        core = kind == 1;
        write(IRQ_STATUS, 32'h7);
        pcm.restart(0);
        pcm.limit = 1;
        previous = pcm.accepted;
        while (pcm.accepted <= previous) @(posedge pcm_clk);
        delay = pcm.accept_time[0] + pcm_offsets[i] - $realtime;
        if (delay > 0.0) #(delay);
        pcm.limit = 8;
        if (core) pulse_core_reset(core_reset_ns, 1'b1);
        else pulse_pcm_reset(pcm_reset_ns, 0);
        check_after_resets(core, 1'b1);
      end
    end

    // All three together, then frame 0
    pcm.limit = 0;
    pcm.restart(0);
    pulse_resets(7);
    wait_apb_idle();
    check_after_resets(1'b1, 1'b0);
    start_encoder(32'h0);
    pcm.limit = WORDS_PER_FRAME;
    wait_codes(1);
  endtask

  task automatic send_tag_error(input int position, input bit jump, output realtime taken);
    pcm.detour_at = position;
    if (jump) begin
      // A tag 0 in place of tag 2: it starts the frame again
      pcm.detour_word_valid = 1'b0;
      pcm.detour_to = position - position % WORDS_PER_FRAME;
    end else begin
      // Tag 3 in place of tag 2, then the frame again from its start
      pcm.detour_word_valid = 1'b1;
      pcm.detour_word = pcm.words[position + 1];
      pcm.detour_to = position - position % WORDS_PER_FRAME;
    end
    while (pcm.detour_at >= 0) @(posedge pcm_clk);
    if (jump) begin
      while (pcm.index <= pcm.detour_to) @(posedge pcm_clk);
      taken = pcm.accept_time[pcm.detour_to];
    end else begin
      taken = pcm.detour_time;
    end
  endtask

  task automatic expect_irq_rise(input realtime since, input string event_name);
    realtime limit;
    limit = since + 200.0;
    while (!irq && $realtime < limit) @(posedge apb_pclk);
    if (!irq) fail($sformatf("irq not high 200 ns after %s with its enable set", event_name));
  endtask

  task automatic test_tag_error();
    logic [63:0] table_words [16];
    logic [31:0] value;
    realtime taken;
    int end_index;

    // An unknown operation in place of the END after the quantizer
    table_words = descriptors;
    end_index = -1;
    for (int n = 4; n < 15; n++)
      if (end_index < 0 && table_words[n][3:0] == 4'h0 && table_words[n + 1][3:0] == 4'h0) end_index = n;
    if (end_index >= 0) table_words[end_index][3:0] = 4'hF;

    program_descriptors(table_words);
    write(PCM_SHIFT, pcm_shift);
    pcm.filler = 1'b0;
    write(IRQ_ENABLE, 32'h2);
    write(CTRL, 32'h1);
    dma.enabled = 1'b1;
    pcm.junk = 1'b1;
    pcm.limit = 2 * WORDS_PER_FRAME;

    // Frame 0: tag 3 in place of tag 2
    send_tag_error(4 * $urandom_range(2, 60) + 2, 1'b0, taken);
    expect_irq_rise(taken, "a PCM tag error");
    expect_read(IRQ_STATUS, 32'h2, 32'h2);
    write(IRQ_STATUS, 32'h2);
    if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared PCM_TAG_ERROR");
    @(posedge apb_pclk);
    #0.1;
    if (irq) fail("irq high in the cycle after the write that cleared PCM_TAG_ERROR");
    expect_read(IRQ_STATUS, 32'h0, 32'h2);

    // Frame 1, while frame 0 runs: a tag 0 in place of tag 2
    send_tag_error(WORDS_PER_FRAME + 4 * $urandom_range(10, 200) + 2, 1'b1, taken);
    if (packetizer.index >= 4) fail("frame 0 ended before the second tag error");
    expect_irq_rise(taken, "a PCM tag error");
    expect_read(IRQ_STATUS, 32'h2, 32'h2);
    write(IRQ_STATUS, 32'h2);
    if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared PCM_TAG_ERROR");

    wait_codes(8);
    expected_codes = 8;
    expect_read(FRAME_COUNT, 2);
    read(IRQ_STATUS, value);
    if (value[1]) fail("PCM_TAG_ERROR set by the frames after the realignment");
    if (end_index >= 0) begin
      if (!value[2]) fail("IRQ_STATUS.DESC_ERROR not set by an unknown operation");
      write(IRQ_ENABLE, 32'h4);
      if (value[2] && !last_irq) fail("irq low at the apb_pready of the write that enabled DESC_ERROR");
      write(IRQ_STATUS, 32'h4);
      if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared DESC_ERROR");
    end
  endtask

  // A vector set run from end to end
  task automatic test_vectors();
    start_encoder(32'h0);
    pcm.limit = frames * WORDS_PER_FRAME;
    wait_codes(4 * frames);
    expected_codes = 4 * frames;
    expect_read(FRAME_COUNT, frames);
  endtask

  // Directed softmax cases, with frame 0's last code word held at the port
  task automatic test_softmax();
    logic [31:0] value;

    start_encoder(32'h1);
    pcm.limit = frames * WORDS_PER_FRAME;
    wait_codes(3);
    packetizer.hold_low = 1'b1;
    if (packetizer.index != 3) fail("the bench missed frame 0's third code word");
    while (!code_valid) @(posedge core_clk);
    wait_core_cycles(500);

    // The frame ends only when its fourth code word is accepted
    read(STATUS, value);
    if (!value[0]) fail("STATUS.BUSY low while the fourth code word of frame 0 waits");
    expect_read(FRAME_COUNT, 0);
    expect_read(IRQ_STATUS, 32'h0);
    packetizer.hold_low = 1'b0;
    wait_codes(4);
    expect_irq_rise($realtime, "the end of frame 0");
    expect_read(FRAME_COUNT, 1);
    write(IRQ_STATUS, 32'h1);

    wait_codes(4 * frames);
    expected_codes = 4 * frames;
    expect_read(FRAME_COUNT, frames);
  endtask

  // RUN cleared in the last frame: that frame finishes, the loader stops
  // after the load in progress, and a frame that waits later never starts
  task automatic test_run_clear();
    logic [31:0] value;
    longint beats;
    int channel;

    start_encoder(32'h0);
    pcm.limit = frames * WORDS_PER_FRAME;
    channel = $urandom_range(3);
    wait_codes(4 * (frames - 1) + channel);
    do read(STATUS, value); while (!value[0]);
    write(CTRL, 32'h0);
    beats = dma.beat;
    wait_codes(4 * frames);
    expect_read(FRAME_COUNT, frames);

    pcm.restart(0);
    pcm.limit = WORDS_PER_FRAME;
    wait_pcm(WORDS_PER_FRAME);
    #2000;
    expect_read(STATUS, 32'h6);
    expect_read(FRAME_COUNT, frames);
    $display("RUN cleared in frame %0d at channel %0d: %0d weight beats after the write", frames - 1, channel,
             dma.beat - beats);
    expected_codes = 4 * frames;
  endtask

  // Register test, with no frames

  task automatic check_unmapped(input logic [11:0] address);
    access(1'b0, address, '0, 4'h0, 1'b0);
    if (!last_error || last_rdata !== 0)
      fail($sformatf("read of unmapped 0x%03h: pslverr %0d, data %08h", address, last_error, last_rdata));
    access(1'b1, address, $urandom, 4'hF, 1'b0);
    if (!last_error) fail($sformatf("write of unmapped 0x%03h without apb_pslverr", address));
  endtask

  task automatic check_read_only(input logic [11:0] address, input logic [31:0] expected);
    access(1'b1, address, ~expected, 4'hF, 1'b0);
    if (last_error) fail($sformatf("write of read-only %s ended with apb_pslverr", register_name(address)));
    expect_read(address, expected);
  endtask

  task automatic make_tag_error(output realtime taken);
    pcm.filler = 1'b0;
    pcm.restart(0);
    pcm.detour_at = 1;
    pcm.detour_word_valid = 1'b1;
    pcm.detour_word = pcm.words[2];
    pcm.detour_to = 2;
    pcm.limit = 2;
    while (pcm.detour_at >= 0) @(posedge pcm_clk);
    taken = pcm.detour_time;
    pcm.limit = 0;
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern [32];
    logic [31:0] merged;
    logic [3:0] strobe;
    realtime taken;
    logic [11:0] unmapped [12] = '{12'h01C, 12'h020, 12'h03C, 12'h06C, 12'h070, 12'h0FC,
                                   12'h180, 12'h1FC, 12'h200, 12'h500, 12'h900, 12'hFFC};

    // Reset values
    read_lanes();
    expect_read(CTRL, 32'h0);
    expect_read(STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(PCM_SHIFT, 32'h0);
    expect_read(FRAME_COUNT, 32'h0);
    for (int a = CONV_BUSY_0; a <= FRAME_CYCLES; a += 4) expect_read(12'(a), 32'h0);
    for (int n = 0; n < 16; n++) begin
      expect_read(descriptor_address(n, 1'b0), 32'h0);
      expect_read(descriptor_address(n, 1'b1), 32'h0);
    end
    if (irq) fail("irq high after reset");

    // Unmapped addresses
    foreach (unmapped[i]) check_unmapped(unmapped[i]);

    // Fields and reserved bits
    write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h1);
    write(CTRL, 32'h0);
    expect_read(CTRL, 32'h0);
    write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h7);
    write(IRQ_ENABLE, 32'h0);
    write(PCM_SHIFT, 32'hFFFF_FFFF);
    expect_read(PCM_SHIFT, 32'hF);
    write(PCM_SHIFT, 32'h3);
    expect_read(PCM_SHIFT, 32'h3);

    // Every descriptor word, then every strobe pattern
    foreach (pattern[i]) begin
      pattern[i] = $urandom;
      write(DESC_BASE + 12'(4 * i), pattern[i]);
    end
    foreach (pattern[i]) expect_read(DESC_BASE + 12'(4 * i), pattern[i]);
    for (int s = 0; s < 16; s++) begin
      int i;
      i = $urandom_range(31);
      strobe = 4'(s);
      value = $urandom;
      for (int b = 0; b < 4; b++) merged[8 * b +: 8] = strobe[b] ? value[8 * b +: 8] : pattern[i][8 * b +: 8];
      write(DESC_BASE + 12'(4 * i), value, strobe);
      expect_read(DESC_BASE + 12'(4 * i), merged);
      pattern[i] = merged;
    end
    write(CTRL, 32'h1, 4'hE);
    expect_read(CTRL, 32'h0);
    write(PCM_SHIFT, 32'h7, 4'hE);
    expect_read(PCM_SHIFT, 32'h3);

    // Address bits 1:0 are ignored
    expect_read(DESC_BASE + 12'h3, pattern[0]);
    write(DESC_BASE + 12'h6, 32'h1234_5678);
    pattern[1] = 32'h1234_5678;
    expect_read(DESC_BASE + 12'h4, pattern[1]);

    // Writes to unmapped aliases leave the registers alone
    check_unmapped(DESC_BASE | 12'h800);
    check_unmapped(DESC_BASE | 12'h080);
    check_unmapped(PCM_SHIFT | 12'h400);
    foreach (pattern[i]) expect_read(DESC_BASE + 12'(4 * i), pattern[i]);
    expect_read(PCM_SHIFT, 32'h3);

    // Read-only registers
    check_read_only(ID, id_value());
    check_read_only(STATUS, 32'h2);
    check_read_only(FRAME_COUNT, 32'h0);
    for (int a = CONV_BUSY_0; a <= FRAME_CYCLES; a += 4) check_read_only(12'(a), 32'h0);

    // Writes that share a descriptor word's low address bits leave it alone
    for (int k = 0; k < 32; k++) check_unmapped(12'h180 + 12'(4 * k));
    foreach (pattern[i]) expect_read(DESC_BASE + 12'(4 * i), pattern[i]);

    // W1C with the interrupt masked
    make_tag_error(taken);
    #300;
    if (irq) fail("irq high with PCM_TAG_ERROR masked");
    expect_read(IRQ_STATUS, 32'h2);
    write(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h2);
    write(IRQ_STATUS, 32'hFFFF_FFFD);
    expect_read(IRQ_STATUS, 32'h2);
    write(IRQ_STATUS, 32'h2, 4'hE);
    expect_read(IRQ_STATUS, 32'h2);

    // irq follows the enable and the clear by the write's apb_pready
    write(IRQ_ENABLE, 32'h2);
    if (!last_irq) fail("irq low at the apb_pready of the write that enabled a pending PCM_TAG_ERROR");
    write(IRQ_STATUS, 32'h2, 4'h1);
    if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared PCM_TAG_ERROR");
    @(posedge apb_pclk);
    #0.1;
    if (irq) fail("irq high in the cycle after the write that cleared PCM_TAG_ERROR");
    expect_read(IRQ_STATUS, 32'h0);

    // A new event raises irq without an access
    make_tag_error(taken);
    expect_irq_rise(taken, "a PCM tag error");
    write(IRQ_ENABLE, 32'h0);
    if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared IRQ_ENABLE");
    write(IRQ_ENABLE, 32'h2);
    if (!last_irq) fail("irq low at the apb_pready of the write that enabled a pending PCM_TAG_ERROR");
    write(IRQ_STATUS, 32'h7);
    if (last_irq) fail("irq still high in the cycle of the apb_pready that cleared IRQ_STATUS");

    // An APB reset leaves the core registers alone
    pulse_apb_reset(apb_reset_ns, PCM_SHIFT, 32'h3);
    expect_read(IRQ_ENABLE, 32'h2);
    expect_read(descriptor_address(0, 1'b1), pattern[1]);

    // A write in the cycle an APB reset ends
    set_apb_reset(1'b0);
    #(apb_reset_ns);
    set_apb_reset(1'b1);
    first_access_after_reset(1'b1, PCM_SHIFT, 32'h6, 32'h3);

    // Accesses while the core is in reset
    core_reset_with_accesses(core_reset_ns);
    read(STATUS, value);
    if (value[1] && apb.ready_time - core_release_time < CLEAR_CYCLES * core_period)
      fail("STATUS.READY set before the memories can be cleared");
    wait_ready();
    expect_read(PCM_SHIFT, 32'h0);

    // A write in the cycle a core reset ends
    set_core_reset(1'b0);
    #(core_reset_ns);
    set_core_reset(1'b1);
    first_access_after_reset(1'b1, IRQ_ENABLE, 32'h5, 32'h0);
    wait_ready();
    write(IRQ_ENABLE, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(DESC_BASE, 32'h0);
    expect_read(CTRL, 32'h0);
    expected_codes = 0;
  endtask

  // Main

  initial begin
    int seed;
    real watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);

    core_reset_ns = 8.0 * pcm_period;
    apb_reset_ns = 4.0 * apb_period;
    pcm_reset_ns = 4.0 * pcm_period;

    case (test_name)
      "edge": load_case("tests/cases/edge");
      "softmax", "run_clear": load_case("tests/cases/softmax");
      default: load_case("tests/cases/workload");
    endcase

    case (test_name)
      "workload": watchdog_us = 150.0 * frames + 100.0;
      "edge", "softmax", "run_clear": watchdog_us = 150.0 * frames + 100.0;
      "regs": watchdog_us = 100.0;
      "long_stall": watchdog_us = 600.0;
      default: watchdog_us = 450.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    start_clocks();
    power_on_reset();
    wait_ready();
    read_lanes();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "long_stall": test_long_stall();
      "reset_core": test_reset_core();
      "reset_pcm": test_reset_pcm();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "regs": test_regs();
      "edge": test_vectors();
      "softmax": test_softmax();
      "run_clear": test_run_clear();
      "tag_error": test_tag_error();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // Nothing more may arrive
    wait_core_cycles(2000);
    if (expected_codes >= 0 && packetizer.index != expected_codes)
      fail($sformatf("%0d code words since the last core reset, expected %0d", packetizer.index, expected_codes));
    $display("test %s: %0d code words checked, %0d weight beats since the last core reset, %0d APB accesses, %.1f us",
             test_name, packetizer.words, dma.beat, apb.accesses, $realtime / 1000.0);
    finish_run();
  end

endmodule
