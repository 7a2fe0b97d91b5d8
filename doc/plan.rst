=========================
Amazonite-NCE design plan
=========================

Amazonite-NCE is the audio encoder of the smart-glasses chip. It takes four
24 kHz microphone channels, time-multiplexed on one PCM stream, and turns each
13.3 ms frame of 320 samples of each channel into four 8-bit codebook indices,
which leave the block as one 32-bit code word per channel and frame. The block
is implemented flat in ASAP7 at 850 MHz, with ten SRAM macros and about 63,600
cells, as the single sign-off level ``nce``.

This plan is the specification. The ports and registers, as seen from outside,
are tabulated in *Amazonite-NCE interface*, and the duties of the surrounding
chip are in *Amazonite-NCE integration notes*. The cases that the plan was
checked against, with the run that covers each, are in *Amazonite-NCE design
review*.

Function
========

Data flow
---------

PCM samples arrive on ``pcm_clk`` and cross into ``core_clk`` through an
asynchronous FIFO. The framer converts each sample to INT8 and packs the four
channels into one of two frame buffers in the activation memory ``u_act0``.
When all four channels of a frame are complete and the encoder is enabled, the
sequencer runs the descriptor table once for each channel, channel 0 first. The
weights of every layer are streamed again for each channel from the chip's DMA
over the weight port, into two weight tiles that alternate, so that the next
layer loads while the present one computes. Each channel's program ends in the
residual vector quantizer, whose four indices form that channel's code word on
the code port.

Reference network
-----------------

The reference network is the program that the model, the testbench and the
throughput figures use. It is a descriptor program, not fixed hardware.

===== ================================== ======================== ========= =========
Step  Operation                          Input                    Output    Passes
===== ================================== ======================== ========= =========
L1    causal conv, kernel 8, stride 4    320 samples, 1 channel   80 x 32   640
L2    causal conv, kernel 8, stride 4    80 x 32                  20 x 32   5,120
L3    causal conv, kernel 8, stride 4    20 x 32                  5 x 32    1,280
L4    causal conv, kernel 8, stride 5    5 x 32                   1 x 32    256
Q     projection                         32                       2 x 32    64
K     projection, to the key cache       32                       2 x 32    64
V     projection, to the value cache     32                       2 x 32    64
ATTN  scores, softmax, values            Q, 32 cached frames      2 x 32    64 + 64
O     output projection                  64                       32        64
RVQ   four quantizer stages              32                       4 indices 4 x 256
===== ================================== ======================== ========= =========

A causal convolution with kernel 8 and stride S computes output position t from
input positions ``S*t + k - (8 - S)`` for k = 0 to 7. Positions below zero are
the last ``8 - S`` positions of the same channel's previous frame, kept in that
channel's history slot. After reset every history slot holds zero.

Attention has two heads of 32 dimensions. The key and value caches hold one
32-byte row for each of 32 frame slots, four channels and two heads. Frame ``n``
(counted from 0 after reset) writes slot ``n mod 32``. The scores of a head
are taken against all 32 slots, including slots not yet written, which read
zero after the clearing that follows every reset.

Arithmetic
==========

Every value is an integer or a bit pattern, and the reference model computes
exactly what the RTL computes. Bytes are two's complement INT8 unless stated.

Input conversion
----------------

A sample ``x`` (signed 16 bits, ``pcm_data[15:0]``) becomes
``clamp(x >>> PCM_SHIFT, -128, 127)``, where ``>>>`` is an arithmetic shift
(rounding toward minus infinity) and PCM_SHIFT is the register field of that
name. Values of PCM_SHIFT above 8 act as 8.

Multiply-accumulate
-------------------

The array has ``LANES`` lanes and works on 32-byte operands. This build has 16
lanes, chosen from the trial synthesis (run record *Trial netlist*). Each lane
has a pre-subtractor and a 9 x 9 signed multiplier, the array keeps one 32-bit
accumulator for each of the 32 output channels, and a reduction tree sums the
lanes.

* Lane mode: ``acc[l] = a * b[l]`` on the first pass of an output and
  ``acc[l] = acc[l] + a * b[l]`` on the others, where ``a`` is one broadcast
  byte and ``b`` the 32-byte operand B word. The accumulators are loaded, never
  cleared.
* Product mode: ``sum = a[0]*b[0] + ... + a[31]*b[31]``.
* Distance mode: ``sum = (a[0]-b[0])^2 + ... + (a[31]-b[31])^2``, with the exact
  9-bit differences. Beside the sum the array carries each lane's saturated
  difference ``clamp(a[l]-b[l], -128, 127)``.

At 16 lanes each pass takes two cycles, one for each half of the operand, and
the tree adds the two half sums. The results are the same.

Requantization
--------------

An accumulator ``acc`` becomes the byte
``clamp((acc + r) >>> s, -128, 127)``, with ``r = 2^(s-1)`` for ``s > 0`` and
``r = 0`` for ``s = 0``, computed without overflow. With RELU set, negative
results become 0. ``s`` is the descriptor's SHIFT.

Softmax
-------

The softmax of a head turns its 32 scores ``s[j]`` (signed 32-bit) into 32
probability bytes ``p[j]`` from 0 to 127.

1. Each score becomes a BF16 value ``b[j]``: ``s[j] * 2^-SHIFT`` truncated
   toward zero to 8 significant bits. A zero score gives +0. For a magnitude
   whose leading one is bit ``L``, the biased exponent is ``127 + L - SHIFT``
   and the seven stored mantissa bits are the seven bits below the leading one
   (zero-filled when ``L < 7``).
2. The running maximum ``m`` of the ``b[j]`` is kept as the scores arrive.
3. A fixed-point view ``F(x)`` of a BF16 value is ``sign(x) * floor(|x| * 256)``,
   saturated to the range -2^24 to 2^24 - 1. The distance to the maximum is
   ``d[j] = min(F(m) - F(b[j]), 65535)``, an unsigned Q8.8 number.
4. ``t[j] = d[j] * 369`` (369 is log2(e) in Q8.8). With ``n = t >> 16`` and
   ``f = (t >> 11) & 31``, the exponential ``e[j]`` is the BF16 value with
   mantissa ``EXP2[f]`` and biased exponent ``127 - n`` for ``f = 0``, or
   ``126 - n`` for ``f > 0``. An exponent of 0 or less gives ``e[j] = +0``.
   ``e[j]`` approximates ``exp(-(m - b[j]))``, and the largest score gives
   exactly 1.0.
5. The sum is kept in FP32 as two partial sums, one over even ``j`` and one
   over odd ``j``, each added in increasing ``j`` from +0.0, and then
   ``S = even + odd``. Every addition is IEEE 754 binary32 with rounding to
   nearest even. All operands are non-negative and ``S`` lies between 1 and 32.
6. For ``S = (1 + M / 2^23) * 2^E`` with ``E`` from 0 to 5, let
   ``i = M >> 16`` and ``R = floor(32767 / (128 + i))``. With
   ``q[j] = floor(e[j] * 256)`` (0 to 256), the probability is
   ``p[j] = min(127, (q[j] * R) >> (9 + E))``.

