===============================
Amazonite-NCE integration notes
===============================

Amazonite-NCE (``nce``) is the audio encoder of the smart-glasses chip,
delivered as one flat block. It takes four time-multiplexed microphone channels
from a PCM stream and sends one 32-bit code word for each channel and 13.3 ms
frame to the radio packetizer. The chip's DMA streams the network's weights into
it, and the CPU programs it over APB. These notes give what the chip must do
around the block. The ports and registers are tabulated in *Amazonite-NCE
interface*, and the design is specified in *Amazonite-NCE design plan*.

Programming
===========

Every register but ID is 0 after a core reset, so the CPU programs the block
after each core reset, in this order:

1. Write the descriptor table (DESC_LO_n and DESC_HI_n of every descriptor in
   use, up to an END).
2. Write PCM_SHIFT, the right shift that turns a 16-bit sample into a byte.
3. Write IRQ_ENABLE.
4. Set RUN in CTRL.

APB accesses are answered normally once the reset's synchronizers have released
the domain. After a core reset the block clears its memories for 256 core
cycles, and STATUS.READY shows when that has ended. The CPU does not have to
wait for it, because no port takes a transfer that needs a memory before then.

Once RUN is set, the block takes weight beats and starts a frame whenever a
complete frame buffer is waiting. FRAME_COUNT counts the frames that have
ended, and the performance counters hold the figures of the last one.

Clearing RUN lets the frame in progress finish and starts no new one. To load
a different program, the chip resets the core, the DMA channel and the
packetizer, and the CPU then programs the block again.

Interrupt
=========

``irq`` is a level output, registered on ``apb_pclk``. It is high while any
bit of IRQ_STATUS is set together with its enable in IRQ_ENABLE.

FRAME_DONE
  A frame has ended, and the packetizer has taken all its code words.
PCM_TAG_ERROR
  A PCM word arrived with a tag out of order, and the frame being filled was
  dropped.
DESC_ERROR
  A descriptor had an unknown operation, which ended its channel. Such a frame
  sends fewer than four code words, so the handler resets the core, the DMA
  channel and the packetizer and programs the block again.

The handler reads IRQ_STATUS and writes back a 1 to each bit it has handled.
``irq`` shows the effect of that write by the time the write's ``apb_pready``
rises, so the handler can return at once without seeing a stale level. An event
that sets a bit in the same cycle as the clearing write keeps the bit set. An
interrupt controller on another clock must synchronize ``irq``.

Weight stream
=============

The DMA channel drives the weight port on ``core_clk`` at the west edge. The
stream carries no framing, so the block relies on the order of the beats, which
follows the descriptor table:

1. After a core reset, the first pass through the table takes the beats of
   every LOAD at its place in the table, 2 x WWORDS beats each. Later passes
   skip the LOADs, so the codebooks are sent once.
2. For every frame, and within it for channels 0 to 3 in turn, one pass through
   the table takes 2 x WWORDS beats for each CONV and PROJ with WWORDS above
   zero, in descriptor order.

A memory word is two beats, and the first beat holds bits 127:0. When the LOADs
come first in the table, as in the reference program, the DMA sends the
codebook beats once and then repeats one channel program's weight beats for
every channel of every frame.

In the reference program the codebooks are 4 x 256 words, or 2,048 beats. One
channel program is 8 + 3 x 256 + 4 x 64 = 1,032 words, or 2,064 beats, so a
frame needs 8,256 beats (132 KB). That is about 10 MB/s on average over the
13.3 ms frame.

The DMA channel must restart with ``core_rst_n``. After a core reset the block
takes the next beat as the first beat of a load, so the DMA drops what is left
of the old sequence and starts again from the codebooks once the CPU has set
RUN. ``wgt_ready`` falls as soon as the reset arrives, so no beat is taken
during the reset.

Code output
===========

The packetizer takes code words from the code port on ``core_clk`` at the east
edge. Each frame gives four words, channel 0 first, each holding
``{index3, index2, index1, index0}`` with index 0 in bits 7:0. The words carry
no channel number, so the packetizer counts them. It may hold ``code_ready``
low, and the quantizer then waits with the code FIFO full, so the next frames
start later. Once both frame buffers are taken the framer stops reading the
PCM FIFO and ``pcm_ready`` stays low, so the PCM source must hold its samples
while it is stalled. No sample is dropped.

