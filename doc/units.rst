==================================
Amazonite-NCE unit interfaces
==================================

This page fixes the signals between the units of *Amazonite-NCE design plan*,
so that each unit can be written and tested on its own. Cycle numbers are those
of the plan's pipeline table.

Conventions
===========

* Every register in ``core_clk`` resets synchronously on ``reset`` (active
  high) from ``nce_resets``. Only the reset synchronizers have an asynchronous
  reset.
* Clock gates are ``nce_clock_gate`` (``clk``, ``enable``, ``test_enable``,
  ``gated_clk``), a wrapper of the kit's ``ICGx1_ASAP7_75t_L`` with its test
  enable on ``scan_en``. A unit that gates its clock ORs ``reset`` into the
  enable.
* ``nce_sync`` (parameter ``WIDTH``, ``STAGES`` = 2) has no reset.
  ``nce_reset_sync`` asserts asynchronously and releases after two edges.
* Byte ``l`` of a 256-bit vector is bits ``8*l+7:8*l``.

nce_mac_array
=============

Parameter ``LANES`` (32 or 16). At 32 lanes a pass may enter every cycle. At
16 lanes a pass enters at most every other cycle and its inputs hold for two
cycles.

=============== === ===== ==================================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================================
in_valid        in  1     a pass enters the operand register at the end of this cycle (cycle 2)
in_mode         in  2     0 lane, 1 product, 2 distance
in_first        in  1     lane mode: first pass of an output (load); dot modes: passed along
in_last         in  1     lane mode: last pass of an output (drain); dot modes: passed along
in_bcast        in  8     lane mode operand A
in_avec         in  256   product mode operand A
in_b            in  256   operand B (the spine capture register)
in_shift        in  5     requantizer shift, taken with in_last
in_relu         in  1     taken with in_last
res_vec         in  256   distance mode operand A, read directly at the pre-subtract (cycle 3)
dot_valid       out 1     product or distance sum in cycle 8
dot_first       out 1     in_first of that pass
dot_last        out 1     in_last of that pass
dot_sum         out 32    the sum, sign-extended
dot_diff        out 256   distance mode: saturated differences of that pass
rq_valid        out 1     one cycle: the 32 requantized bytes of an output
rq_data         out 256   byte l from lane l
=============== === ===== ==================================================================

``rq_valid`` follows an output's last pass by a fixed 13 cycles
after its ``in_valid`` at 32 lanes, and outputs leave in order. At 16 lanes the dot outputs come
two cycles later.

nce_softmax
===========

=============== === ===== ==================================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================================
score_valid     in  1     one score of the head
score_last      in  1     the 32nd score
score           in  32    signed score
shift           in  5     taken with the first score
busy            out 1     from the first score until prob_valid
prob_valid      out 1     one cycle
prob_data       out 256   byte j is p[j]
=============== === ===== ==================================================================

Scores come at most one a cycle, exactly 32 for a head, and the next head's
first score comes only after ``prob_valid``.

nce_rvq
=======

=============== === ===== ==================================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================================
res_load        in  1     load the initial residual
res_data        in  256   the initial residual
res_vec         out 256   the residual register, to the array
dist_valid      in  1     ``dot_valid`` in distance mode
dist_first      in  1     codeword 0 of a stage
dist_last       in  1     codeword 255 of a stage
dist_sum        in  32    distance
dist_diff       in  256   saturated differences
index_valid     out 1     in cycle 9 of a stage's last distance: the index is final
index           out 8     the stage's index
stage           out 2     which stage it was (0 to 3)
code_valid      out 1     with stage 3's index_valid
code_word       out 32    {index3, index2, index1, index0}
=============== === ===== ==================================================================

The residual register takes the winner's carried difference at the end of
cycle 8 of the stage's last distance, so the next stage's first distance,
whose operand register is loaded in that same edge, already uses it.

nce_resets
==========

=================== === ===== ==============================================================
Signal              Dir Width Meaning
=================== === ===== ==============================================================
core_clk, apb_pclk,  in 1
pcm_clk
core_rst_n,          in 1     the reset ports
apb_presetn,
pcm_rst_n
scan_mode            in 1     each port resets its domain directly
core_reset          out 1     core domain, after the closing handshake
core_apb_reset      out 1     ``apb_presetn`` in ``core_clk``, both edges synchronized
core_pcm_reset      out 1     ``pcm_rst_n`` in ``core_clk``, both edges synchronized
pcm_reset           out 1     ``pcm_clk`` domain, own reset or the core's
apb_reset           out 1     ``apb_pclk`` domain, own reset
apb_core_reset      out 1     the core is in reset or closing, in ``apb_pclk``
core_stop           out 1     ``core_rst_n`` in ``core_clk``, asserted at once, released after two edges; gates ``wgt_ready`` and ``code_valid``
core_closing        out 1     ``core_rst_n`` in ``core_clk``, both edges synchronized; stops FIFO pops and new APB requests while the ports close
=================== === ===== ==============================================================

nce_framer
==========

Holds ``nce_async_fifo`` and owns the PCM port. Core side:

=============== === ===== ==================================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================================
pcm_shift       in  4     PCM_SHIFT
write_request   out 1     a packed word waits
write_address   out 8     ``u_act0`` word
write_data      out 128   16 samples
write_grant     in  1     the word is written this cycle
frame_waiting   out 1     a complete frame buffer waits
frame_buffer    out 1     which buffer
frame_release   in  1     the sequencer frees the waiting buffer
tag_error       out 1     one cycle, a tag out of order
=============== === ===== ==================================================================

nce_apb_bridge and nce_regs
===========================

The bridge gives the core side one request at a time, and ``nce_regs``
answers it in the next cycle.

=============== === ===== ==================================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================================
request         b→r 1     one cycle
request_write   b→r 1
request_address b→r 10    word address (bits 11:2 of apb_paddr)
request_wdata   b→r 32
request_strobe  b→r 4
answer          r→b 1     one cycle
answer_rdata    r→b 32
answer_error    r→b 1
answer_irq      r→b 1     the interrupt level after this access
=============== === ===== ==================================================================

``nce_regs`` gives the sequencer ``run``, ``pcm_shift``, two descriptor read
ports (``desc_index_a``/``desc_a`` and ``desc_index_b``/``desc_b``, read in
the same cycle), and takes the status levels ``busy``, ``ready`` and
``frame_waiting`` and these one-cycle events:

=================== =================================================================
Event               Cycle
=================== =================================================================
ev_frame_start      the frame starts
ev_frame_end        channel 3 has ended and the frame's code words have been accepted
ev_tag_error        from the framer
ev_desc_error       an unknown operation
ev_conv_pass        a pass of a CONV is issued, with ``ev_layer`` (0 to 3)
ev_conv_first       with the first pass of a layer for a channel
ev_conv_last        with its last pass
ev_rvq_first        a stage's first codebook address is at the SRAM, with ``ev_stage``
ev_rvq_last         a stage's last codebook address is at the SRAM
ev_rvq_index        a stage's index is final, with ``ev_stage``
=================== =================================================================

The turnaround is the distance from ``ev_rvq_last`` to the next stage's
``ev_rvq_first`` plus 3, since the first codeword then needs three cycles to
reach the pre-subtract.