``EXP2[f]``, the stored mantissa of ``2^(1 - f/32)`` rounded to nearest, for
f = 0 to 31:

  0, 123, 117, 112, 107, 102, 97, 92, 87, 83, 78, 74, 69, 65, 61, 57, 53,
  49, 45, 42, 38, 34, 31, 28, 24, 21, 18, 15, 12, 9, 6, 3

The first pass takes the scores and the maximum. The second pass reads the 32
stored BF16 scores, forms the exponentials and the two partial sums, so the
FP32 adder loop has two cycles. The third pass forms the probabilities. No
multicycle path is used.

Residual vector quantizer
-------------------------

Stage ``k`` (0 to 3) uses codebook bank ``u_cb<k>``, whose word ``c`` holds
codeword ``c`` (32 bytes). With residual ``r`` (32 bytes), the stage computes
the distance ``D[c]`` of every codeword in distance mode, takes the index
``best`` with the smallest distance (the lowest index on a tie), and updates
``r[l] = clamp(r[l] - C[best][l], -128, 127)`` from the carried saturated
differences, so the winning codeword is never read again. The stage's index is
``best``. The code word of a channel is
``{index3, index2, index1, index0}``, with index 0 in bits 7:0.

Descriptors and sequencing
==========================

Descriptor format
-----------------

The table has 16 descriptors of 64 bits. For each channel of a frame the
sequencer starts at descriptor 0 and runs them in order up to an END, or
through descriptor 15. Fields that an operation does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - OP
     - 0 END, 1 CONV, 2 PROJ, 3 ATTN, 4 RVQ, 5 LOAD. Any other value ends the
       channel and sets DESC_ERROR
   * - 4
     - WTILE
     - weight tile: 0 ``u_wgt0``, 1 ``u_wgt1`` (CONV, PROJ)
   * - 13:5
     - WWORDS
     - words to load before the operation, 0 to 256
   * - 18:14
     - SHIFT
     - requantizer shift, or for ATTN the softmax's score scale
   * - 19
     - RELU
     - clamp negative outputs to zero (CONV, PROJ, ATTN)
   * - 20
     - SAMPLES
     - CONV: the input is the frame buffer of samples
   * - 21
     - IN_MEM
     - CONV: 0 reads ``u_act0`` and writes ``u_act1``, 1 the reverse
   * - 23:22
     - STRIDE
     - CONV: 0 for 4, 1 for 5

       PROJ: bits 22 and 23 are NIN (0: 32 inputs, 1: 64) and NGROUPS (0: 32
       outputs, 1: 64)

       LOAD: bank number 0 to 3 in bits 23:22
   * - 30:24
     - NOUT
     - CONV: output positions, 1 to 127

       PROJ: bits 25:24 are DEST (0 ``u_act0``, 1 key cache, 2 value cache)
   * - 38:31
     - IN_BASE
     - first word of the input (SAMPLES: counted from the channel's frame
       buffer, as is TAIL)
   * - 46:39
     - HIST_BASE
     - CONV: first word of the input's history slots

       ATTN: first word of the probabilities
   * - 54:47
     - OUT_BASE
     - first word of the output
   * - 63:55
     - TAIL
     - CONV: offset from IN_BASE of the tail copied to the history slot

       ATTN: bits 59:55 are VSHIFT, the shift of the value products

Operations
----------

CONV
  Kernel 8, stride 4 or 5. With SAMPLES set the input is one byte per position
  (the frame buffer of the channel, 16 samples a word) and the weights are 8
  words, word ``k`` holding the tap-``k`` weight of output channel ``l`` in
  byte ``l``. Otherwise the input has 32 channels, two words a position (bytes
  0 to 15 of a position's channels in its first word), and the weights are 256
  words, word ``32*k + i`` holding ``w[l][i][k]`` in byte ``l``. The passes of
  output ``t`` run over ``k`` and then, for 32 channels, over ``i``. Each output
  position is written as two words at ``OUT_BASE + 2*t``. Channel ``c`` finds
  its history slot at ``HIST_BASE + c`` for samples (one word, the last word of
  the previous frame) and at ``HIST_BASE + 2*(8-S)*c`` otherwise. When the
  layer ends, the copy path moves the input's tail (``2*(8-S)`` words, or one
  word for samples, from ``IN_BASE + TAIL``) into that slot, after the layer
  has read the old history and before anything can overwrite the input.
PROJ
  Lane mode with 32 or 64 inputs read from ``u_act0`` at IN_BASE. Weight word
  ``g*NIN + i`` holds ``W[32*g + l][i]`` in byte ``l``. Output group ``g`` goes
  to ``u_act0`` at ``OUT_BASE + 2*g``, or to the key or value cache row
  ``8*slot + 2*c + g``, where ``slot`` is the frame's slot and ``c`` the
  channel.
ATTN
  For each head ``h`` (0 and 1) the operation takes the 32 product-mode scores
  of ``Q[h]`` (``u_act0`` at ``IN_BASE + 2*h``) against key rows
  ``8*j + 2*c + h`` for j = 0 to 31, and runs the softmax with SHIFT. It writes
  the probabilities to ``HIST_BASE + 2*h``, then forms the lane-mode products
  ``sum over j of p[j] * V[8*j + 2*c + h]``, requantizes them by VSHIFT and
  writes them to ``OUT_BASE + 2*h``.
RVQ
  Reads the residual from ``u_act0`` at IN_BASE, runs the four stages, and
  sends the channel's code word to the code output. It waits while the code
  output FIFO is full.
LOAD
  Loads WWORDS words into codebook bank STRIDE (bits 23:22) from word 0.
  A LOAD runs only on the first pass through the table after a core reset,
  and is skipped afterwards. A LOAD of zero words writes nothing but still
  counts as loading its bank.
END
  Ends the channel.

Weight loading
--------------

A loader walks the table ahead of the sequencer, in the same order, over
channels and frames. For each CONV or PROJ with WWORDS above zero it waits
until its tile is free, takes ``2*WWORDS`` beats from the weight port into
words 0 upward (the first beat of a word is bits 127:0), and marks the tile
full. The operation waits until its tile is full and frees it when its last
pass has been issued. For a LOAD the loader writes the codebook bank, and an
RVQ stage waits until its bank has been loaded since reset. An operation with
WWORDS 0 neither waits for nor frees its tile, so no operation in the table
may load that tile. The loader runs while RUN is set or a frame is in
progress, so the DMA must deliver the beats in exactly this order (see
*Amazonite-NCE integration notes*).

The reference program uses descriptors 0 to 3 for the four codebook loads,
then L1, L2, L3, L4, Q, K, V, ATTN, O, RVQ and END. Its eight weighted
operations alternate between the tiles, starting with tile 0.

Frames
------

A frame starts when a complete frame buffer is waiting, RUN is set and the
previous frame has ended. The frame buffer is released when channel 3's L1 has
copied its tail, or when channel 3 ends if it ran no sample convolution, and
the framer may then fill it with the next frame. The frame ends when channel 3
has ended and every code word of the frame has been accepted on the code port.
An unknown OP sets DESC_ERROR and ends its channel without a code word.