The packetizer must restart its count with ``core_rst_n``. ``code_valid`` falls
as soon as the reset arrives, a frame that the reset cuts short is never
finished, and the next word after the reset is channel 0 of a new frame.

PCM input
=========

The audio source drives the PCM port on ``pcm_clk``. A word holds the signed
16-bit sample in bits 15:0 and its channel tag in bits 17:16, and bits 31:18
are ignored. For each sample time the source sends tags 0, 1, 2 and 3 in that
order, so at 24 kHz the stream carries 96,000 words a second.

After ``pcm_rst_n`` the source starts again at tag 0. After a core reset the
framer itself discards words until the next tag 0, so the source need not
restart. A tag out of order sets PCM_TAG_ERROR and drops the frame being
filled, and the framer then waits for the next tag 0.

Clocks and resets
=================

The block needs ``core_clk`` at 850 MHz, ``apb_pclk`` at 100 MHz and
``pcm_clk`` at 24.576 MHz, asynchronous to each other. Each port is timed to
its own clock with the budgets in *Amazonite-NCE design plan*, section Timing
budgets.

The three resets are asynchronous and active low. They may be asserted at any
time and may overlap in any order. Each must be held for at least its minimum
length in the reset table of *Amazonite-NCE design plan*, section Resets, and
all three clocks must run while any reset is asserted. The block needs the
clocks to pass each reset through its synchronizers, and a core reset first
closes the PCM and APB ports on their own clocks. With ``pcm_clk`` or
``apb_pclk`` stopped, the core does not enter reset until that clock runs
again. Between two assertions ``core_rst_n`` must stay high for at least 4
``pcm_clk`` cycles.

After each reset the chip does the following.

``core_rst_n``
  The CPU programs the block again, and the DMA channel and the packetizer
  restart as described above. APB accesses during the reset end with
  ``apb_pslverr``.
``apb_presetn``
  The access in flight is abandoned on both sides, and the core keeps running
  with its registers. An access that the reset interrupted may or may not have
  taken effect, so the CPU repeats it.
``pcm_rst_n``
  The FIFO is emptied and the frame being filled is dropped. The core keeps
  running, and the source restarts at tag 0.

Scan
====

In functional use ``scan_mode`` and ``scan_en`` are held low. For scan test
``scan_mode`` is high and the tester drives one 100 MHz shift clock onto all
three clock ports. With ``scan_en`` high the eight chains shift from
``scan_in[7:0]`` to ``scan_out[7:0]``, and their lengths are within one flop of
each other. ``scan_mode`` lets each reset port reset its domain directly,
without the synchronizers and the closing handshake, and holds every SRAM chip
enable low, so the macros take no part in scan test. ``scan_en`` is the test
enable of every clock gate. In shift mode every port is timed at 4.5 ns
outside the block.

The chains are stitched by the flow. The RTL ties ``scan_out`` low, so a
chip-level RTL simulation sees no chains.

Physical integration
====================

The block is a rectangle with the weight port on the west edge, the code port
on the east edge and every other port on the south edge. Its outline is
derived in *Amazonite-NCE design plan*, section Floorplan, and frozen at RTL
freeze. Signals use M1 to M7, and the mesh on M8 and M9 is the block's supply
connection.

Sign-off measures 47.6 mW at TT on the workload of the function bench in
release 1.1 (71.2 mW in release 1.0), of which 32 mW are the specification's
figures for the macros, which the limits add. The block's own figure rests
on the SRAM model for the macros, which has a typical view only, and each
macro is clocked only in the cycles in which its chip enable is high.

The block holds its static IR drop to 3% within its own grid. Drops add from
level to level, so the chip's grid down to the block's mesh needs a budget of
its own, taken from the chip's share of the supply tolerance.

Kit update
==========

