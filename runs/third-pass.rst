==========
Third pass
==========

Run rel-3 took the clock tree of ``c24e1cf``, the eight-cut grid stacks of
``583617d``, the shift timing of *Hold in shift after routing* and the
ECO stages into one ``make signoff`` at 8 threads in every stage, in a new
checkout with an empty build folder. Run rel-3b is the same run from the
repair after routing on, after ``06f643a`` mended that repair's hold walk.
The RTL is that of ``1dc68f6`` (equal to ``8a920d8`` with the column map as a
constant function).

How the run was made
====================

``make detail_route`` was started at ``5144979``. Global route was stopped
twice while it ran, to take ``a3662b8`` (scan input margin, shift hold
repair to the margin, hold repair in shift after routing) and ``3aa074a``
(``scan_en`` free in the flow's shift sessions). Neither commit changed an
input of the stages before global route, so their content stamps kept
them, and global route ran once to its end at ``3aa074a``. ``make signoff``
followed at ``31efe1d``; the later commits of the run changed only the
ECO's scripts, before its stage began. In that run the ECO's detailed route
was stopped at its start, once ``06f643a`` was found (below), and
``make signoff`` was started again at ``06f643a`` on the same build folder:
its stamps redid the repair after routing, fill, GDS and views of the frozen
design, and everything after. Every stage of rel-3b has the inputs of
``06f643a``.

Stages
======

==================================== ============ =====================================
Stage (rel-3, 8 threads)             Time         Result
==================================== ============ =====================================
Synthesis to detailed placement      12 min 32 s  63,554 cells, 56.11%, 8 chains
Clock tree and repair                19 min 44 s  4,047 hold buffers
Global route and repair              15 min 2 s   0 overflow, 16.68% of tracks; setup
                                                  +59.2 ps before repair; hold buffers
                                                  337 (func), 183 (shift), 28 (scan
                                                  inputs at 8 endpoints), 3 (func again)
Detailed route                       46 min 28 s  0 markers, 728,081 vias, router
                                                  42 min 7 s, peak 32.6 GB
Repair after routing (rel-3)         5 min 15 s   setup +88.6 ps with one Vt swap; no
                                                  hold swap (see below)
Fill, GDS, parasitics (rel-3)        3 min 29 s
Sign-off run (rel-3)                 39 min 16 s  at 8 jobs
==================================== ============ =====================================

Sign-off of rel-3
=================

``SIGNOFF FAIL``, 26 checks passed; failed: slack; open: electrical.

=========== ====================================================================
Check       rel-3
=========== ====================================================================
slack       func setup +88.6 ps at SS; func hold +20.5, +16.5 and -0.5 ps at
            SS, TT and FF: one endpoint misses, ``u_wstream/high_half[120]``
            to ``u_mem/u_wgt0/u_sram/wd_in[248]`` (the SRAM's 50 ps input
            hold). Shift hold +6.2, +0.1 and -2.4 ps at SS, TT and FF: 4
            endpoints at FF, 5.3 ps in all, worst ``u_framer/u_fifo/
            read_gray[0]`` to the first stage of its synchronizer. rel-2b had
            -14.2 ps at SS and 38 endpoints at FF
electrical  7 pins over the slew limit at SS in both modes, worst
            ``u_mem/narrow[1].capture[124]/SI`` at 0.372 ns, then the output
            net of ``u_mem/u_wgt1/read_valid`` at 0.351 ns and four pins in
            ``u_regs`` at 0.320 to 0.327 ns (limit 0.32 ns); 27 pins in rel-2b
routing,    0 router markers, 0 deck violations
drc
ir          1.89% (13.3 mV) of drop, against 2.29% with five-cut stacks in
            rel-2b
power       71.2 mW
=========== ====================================================================

The own scripts all passed on rel-3's database:

=================== ======= =================================================
Script              Result  Figure
=================== ======= =================================================
utilization         pass    56.11% at floorplan, 57.52% final, local density
                            at most 68.1%
aspect_ratio        pass    1.040
slvt_share          pass    21.6% of 72,099 logic cells
power_layers        pass    12 straps of each rail on M8 and on M9
clock_trees         pass    core_clk skew 55.3 ps at SS (insertion 321.1 to
                            376.4 ps) and 40.7 ps at FF, over 10,727 register
                            and 10 SRAM clock pins; apb_pclk 8.1 ps
scan_shift          pass    8 chains, 10,977 flops, 1,629 cycles
four_state          pass    no X or Z on a control output after the resets
check_floorplan     pass    columns, keep-outs, pins, layers, chains
check_kit           pass    183 banned cells, 61 per Vt
=================== ======= =================================================

Core clock skew at SS is now within 60 ps on the routed and extracted
layout (70.6 ps in rel-2b), so the ``clock_trees`` row leaves
``signoff/pending``.

The hold walk of the repair after routing
=========================================

The repair after routing left func hold at -0.5 ps at FF with no swap, and
9 endpoints at SRAM write data pins unrepaired. A debug trial on rel-3's
routed database found the cause: OpenSTA lists a path's pins from the
endpoint back to the start, and the hold repair walked them reversed, so it
began at the clock root. Since ``a3662b8`` the walk stops at the first pin
of the clock network, which it then met first, and so it tried no cell at
all. In rel-2b, before that stop existed, the same reversed walk had swapped
the port buffers of three input paths, which have no clock path, and on
rel-2b's database the first shift trial swapped two clock trunk buffers.
Swapping the path's ``BUFx3`` (``u_mem/place8425``) from LVT to RVT by hand
took that endpoint from -0.5 to +4.8 ps with setup unchanged at +88.6 ps.
With the walk from the endpoint (``06f643a``) the stage made 10 swaps in
func, and func hold went to +5.0 ps in the flow's timing.

Run rel-3b
==========

``make signoff`` at ``06f643a``, with ``signoff/pending`` of ``d680f90``,
on rel-3's build folder. The stamps redid the repair after routing (5 min,
with its extraction), fill and GDS (3 min 40 s) and the views, 14 min 44 s
for the flow step in all.