When both frame buffers are taken, the framer stops reading the FIFO. The
FIFO's eight words and one word held by the framer then fill, and ``pcm_ready``
stays low until a buffer is released, so no sample is dropped. RUN is set
once after each core reset. Clearing it stops new frames after the present
one, and the chip starts again with a core reset.

Memory map
==========

Every memory word is cleared to zero after each core reset (256 cycles, all ten
macros in parallel). Read data is valid in the cycle after a read, and is used
only under a registered valid, since the macro model drives unknown data after
a clock edge with its chip enable low. With the SRAM clock gates a macro that
is not enabled sees no edge and holds its last read data instead, so a
consumer that took read data without its valid would no longer read unknown
values in simulation. The bench is therefore weaker at showing such a fault
than it was in release 1.0.

===================== ======================================================
``u_act0`` word       Contents
===================== ======================================================
0 to 159              frame buffers: buffer ``b``, channel ``c``, word ``w``
                      at ``80*b + 20*c + w`` (samples ``16*w`` to ``16*w+15``)
160 to 199            L2 output, 20 positions
200 to 231            L2 history slots for L3, 8 words a channel
232, 233              L4 output (the latent)
234 to 237            Q, two heads
238 to 241            probabilities, two heads
242 to 245            attention output, two heads
246, 247              O output (the residual for the quantizer)
248 to 251            sample history slots, one word a channel
252 to 255            unused
===================== ======================================================

===================== ======================================================
``u_act1`` word       Contents
===================== ======================================================
0 to 159              L1 output, 80 positions
160 to 191            L1 history slots for L2, 8 words a channel
192 to 201            L3 output, 5 positions
202 to 225            L3 history slots for L4, 6 words a channel
226 to 255            unused
===================== ======================================================

``u_act0`` holds 252 of 256 words and ``u_act1`` 226. The weight tiles
``u_wgt0`` and ``u_wgt1`` hold up to 256 weight words each, the codebook banks
``u_cb0`` to ``u_cb3`` one codebook each, and the caches ``u_key`` and
``u_value`` one row at ``8*slot + 2*channel + head``.

The sample history slot of a channel keeps the last word of that channel's
previous frame, and L1 never reads the frame buffer for history. A long stall
therefore cannot let the framer overwrite samples that L1 still needs.

Memory fit
----------

The sizes follow from the reference network. A word of ``u_act0`` or
``u_act1`` holds 16 bytes, so one channel's frame of 320 samples takes 20
words, and two buffers of four channels take 160. A convolution output
position has 32 channels and takes two words. That gives 160 words for L1's 80
positions, 40 for L2, 10 for L3 and 2 for L4. A history slot keeps the last
``8 - S`` positions of a layer's input, which is 8 words at stride 4 and 6 at
stride 5, so four channels need 32 words for L2 and L3 and 24 for L4. L1 needs
only one word a channel, since its 4 history samples lie in the last word of
the previous frame. Q, the probabilities and the attention output take two
words a head, 12 words in all, and the O output takes two.

===================== ================================== ===============
Memory                Regions                            Words
===================== ================================== ===============
``u_act0``            160 + 40 + 32 + 2 + 12 + 2 + 4     252 of 256
``u_act1``            160 + 32 + 10 + 24                 226 of 256
===================== ================================== ===============

A word of the 256x256 macros holds 32 bytes. The largest weight set, a
convolution over 32 input channels, is 8 taps x 32 inputs = 256 words (8 KB),
so it fills one tile. L1 needs 8 words, and a projection ``NIN`` words for each
of its output groups, 64 words for Q, K, V and O alike. A codebook is 256
entries of 32 bytes, one bank. Each cache holds 32 frame slots x 4 channels x 2
heads = 256 rows, so the row ``8*slot + 2*channel + head`` runs from 0 to 255
and fills its macro exactly.

Clocks, resets and modes
========================

=============== ========== =================================================
Clock           Frequency  Domain
=============== ========== =================================================
``core_clk``    850 MHz    everything but the two below
``apb_pclk``    100 MHz    APB side of the register bridge, ``irq``
``pcm_clk``     24.576 MHz FIFO write side, ``pcm_ready``
=============== ========== =================================================

The clocks are asynchronous to each other. PCM data crosses through a Gray
pointer FIFO of eight words. An APB access crosses by a request and
acknowledge toggle pair, and ``apb_pready`` stays low until the core side has
answered. Every crossing and every reset input is bounded to 1.176 ns, the core
period.

Resets
------

Each reset port is asynchronous and active low. Within its own domain a reset
is asserted asynchronously and released through a two-stage synchronizer. Into
a foreign domain it passes through a two-stage synchronizer on both edges, so
that no register of a running domain sees it change near its clock edge. Every
other register resets synchronously, so that it can be a scan flop, and every
clock gate of registers is open during its domain's reset. The SRAM clock
gates follow the macros' chip enables alone, since a macro holds nothing that
a reset clears.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Reset
     - Effect
     - Minimum length
   * - ``core_rst_n``
     - Closes the ports first. ``pcm_ready`` falls on a ``pcm_clk`` edge, and
       APB accesses end with ``apb_pslverr`` on an ``apb_pclk`` edge. Once both
       sides have reported closed, the core is reset, the FIFO is emptied on
       both sides, and after release all memories are cleared. ``wgt_ready``
       and ``code_valid`` fall at once. The weight stream restarts at a load's
       first beat, and the code stream at channel 0 of a new frame.
     - 8 ``pcm_clk`` cycles
   * - ``apb_presetn``
     - Abandons the access in flight on both sides. The core keeps running.
     - 4 ``apb_pclk`` cycles
   * - ``pcm_rst_n``
     - Empties the FIFO on both sides and drops the frame being filled. The
       core keeps running.
     - 4 ``pcm_clk`` cycles

The minimum lengths cover the two-stage synchronizers into the slowest clock
that the reset must clear, the return of the closing report, and several
cycles of reset in every domain. Resets may overlap in any order. Between two
assertions ``core_rst_n`` must stay high for at least 4 ``pcm_clk`` cycles,
because a domain that has already reopened its port can otherwise still be
reporting the previous closing, and the core would then enter reset with that
port open.

The foreign reset's synchronizer must block the core side of a crossing before
the cleared toggle or pointer can arrive. The request toggle and the FIFO
pointers therefore pass two more stages after their synchronizer than the
resets do.

After ``core_rst_n`` or ``pcm_rst_n`` the framer discards samples until one
with tag 0, and starts every channel at sample 0 of an empty buffer. The source
sends tags 0, 1, 2, 3 for each sample time. A tag out of that order sets
PCM_TAG_ERROR, drops the frame being filled, and the framer again waits for
tag 0, discarding other tags without an error (a tag 0 that arrives out of
order starts the new frame).

Modes
-----

In ``func`` mode ``scan_mode`` and ``scan_en`` are low. In ``shift`` mode
every clock port carries one 100 MHz tester clock and the eight chains shift
from ``scan_in`` to ``scan_out``. ``scan_mode`` makes each reset port reset its
domain directly, bypassing the synchronizers and the closing handshake, and
holds every SRAM chip enable low. ``scan_en`` is the test enable of every clock
gate. Chains are ordered by domain with a lockup latch where a chain changes
clock, their lengths are within one flop, and no chain ends on a
synchronizer's first stage.