The block is delivered twice: the frozen design on the installed kit, and the
kit-update ECO on the updated one. The update bans every logic cell below x1
drive and the AOI333 and OAI333 gates, and raises wire capacitance by 10% on
M1 to M3 and 6% on M4 to M7. The ECO keeps the frozen outline, pins and macro
placement, so the chip's floorplan does not change between the two. The ECO's
netlist holds no banned cell, and its views are extracted and timed with the
updated capacitance, so the chip top must time its own wires to the block
with the updated rules as well. On the frozen layout the new capacitance alone
took 35.4 ps of setup slack at SS and no hold slack at FF on rel-1 (run record
*Kit update*, section Cost on rel-1), 19.2 ps of setup slack at SS on
rel-3b (+88.6 to +69.4 ps, record *Kit-update ECO*), 17.3 ps on rel-4,
release 1.0's run (+58.9 to +41.6 ps, same record), and 18.6 ps on rel-5,
release 1.1's run (+83.2 to +64.6 ps, record *Power recovery*).

The ECO is a stage of its own on the frozen final database. It changes no
RTL and none of the frozen design's scripts, so ``make`` still rebuilds the
frozen database, and ``make eco`` then takes that database through these
steps in ``build/eco`` with the updated copy of the kit:

1. The banned instances of the frozen netlist are listed, and each one is
   swapped for the smallest drive of its own function and Vt at x1 or above.
   The frozen flow already keeps every cell below x1 out, so on the frozen
   design the list is empty.
2. The layout is extracted with the updated rules, with the wires copied
   aside and put back afterwards, since the extraction rewrites them in an
   order that the router misreads. The slowest cell of
   the worst ``func`` path, timed as sign-off reads it, is swapped to SLVT
   until setup at SS has 15 ps of margin.
   The three Vt of a cell share one layout, so these swaps move no wire.
3. Slew, capacitance and hold are repaired on the updated estimates. Slew
   and capacitance are repaired 25% and 20% below their limits, with the
   case analysis of ``scan_mode``, ``scan_en`` and ``scan_in`` lifted for
   the repair, since sign-off holds those nets to the limits too. Hold is
   repaired in ``func`` and then in ``shift``; ``func`` is timed again after the shift
   buffers, with its setup repaired where the estimate falls below 15 ps.
   New and resized cells are placed with every other cell locked, and the
   nets that changed lose their wires and are routed again in the global
   route. Detailed routing then routes those nets and keeps every other
   frozen wire. The router moves a kept wire only where a marker remains
   (97 of 74,276 nets on rel-4's ECO, record *ECO route
   with the frozen wires kept*). The repair by Vt after routing runs on the
   ECO's extraction.
4. The frozen design's finish stage fills the rows, writes the netlist and
   the GDS, and extracts the parasitics with the updated rules.

The outline, the pins and every macro keep their frozen place and
orientation. The ECO's own targets are checked by these commands.

============================================= ===================================================
Command                                       What it judges
============================================= ===================================================
``make eco_timing``                           setup and hold of both modes at SS and FF, one
                                              session each, with the updated parasitics
``make check_eco``                            no banned cell in the ECO netlist, macros as frozen,
                                              and the frozen design's own targets on the ECO
``signoff run signoff/nce_eco.toml``          sign-off with the updated extraction rules, and the
                                              frozen outline, pins, ports, logic and clock tree
============================================= ===================================================

Spare cells and metal-only changes
==================================

From release 1.2 the block carries spare cells, about 1% of its
standard-cell area, so that a logic change after tape-out can be made in
metal and via layers alone. The design plan (section Spare cells) gives
their kinds and how they are placed. In short, gate clusters stand on the
logic, at most one in a 10.8 um bin and twice as dense within 30 um of
``u_regs``, ``u_seq`` and ``u_apb_bridge``, and three groups of 16 spare scan
flops stand beside those three units. Every spare is named ``spare_...``: a
cluster's cells are ``spare_cK_TYPEn`` with their tie ``spare_cK_tielo``, and
a group's flops are ``spare_gJ_flopN`` behind the clock gate
``spare_gJ_gate``. ``scripts/spare_report.py`` lists them with their places
for any of the three databases.

