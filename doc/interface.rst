=======================
Amazonite-NCE interface
=======================

This page gives what is seen at the ports and registers of ``nce``, fully
enough to verify from. The design behind them is in *Amazonite-NCE design
plan*.

Ports
=====

=============== ====== ===== ============ ===================================================
Port            Dir    Width Clock        Meaning
=============== ====== ===== ============ ===================================================
``core_clk``    in     1                  core clock, 850 MHz
``core_rst_n``  in     1     async        core reset, active low
``wgt_valid``   in     1     core_clk     weight beat valid
``wgt_ready``   out    1     core_clk     weight beat taken when both are high
``wgt_data``    in     128   core_clk     weight beat
``code_valid``  out    1     core_clk     code word valid
``code_ready``  in     1     core_clk     packetizer takes the word when both are high
``code_data``   out    32    core_clk     ``{index3, index2, index1, index0}`` of a channel
``pcm_clk``     in     1                  audio clock, 24.576 MHz
``pcm_rst_n``   in     1     async        audio reset, active low
``pcm_valid``   in     1     pcm_clk      sample valid
``pcm_ready``   out    1     pcm_clk      sample taken when both are high
``pcm_data``    in     32    pcm_clk      bits 15:0 sample, 17:16 channel tag, 31:18 ignored
``apb_pclk``    in     1                  APB clock, 100 MHz
``apb_presetn`` in     1     async        APB reset, active low
``apb_psel``    in     1     apb_pclk     APB4
``apb_penable`` in     1     apb_pclk     ignored, an access starts on ``apb_psel``
``apb_pwrite``  in     1     apb_pclk     APB4
``apb_paddr``   in     12    apb_pclk     byte address, bits 1:0 ignored
``apb_pwdata``  in     32    apb_pclk     APB4
``apb_pstrb``   in     4     apb_pclk     byte strobes of a write
``apb_pprot``   in     3     apb_pclk     ignored
``apb_prdata``  out    32    apb_pclk     APB4
``apb_pready``  out    1     apb_pclk     APB4
``apb_pslverr`` out    1     apb_pclk     APB4
``irq``         out    1     apb_pclk     level, ``|(IRQ_STATUS & IRQ_ENABLE)``
``scan_mode``   in     1                  test mode, low in function
``scan_en``     in     1                  scan shift enable, low in function
``scan_in``     in     8     shift clock  chain inputs
``scan_out``    out    8     shift clock  chain outputs
=============== ====== ===== ============ ===================================================

All three streams use the usual valid/ready rule: a transfer happens on a
clock edge where both are high, valid must not wait for ready, and data holds
while valid is high and ready low.

Registers
=========

Every register is 32 bits wide at a word address. Reads of an address not in
the table return 0 with ``apb_pslverr`` high, and writes there have no effect
and end with ``apb_pslverr`` high. Writes to read-only registers are ignored
without an error. Writes honour ``apb_pstrb``. Bits outside the fields read
0, and writes to them are ignored. Every access waits with
``apb_pready`` low until the core side has answered. While the core is in reset
every access ends with ``apb_pslverr`` high, reads return 0, and writes have no
effect.

======= ================ ==== ======================================================
Address Register         Type Fields
======= ================ ==== ======================================================
0x000   ID               RO   31:16 0x4E43, 15:8 version 0x01, 7:0 ``LANES``
0x004   CTRL             RW   0 RUN
0x008   STATUS           RO   0 BUSY (a frame is being processed), 1 READY (memory
                              clearing has ended), 2 WAITING (a complete frame
                              buffer waits)
0x00C   IRQ_STATUS       W1C  0 FRAME_DONE, 1 PCM_TAG_ERROR, 2 DESC_ERROR
0x010   IRQ_ENABLE       RW   2:0 enables of the IRQ_STATUS bits
0x014   PCM_SHIFT        RW   3:0 right shift of the input conversion
0x018   FRAME_COUNT      RO   frames ended since reset
0x040   CONV_BUSY_0      RO   performance counter, layer L1
0x044   CONV_TOTAL_0     RO   performance counter, layer L1
0x048   CONV_BUSY_1      RO   layer L2
0x04C   CONV_TOTAL_1     RO   layer L2
0x050   CONV_BUSY_2      RO   layer L3
0x054   CONV_TOTAL_2     RO   layer L3
0x058   CONV_BUSY_3      RO   layer L4
0x05C   CONV_TOTAL_3     RO   layer L4
0x060   RVQ_STAGE_MAX    RO   longest quantizer stage
0x064   RVQ_TURN_MAX     RO   longest quantizer turnaround
0x068   FRAME_CYCLES     RO   cycles of the last frame
0x100   DESC_LO_n        RW   descriptor n bits 31:0, at 0x100 + 8*n, n = 0 to 15
0x104   DESC_HI_n        RW   descriptor n bits 63:32, at 0x104 + 8*n
======= ================ ==== ======================================================

All registers reset to 0 except ID. The performance counters hold the last
ended frame's values.

``irq`` is an ``apb_pclk`` register. It shows the effect of a write no later
than the cycle in which that write's ``apb_pready`` rises. The core side
returns its interrupt level with each answer, and the APB side loads ``irq``
from it together with ``apb_pready``.