Scan chains
-----------

The chains are stitched after global placement, so that each link is short.
Every flop except the six asynchronous reset-synchronizer flops is an SDFH scan
flop. The flops are ordered by domain (``pcm_clk``, ``core_clk``, then
``apb_pclk``), then by the clock-gate net that clocks them, then by nearest
neighbour, and the order is cut into eight chains. Keeping the flops of one
gate together keeps the links between gated branches, whose clocks differ
most, and their hold buffers down.

============================= ===============================================
Item                          Value
============================= ===============================================
Scan flops                    10,950 (170 ``pcm_clk``, 10,687 ``core_clk``,
                              93 ``apb_pclk``)
Chain lengths                 1,369 (six chains) and 1,368 (two)
Lockup latches                2, DLLx1, transparent while the launching clock
                              is low (``pcm_clk`` to ``core_clk`` in chain 0,
                              ``core_clk`` to ``apb_pclk`` in chain 7)
``scan_out`` gate             AND with ``scan_mode``, so the port is constant
                              low in ``func``
============================= ===============================================

The SDFH cell has only an inverted output, so every link inverts, and a
pattern comes out of a chain inverted once per flop. A synchronizer is a
group of flops that are all named ``stage``, as in ``nce_sync``, and its first
stage is the one whose D comes from outside the group. The stitch stage finds
18 first stages in 12 synchronizers and ends no chain on one, because the
first stage must feed only the second.

Units and pipeline
==================

============================== ==========================================================
Module                         Job
============================== ==========================================================
``nce``                        top level
``nce_resets``                 reset synchronizers and the core reset's closing handshake
``nce_framer``                 FIFO read, tag check, INT8 conversion, packing, buffers
``nce_async_fifo``             eight-word Gray pointer FIFO from ``pcm_clk``
``nce_wstream``                beats into words for the tiles and codebooks
``nce_mem``                    SRAM wrappers, operand B bus, write buses, copy path, clearing
``nce_sram_256x256``,          wrappers of ``fakeram7_256x256`` and ``fakeram_256x128``,
``nce_sram_256x128``           instance ``u_sram``
``nce_mac_array``              pre-subtractors, multipliers, accumulators, tree, requantizer
``nce_softmax``                BF16 scores, maximum, exponential, FP32 sum, reciprocal
``nce_rvq``                    residual and best-difference registers, argmin, indices
``nce_seq``                    descriptor steps, loader, address generators, layer control
``nce_apb_bridge``             APB4 slave across to ``core_clk``, ``irq``
``nce_regs``                   control, status, interrupt, descriptors, ID, counters
``nce_code_out``               code word FIFO and the valid/ready port
``nce_clock_gate``,            wrappers of the kit's clock gate, synchronizer flops
``nce_sync``,
``nce_reset_sync``
============================== ==========================================================

Operand B is one 256-bit bus fed by all eight 256-bit memories, one read a
cycle. Operand A is a broadcast byte or a held 32-byte vector from a two-word
activation window, or the quantizer's residual register in distance mode.
Cycle by cycle from the read address (cycle 0):

===== ===========================================================================
Cycle Register
===== ===========================================================================
0     address at the SRAM
1     read data at the macro's output
2     spine capture register in ``nce_mem``
3     operand register at the array
4     pre-subtract register, and the saturated difference enters the carry line
5, 6  multiply (or square) registers
7     accumulators (lane mode) or first tree register
8     second tree register (the product or distance sum), carried differences
9     quantizer compare result in the best index and residual registers
===== ===========================================================================

In lane mode the requantizer copies all 32 accumulators into a shadow register
after an output's last pass and converts four lanes a cycle, so it keeps up with
L1's output step of eight passes.

The quantizer turnaround is counted from the cycle in which a stage's last
codebook address is at the SRAM (cycle 0) to the first pre-subtract of the next
stage on the new residual. The last distance is final in cycle 8, and the new
residual is in the residual register in cycle 9. The next stage's first codeword
is addressed in cycle 6, so it is in the operand register in cycle 9 and the
turnaround is 9 cycles. A stage is then 255 + 6 = 261 cycles from its first
address to the next stage's first address. At 16 lanes the second half of the
last distance and the sum of halves add two cycles.

Planned size
------------

The block is planned at about 63,600 cells at 16 lanes. This is the
synthesized netlist of commit ``8a920d8`` in run margin-1, counted after ABC
mapping and before scan replacement, buffering and repair.

================== ================ ======== =========== ==========
Unit               Module           Cells    Sequential  Area um2
================== ================ ======== =========== ==========
``u_array``        nce_mac_array    28,963   4,602       4,083.0
``u_regs``         nce_regs         10,787   2,021       1,377.1
``u_mem``          nce_mem          8,752    1,349       1,061.0
``u_softmax``      nce_softmax      5,767    759         710.3
``u_seq``          nce_seq          3,255    548         409.5
``u_rvq``          nce_rvq          2,381    579         315.5
``u_framer``       nce_framer       2,019    734         308.6
``u_wstream``      nce_wstream      671      283         105.6
``u_code_out``     nce_code_out     523      136         81.4
``u_apb_bridge``   nce_apb_bridge   367      150         57.1
``u_resets``       nce_resets       60       21          9.5
top level          nce              9        0           0.6
total                               63,554   11,182      8,519.1
================== ================ ======== =========== ==========

Our first estimate was about 50,000 cells at 32 lanes. The trial synthesis
found the array and the register file at about twice their estimates, and 16
lanes were chosen from it (run record *Trial netlist*). Scan replacement, the
clock trees and timing repair add cells after synthesis, and the final netlist
of run rel-1 had 75,982.

Performance counters
====================

The counters count core cycles during a frame and are copied to their
registers in the cycle the frame ends, so they can be read at leisure.

=================== =================================================================
Counter             Counts
=================== =================================================================
CONV_BUSY_n         passes issued to the array in layer n (0 to 3), all four channels
CONV_TOTAL_n        cycles from each channel's first pass of layer n to its last pass,
                    both included, summed over the channels
RVQ_STAGE_MAX       longest stage: cycles from its first codebook address to the next
                    stage's first (for stage 3, to the cycle its index is final)
RVQ_TURN_MAX        longest turnaround, as counted above
FRAME_CYCLES        cycles from the frame's start to its end
=================== =================================================================

Layer n is the n-th CONV of the channel's program, counted from 0, and later
CONVs count in layer 3. RVQ_STAGE_MAX reads 264 at 32 lanes and 521 at 16
lanes, set by stage 3.

At 32 lanes a pass is a cycle. At 16 lanes CONV_BUSY counts cycles in which
the array takes half a pass, so the busy share stays comparable.

Busy share of the convolutions
------------------------------

``conv_busy_pct`` is the lowest ``floor(100 * CONV_BUSY_n / CONV_TOTAL_n)``
over the four layers. It meets the 90% goal while CONV_TOTAL_n is at most 10/9
of CONV_BUSY_n, so over the four channels of a frame a layer may spend one
ninth of its passes, rounded down, in cycles without a pass.

