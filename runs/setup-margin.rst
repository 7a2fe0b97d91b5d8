===================
Setup margin at SS
===================

Sign-off of run rel-1 passed functional setup at SS by only 3.3 ps. The plan
keeps 40 ps at SS for the kit update, or the update's measured cost plus
10 ps where that is larger. The kit update's record measures 35.4 ps on this
same path, so the frozen design has to keep 45.4 ps. This record covers run
margin-1, which takes commit ``8a920d8`` (RTL changes ``50236c9`` and
``8a920d8`` on the frozen ``5e253d8``) with the flow scripts of ``303c658``
through synthesis, floorplan, placement, clock tree and global route at 2
threads, and compares it with rel-1.

Cause
=====

Sign-off's worst functional setup path at SS in rel-1 runs from the memory
clearing flag of ``u_mem`` to a write data pin of ``u_cb2`` in column D::

    Startpoint: u_mem/clearing$_SDFF_PP1_
    Endpoint: u_mem/u_cb2/u_sram
                        0.0229    0.0027    0.5305 ^ u_mem/clearing$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
         4    3.1730    0.0515    0.0790    0.6095 ^ u_mem/clearing$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
         4   19.3120    0.0891    0.0520    0.6615 ^ u_mem/place12156/Y (BUFx3_ASAP7_75t_L)
       134   89.3853    0.1168    0.0791    0.7406 ^ u_mem/place12153/Y (BUFx10_ASAP7_75t_L)
         2   19.0463    0.1624    0.2208    0.9614 ^ u_mem/_10205_/Y (AND2x2_ASAP7_75t_R)
         2    9.3536    0.0642    0.0938    1.0552 ^ u_mem/place10753/Y (BUFx2_ASAP7_75t_L)
         ...
         2   27.6867    0.0733    0.0725    1.4084 ^ u_mem/place10749/Y (BUFx5_ASAP7_75t_L)
                        0.1266    0.0512    1.4596 ^ u_mem/u_cb2/u_sram/wd_in[222] (fakeram7_256x256)
                        0.0286    0.0023    1.5479 ^ u_mem/u_cb2/u_sram/clk (fakeram7_256x256)
                                            0.0033   slack (MET)

One flag gated the write data, enables and address muxes of all ten macros,
about 870 pins across the whole core. Its buffer tree ended in a BUFx10 with
134 loads, whose slow edge made each write data gate take 221 ps. There was
one gate per bit for the six streamed macros in columns A, C and D, so the
gated bit then crossed the core to column D through five more buffers. The
flag is also clocked 159 ps later than ``u_cb2`` (530.5 ps against 371.9 ps
after the period), which the clock tree decides and this change does not
touch. Eighteen of the 20 worst core_clk paths in the flow's final report
start at the flag, and the first other one is
``u_array/u_requant/step[1]`` to ``rq_data[227]`` at +67.7 ps. The write data
itself is not the problem: from the weight stream's registers to the write
pins of column D rel-1 keeps +325.0 ps.

Fix
===

``nce_mem`` now has one clearing flag and 8-bit address counter for each
macro column (A: ``u_wgt0``, ``u_wgt1``, ``u_key``; B: ``u_value``,
``u_act0``; C: ``u_cb3``, ``u_act1``; D: ``u_cb0``, ``u_cb1``, ``u_cb2``), and
each column gates its own write data. The four counters start together at
reset and count in step, so every macro sees the same clearing writes as
before, and ``ready`` rises in the same cycle (taken from column B). No port
of the unit changed. The flags and counters are packed vectors with a keep
attribute, and the netlist has all 36 flops under their RTL names
(``clearing[0]`` to ``clearing[3]``, ``clear_address[0]`` to
``clear_address[31]``). In margin-1 the placer put the flags of columns B, C
and D within 25 um of their macros' pin edges. The flag of column A went to
the far side of the west spine, at x = 89.3 um against column A's pin edge at
35.4 um. Its path to ``u_wgt1`` is the worst clearing path after the
second global route (+245.5 ps, against +302.5 ps in column D, +432.9 ps in
column B and +441.8 ps in column C).

The first version held the counters in an unpacked array and read each flag
through a local alias. Synthesis then named the counter bits
``clear_address[0][0]`` to ``clear_address[1][15]`` and the flags after the
alias (``wide[0].clearing_here``), names that do not match the RTL's, so
that version was rewritten before anything was committed. The softmax store had the same fault, and ``8a920d8`` makes it one
packed vector of 512 bits.

Results
=======

The rows at the clock tree and after a second global route come from an own
timing script on each run's databases, with the same settings for both runs:
the clock tree database with placement parasitics, and the global route
database routed again by the flow's global route settings, with its
parasitics and no repair. The other rows are the flow's reports and
sign-off's.

=============================================== ============== ==============
Figure (setup at SS unless stated)              rel-1          margin-1
=============================================== ============== ==============
Synthesized cells                               62,666         63,554
Cells in ``u_mem``                              7,589          8,752
Utilization at the frozen outline               55.99%         56.11%
Clearing to the write pins of ``u_cb2``,        +289.2 ps      +455.8 ps
detailed placement, ideal clocks
Worst clearing path, clock tree                 +195.0 ps      +302.3 ps
                                                (``u_cb1``)    (``u_wgt1``)