Where requests meet
===================

============================================= =============================================
Case                                          Outcome
============================================= =============================================
Descriptor write while a frame runs           The sequencer reads a descriptor when it
                                              starts it, and the loader when it reaches
                                              it, so the write takes effect from the next
                                              such read. Which one sees it is free.
                                              OP, WTILE, WWORDS and a LOAD's bank are
                                              written only between a core reset and
                                              setting RUN, since the DMA follows the
                                              table.
IRQ_STATUS write in the cycle an event sets   The event wins: the bit stays set.
the same bit
CTRL.RUN cleared during a frame               The frame in progress finishes, and the
                                              loader goes on fetching its weights. No
                                              new frame starts. After the frame the
                                              loader stops once the load in progress
                                              is done.
Framer write and sequencer access to          The sequencer goes first. The framer's
``u_act0`` in one cycle                       packed word waits, at most a few cycles.
Two resets together                           Each has its own effect, in either order.
APB access in the first three ``apb_pclk``    May still end with ``apb_pslverr``, reading 0
cycles after ``core_rst_n`` rises             and writing nothing. From the fourth cycle on
                                              every access is answered normally.
APB access after ``apb_presetn`` rises        The first access that can start after two
                                              ``apb_pclk`` edges is answered normally.
                                              An access that starts earlier waits and
                                              is then answered normally.
``pcm_ready`` after ``pcm_rst_n`` rises       Rises no earlier than the third ``pcm_clk``
                                              edge.
============================================= =============================================

ERROR_CTRL in the metal-only ECO
================================

Release 1.2 adds one register, made in metal on spare cells of the tape-out
database. It is present only in the metal-only ECO's design
(``nce_metal_eco``). The base ``nce`` and the kit-update ECO ``nce_eco`` keep
the register map above, in which 0x024 is unmapped. ID reads the same in all
three designs.

======= ================ ==== ======================================================
Address Register         Type Fields
======= ================ ==== ======================================================
0x024   ERROR_CTRL       RW   0 STOP_ON_TAG_ERROR
======= ================ ==== ======================================================

===== =================== ==== ===== ================================================
Bits  Field               Type Reset Meaning
===== =================== ==== ===== ================================================
0     STOP_ON_TAG_ERROR   RW   0     a PCM tag error also clears CTRL.RUN
31:1  reserved            RO   0     read 0, writes ignored
===== =================== ==== ===== ================================================

Reads and writes of 0x024 end without ``apb_pslverr``, like those of every
other mapped register, and a write sets bit 0 only when ``apb_pstrb[0]`` is
high. The register resets to 0 with the rest of the core side, and while the
core is in reset an access to it ends with ``apb_pslverr`` as any other does.

With STOP_ON_TAG_ERROR at 0, its reset value, the block behaves exactly as
``nce`` does. With it at 1, every PCM tag error sets IRQ_STATUS.PCM_TAG_ERROR
as before and, in the same core cycle, clears CTRL.RUN. This happens for each
tag error, also when PCM_TAG_ERROR is already set, and whatever IRQ_ENABLE
holds. The clear has exactly the effect of a software write of RUN = 0:

* the frame in progress finishes, with its four code words and the
  FRAME_COUNT and FRAME_DONE of its end;
* the loader goes on fetching while that frame runs, and after it stops
  once the load in progress is done;
* no new frame starts, so a complete frame buffer waits (STATUS.WAITING
  reads 1) until software sets RUN again.

The tag error itself still drops the frame being filled, and the framer waits
for tag 0 as in ``nce``. Software sees PCM_TAG_ERROR set and CTRL.RUN reading
0, and restarts the encoder by clearing PCM_TAG_ERROR and writing RUN = 1. The
loader then goes on from where it stopped, so the weight stream continues in
its usual order, and waiting frames start as usual.

For example, with STOP_ON_TAG_ERROR set, a tag 3 in place of tag 2 in the
samples of frame 5 while frame 4 runs gives frame 4's four code words and
FRAME_COUNT 5, then CTRL reads 0 and the samples of frame 5 taken so far are
dropped. The framer
goes on filling buffers from the next tag 0 and stops taking samples once
both are full. After RUN = 1 the first of them is encoded as frame 5.

======================================== ===============================================
Case                                     Outcome
======================================== ===============================================
CTRL write in the core cycle of a tag    The error wins: RUN is 0 after that cycle,
error, with STOP_ON_TAG_ERROR set        whatever value was written.
CTRL write of RUN = 1 in a later core    RUN is set again and frames resume.
cycle than the error
ERROR_CTRL write in the core cycle of a  The error is judged by the bit's value before
tag error                                the write.
======================================== ===============================================

Both a CTRL write and a tag error cross from another clock (``apb_pclk`` and
``pcm_clk``) with a latency that this page leaves open, so at the ports the
order of a RUN = 1 write and a nearby tag error is free. Whichever order
occurs, CTRL.RUN and the frames agree: if RUN reads 1 afterwards, waiting
frames start, and if it reads 0, none starts. The same-cycle rule is seen
only inside the register file.