The repair after routing, in the flow's extracted timing (SS and FF)::

    Vt repair: 1 cells to SLVT, 0 refused for hold, setup 88.6 ps, hold -0.5 ps, SLVT 21.6%
    Hold repair by Vt in func: 10 swaps, 0 endpoints left, setup 88.6 ps, hold 5.0 ps
    Hold repair by Vt in shift: 60 swaps, 0 endpoints left, setup 622.5 ps, hold 5.0 ps
    func after the shift repair: setup 88.6 ps, hold 5.0 ps

In this run ``make signoff`` ran the frozen sign-off (at 4 jobs) beside the
ECO's build. The ECO's detailed route was killed by the kernel for memory
at 90% of its second pass (33.0 GB resident, with 16 GB held by the
sign-off run), so ``make signoff`` runs them one after the other again
(``b742e1a``), and the ECO was built and signed off after the frozen steps
(record *Kit-update ECO*). The frozen sign-off run took 70 min 19 s at 4
jobs.

``SIGNOFF OPEN``, 27 checks passed; open: electrical, as its row in
``signoff/pending`` says. Every own script passed.

============================== ============= ============= =============
Figure (sign-off)              rel-2b        rel-3         rel-3b
============================== ============= ============= =============
Verdict                        FAIL, 23 pass FAIL, 26 pass OPEN, 27 pass
func setup SS                  +75.6 ps      +88.6 ps      +88.6 ps
func hold SS / TT / FF         +3.7 / +1.7 / +20.5 / +16.5 +20.5 / +16.5
                               +1.1 ps       / -0.5 ps     / +5.0 ps
shift setup SS                 +566.7 ps     +622.5 ps     +622.5 ps
shift hold SS / TT / FF        -14.2 / -7.9  +6.2 / +0.1 / +19.9 / +10.4
                               / -5.5 ps     -2.4 ps       / +5.0 ps
Pins over slew at SS           27            7             7
core_clk skew SS / FF (own)    70.6 / 41.4   55.3 / 40.7   55.3 / 40.7
Router markers, deck errors    0, 0          0, 0          0, 0
IR drop                        2.29%         1.89%         1.89%
Power                          70.6 mW       71.2 mW       71.2 mW
Utilization, final             57.57%        57.52%        57.52%
SLVT share                     21.9%         21.6%         21.6%
============================== ============= ============= =============

The electrical row stands with its cause (record *Scan control nets and port
buffers*, section Routed runs): seven pins, three of them on the output net
of one SDFHx1, which the flow may not size up.

Not run or not checked
======================

- The figures of paths through the SRAMs rest on their typical-only models.
- rel-3b's frozen sign-off ran at 4 jobs and rel-3's at 8; the checks'
  figures do not depend on the job count, and the slack figures that both
  runs share are equal.