======= ====== ============= ================ ============== ==================
Layer   Steps  Passes a step Passes a channel Passes a frame Idle cycles allowed
======= ====== ============= ================ ============== ==================
L1      80     8             640              2,560          284
L2      20     256           5,120            20,480         2,275
L3      5      256           1,280            5,120          568
L4      1      256           256              1,024          113
======= ====== ============= ================ ============== ==================

The two-word window, the loaded accumulators and the shadow register let every
layer issue a pass in every cycle between its first and last. The window's reads
go ahead of the framer's writes, so the framer never delays the array. The weights of
the next layer load into the other tile during the present layer, and an
operation starts only when its tile is full, so the array never waits for
weights within a layer. Operand B reads nothing but the weight tile during a
convolution.

The window needs a new word every 32 passes in L1, where four steps of stride 4
use the 16 samples of one word, and every 16 passes in L2 to L4, where each
pass takes one byte of a 16-byte word. Only L1 and L3 read ``u_act0``, the
memory that the framer writes. The framer completes one word for each of the
four channels every 16 sample times, which is four words for every 64 PCM
words, or one group every 2,214 core cycles at the port's highest rate of one
PCM word per ``pcm_clk`` cycle. A packed word can wait many cycles for a free
one before the channel's next word is complete, so it always finds one between
the window's reads.

At 16 lanes both counters double, and so does the allowance.

Floorplan
=========

Macro columns
-------------

Every macro has all its pins on one vertical edge, on M4, so the macros stand
in four columns from the north edge with that edge facing the logic. Both macro
types are 84 um tall. A 256x256 macro is 33.25 um wide (2,793 um2) and a
256x128 macro 16.72 um wide (1,404 um2).

====== ================== ========= =========================================
Column Place              Pins face Macros, north to south
====== ================== ========= =========================================
A      west edge          east      ``u_wgt0``, ``u_wgt1``, ``u_key``
B      center, west half  west      ``u_value``, ``u_act0``
C      center, east half  east      ``u_cb3``, ``u_act1``
D      east edge          west      ``u_cb0``, ``u_cb1``, ``u_cb2``
====== ================== ========= =========================================

Columns A and D hold three macros each, which sets the core height to
3 x 84 = 252 um, plus a south strip of 0 to 20 um. Columns B and C stand back
to back and hold two macros each, so the band under them is 252 - 2 x 84 =
84 um tall, or 104 um with the full strip. Stacked macros stand one M4 track
(0.048 um) apart. A macro's lowest pin lies 0.048 um above its bottom edge, and
an abutting macro's M4 obstruction would then be closer to a wire on that pin
than the 0.072 um that the kit asks, which the router cannot mend. The three
macros of an edge column with their two gaps take 252.096 um.

The west spine, between columns A and B, holds the local muxes and capture
registers of the weight tiles, the two caches and ``u_act0``, and the west port
registers. The east spine, between C and D, does the same for the codebooks and
``u_act1``. The south band holds the array, softmax, quantizer compare,
sequencer, registers, framer and code output, so operand B comes down the two
spines to the array from either side.

Outline
-------

Utilization counts the standard cells, after scan insertion, and the macros
together::

    core area = (cell area + macro area) / 0.56

The macros take 8 x 2,793 + 2 x 1,404 = 25,150 um2. The height is 252 um plus
the strip, and the width is the core area divided by the height. The four
columns are 4 x 33.25 = 133 um wide, so each spine is (width - 133) / 2 wide.
We require spines of at least 30 um, which needs a width of 193 um or more,
and an aspect ratio of at most 1.3 either way.

At our estimate of 7,200 um2 of cells the core area is
(7,200 + 25,150) / 0.56 = 57,770 um2.

========== ========== ========== ============
Height     Width      Spines     Aspect ratio
========== ========== ========== ============
252 um     229.3 um   48.1 um    1.10
272 um     212.4 um   39.7 um    1.28
========== ========== ========== ============

Both heights meet the rules at this estimate, but they allow different ranges
of cell area. At 252 um the outline holds from about 2,200 to 21,000 um2 of cells, where the
width reaches 194 um and 328 um and the aspect ratio 1.3. At 272 um the range
is about 6,700 to 28,700 um2. A 16-lane build, with half of the array's
estimated 27,000 cells gone, comes to roughly 5,300 um2 and fits only the lower
outline. The flow computes the real outline from the synthesized cell area at
the chosen ``LANES``, and the outline is frozen at RTL freeze. The floorplan
check in CI holds the placed design and the flow's settings to these rules.

Note that the 56% includes the macros. In the example the cells fill 7,200 of
the 32,620 um2 outside the macros, about 22%, which is well under the 70% local
density that the frozen design keeps for the kit update.

RTL freeze
----------

The RTL is frozen at commit ``5e253d8``. The outline was set from the
synthesis of ``40ae963`` at 16 lanes, whose 9,252.5 um2 of cells (with every
flop counted as its scan flop) and 25,153 um2 of macros fill the core below
to 56.0%. The netlist of ``5e253d8`` fills it to 55.99%.

=========== =================== ===================
Outline     Width               Height
=========== =================== ===================
Die         247.428 um          257.040 um
Core        243.108 um          252.720 um
=========== =================== ===================

The core is 252 um of macro columns plus a 0.72 um strip, its aspect ratio is
1.04, and each spine is 55.05 um wide. From the freeze on, the flow takes the
outline from its settings and fails when a netlist comes more than one point
off 56% in it, and every RTL change needs a reason from a report, a review or
a failing test.

The changes made since the freeze are listed below. The block's ports have
not changed. One change narrows a port between units: the bridge hands the
register file the 10-bit word address instead of the 12-bit byte address.
Another adds one: each SRAM wrapper takes ``scan_en`` for its clock gate.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Commit
     - Change
     - Reason
   * - ``50236c9``
     - ``nce_mem`` has one clearing flag and address counter for each macro
       column, each with its own write data gate
     - Sign-off of run rel-1 left +3.3 ps of setup slack at SS, on the path
       from the single clearing flag to the write data pins of ``u_cb2``
       (run record *Setup margin at SS*)
   * - ``8a920d8``
     - The softmax store is one packed vector of 512 bits
     - Synthesis renamed the bits of the unpacked store array and gave them
       names that mean other bits in the RTL, so the sign-off configuration
       listed the store as retimed and the equivalence checks matched it only
       by random runs
   * - ``c3b58c7``
     - ``nce_apb_bridge`` captures only bits 11:2 of ``apb_paddr`` and
       passes that word address to ``nce_regs``
     - The register file decodes bits 11:2 alone, so ``held_address[1:0]``
       and ``request_address[1:0]`` had no reader, and sign-off of run rel-4
       listed them in ``rtl`` as only in the final netlist (run record
       *Register names*)
   * - ``1e98b3d``
     - Each SRAM wrapper clocks its macro through a clock gate enabled by the
       chip enable, with ``scan_en`` as test enable
     - Sign-off's power report of run rel-4 gave 24.45 mW of the 39.2 mW
       measured to the ten macro models, which draw their clock energy on
       every edge, while the chip enables were high in 0.5% to 28% of the
       workload's cycles (run record *Power recovery*)

The netlist of ``8a920d8`` fills the frozen core to 56.11% (run margin-1).

Pins
----

