// Unit testbench of nce_regs: a CTRL or ERROR_CTRL write and a PCM tag error in the same core cycle
`timescale 1ns/1ps

module nce_regs_tb;

  // Word addresses
  localparam logic [11:2] CTRL = 10'h001;
  localparam logic [11:2] IRQ_STATUS = 10'h003;
  localparam logic [11:2] IRQ_ENABLE = 10'h004;
  localparam logic [11:2] ERROR_CTRL = 10'h009;

  // A cycle number that never comes, for a collision with one side only
  localparam int NONE = -100;

  real period = 1.176;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:2] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [3:0]  request_strobe = '0;
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        answer_irq;
  logic        irq_level;
  logic        run;
  logic [3:0]  pcm_shift;
  logic [63:0] desc_a;
  logic [63:0] desc_b;
  logic        ev_frame_end = 1'b0;
  logic        ev_tag_error = 1'b0;
  logic        ev_desc_error = 1'b0;

  nce_regs dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .answer          (answer),
    .answer_rdata    (answer_rdata),
    .answer_error    (answer_error),
    .answer_irq      (answer_irq),
    .irq_level       (irq_level),
    .run             (run),
    .pcm_shift       (pcm_shift),
    .desc_index_a    (4'd0),
    .desc_a          (desc_a),
    .desc_index_b    (4'd0),
    .desc_b          (desc_b),
    .busy            (1'b0),
    .ready           (1'b1),
    .frame_waiting   (1'b0),
    .ev_frame_start  (1'b0),
    .ev_frame_end    (ev_frame_end),
    .ev_tag_error    (ev_tag_error),
    .ev_desc_error   (ev_desc_error),
    .ev_conv_pass    (1'b0),
    .ev_conv_first   (1'b0),
    .ev_conv_last    (1'b0),
    .ev_layer        (2'd0),
    .ev_rvq_first    (1'b0),
    .ev_rvq_last     (1'b0),
    .ev_rvq_index    (1'b0),
    .ev_stage        (2'd0)
  );

  always begin
    #(period / 2.0);
    clk = ~clk;
  end

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50) $display("BENCH FAIL %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Inputs change and outputs are sampled at the falling edge, so a value
  // set at one falling edge is taken by the next rising edge, which we call
  // that input's cycle.

  logic [31:0] last_rdata;
  bit last_error;

  task automatic wait_answer(input string what);
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      if (answer) begin
        last_rdata = answer_rdata;
        last_error = answer_error;
        @(negedge clk);
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("no answer to %s in 32 cycles", what));
  endtask

  task automatic start_request(input bit write, input logic [11:2] address, input logic [31:0] wdata,
                               input logic [3:0] strobe);
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
  endtask

  task automatic access(input bit write, input logic [11:2] address, input logic [31:0] wdata,
                        input logic [3:0] strobe = 4'hF);
    start_request(write, address, wdata, strobe);
    @(negedge clk);
    request = 1'b0;
    wait_answer($sformatf("%s of %s", write ? "write" : "read", word_name(address)));
  endtask

  function automatic string word_name(input logic [11:2] address);
    case (address)
      CTRL: return "CTRL";
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      ERROR_CTRL: return "ERROR_CTRL";
      default: return $sformatf("byte address 0x%03h", {address, 2'b00});
    endcase
  endfunction

  task automatic write_word(input logic [11:2] address, input logic [31:0] wdata, input logic [3:0] strobe = 4'hF);
    access(1'b1, address, wdata, strobe);
    check(!last_error, $sformatf("write of %s answered with an error", word_name(address)));
  endtask

  task automatic expect_word(input logic [11:2] address, input logic [31:0] expected, input string when);
    access(1'b0, address, '0, 4'h0);
    check(!last_error, $sformatf("read of %s answered with an error", word_name(address)));
    check(last_rdata === expected, $sformatf("%s reads %08h, expected %08h %s", word_name(address), last_rdata,
                                             expected, when));
  endtask

  task automatic expect_unmapped(input logic [11:2] address);
    access(1'b0, address, '0, 4'h0);
    check(last_error && last_rdata === 0, $sformatf("read of unmapped byte address 0x%03h: error %0d, data %08h",
                                                    {address, 2'b00}, last_error, last_rdata));
  endtask

  // Reset and a clean register state
  task automatic settle(input logic [31:0] stop_bit, input logic [31:0] run_value, input logic [31:0] irq_enable);
    write_word(IRQ_ENABLE, irq_enable);
    write_word(ERROR_CTRL, stop_bit);
    write_word(IRQ_STATUS, 32'h7);
    write_word(CTRL, run_value);
    repeat (2) @(negedge clk);
    check(run === run_value[0], $sformatf("run %b after CTRL was written %0d", run, run_value[0]));
  endtask

  // One collision: a write in cycle write_cycle and a tag error in cycle
  // error_cycle, counted from now. run is traced for 12 cycles after both,
  // then the write's answer is taken.
  bit run_final;
  bit run_rose;
  bit run_fell;
  int run_change_cycle;

  task automatic collide(input int write_cycle, input int error_cycle, input logic [11:2] address,
                         input logic [31:0] wdata);
    int last;
    bit previous;
    bit answered;

    last = (write_cycle > error_cycle ? write_cycle : error_cycle) + 12;
    previous = run;
    run_rose = 1'b0;
    run_fell = 1'b0;
    run_change_cycle = -1;
    answered = 1'b0;
    for (int cycle = 0; cycle <= last; cycle++) begin
      if (cycle > 0) begin
        if (run !== previous && run_change_cycle < 0) run_change_cycle = cycle - 1;
        if (run === 1'b1 && previous !== 1'b1) run_rose = 1'b1;
        if (run === 1'b0 && previous !== 1'b0) run_fell = 1'b1;
        previous = run;
        if (answer && !answered) begin
          answered = 1'b1;
          last_error = answer_error;
        end
      end
      if (cycle == write_cycle) start_request(1'b1, address, wdata, 4'hF);
      else request = 1'b0;
      ev_tag_error = cycle == error_cycle;
      @(negedge clk);
    end
    request = 1'b0;
    ev_tag_error = 1'b0;
    run_final = run;
    if (write_cycle != NONE) begin
      check(answered, $sformatf("no answer to the write of %s in the collision", word_name(address)));
      check(!last_error, "write in the collision answered with an error");
    end
  endtask

  function automatic string latency_text(input int latency);
    if (latency < 0) return "and it did not change";
    return $sformatf("changed %0d cycles after the input's cycle", latency);
  endfunction

  function automatic string order(input int write_cycle, input int error_cycle);
    if (write_cycle == error_cycle) return "in the same cycle as";
    return $sformatf("%0d cycles %s", write_cycle > error_cycle ? write_cycle - error_cycle : error_cycle - write_cycle,
                     write_cycle > error_cycle ? "after" : "before");
  endfunction

  initial begin
    int write_latency;
    int error_latency;
    logic [31:0] value;

    void'($value$plusargs("period_ns=%f", period));
    fork
      begin
        #100000;
        fail("watchdog: still running after 100 us");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Reset
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    check(run === 1'b0, "run not 0 after reset");
    expect_word(ERROR_CTRL, 32'h0, "after reset");
    expect_word(CTRL, 32'h0, "after reset");

    // Decode, field and reserved bits
    expect_unmapped(10'h008);
    expect_unmapped(10'h00A);
    expect_unmapped(10'h029);
    expect_unmapped(10'h089);
    expect_unmapped(10'h109);
    expect_unmapped(10'h209);
    write_word(ERROR_CTRL, 32'hFFFF_FFFF);
    expect_word(ERROR_CTRL, 32'h1, "after writing all ones");
    write_word(ERROR_CTRL, 32'hFFFF_FFFE);
    expect_word(ERROR_CTRL, 32'h0, "after writing ones to the reserved bits");
    write_word(ERROR_CTRL, 32'h1, 4'hE);
    expect_word(ERROR_CTRL, 32'h0, "after a write without strobe 0");
    write_word(ERROR_CTRL, 32'h1, 4'h1);
    expect_word(ERROR_CTRL, 32'h1, "after a write with strobe 0");
    check(run === 1'b0, "run set by a write of ERROR_CTRL");

    // Latencies of a CTRL write and of a tag error alone
    settle(32'h1, 32'h0, 32'h2);
    collide(2, NONE, CTRL, 32'h1);
    write_latency = run_change_cycle - 2;
    check(run_final && write_latency >= 0 && write_latency <= 1,
          $sformatf("run %b after a CTRL write alone, %s", run_final, latency_text(write_latency)));
    collide(NONE, 2, CTRL, 32'h1);
    error_latency = run_change_cycle - 2;
    check(!run_final && error_latency >= 0 && error_latency <= 1,
          $sformatf("run %b after a tag error alone with STOP_ON_TAG_ERROR set, %s", run_final, latency_text(error_latency)));
    check(irq_level === 1'b1, "irq_level low after a tag error with PCM_TAG_ERROR enabled");
    expect_word(IRQ_STATUS, 32'h2, "after a tag error");
    expect_word(CTRL, 32'h0, "after a tag error with STOP_ON_TAG_ERROR set");
    check(write_latency == error_latency,
          $sformatf("a CTRL write acts %0d cycles after its cycle and a tag error %0d, so the same cycle is not defined",
                    write_latency, error_latency));
    $display("a CTRL write changes run %0d cycles after its cycle, a tag error %0d cycles after its cycle",
             write_latency, error_latency);

    // RUN = 1 written around a tag error, with the bit set: the error wins
    // from its own cycle on
    for (int run_before = 0; run_before < 2; run_before++) begin
      for (int error_cycle = -3; error_cycle <= 3; error_cycle++) begin
        settle(32'h1, run_before, 32'h2);
        collide(4, 4 + error_cycle, CTRL, 32'h1);
        check(run_final === (error_cycle < 0),
              $sformatf("STOP_ON_TAG_ERROR set, RUN %0d before: run %b after RUN = 1 written %s a tag error", run_before,
                        run_final, order(4, 4 + error_cycle)));
        if (error_cycle == 0 && run_before == 0)
          check(!run_rose, "run rose for a cycle with RUN = 1 written in the same cycle as a tag error");
        if (error_cycle == 0 && run_before == 1)
          check(run_change_cycle == 4 + error_latency,
                $sformatf("run fell %0d cycles after a tag error with a RUN write in the same cycle, alone it falls after %0d",
                          run_change_cycle - 4, error_latency));
        expect_word(CTRL, {31'h0, error_cycle < 0}, $sformatf("after RUN = 1 written %s a tag error", order(4, 4 + error_cycle)));
        expect_word(IRQ_STATUS, 32'h2, "after a tag error");
      end
    end

    // RUN = 0 written in the same cycle changes nothing
    settle(32'h1, 32'h1, 32'h2);
    collide(4, 4, CTRL, 32'h0);
    check(!run_final, "run set after RUN = 0 written in the same cycle as a tag error");

    // With the bit clear, every write wins and no error touches RUN
    for (int error_cycle = -3; error_cycle <= 3; error_cycle++) begin
      settle(32'h0, 32'h0, 32'h2);
      collide(4, 4 + error_cycle, CTRL, 32'h1);
      check(run_final === 1'b1, $sformatf("STOP_ON_TAG_ERROR clear: run %b after RUN = 1 written %s a tag error", run_final,
                                          order(4, 4 + error_cycle)));
      expect_word(IRQ_STATUS, 32'h2, "after a tag error");
    end
    settle(32'h0, 32'h1, 32'h2);
    collide(NONE, 2, CTRL, 32'h1);
    check(run_final === 1'b1 && !run_fell, "run fell at a tag error with STOP_ON_TAG_ERROR clear");

    // An ERROR_CTRL write in the cycle of the error: the bit's old value decides
    settle(32'h0, 32'h1, 32'h2);
    collide(4, 4, ERROR_CTRL, 32'h1);
    check(run_final === 1'b1, "run cleared by a tag error in the cycle that ERROR_CTRL was set from 0");
    expect_word(ERROR_CTRL, 32'h1, "after it was written in the cycle of a tag error");
    settle(32'h1, 32'h1, 32'h2);
    collide(4, 4, ERROR_CTRL, 32'h0);
    check(run_final === 1'b0, "run kept at a tag error in the cycle that ERROR_CTRL was cleared from 1");
    expect_word(ERROR_CTRL, 32'h0, "after it was cleared in the cycle of a tag error");

    // Every error clears RUN, with PCM_TAG_ERROR already set and with its
    // enable clear, and RUN can be set again after each
    settle(32'h1, 32'h1, 32'h0);
    for (int n = 0; n < 3; n++) begin
      collide(NONE, 2, CTRL, 32'h1);
      check(run_final === 1'b0, $sformatf("run not cleared by tag error %0d with PCM_TAG_ERROR %s and its enable clear", n,
                                          n == 0 ? "clear" : "already set"));
      check(irq_level === 1'b0, "irq_level high with IRQ_ENABLE clear");
      write_word(CTRL, 32'h1);
      repeat (2) @(negedge clk);
      check(run === 1'b1, "run not set again by a write after a tag error");
    end
    expect_word(IRQ_STATUS, 32'h2, "after three tag errors");

    // Other events leave RUN alone
    settle(32'h1, 32'h1, 32'h7);
    ev_desc_error = 1'b1;
    @(negedge clk);
    ev_desc_error = 1'b0;
    ev_frame_end = 1'b1;
    @(negedge clk);
    ev_frame_end = 1'b0;
    repeat (4) @(negedge clk);
    check(run === 1'b1, "run cleared by DESC_ERROR or FRAME_DONE with STOP_ON_TAG_ERROR set");
    access(1'b0, IRQ_STATUS, '0, 4'h0);
    value = last_rdata;
    check(value === 32'h5, $sformatf("IRQ_STATUS reads %08h after DESC_ERROR and FRAME_DONE, expected 00000005", value));

    // A reset clears the bit
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    expect_word(ERROR_CTRL, 32'h0, "after a second reset");
    check(run === 1'b0, "run not 0 after a second reset");

    $display("nce_regs: %0d checks, %0d failed", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