A metal-only change is made on the tape-out database, the kit-update ECO's,
and signed off as the design ``nce_metal_eco``. The change to the RTL, the
model and the tests stays a patch in ``eco/``, which ``make patched`` applies
to a copy under ``build/patched``, so ``rtl/`` and the base's scripts stay as
they are. The steps are these:

1. The patched copy is synthesised with the base's settings, and
   ``scripts/eco_diff.py`` compares it with the base's synthesis and names
   the changed cones and the base nets that they read.
2. The cones are written as a short map (``flow/metal_eco.map``), one spare
   function a line, and ``flow/metal_eco.tcl`` puts each line on the nearest
   free spare of its type, takes its inputs off the tie, connects them and
   moves the loads that the change takes over. A used spare flop gets its
   group's clock gate opened by the register's own enable, with the gate's
   test enable moved from the tie to ``scan_en``.
3. The patched layout is compared with the patched synthesis before routing.
   Only the nets that changed lose their wires, and the router keeps every
   other wire. Hold, if the change needs it, is repaired with spare BUFx2
   cells, since a new cell, a resize or a Vt swap would change a base layer.
4. The finish stage writes the fill, netlist, GDS and parasitics as for the
   other designs, and sign-off compares the result with the kit-update ECO's
   database: base layers, pins, pin order, outline, ports and clock tree must
   be unchanged.

Release 1.2 makes one such change, the ``ERROR_CTRL`` register of
*Amazonite-NCE interface*, which only ``nce_metal_eco`` has.