====== ===================================================== ===== =====================================
Edge   Interfaces                                            Pins  Layer
====== ===================================================== ===== =====================================
West   weight stream                                         130   M6 over column A, or in the strip
East   code output                                           34    M6 over column D, or in the strip
South  PCM, APB, interrupt, core clock and reset, scan       147   M5
====== ===================================================== ===== =====================================

The clock enters at the center of the south edge. The SRAM clock gates are
joined to the register tree after the tree is built.

Power grid
----------

Signals use M1 to M7. The grid has rails on M1 and M2, straps on M5 over the
macros to reach their M4 supply pins, and a mesh on M8 and M9 that forms the
block's supply pins. The static drop must stay within 3% of 0.7 V, 21 mV, on
each rail at TT. The analysis adds 3.5 mW for each 256x256 macro and 2 mW for
each 256x128 macro, 32 mW in all, to the workload's power.

Power
-----

Sign-off measures power at TT with the activity of the whole workload run,
simulated on the routed netlist (reset, memory clearing and weight loads
included), and the macros from their Liberty models. The specification's
macro figures for the drop analysis, 32 mW in all, are added to that sum, and
the result must stay at or below 60 mW. The standard cells alone, every
instance but the macro models, must stay at or below 13.3 mW. Both limits hold
for the frozen design and for the kit-update ECO. The ECO only adds and
resizes cells, and in run eco-4 it added 0.20 mW, so the frozen design keeps
that much under both limits. The macros' share rests on a model with a
typical view only, which draws its clock energy on every edge, and is an
estimate.

Spare cells
-----------

The block carries spare cells so that a logic change after tape-out can be
made in metal and via layers alone. They take about 1% of the standard-cell
area and are placed by their own stage after global placement, when the
placer has shown where the logic lies and where there is room.

Gate clusters stand on the logic itself. Each cluster holds two inverters,
two BUFx2, a NAND2, NOR2, AND2, OR2, AO21, OA21, XOR2 and an AO22, and one
TIELOx1 whose output ties every input of the cluster, with every output left
open. The kit has no MUX2, so a multiplexer is built from the AO22 and an
inverter on its select. The BUFx2 cells also serve hold repair in a
metal-only change, since the kit update bans the delay cells. Every spare is
RVT, which leaks least, of x1 drive or more and of no type that the kit
update bans, because a metal-only change is made on the updated kit's
database. The stage puts at most one cluster in a 10.8 um density bin, and
only in a bin that is at least a quarter full and stays at 68% or less with
it, counted as the final density target counts, so that the 70% target holds
after the tree and repair add their cells. Bins are taken one at a time, each
the bin of logic farthest from every cluster so far, with distances within
30 um of ``u_regs``, ``u_seq`` and ``u_apb_bridge`` counted at half, so the
clusters spread evenly and stand twice as dense beside the units that a
register change most likely touches.

Spare flops are SDFHx1 scan flops in three groups of 16, one beside each of
those three units, all on ``core_clk``. Each group has a clock gate of its
own, built into the tree like any other gate. The gate's enable is on
``scan_en`` and its test enable is tied low, so the group shifts in scan and
gets no clock edge in function, where a free-running group would cost about
1 uW a flop. The usual order, enable tied low and test enable on
``scan_en``, works the same in silicon, but OpenSTA takes a kit clock gate
whose enable is held at 0 as closed whatever its test enable holds, so sign-off
would leave the spares untimed in ``shift``. A group closed in function
gives a register after it no timed scan input, so each group ends one of the
eight chains, whose last link goes to the ``scan_out`` gate that
``scan_mode`` holds low. The chains stay within one flop of each other. To
use a spare flop, its group's gate is given the register's own enable (or a
tie-high) in metal, with its test enable moved to ``scan_en``, which changes
no clock tree cell, place or sink.

Spare inputs are tied and their outputs open, which sign-off's structure
check accepts without an entry, so the sign-off configuration lists no
spares. The spare report (``scripts/spare_report.py``) gives the spares by
type and area, the largest distance from a standard cell to its nearest
cluster, the chains and the spares' share of the standard-cell power, and
fails on a banned type, a spare that is not tied and open, two clusters in one
bin or a spare flop on no chain.

Timing budgets
==============

Stage budget
------------

The core period is 1.176 ns (1/850 MHz is 1.1765 ns). A register-to-register
stage keeps about 950 ps for logic and wire at SS.

================================================================ ======
Item                                                             ps
================================================================ ======
Period                                                           1,176
Setup uncertainty                                                -35
Setup of an SDFHx1 flop                                          -25
Clock to output of an SDFHx1 flop, 90 ps with the 5% derate      -95
Clock derate where launch and capture paths part (estimate)      -20
Left for logic and wire, with their 5% derate                    1,001
Logic and wire before the derate (1,001 / 1.05)                  953
================================================================ ======

The flop figures are read from the kit's SS library for the LVT SDFHx1 at
20 ps slews and a 6 fF load.

A macro read takes 218 ps in the SRAM model. The model has a typical view only,
so the constraints derate it by 10%, to 240 ps. The stage from the macro's
clock to the spine capture register keeps 1,176 - 35 - 25 - 20 - 240 = 856 ps,
or about 815 ps before the derate, for the local mux and the wire to the
capture register. The address and write data need 50 ps of setup at the macro,
which leaves about 930 ps in the stage that drives them. The next stage, from
the capture register down the spine to the operand register at the array, has
the full 950 ps for the longest wires in the block.

No loop in the pipeline has to close in less than a stage. The quantizer
turnaround has a register at each step of the pipeline table, and the softmax
sum keeps two partial sums so that its FP32 adder loop has two cycles.

Clock trees
-----------

Each clock has a tree of its own from its south pin, built from LVT BUFx12
buffers on M5 and above, whose resistance per um is about a third of the
platform's estimate for clock wires. The core clock has one tree for each of
the west spine, the east spine and the south band, fed along the south edge
and up the spines.

The tree ends at clock gates, not at registers. Registers are grouped in
clusters of at most 16 that span at most 30 um, and each cluster has a leaf
buffer. One copy of a unit's clock gate, with the unit's enable, drives the
leaf buffers of up to four nearby clusters, and registers without a gate get a
buffer in the gate's place. The tree so reaches one cell for up to 64
registers, and a leaf buffer and its registers toggle only in the cycles in
which their gate is enabled. The west spine is the exception. Its registers
sit mostly in the north half of the spine, so its root stands 213 um of trunk
from the clock pin, against 173 um for the east spine and 55 um for the south
band. In trial cts-2 the mean arrivals at SS before the regions were balanced
were 373 ps in the west spine, 325 ps in the east spine and 301 ps in the south
band, with leaf buffers in all three. The west spine sets the insertion delay,
and with a leaf level there the target came to 399 ps (trial cts-1), at the
400 ps limit. So each west cluster has a gate copy of its own and no leaf
buffer, and the other regions are delayed to it at their roots as before.
Gate copies, stand-in buffers and leaf buffers are sized to bring each
cluster's mean arrival to the tree's target, and a copy that is still early
after sizing gets a delay buffer (LVT BUFx2) at its clock input.

