// ERROR_CTRL at the ports of nce: the register, a stop on a PCM tag error, and RUN written across an error
`timescale 1ns/1ps

module nce_error_ctrl_tb;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PCM_SHIFT = 12'h014;
  localparam logic [11:0] FRAME_COUNT = 12'h018;
  localparam logic [11:0] ERROR_CTRL = 12'h024;
  localparam logic [11:0] RVQ_TURN_MAX = 12'h064;
  localparam logic [11:0] DESC_BASE = 12'h100;

  // STATUS readings
  localparam logic [31:0] IDLE = 32'h2;
  localparam logic [31:0] HELD = 32'h6;

  localparam int WORDS_PER_FRAME = 1280;
  localparam int CLEAR_CYCLES = 256;

  // The last PCM word of a frame crosses the FIFO and is written within 16
  // core cycles, as the top-level testbench allows. We wait a good deal
  // longer before we call a frame held, and give a frame that may start
  // 2 us to show BUSY.
  localparam int START_LATENCY = 16;
  localparam real SETTLE_NS = 200.0;
  localparam real START_LIMIT_NS = 2000.0;
  localparam real HOLD_NS = 10000.0;

  // After the frame in progress has ended the loader may still finish the
  // load it had started (at most 512 beats), so beats are counted from 5 us
  // after the frame's end.
  localparam real LOAD_END_NS = 5000.0;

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
  realtime core_release_time = 0.0;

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

  string test_name = "regs";
  string case_directory = "tests/cases/workload";
  logic [63:0] descriptors [16];
  logic [31:0] case_config [8];
  int frames;
  int weight_beats;
  int codebook_beats;
  int pcm_shift;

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
      $display("BENCH FAIL test %s: %0d checks failed", test_name, all_errors());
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

  // Clock generators. Each records its edge time before the edge.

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

  // Resets change between clock edges, never on one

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
    if (level) core_release_time = $realtime;
    core_rst_n = level;
  endtask

  task automatic set_apb_reset(input logic level);
    avoid_edges();
    apb_presetn = level;
  endtask

  task automatic set_pcm_reset(input logic level);
    avoid_edges();
    pcm_rst_n = level;
  endtask

  // All three resets from the start, released in random order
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
  endtask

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
      ERROR_CTRL: return "ERROR_CTRL";
      default: begin
        if (word >= DESC_BASE && word < DESC_BASE + 12'h80)
          return $sformatf("DESC_%s_%0d", word[2] ? "HI" : "LO", (word - DESC_BASE) / 8);
        return $sformatf("0x%03h", address);
      end
    endcase
  endfunction

  logic [31:0] last_rdata;
  bit last_error;
  bit last_abandoned;
  bit last_irq;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobe);
    apb.access(write, address, wdata, strobe, 1'b0, last_rdata, last_error, last_abandoned, last_irq);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, 4'h0);
    if (last_abandoned) fail($sformatf("read of %s abandoned", register_name(address)));
    else if (last_error) fail($sformatf("read of %s ended with apb_pslverr", register_name(address)));
    data = last_rdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    access(1'b1, address, data, strobe);
    if (last_abandoned) fail($sformatf("write of %s abandoned", register_name(address)));
    else if (last_error) fail($sformatf("write of %s ended with apb_pslverr", register_name(address)));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string when = "");
    logic [31:0] value;
    read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h%s", register_name(address), value, expected,
                     when == "" ? "" : {" ", when}));
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    access(1'b0, address, '0, 4'h0);
    if (!last_error || last_rdata !== 0)
      fail($sformatf("read of unmapped 0x%03h: pslverr %0d, data %08h", address, last_error, last_rdata));
    access(1'b1, address, 32'hFFFF_FFFF, 4'hF);
    if (!last_error) fail($sformatf("write of unmapped 0x%03h without apb_pslverr", address));
  endtask

  function automatic logic [11:0] descriptor_address(input int index, input bit high);
    return DESC_BASE + 12'(8 * index) + (high ? 12'h4 : 12'h0);
  endfunction

  // Bring-up

  task automatic load_case(input string directory);
    $readmemh({directory, "/desc.hex"}, descriptors);
    $readmemh({directory, "/config.hex"}, case_config, 0, 4);
    pcm_shift = case_config[0];
    frames = case_config[1];
    weight_beats = case_config[2];
    codebook_beats = case_config[3];
    if (frames != 3 || weight_beats < 1 || weight_beats > 4096 || codebook_beats < 1 || codebook_beats > 4096) begin
      fail($sformatf("case %s: config.hex not readable, or not three frames (frames %0d)", directory, frames));
      finish_run();
    end
    pcm.load(directory, frames * WORDS_PER_FRAME);
    dma.load(directory, codebook_beats, weight_beats);
    packetizer.load(directory, frames * 4);
    $display("case %s: %0d frames, PCM_SHIFT %0d, %0d weight beats repeated, %0d codebook beats",
             directory, frames, pcm_shift, weight_beats, codebook_beats);
  endtask

  // Parallel branches are joined by a count, as in the top-level testbench,
  // because a fork with a blocking join does not compile in the split C++
  // that sign-off builds.
  int branches = 0;
  event branch_done;

  task automatic end_branch();
    branches--;
    ->branch_done;
  endtask

  task automatic join_branches();
    while (branches > 0) @(branch_done);
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    realtime limit;

    limit = core_release_time + 2000.0 * core_period;
    forever begin
      read(STATUS, value);
      if (value[1]) return;
      if ($realtime > limit) begin
        fail("STATUS.READY not set 2000 core cycles after the core reset");
        return;
      end
    end
  endtask

  task automatic start_encoder(input logic [31:0] stop_on_error);
    for (int n = 0; n < 16; n++) begin
      write(descriptor_address(n, 1'b0), descriptors[n][31:0]);
      write(descriptor_address(n, 1'b1), descriptors[n][63:32]);
    end
    write(PCM_SHIFT, pcm_shift);
    pcm.filler = 1'b0;
    write(IRQ_ENABLE, 32'h2);
    write(ERROR_CTRL, stop_on_error);
    write(CTRL, 32'h1);
    dma.enabled = 1'b1;
  endtask

  task automatic pulse_core_reset();
    set_core_reset(1'b0);
    #(core_reset_ns + $urandom_range(10000) / 1000.0);
    set_core_reset(1'b1);
  endtask

  // Waits

  task automatic wait_codes(input int count);
    while (packetizer.index < count) @(posedge apb_pclk);
  endtask

  task automatic wait_pcm(input int count);
    while (pcm.index < count) @(posedge pcm_clk);
  endtask

  task automatic wait_core_cycles(input int count);
    #(count * core_period);
  endtask

  // irq with PCM_TAG_ERROR enabled. The first apb_pclk edge at which irq is
  // seen high is kept, which is no earlier than the cycle in which the core
  // set IRQ_STATUS.PCM_TAG_ERROR and, with the bit set, cleared RUN.
  realtime irq_seen = -1.0;

  always @(posedge apb_pclk) if (irq && irq_seen < 0.0) irq_seen = $realtime;

  task automatic wait_irq(input real limit_ns, input string event_name);
    realtime limit;
    limit = $realtime + limit_ns;
    while (irq_seen < 0.0 && $realtime < limit) @(posedge apb_pclk);
    if (irq_seen < 0.0) fail($sformatf("irq not high %.0f ns after %s with PCM_TAG_ERROR enabled", limit_ns, event_name));
  endtask

  task automatic clear_tag_error();
    logic [31:0] value;
    read(IRQ_STATUS, value);
    if (!value[1]) fail("IRQ_STATUS.PCM_TAG_ERROR not set after a tag error");
    write(IRQ_STATUS, 32'h2);
    @(posedge apb_pclk);
    #0.1;
    if (irq) fail("irq still high after PCM_TAG_ERROR was cleared");
    irq_seen = -1.0;
  endtask

  // Tag errors

  // Tag 2 in place of the tag 1 that follows the first word of a frame. The
  // framer then waits for a tag 0, and the source sends the frame again from
  // its start, or stops after the word in error.
  task automatic arm_start_error(input int start, input bit resend);
    pcm.limit = 0;
    pcm.restart(start);
    pcm.detour_at = start + 1;
    pcm.detour_word_valid = 1'b1;
    pcm.detour_word = pcm.words[start + 2];
    pcm.detour_to = resend ? start : start + 2;
    pcm.limit = resend ? start + WORDS_PER_FRAME : start + 2;
  endtask

  // An error in the middle of a frame, at a tag 2 position, as the
  // top-level testbench makes it: tag 3 in place of the tag 2 and then the
  // frame from its start, or a tag 0 in its place, which starts the frame
  // again at once.
  task automatic send_mid_error(input int position, input bit jump);
    int start;
    start = position - position % WORDS_PER_FRAME;
    pcm.detour_at = position;
    pcm.detour_to = start;
    pcm.detour_word_valid = !jump;
    pcm.detour_word = pcm.words[position + 1];
    while (pcm.detour_at >= 0) @(posedge pcm_clk);
    if (jump) while (pcm.index <= start) @(posedge pcm_clk);
  endtask

  // Frames

  // No frame starts while RUN is clear: STATUS shows a complete buffer
  // waiting and no frame in progress, no code word comes and the loader
  // takes no beat.
  task automatic expect_held(input int ended, input real window_ns);
    logic [31:0] value;
    longint beats;
    realtime start;

    start = $realtime;
    beats = dma.beat;
    while ($realtime - start < window_ns) begin
      read(STATUS, value);
      if (value !== HELD) begin
        fail($sformatf("STATUS reads %08h with RUN clear and frame %0d complete, expected %08h", value, ended, HELD));
        break;
      end
      #(window_ns / 8.0);
    end
    expect_read(FRAME_COUNT, ended, "while the frames are held");
    expect_read(CTRL, 32'h0, "while the frames are held");
    if (packetizer.index != 4 * ended)
      fail($sformatf("%0d code words while held after frame %0d, expected %0d", packetizer.index, ended - 1, 4 * ended));
    if (dma.beat != beats)
      fail($sformatf("%0d weight beats taken while RUN was clear and no frame was in progress", dma.beat - beats));
  endtask

  // A frame starts once it is complete, RUN is set and the frame before it
  // has ended
  task automatic expect_start(input int frame);
    logic [31:0] value;
    realtime limit;

    limit = $realtime + START_LIMIT_NS;
    forever begin
      read(STATUS, value);
      if (value[0]) break;
      if ($realtime > limit) begin
        fail($sformatf("frame %0d not started %.0f ns after it could, with RUN set (STATUS %08h)", frame, START_LIMIT_NS, value));
        return;
      end
    end
    expect_read(FRAME_COUNT, frame, $sformatf("once frame %0d has started", frame));
  endtask

  task automatic resume(input int frame);
    write(CTRL, 32'h1);
    expect_read(CTRL, 32'h1, "after RUN was set again");
    expect_start(frame);
  endtask

  // Tests

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] high_word;
    logic [11:0] neighbours [8] = '{12'h020, 12'h028, 12'h02C, 12'h030, 12'h0A4, 12'h224, 12'h424, 12'h824};

    // Reset value, with and without the byte address bits
    expect_read(ERROR_CTRL, 32'h0, "after power-on");
    for (int b = 1; b < 4; b++) expect_read(ERROR_CTRL | 12'(b), 32'h0, "after power-on");

    // Field and reserved bits
    write(ERROR_CTRL, 32'hFFFF_FFFF);
    expect_read(ERROR_CTRL, 32'h1, "after writing all ones");
    write(ERROR_CTRL, 32'hFFFF_FFFE);
    expect_read(ERROR_CTRL, 32'h0, "after writing ones to the reserved bits alone");
    write(ERROR_CTRL, 32'h0000_0001);
    expect_read(ERROR_CTRL, 32'h1);
    write(ERROR_CTRL, 32'h0);
    expect_read(ERROR_CTRL, 32'h0);

    // Strobes
    write(ERROR_CTRL, 32'hFFFF_FFFF, 4'hE);
    expect_read(ERROR_CTRL, 32'h0, "after a write without strobe 0");
    write(ERROR_CTRL, 32'h0000_0001, 4'h1);
    expect_read(ERROR_CTRL, 32'h1, "after a write with strobe 0 alone");
    write(ERROR_CTRL, 32'h0, 4'hE);
    expect_read(ERROR_CTRL, 32'h1, "after a write of 0 without strobe 0");

    // Byte address bits are ignored
    write(ERROR_CTRL | 12'h3, 32'h0);
    expect_read(ERROR_CTRL | 12'h1, 32'h0);
    write(ERROR_CTRL | 12'h2, 32'h1);
    expect_read(ERROR_CTRL, 32'h1);

    // Neighbours and aliases stay unmapped and leave ERROR_CTRL alone
    write(ERROR_CTRL, 32'h0);
    foreach (neighbours[i]) check_unmapped(neighbours[i]);
    write(RVQ_TURN_MAX, 32'hFFFF_FFFF);
    write(descriptor_address(4, 1'b1), 32'hFFFF_FFFF);
    expect_read(ERROR_CTRL, 32'h0, "after writes of ones to its neighbours and aliases");
    write(ERROR_CTRL, 32'h1);
    foreach (neighbours[i]) check_unmapped(neighbours[i]);
    expect_read(ERROR_CTRL, 32'h1, "after writes of ones to its neighbours and aliases");

    // ERROR_CTRL and the other registers are independent
    high_word = 32'h5A5A_A5A4;
    write(descriptor_address(4, 1'b1), high_word);
    write(ERROR_CTRL, 32'h0);
    write(ERROR_CTRL, 32'h1);
    expect_read(descriptor_address(4, 1'b1), high_word);
    expect_read(descriptor_address(4, 1'b0), 32'h0);
    expect_read(CTRL, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(PCM_SHIFT, 32'h0);
    expect_read(STATUS, IDLE);
    write(CTRL, 32'h1);
    write(IRQ_ENABLE, 32'h7);
    write(PCM_SHIFT, 32'hF);
    write(CTRL, 32'h0);
    expect_read(ERROR_CTRL, 32'h1, "after writes to CTRL, IRQ_ENABLE and PCM_SHIFT");
    write(descriptor_address(4, 1'b1), 32'h0);
    write(PCM_SHIFT, 32'h0);

    // A tag error with the bit set clears RUN, and RUN can then be set again
    write(IRQ_ENABLE, 32'h2);
    write(CTRL, 32'h1);
    pcm.filler = 1'b0;
    @(posedge pcm_clk);
    #(pcm_period / 2.0);
    arm_start_error(0, 1'b0);
    while (pcm.detour_at >= 0) @(posedge pcm_clk);
    wait_irq(200.0, "a PCM tag error");
    expect_read(CTRL, 32'h0, "after a tag error with STOP_ON_TAG_ERROR set");
    expect_read(ERROR_CTRL, 32'h1, "after a tag error");
    clear_tag_error();
    write(CTRL, 32'h1);
    expect_read(CTRL, 32'h1, "when set again after the error");

    // With the bit clear, a tag error leaves RUN alone
    write(ERROR_CTRL, 32'h0);
    @(posedge pcm_clk);
    #(pcm_period / 2.0);
    arm_start_error(0, 1'b0);
    while (pcm.detour_at >= 0) @(posedge pcm_clk);
    wait_irq(200.0, "a PCM tag error");
    expect_read(CTRL, 32'h1, "after a tag error with STOP_ON_TAG_ERROR clear");
    clear_tag_error();

    // Every error clears RUN, also with PCM_TAG_ERROR already set and its
    // enable clear. Without irq we allow the error 300 ns from the port.
    write(ERROR_CTRL, 32'h1);
    write(IRQ_ENABLE, 32'h0);
    for (int n = 0; n < 2; n++) begin
      write(CTRL, 32'h1);
      @(posedge pcm_clk);
      #(pcm_period / 2.0);
      arm_start_error(0, 1'b0);
      while (pcm.detour_at >= 0) @(posedge pcm_clk);
      #300;
      expect_read(CTRL, 32'h0, n == 0 ? "after a tag error with PCM_TAG_ERROR masked" :
                                        "after a tag error with PCM_TAG_ERROR already set");
      expect_read(IRQ_STATUS, 32'h2);
    end
    if (irq) fail("irq high with PCM_TAG_ERROR masked");
    write(IRQ_ENABLE, 32'h2);
    clear_tag_error();
    write(ERROR_CTRL, 32'h0);

    // RUN written across an error, with the bit set and then clear
    write(ERROR_CTRL, 32'h1);
    for (int step = -24; step <= 24; step++) sweep_point(-1, 6.5 * step + $urandom_range(1000) / 1000.0);
    write(ERROR_CTRL, 32'h0);
    for (int step = -2; step <= 2; step++) sweep_point(-1, 25.0 * step + $urandom_range(1000) / 1000.0);
    sweep_summary();

    // An APB reset leaves the register, a core reset clears it
    write(ERROR_CTRL, 32'h1);
    set_apb_reset(1'b0);
    #(apb_reset_ns);
    set_apb_reset(1'b1);
    repeat (3) @(posedge apb_pclk);
    expect_read(ERROR_CTRL, 32'h1, "after an APB reset");

    // While the core is in reset ERROR_CTRL answers with apb_pslverr, as
    // every register does once the port has closed
    set_core_reset(1'b0);
    #(4.0 * apb_period);
    access(1'b0, ERROR_CTRL, '0, 4'h0);
    if (!last_error || last_rdata !== 0)
      fail($sformatf("read of ERROR_CTRL during a core reset: pslverr %0d, data %08h", last_error, last_rdata));
    access(1'b1, ERROR_CTRL, 32'h1, 4'hF);
    if (!last_error) fail("write of ERROR_CTRL during a core reset without apb_pslverr");
    #(core_reset_ns);
    set_core_reset(1'b1);
    repeat (4) @(posedge apb_pclk);
    wait_ready();
    expect_read(ERROR_CTRL, 32'h0, "after a core reset");
    expect_read(CTRL, 32'h0, "after a core reset");
  endtask

  // RUN written across a tag error

  int sweep_points = 0;
  int sweep_before = 0;
  int sweep_after = 0;
  int sweep_between = 0;
  int sweep_between_set = 0;

  // One point: RUN = 1 is written with its setup phase about offset ns from
  // the pcm_clk edge that takes the word in error, which is the first word
  // after the frame's first. With frame -1 the source sends just the two
  // words, else the frame follows, and whether it starts must agree with
  // RUN as read back.
  //
  // A write whose apb_pready came before the word in error entered the
  // block was done before the error, which must then clear RUN. A write
  // whose setup phase began after irq showed the error came after it, and
  // RUN must read 1. Between the two either order is allowed, since the
  // specification leaves the latencies of both crossings open.
  task automatic sweep_point(input int frame, input real offset);
    int start;
    int lead;
    bit stop_bit;
    bit run_after;
    logic [31:0] value;
    realtime now;
    realtime write_at;
    realtime write_setup;
    realtime write_ready;
    realtime error_time;
    realtime irq_time;
    string side;

    start = frame < 0 ? 0 : frame * WORDS_PER_FRAME;
    read(ERROR_CTRL, value);
    stop_bit = value[0];
    if (frame < 0) write(CTRL, 32'($urandom_range(1)));
    irq_seen = -1.0;

    // The source is armed half a cycle after a pcm_clk edge, presents the
    // first word on the next edge, and the word in error is taken two edges
    // later.
    @(posedge pcm_clk);
    now = $realtime;
    lead = 0;
    while ((lead + 2.5) * pcm_period + offset < 2.0 * apb_period) lead++;
    write_at = now + (lead + 3.0) * pcm_period + offset;
    branches = 1;
    fork
      begin
        #(write_at - $realtime);
        access(1'b1, CTRL, 32'h1, 4'hF);
        write_setup = apb.setup_time;
        write_ready = apb.ready_time;
        if (last_error || last_abandoned) fail("write of CTRL in the sweep did not end normally");
        end_branch();
      end
    join_none
    repeat (lead) @(posedge pcm_clk);
    #(pcm_period / 2.0);
    arm_start_error(start, frame >= 0);
    while (pcm.detour_at >= 0) @(posedge pcm_clk);
    error_time = pcm.detour_time;
    join_branches();
    wait_irq(500.0, "a PCM tag error in the sweep");
    irq_time = irq_seen;
    read(CTRL, value);
    run_after = value[0];
    clear_tag_error();

    if (!stop_bit) begin
      side = "bit clear";
      if (!run_after) fail("RUN reads 0 after a write of 1 across a tag error with STOP_ON_TAG_ERROR clear");
    end else if (write_ready < error_time) begin
      side = "before";
      sweep_before++;
      if (run_after) fail("RUN reads 1 after a tag error that came after the write of RUN");
    end else if (write_setup > irq_time) begin
      side = "after";
      sweep_after++;
      if (!run_after) fail("RUN reads 0 after a write of RUN that came after the tag error had shown on irq");
    end else begin
      side = "between";
      sweep_between++;
      if (run_after) sweep_between_set++;
    end
    sweep_points++;
    $display("sweep %s: RUN written from %.1f to %.1f ns against the word in error, irq at %.1f ns: %s, RUN reads %0d",
             frame < 0 ? "without a frame" : $sformatf("frame %0d", frame), write_setup - error_time, write_ready - error_time, irq_time - error_time, side, run_after);

    if (frame < 0) return;

    // The frame is complete and the one before it has ended
    wait_pcm(start + WORDS_PER_FRAME);
    if (frame > 0) wait_codes(4 * frame);
    #(SETTLE_NS);
    if (run_after) begin
      expect_start(frame);
    end else begin
      #(LOAD_END_NS);
      expect_held(frame, 3000.0);
      resume(frame);
    end
  endtask

  task automatic sweep_summary();
    $display("sweep: %0d points, %0d before the error, %0d after it, %0d between (%0d of them with RUN set)",
             sweep_points, sweep_before, sweep_after, sweep_between, sweep_between_set);
    if (sweep_before == 0 || sweep_after == 0)
      fail("bench: the sweep did not place a write on both sides of the error");
  endtask

  // Frames with STOP_ON_TAG_ERROR set: an error while frame 0 runs and
  // frame 1 is being filled, then one while frame 1 runs and frame 2 waits
  task automatic test_stop();
    int position;
    longint beats_after_error;
    longint beats;
    logic [31:0] value;

    start_encoder(32'h1);
    pcm.limit = frames * WORDS_PER_FRAME;
    expect_read(ERROR_CTRL, 32'h1);

    // Frame 1: tag 3 in place of a tag 2, then the frame again
    wait_pcm(WORDS_PER_FRAME);
    position = WORDS_PER_FRAME + 4 * $urandom_range(10, 150) + 2;
    send_mid_error(position, 1'b0);
    wait_irq(200.0, "a PCM tag error");
    beats_after_error = dma.beat;
    if (packetizer.index >= 4) fail("bench: frame 0 ended before the tag error");
    expect_read(CTRL, 32'h0, "after a tag error with STOP_ON_TAG_ERROR set");
    read(STATUS, value);
    if (!value[0]) fail($sformatf("STATUS reads %08h while frame 0 should still run after the error", value));
    clear_tag_error();

    // Frame 0 finishes with its codes and FRAME_DONE, and frames 1 and 2
    // fill but wait
    wait_codes(4);
    #(LOAD_END_NS);
    read(IRQ_STATUS, value);
    if (value !== 32'h1) fail($sformatf("IRQ_STATUS reads %08h after frame 0 ended, expected FRAME_DONE alone", value));
    write(IRQ_STATUS, 32'h1);
    beats = dma.beat;
    $display("stop: error at word %0d, %0d weight beats taken from the error to 5 us after frame 0 ended",
             position, beats - beats_after_error);
    wait_pcm(frames * WORDS_PER_FRAME);
    #(SETTLE_NS);
    expect_held(1, HOLD_NS);
    if (dma.beat != beats) fail($sformatf("%0d weight beats taken later than 5 us after frame 0 ended", dma.beat - beats));
    expect_read(ERROR_CTRL, 32'h1);

    // Set again: frame 1 starts
    resume(1);

    // A word in error queued behind the two full buffers reaches the framer
    // once frame 1 has released its buffer
    @(posedge pcm_clk);
    #(pcm_period / 2.0);
    arm_start_error(0, 1'b0);
    wait_irq(120000.0, "a tag error queued in the FIFO");
    if (packetizer.index >= 8) fail("bench: frame 1 ended before the queued tag error reached the framer");
    expect_read(CTRL, 32'h0, "after the second tag error");
    clear_tag_error();
    wait_codes(8);
    #(LOAD_END_NS);
    expect_held(2, HOLD_NS);

    // Set again: frame 2 runs to its end
    resume(2);
    wait_codes(12);
    expect_read(FRAME_COUNT, 3);
    expect_read(CTRL, 32'h1);
  endtask

  // Frames with the bit clear, after it has been set: both errors change
  // nothing but IRQ_STATUS, and the frames follow with no RUN write
  task automatic test_clear();
    int position;

    start_encoder(32'h1);
    write(ERROR_CTRL, 32'h0);
    pcm.limit = frames * WORDS_PER_FRAME;

    wait_pcm(WORDS_PER_FRAME);
    position = WORDS_PER_FRAME + 4 * $urandom_range(10, 150) + 2;
    send_mid_error(position, 1'b0);
    wait_irq(200.0, "a PCM tag error");
    if (packetizer.index >= 4) fail("bench: frame 0 ended before the tag error");
    expect_read(CTRL, 32'h1, "after a tag error with STOP_ON_TAG_ERROR clear");
    clear_tag_error();

    wait_pcm(2 * WORDS_PER_FRAME);
    position = 2 * WORDS_PER_FRAME + 4 * $urandom_range(10, 200) + 2;
    send_mid_error(position, 1'b1);
    wait_irq(200.0, "a PCM tag error");
    expect_read(CTRL, 32'h1, "after a tag error with STOP_ON_TAG_ERROR clear");
    clear_tag_error();

    wait_codes(12);
    expect_read(FRAME_COUNT, 3);
    expect_read(CTRL, 32'h1);
    expect_read(ERROR_CTRL, 32'h0);
  endtask

  // RUN written across an error at the start of each frame, over several
  // core resets. Each frame starts or waits as RUN reads back, and is set
  // going again if it waits.
  task automatic test_sweep(input int episodes, input real shift);
    real offsets [6] = '{-150.0, -28.0, -18.0, -8.0, 2.0, 120.0};
    int point;

    point = 0;
    for (int episode = 0; episode < episodes; episode++) begin
      if (episode > 0) begin
        pulse_core_reset();
        repeat (4) @(posedge apb_pclk);
        wait_ready();
      end
      pcm.limit = 0;
      pcm.restart(0);
      start_encoder(32'h1);

      // The codebooks are in before the first point, so that an error
      // there meets the loader between loads
      while (dma.beat < longint'(codebook_beats)) @(posedge core_clk);

      for (int frame = 0; frame < frames; frame++) begin
        sweep_point(frame, offsets[point % 6] + shift + $urandom_range(1000) / 1000.0);
        point++;
      end
      wait_codes(4 * frames);
      expect_read(FRAME_COUNT, frames);
      expect_read(CTRL, 32'h1);
    end
    sweep_summary();
  endtask

  // Main

  initial begin
    int seed;
    int episodes;
    real shift;
    real watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_directory));
    void'($value$plusargs("period_ns=%f", core_period));
    keep_going = $test$plusargs("keep_going");
    seed = 5;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    episodes = 2;
    void'($value$plusargs("episodes=%d", episodes));
    shift = 0.0;
    void'($value$plusargs("shift_ns=%f", shift));
    $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);

    core_reset_ns = 8.0 * pcm_period;
    apb_reset_ns = 4.0 * apb_period;
    pcm_reset_ns = 4.0 * pcm_period;

    load_case(case_directory);

    case (test_name)
      "regs": watchdog_us = 150.0;
      "sweep": watchdog_us = 450.0 * episodes;
      default: watchdog_us = 600.0;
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

    case (test_name)
      "regs": test_regs();
      "stop": test_stop();
      "clear": test_clear();
      "sweep": test_sweep(episodes, shift);
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // Nothing more may arrive
    wait_core_cycles(2000);
    if (test_name != "regs" && packetizer.index != 4 * frames)
      fail($sformatf("%0d code words since the last core reset, expected %0d", packetizer.index, 4 * frames));
    if (test_name == "regs" && packetizer.words != 0) fail($sformatf("%0d code words in a run with no frame", packetizer.words));
    $display("test %s: %0d code words checked, %0d APB accesses, %.1f us", test_name, packetizer.words, apb.accesses,
             $realtime / 1000.0);
    finish_run();
  end

endmodule