Worst clearing path, second global route        +82.5 ps       +245.5 ps
                                                (``u_cb2``)    (``u_wgt1``)
Worst core_clk path, detailed placement         +162.1 ps      +147.4 ps
Worst core_clk path, clock tree                 +36.5 ps       +86.7 ps
Worst core_clk path, global route               +53.3 ps       +50.4 ps
Worst core_clk path, second global route        +48.5 ps       +41.8 ps
Global route overflow and track usage           0, 16.7%       0, 17.0%
Hold buffers at global route                    1,272          1,390
Sign-off, worst functional setup                +3.3 ps        not run
=============================================== ============== ==============

With the same estimate at both runs, the worst clearing path gained 163 ps
after global route and 107 ps at the clock tree. In rel-1 the second global
route read that path 79 ps better than sign-off did, and even with that
allowance margin-1's clearing paths keep well over 45.4 ps. They no longer
appear among the 20 worst core_clk paths of any stage.

The worst core_clk paths of margin-1 after global route run from
``u_array/half_3`` to the multiplicand registers of lanes 8 to 14 (+50.4 ps in
the flow's report). ``half_3`` drives the half select of all 16 lanes through
a buffer tree whose last stage has 43 loads, and it is clocked 178 ps later than its capture
registers (547.5 ps against 369.1 ps). In rel-1 the corresponding paths were
``u_array/first_6`` into the accumulators, at +53.3 ps. These paths are
unchanged by this fix, and at global route they are close to the 45.4 ps
that the plan keeps. Whether they hold it at sign-off is open.

The worst path at detailed placement, ``u_softmax/held_distance[10]`` to
``store[498]`` (+147.4 ps, against +181.6 ps on the same step in rel-1), runs
through the exponential logic. Its mapping changed with the store's new
form, and after global route it keeps +75.7 ps.

The changed RTL passes ``signoff run --only design,bench`` (17 of 17 runs,
lanes 16, conv_busy_pct 100, rvq_stage_cycles 521, rvq_turnaround_cycles 11),
``--only mutants,coverage`` (26 of 30 and 16 of 20 mutants caught with the
same eight survivors as rel-1, 99.4% of lines and 99.2% of branches) and, with
margin-1's detailed placement standing in for the final database, ``--only
equiv`` (10,985 registers) and ``--only rtl`` (11,061 registers), both without
the store's former ``[[retimed]]`` entry.

Not run
=======

Detailed routing, extraction and sign-off timing were not run on margin-1, so
its sign-off slack is not known. The figures above rest on placement and
global route estimates and on the SRAMs' typical-only views. The clock skew
against the clearing and ``half_3`` paths belongs to the clock tree, which
this run left as it was. Margin-1 ran at 2 threads and rel-1 at 5 to 8, so
placement differs between them for that reason as well.

Setup repair after routing
==========================

In rel-1 the flow's own timing read the worst setup path 50 ps better at
global route (+53.3 ps) than sign-off did with extracted parasitics
(+3.3 ps), and the kit update's record shows how strongly these paths follow
wire capacitance. Estimates therefore cannot be trusted to keep 45.4 ps to
sign-off, so the flow now has a stage ``post_route`` between detailed routing
and fill. It extracts the routed database with the kit's rules in a session
of its own (extraction drops the router's patches from the database it runs
in), reads that SPEF for both corners, and then swaps the slowest LVT or RVT
cell of the worst setup path to SLVT until setup at SS reaches 55 ps. The
three Vt of a cell share one layout, so a swap keeps every wire and the
extraction stays exact. A swap that takes hold at FF under 10 ps (or under
the hold slack it started from) is taken back, and the stage stops at 30%
SLVT.

We tried the stage on rel-1's routed database (flow ``d84a33a``, 2 threads)::

    Found 988 unannotated drivers.
    worst slack max 3.3
    Vt repair: 5 cells to SLVT, 0 refused for hold, setup 56.7 ps, hold 2.1 ps, SLVT 21.1%

The five cells are the write-data gates of the old shared clearing flag
(``u_mem/_10205_``, ``_10182_``, ``_10172_``, ``_10174_``, all AND2x2 RVT) and
one buffer of its tree. The slack before repair equals sign-off's +3.3 ps
for rel-1, which confirms that the stage sees what sign-off sees. The 988
unannotated drivers drive no wire: 911 are the outputs of the tree builder's
dummy loads (``clkload*``), 17 are the unread inputs listed under
``[[allow]]`` (``pcm_data[31:18]``, ``apb_pprot``, ``apb_penable``) and 59 are
cell outputs in ``u_regs``, ``u_rvq`` and ``u_apb_bridge`` that drive nothing
(``report_parasitic_annotation -report_unannotated``). Hold at FF stays at rel-1's figure, which the repair did not
lower. Run rel-2 is the first whole run with this stage.