Every SRAM is clocked through a clock gate in its wrapper, enabled by the
macro's chip enable, because the macro model draws its clock energy on every
edge whether or not the macro is enabled. In the workload of release 1.0 the
chip enables were high in 0.5% to 28% of the cycles, so these gates remove
most of the macros' clock power. That saving rests on the macro model, which
has a typical view only, and is an estimate. The gate stands at the macro's
clock pin and is joined to the register tree after the tree is built, at the
point whose arrival through the gate is nearest to the registers' target, so
that a macro is clocked with the registers it talks to.

The chip enable now has to reach the gate's enable pin before the clock edge
at the gate, which comes one gate delay (about 50 ps at SS) ahead of the edge
at the macro. In release 1.0 the least setup slack on any ``ce_in`` pin was
386 ps at SS, so the earlier edge costs no stage. With its clock gated, a
macro that is not enabled sees no edge and keeps its read data, where the
model would otherwise drive X. Every consumer takes read data only under the
registered read valid of the cycle after an enabled read, which does not
change. In ``shift`` the gate's test enable is ``scan_en`` as in every other
gate, so the macros are clocked while their chip enables are held low.

The tree stage balances on placement estimates, which do not hold at the leaf
level: in run r11-1 that stage read 58.5 ps of core skew at SS, and sign-off's
extraction of the same tree read 78.5 ps, set by a few outliers at both ends
(the SRAM clock pins of ``u_act1`` and ``u_value``, fed over wires of 42 and
63 um, and leaf groups of the array's carry gates). So the tree is balanced
once more after routing, on the extracted parasitics, by the Vt of its own
buffers and gates. The three Vt of a cell share one layout, so a swap changes
no wire and the extraction stays exact. The cell nearest the latest sink goes
to a faster Vt (RVT to LVT, LVT to SLVT), the cell nearest the earliest to a
slower one, one cell at a time and at most three cells up from the sink, and
a swap stands only if it narrows the spread of late arrivals at SS over the
register and SRAM clock pins and keeps setup and hold above the floors of the
repair after routing. The rounds stop at 50 ps of skew and 390 ps of
insertion, which leaves room under the budgets below for the ECO (2.2 ps of
skew in eco-4) and for a difference between the flow's extraction and
sign-off's. In the release run this took 8 swaps and brought the skew from
78.5 to 49.1 ps at SS and the insertion from 406.9 to 387.5 ps, on the flow's
extraction (record *Power recovery*, sections Clock balance after routing
and Release run). The kit-update ECO keeps the frozen tree, so the balance
swaps nothing there.

We hold each tree to the budgets below, measured at SS and FF over every
register clock pin and SRAM clock pin of the clock, with propagated clocks and
extracted parasitics.

=============== ================ ====================================================
Clock           Skew             Insertion delay
=============== ================ ====================================================
``core_clk``    at most 60 ps    at most 400 ps
``apb_pclk``    at most 100 ps   at most 400 ps
``pcm_clk``     at most 100 ps   at most 400 ps
=============== ================ ====================================================

The core skew limit is 5% of the period. Skew adds to the delay of a path
whose capture register is clocked early. The worst placed paths had about
+180 ps with ideal clocks (run trial-16), so 60 ps of skew still leaves more
than the 40 ps margin. The insertion limit is what the chip top has to balance
against its own registers at the block's clock pins. The two slow clocks have
nanoseconds of slack, so their skew limit only guards the hold side.

Sign-off's own skew figure (``clock_skew_ns``) is the widest spread of any
one clock at any corner. It counts the clock pins of the flip-flops and of
the two scan lockup latches, and leaves the SRAM clock pins out. In rel-5 it
read 67.3 ps (67.1 ps in eco-5), and that is ``pcm_clk`` at SS in both
modes, from ``u_framer/u_fifo/g_word[0].value[3]`` at 349.8 ps to the lockup
latch ``scan_lockup_0_0`` at 417.1 ps. The latch is open while its clock is
low, and its figure is the mean arrival of the falling edge. Timed on
rel-5's views at SS, the falling edge reaches the latch 59.7 ps after the
rising one, 47 ps of it in the chain of delay buffers ahead of the tree's
root. The latch hangs on the same leaf buffer as the read pointer
synchronizers, and its rising edge arrives within 1 ps of theirs. Without
it ``pcm_clk`` spreads 9.0 ps at SS, and ``core_clk`` 44.8 ps over its
flip-flops and its own lockup latch. So the figure lies above 60 ps because
it is taken on ``pcm_clk``, whose limit is 100 ps, and on a falling-edge
sink. The latch's own hold check passed in rel-5 with +42.2 ps at SS.

Port budgets
------------

A port's budget inside the block is the period less the delay outside, counted
from the mean clock arrival at the port registers, so the clock tree's latency
does not reduce it.

=================================================== ======== ========= ================
Interface                                           Outside  Period    Inside the block
=================================================== ======== ========= ================
Weight stream (``wgt_*``)                           590 ps   1,176 ps  586 ps
Code output (``code_*``)                            470 ps   1,176 ps  706 ps
PCM (``pcm_valid``, ``pcm_ready``, ``pcm_data``)    16 ns    40.69 ns  24.69 ns
APB and ``irq``                                     4.5 ns   10 ns     5.5 ns
Every port in ``shift``                             4.5 ns   10 ns     5.5 ns
=================================================== ======== ========= ================

On the weight port an input keeps 586 - 35 - 25 = 526 ps, about 500 ps before
the derate, for its input buffer and the wire to its register in the west
spine. An output keeps 586 - 35 - 95 = 456 ps, about 434 ps before the derate,
for the reset gate, the output buffer and the wire. Both hold only with nothing
else on the path, so the weight port's inputs go straight to port registers and
its outputs come straight from registers through the reset gate. The code port,
with 706 ps, is built the same way. The south ports have nanoseconds to spare.
In ``shift`` every port is held to 4.5 ns, 45% of the 10 ns shift period, which
is the budget of the slow south pins, because no tester timing is given.

Margins
-------

The frozen design keeps 40 ps of setup margin at SS and local cell density
under 70%, measured in square bins of 10.8 um, two strap pitches of the M5
grid. Both are for the kit update, which raises wire capacitance by 10% on
M1 to M3 and 6% on M4 to M7, and bans every logic cell below x1 drive and every
AOI333 and OAI333 cell. SLVT cells are at most 35% of all cells. LVT carries
the flops and the clock tree, and RVT may be used where slack allows.

950 MHz speed grade
===================

Release 1.3 adds ``nce_950``, the block at a core clock of 950 MHz
(1.052 ns; 1/950 MHz is 1.0526 ns), as a tape-out of its own on the updated
kit from synthesis on: no cell that the kit update bans, and the updated
extraction rules at every stage and corner. Outline, pins, pin order,
ports, modes, the slow clocks, scan, uncertainty, corners and the port
delays in nanoseconds are the 850 MHz part's, so the grade drops into the
same place on the chip.

Function and pipeline
---------------------

The grade's RTL is the base's, ``rtl/`` unchanged: every pipeline table,
latency and cycle figure of this plan holds for it as written, and its
pipeline table is the one in section Units and pipeline. No register was
added, so the quantizer's turnaround stays at 11 cycles and its stage at 521
cycles at 16 lanes (9 and 264 at 32 lanes); the one budget of three
cycles between the codebook address and the compare is unused.

Budgets at 1.052 ns
-------------------

================================================================ ======
Item                                                             ps
================================================================ ======
Period                                                           1,052
Setup uncertainty, SDFHx1 setup, clock to output, clock derate   -175
Left for logic and wire, with their 5% derate                    877
Logic and wire before the derate (877 / 1.05)                    835
================================================================ ======

A macro read stage keeps 1,052 - 35 - 25 - 20 - 240 = 732 ps, about 697 ps
before the derate. The paths outside the block do not get faster with the
core clock, so the ports keep their outside delays:

=================================================== ======== ========= ================
Interface                                           Outside  Period    Inside the block
=================================================== ======== ========= ================
Weight stream (``wgt_*``)                           590 ps   1,052 ps  462 ps
Code output (``code_*``)                            470 ps   1,052 ps  582 ps
=================================================== ======== ========= ================

On the weight port an input keeps 462 - 35 - 25 = 402 ps and an output
462 - 35 - 95 = 332 ps; the code port keeps 522 and 452 ps. The crossings
and the reset inputs are bounded by one core period, 1,052 ps. The south
ports and ``shift`` keep the base's budgets. Setup at SS keeps at least
+10 ps in ``func``, the room for a later metal-only fix; the grade needs no
kit-update margin.

Clocks, power and spares
------------------------

``core_clk`` skew stays within 52 ps (5% of the period) and insertion within
400 ps at SS over every register and SRAM clock pin, spares included. The
clock trees are built as in section Clock trees, with one change: a gate
copy or stand-in buffer whose registers are still early after sizing first
takes the RVT twin of its cell, which is slower and adds no switching cell,
and only a group still early after that takes a delay buffer. After
routing the repair by Vt aims at +25 ps of setup, and the clock balance by
Vt at 48 ps of skew.

Standard-cell power is held to 14.86 mW, the energy per cycle of release
1.1's 13.3 mW at 850 MHz; sign-off power on the workload stays at most
60 mW, and the static drop within 3% per rail with the macros' full-rate
power at 950 MHz (3.92 mW per 256x256 macro, 2.24 mW per 256x128 macro).

The spares keep release 1.2's kinds, counts and rules, and every logic cell
outside the clock tree, in a 10.8 um bin at least a quarter full, stands
within 60 um of a cluster's centre.

Files of the grade
------------------

The grade's constraints, design file, sign-off configuration, settings,
synthesis settings, stage patches and target script are in ``grade950/``
(the first three generated from the base's by ``grade950/generate.py``),
read by no stage of the base. ``make g950_STAGE`` runs a stage of the
base's flow for the grade in ``build/g950``, and ``make signoff_950`` the
grade's whole sign-off.

Wide-outline derivative
=======================

Release 1.4 adds ``nce_wide``, the block in a slot that a second product's
floorplan gives it, wider than it is tall, as a tape-out of its own on the
updated kit from synthesis on: no cell that the kit update bans, and the
updated extraction rules at every stage and corner. Function, RTL, ports,
macros, clocks, modes, constraints, corners and port delays are the 850 MHz
part's; only the floorplan is its own.

Outline
-------

Die 285.930 x 222.480 um, core 281.610 x 218.160 um, with the base's
2.16 um margin (aspect ratio 1.285 for the die, 1.291 for the core). The
core's height is 101 steps of 2.16 um, whole rows and M4 tracks; 100 steps
would need a die ratio of 1.311 for 56%, over the 1.3 limit. The core is
61,436 um2, and a synthesis on the updated kit lands at 55.96% of it after
scan replacement (within one point of 56%, the derivative's tolerance). The
die area is 63,613.7 um2.

Macro columns
-------------

Two stacked 84 um macros with their one-track gap take 168.05 um of the
core's height, so no column holds three: the ten macros stand in five
columns of two from the north edge, over a band about 50 um tall that holds
the array, softmax, quantizer compare, sequencer, registers, framer and APB
bridge. Each column's pins face a spine and its back faces an edge or
another column's back; the columns leave three spines of 43.96 um. Each
capture group of the RTL faces one spine, so that no 256-bit read bus
crosses a column. West to east (arrangement ``act_west``, chosen over the
first arrangement of the plan's review on the comparison at global route):

========================== ============ ==================================
Column                     Pins face    Macros, north to south
========================== ============ ==================================
spine (activations)
E, back to back with A     west         ``u_act0``, ``u_act1``
A, back to back with E     east         ``u_wgt0``, ``u_wgt1``
spine (weights, K and V)
B, back to back with C     west         ``u_key``, ``u_value``
C, back to back with B     east         ``u_cb0``, ``u_cb1``
spine (codebooks)
D, on the east edge        west         ``u_cb2``, ``u_cb3``
========================== ============ ==================================

The other arrangement compared, ``act_east``, is the review's first: A
(weights) on the west edge, B and C (caches, codebooks 0 and 1) back to
back, D and E (codebooks 2 and 3, activations) back to back, with the
activations' spine on the east edge. The memory clearing groups follow the
base's columns, so groups B and C span two spines in both.

Pins
----

Each interface keeps its edge and its order along it, placed as in the base
with the edges' new lengths: the weight stream's 130 pins on M6 at 0.512 um
centred on the west edge, the code port's 34 on the east edge, and the
south edge's PCM, APB, interrupt, clock, reset and scan pins on M5 at
0.480 um in the base's order, with ``core_clk`` at the edge's middle.

Clock tree
----------

The base's tree with one region for each spine and one for the band: each
region's root stands at the centre of its sinks and is reached from the
port's root buffer along the south edge and then north through its spine.
The spine farthest from the port along the edge has the longest trunk and
keeps a gate copy or stand-in buffer for each of its clusters, with no leaf
level. An early group first takes its top cell's RVT twin and only then a
delay buffer, as in the 950 MHz grade. Targets are the base's: ``core_clk``
skew at most 60 ps and insertion at most 400 ps at both SS and FF over every
register and SRAM clock pin, spares included.

Budgets, power and spares
-------------------------

The base's budgets at 1.176 ns hold. Setup at SS keeps at least +10 ps in
``func`` (the room for a later metal-only fix; no kit-update margin, since
the derivative is taped out on the updated kit) and at least 0 in
``shift``, so after routing the repair by Vt aims at +25 ps. Hold at least
0 in both modes at SS, TT and FF. Sign-off power on the workload at most
60 mW and standard-cell power at most 13.3 mW; the static drop within 3%
per rail with 3.5 and 2.0 mW per macro. The spares keep release 1.2's
kinds, counts and rules, every logic cell outside the clock tree in a
10.8 um bin at least a quarter full within 60 um of a cluster's centre.

Files of the derivative
-----------------------

The derivative's settings (outline, arrangements, tree and repair
settings), its floorplan and tree-stage patches, its sign-off
configuration (generated from the base's by ``wide/generate.py``), its
floorplan check, target script and release script are in ``wide/``, read by
no stage of the base or the grade. ``make wide_STAGE`` runs a stage of the
base's flow for the derivative in ``build/wide``, and ``make signoff_wide``
the derivative's whole sign-off.