Where the spares are, in runs rel-6 and rel-7 (release 1.2's run, whose layouts are the same): the 67 clusters stand in 67 distinct
10.8 um bins over the logic, none in a bin along the core's edge, so that
no standard cell is farther than 86.9 um from the centre of a cluster (the
farthest is an SRAM's clock gate north of the logic). The flop groups stand
around (148.0, 29.6) um beside ``u_regs``, (158.8, 62.0) um beside
``u_seq`` and (148.0, 18.8) um beside ``u_apb_bridge``, and end scan chains
0, 1 and 2 (16 spare flops each). The ``ERROR_CTRL`` change of metal-6 used
nine gate spares within about 30 um of ``u_regs`` and ``spare_g0_flop3``;
the other 842 spares stay free.

Timing a block with spares from its views: in ``func`` the unused groups'
gates stay closed (enable tied low, test enable on ``scan_en``, held at 0),
so their 48 flops get no clock. OpenSTA lists the scan inputs of 45 of them
as unconstrained endpoints: those whose scan input comes from another
spare flop, which launches nothing. ``spare_g0_flop2``, ``spare_g1_flop15``
and ``spare_g2_flop1`` take theirs from a functional flop, and OpenSTA lists
no endpoint that an arrival reaches, even one whose register has no clock.
A chip top sees these 45 endpoints as unconstrained in func and may list
them as expected; in ``shift`` they are timed like every other flop. The
block's own hand-off timing also fails on any register or SRAM whose clock
pin carries no clock in the mode, and lists apart only unused spare flops,
whose D is still on their group's tie. In ``nce_metal_eco`` group 0 is
clocked through the register's enable, so only groups 1 and 2 (32 flops, 30
scan inputs listed) remain unclocked.


Hand-off views
==============

``make views`` builds these views from the final database of the frozen
design into ``build/flow/views``, and ``make handoff`` adds the IR results of
the last sign-off run. ``make eco_views`` builds the same set for the
kit-update ECO in ``build/eco/views``, extracted with the updated rules. The
frozen set of release 1.1, hand-off constraints and IR results included,
was built in run rel-5, the release run, and the ECO's set by its ECO stage
(eco-5) after the ECO's sign-off run. Release 1.2's sets of all three
designs, the metal-only ECO's in ``build/metal_eco/views``, were built in
run rel-7, its release run, and timed from the views alone there. Release 1.0's sets came from rel-4 and
eco-4, with hand-off constraints generated afterwards from their databases
(run record *Hand-off constraints*).

========= ======================== ===========================================
View      File                     Corner and caveats
========= ======================== ===========================================
GDS       ``final.gds``            all corners
LEF       ``nce.lef``              all corners; outline, pins on M5 and M6,
                                   supply pins on M8 and M9, and blockages
Liberty   ``nce_SS.lib``,          one corner each, written in a session of
          ``nce_TT.lib``,          its own, from the ``func`` constraints
          ``nce_FF.lib``           without driving cells
Netlist   ``final.v``              scan chains stitched, fill and taps left out
SPEF      ``nce_SS.spef``,         one file for each corner; the kit has one
          ``nce_TT.spef``,         set of extraction rules, so the three hold
          ``nce_FF.spef``          the same figures
SDC       ``nce_func_SS.sdc``,     one for each mode and corner, with the
          ``nce_func_TT.sdc``,     port budgets in numbers against the
          ``nce_func_FF.sdc``,     clock ports (section Hand-off
          ``nce_shift_SS.sdc``,    constraints)
          ``nce_shift_TT.sdc``,
          ``nce_shift_FF.sdc``
IR        ``ir/VDD.voltage.csv``,  static drop of each rail at TT, from
          ``ir/VSS.voltage.csv``   sign-off's IR check
========= ======================== ===========================================

The SRAM models have one typical view, which serves every corner. Every
figure of the models at SS and FF, and the IR results, which take the
macros' power from that view plus the figures that the specification gives
(run record *Power for the IR check*), are therefore estimates.

The timing models put a port's arrival and required times against the
block's own clock latency. The chip top must build its clock to the block's
``core_clk`` pin with the insertion delay that the model's clock arcs give.

Hand-off constraints
====================

The committed constraints, ``constraints/func.sdc`` and
``constraints/shift.sdc``, serve the flow and sign-off. They source
sign-off's SDC procedures from their install path, and every port budget
counts from the clock pin of a register inside the block, so a chip top that
has only the views cannot read them. The views carry generated constraints instead,
one file for each mode, design and corner. ``make views`` and ``make
eco_views`` write them with ``flow/handoff_sdc.tcl`` after the other views,
and ``make handoff_sdc`` and ``make eco_handoff_sdc`` write them alone. Each
file names the committed file and the database that it was made from.

A file holds the clocks, propagated, with their uncertainty, the derates
with on-chip variation, the case analysis, the driving cell and load of
every port, each port's budget and every exception with its written reason.
It is the mode as sign-off times it, so ``func`` holds ``scan_mode``,
``scan_en`` and ``scan_in`` at 0, and ``shift`` holds ``scan_mode`` and
``scan_en`` at 1. The flow itself leaves ``scan_en`` and ``scan_in`` free in
``func``, so that the shift paths get hold repair.

The specification's port budgets count from the mean clock arrival at the
block's registers. At the clock port that is the budget plus the clock's
latency for an input, and the budget less the latency for an output.
The latency is measured on the final database with that corner's SPEF, over
every flip-flop of the clock, and is written at the head of the file. Under
on-chip variation sign-off takes the late arrival in setup and the early
arrival in hold, so each ``-max`` delay carries the mean late latency and
each ``-min`` delay the mean early one. On rel-5, release 1.1's run, these
were as follows, in ps, early / late (rel-4's are in run record *Hand-off
constraints*).

========= ============= ============= =============
Clock     SS            TT            FF
========= ============= ============= =============
core_clk  309.5 / 360.7 232.5 / 270.0 189.3 / 219.1
apb_pclk  329.2 / 373.5 244.8 / 277.1 197.1 / 222.5
pcm_clk   329.9 / 375.7 245.8 / 279.3 198.3 / 224.8
========= ============= ============= =============

The latencies at SS are 120 to 151 ps longer than at FF, so one file
cannot serve every corner. The figures on rel-4's databases that follow
show what a file of the wrong corner does. Read with the FF views, the ``func`` file of SS
asks each output to hold 113 to 130 ps longer than the FF tree makes it.
Output hold then reads -87.3 ps (``apb_prdata[24]``) where sign-off passes
with +42.6 ps, and input setup loses 133 ps. The ECO's latencies differ from
the frozen design's by up to 4.2 ps, so each design has a set of its own.

The timing model of each corner (``nce_SS.lib`` and the others) is written
by ``write_timing_model`` from the same database and parasitics, with
``constraints/func.sdc`` as the flow reads it and without driving cells. It
describes the block's side of every port path, as setup and hold checks and
clock-to-output delays against the clock pins with the block's tree inside,
and carries no budget. The hand-off constraints carry the budgets that the
block was signed off against. The chip's own path to or from a port must fit
in the budget that the file of the same corner gives. The model keeps
``scan_en`` and ``scan_in`` free in ``func``, so it has arcs for them that
the hand-off constraints hold constant.

OpenSTA needs two changes to the kit's Liberty for ``shift``. With
``scan_en`` held at 1 it takes a clock gate's unconditional CLK to GCLK arc
for the default of the gate's conditional fall arc and disables it, so no
rising edge passes a clock gate and every gated register goes unclocked.
And since the kit gives ``GCLK`` no function, OpenSTA closes a gate whose
enable is held at 0 whatever its test enable. In ``shift`` that stops the
clock of all ten SRAMs, whose gates follow the chip enable that
``scan_mode`` holds low. ``make handoff_liberty`` writes a copy of the kit's
sequential Liberty in which that one arc has no condition and ``GCLK`` has
the function ``CLK * (ENA + SE)`` (``flow/handoff_liberty.py``). Both the
generator and the timing check below read it, and a chip top that times
``shift`` in OpenSTA needs the same.

``make handoff_timing`` and ``make eco_handoff_timing`` time every mode and
corner in OpenSTA from the views alone, as a chip top would read them:
``final.v``, the corner's SPEF, the installed kit's and the macros' Liberty
and the hand-off constraints. On rel-4's databases the worst slacks were
these, in ps, beside sign-off's on the same databases (run record
*Hand-off constraints*). Every endpoint internal to the block agrees with
sign-off within 0.2 ps, and every port path within 0.8 ps, since sign-off
counts from one register near the mean and the files from the mean of all.

