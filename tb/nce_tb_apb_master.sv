// APB4 master of the testbench
`timescale 1ns/1ps

module nce_tb_apb_master (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        irq,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int errors = 0;
  int accesses = 0;
  bit busy = 1'b0;
  int reset_falls = 0;

  // Times of the last access
  realtime setup_time;
  realtime ready_time;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  always @(negedge apb_presetn) reset_falls++;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %.3f ns apb: %s", $realtime, message);
  endfunction

  function automatic void idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endfunction

  // One transfer. With start_now the setup phase begins at once instead of
  // at the next edge, which lets a test place it in the cycle a reset ends.
  // An apb_presetn fall abandons the transfer, as it resets the master too.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobe, input bit start_now,
                        output logic [31:0] rdata, output bit error, output bit abandoned,
                        output bit irq_at_ready);
    int falls;
    int waits;
    bit first;

    while (busy) @(posedge apb_pclk);
    busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    irq_at_ready = 1'b0;
    waits = 0;
    if (!start_now) @(posedge apb_pclk);
    while (!apb_presetn) @(posedge apb_pclk);
    falls = reset_falls;

    // Setup phase
    setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : $urandom;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= 3'($urandom);
    @(posedge apb_pclk or negedge apb_presetn);

    // Access phase
    if (!apb_presetn || reset_falls != falls) begin
      idle();
      abandoned = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      first = 1'b1;
      forever begin
        @(posedge apb_pclk or negedge apb_presetn);
        if (!apb_presetn || reset_falls != falls) begin
          idle();
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          irq_at_ready = irq;
          ready_time = $realtime;
          if (first && !error)
            fail($sformatf("access to 0x%03h answered with no wait state", address));
          idle();
          break;
        end
        first = 1'b0;
        waits++;
        if (waits > 1000) begin
          fail($sformatf("access to 0x%03h not answered in 1000 cycles", address));
          idle();
          abandoned = 1'b1;
          break;
        end
      end
    end
    accesses++;
    busy = 1'b0;
  endtask

endmodule