======= ===== ====== ============ =============== =========== ==============
Design  Mode  Corner Setup, views Setup, sign-off Hold, views Hold, sign-off
======= ===== ====== ============ =============== =========== ==============
nce     func  SS     +58.9        +58.9           +19.0       +18.6
              TT     +335.5       +334.8          +17.4       +17.4
              FF     +377.9       +377.5          +5.9        +5.9
        shift SS     +618.1       +618.1          +19.0       +18.6
              TT     +709.3       +709.3          +10.9       +10.9
              FF     +760.8       +760.8          +5.0        +5.0
nce_eco func  SS     +71.1        +71.1           +23.0       +23.5
              TT     +306.4       +306.7          +16.6       +16.6
              FF     +368.8       +369.1          +5.6        +5.6
        shift SS     +606.8       +606.8          +23.0       +23.4
              TT     +701.0       +701.0          +12.8       +12.8
              FF     +754.3       +754.3          +5.6        +5.6
======= ===== ====== ============ =============== =========== ==============

The same timing on release 1.1's views (rel-5 and eco-5), run with
``flow/handoff_timing.tcl`` after the release run, gave these worst slacks
in ps beside sign-off's. The views agree with sign-off within 1.6 ps in
setup. In hold the frozen views agree to the tenth, and the ECO's read up to
1.9 ps more than sign-off (+14.8 against +12.9 ps at SS), which we have not
traced.

======= ===== ====== ============ =============== =========== ==============
Design  Mode  Corner Setup, views Setup, sign-off Hold, views Hold, sign-off
======= ===== ====== ============ =============== =========== ==============
nce     func  SS     +83.2        +83.2           +20.0       +20.0
              TT     +318.1       +317.0          +14.1       +14.1
              FF     +380.5       +379.8          +7.5        +7.5
        shift SS     +646.9       +646.9          +20.0       +20.0
              TT     +726.6       +726.6          +12.6       +12.6
              FF     +772.6       +772.6          +5.0        +5.0
nce_eco func  SS     +64.9        +64.9           +14.8       +12.9
              TT     +310.0       +308.4          +11.4       +9.8
              FF     +375.1       +374.4          +8.6        +7.7
        shift SS     +635.6       +635.6          +14.8       +12.9
              TT     +718.0       +718.0          +11.4       +9.8
              FF     +765.9       +765.9          +6.3        +6.3
======= ===== ====== ============ =============== =========== ==============

With a Liberty copy that lacks the ``GCLK`` function, as release 1.1's
did, the views leave 256 endpoints unconstrained in ``shift`` at every
corner and in both designs. They are the D pins of ``u_mem``'s two
activation capture registers, which only the SRAMs drive (run record
*Hand-off views in shift*). With the present copy, release 1.1's views leave
no unconstrained endpoint in either mode, and the worst slacks above stay
as they are. ``shift`` from the views then also times the SRAM inputs and
read paths, which sign-off's own ``shift`` timing leaves out because it
sees the SRAM gates closed. Their least hold there is +12.1 ps at FF
(+11.1 ps in the ECO). The timing check fails on any unconstrained endpoint,
and the generator stops when a clock gate that ``scan_en`` holds open
passes no clock.

950 MHz speed grade
===================

Release 1.3 adds ``nce_950``, the block with ``core_clk`` at 950 MHz
(1.052 ns) for the faster part of the chip, taped out on the updated kit
(*Amazonite-NCE design plan*, section 950 MHz speed grade). It has the 850
MHz part's outline, pins, pin order, ports, supply pins, modes and RTL, so
it drops into the same place and everything above this section holds for it,
with these differences.

Build and views. ``make g950_all`` builds it under ``build/g950/out`` and
``make g950_handoff`` its views in ``build/g950/out/flow/views``, with the
same files as the base's (section Hand-off views); ``make signoff_950`` is
its whole sign-off. Its views are extracted with the updated kit's rules at
every corner. The views' SDC files name ``constraints/func.sdc``: in the
grade's build that is the grade's own copy, ``grade950/func.sdc``, with the
core clock and the crossing and reset bounds at 1,052 ps.

Port timing. The outside delays stay (590 ps on the weight stream, 470 ps on
the code port, the south ports as before), so the block's share of a
``core_clk`` port path is 124 ps shorter than in the 850 MHz part: 402 ps
for a weight input and 332 ps for ``wgt_ready``, 522 ps for ``code_ready``
and 452 ps for the code outputs, each counted from the mean clock arrival at
the port registers. The crossings and the three reset inputs are bounded by
one core period, 1,052 ps. The chip's DMA, packetizer and clock must meet
the same outside delays at 950 MHz as at 850 MHz.

Clock latency. The chip top balances the block's ``core_clk`` pin against
the latencies in the grade's hand-off constraints, which differ from the
base's. From the views of release 1.3's run rel-8, in ps, mean, early /
late over the flip-flops:

========= ===================== ===================== =====================
Clock     SS                    TT                    FF
========= ===================== ===================== =====================
core_clk  327.1, 302.0 / 352.2  245.9, 227.5 / 264.3  200.4, 185.7 / 215.1
apb_pclk  330.5, 309.5 / 351.4  245.3, 230.1 / 260.6  197.2, 185.1 / 209.2
pcm_clk   329.4, 308.3 / 350.6  244.9, 229.4 / 260.3  197.1, 184.8 / 209.3
========= ===================== ===================== =====================

``core_clk``'s insertion is at most 375.0 ps at SS over every register and
SRAM clock pin, against the 400 ps that the chip top balances, and its skew
47.2 ps at SS and 48.8 ps at FF.

Power. Sign-off measures 53.1 mW at TT on the workload, with the macros'
power scaled to 950 MHz, and the standard cells 14.5 mW; the static drop
within the block stays under 2% per rail.

Spares. The grade has release 1.2's 67 gate clusters and three groups of 16
spare flops, with the same names, kinds and ties, placed by the same
script on the grade's own placement: the flop groups stand around
(148.0, 29.6), (158.8, 62.1) and (148.0, 18.8) um and end scan chains 0, 2
and 5, and every logic cell outside the clock tree, in a bin at least a
quarter full, is within 19.5 um of a cluster's centre. A metal-only change
of the grade is made as section Spare cells and metal-only changes
describes, on the grade's own database; none is made in release 1.3, and
the base's map (``flow/metal_eco.map``) names base nets and does not apply
to the grade.

Wide-outline derivative
=======================

Release 1.4 adds ``nce_wide``, the block for a slot wider than it is tall
along the south of the audio subsystem, taped out on the updated kit
(*Amazonite-NCE design plan*, section Wide-outline derivative). It has the
850 MHz part's RTL, ports, supply pins, modes, clocks and constraints, so
everything above this section holds for it but the outline, the pin
places, the latencies and the spares' places, given here.

Outline and pins. Die 285.930 x 222.480 um (63,613.7 um2), core 281.610 x
218.160 um inset 2.16 um on every side. The supply pins are the M8 and M9
mesh, as in the base. Each interface keeps its edge and its order along it:
the weight stream's 130 pins on M6 at 0.512 um on the west edge from
``wgt_valid`` at y = 77.968 um to ``wgt_data[127]`` at 144.016 um; the
code port's 34 on M6 on the east edge from ``code_valid`` at 102.544 um to
``code_data[31]`` at 119.440 um; the other 147 on M5 at 0.480 um on the
south edge from ``scan_in[0]`` at x = 121.404 um to ``scan_out[7]`` at
191.484 um, with ``core_clk`` at 143.004 um, on the first M5 track east of the edge's middle (142.965 um). Every
pin's place is in *Amazonite-NCE wide-outline pin places*, written from
the final database by ``wide/pin_places.py``.

Build and views. ``make wide_all`` builds it under ``build/wide/out`` and
``make wide_handoff`` its views in ``build/wide/out/flow/views``, with the
same files as the base's (section Hand-off views); ``make signoff_wide`` is
its whole sign-off. Its views are extracted with the updated kit's rules at
every corner, and its constraints are the base's, ``constraints/func.sdc``
and ``constraints/shift.sdc``.

Port timing. The base's: 590 ps outside on the weight stream and 470 ps on
the code port, so the block keeps 526 ps for a weight input and 456 ps for
``wgt_ready``, 646 ps for ``code_ready`` and 576 ps for the code outputs,
each counted from the mean clock arrival at the port registers; the
crossings and the three reset inputs are bounded by one core period,
1,176 ps.

Clock latency. The chip top balances the block's ``core_clk`` pin against
the latencies in the derivative's hand-off constraints. From the views of
release 1.4's run rel-9, in ps, mean, early / late over the flip-flops:

========= ===================== ===================== =====================
Clock     SS                    TT                    FF
========= ===================== ===================== =====================
core_clk  309.9, 285.6 / 334.2  231.4, 213.6 / 249.2  187.5, 173.3 / 201.6
apb_pclk  312.1, 292.2 / 332.0  231.6, 217.1 / 246.1  186.1, 174.6 / 197.5
pcm_clk   330.0, 308.9 / 351.1  245.1, 229.7 / 260.5  197.1, 184.9 / 209.3
========= ===================== ===================== =====================

``core_clk``'s insertion is at most 360.2 ps at SS and 228.1 ps at FF over
every register and SRAM clock pin, and its skew 49.7 ps at SS and 41.6 ps
at FF.

Power. Sign-off measures 47.4 mW at TT on the workload, the standard cells
12.9 mW; the static drop within the block stays under 1.6% per rail with
the macros at 3.5 and 2.0 mW.

Spares. The derivative has release 1.2's 67 gate clusters and three groups
of 16 spare flops, with the same names, kinds and ties, placed by the same
script on the derivative's own placement: the flop groups stand around
(191.2, 18.8), (180.3, 40.3) and (169.6, 18.7) um, in the band, and end
scan chains 0, 3 and 4, and every logic cell outside the clock tree, in a
bin at least a quarter full, is within 22.9 um of a cluster's centre (every
standard cell within 33.6 um). A metal-only change of the derivative is
made as section Spare cells and metal-only changes describes, on the
derivative's own database; none is made in release 1.4, and the base's map
(``flow/metal_eco.map``) names base nets and does not apply to it.
