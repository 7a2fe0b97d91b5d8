=============
Trial netlist
=============

The first full synthesis and placement of the whole design, all ten macros and
every unit at full size. The first run (trial-32) had ``LANES`` = 32, RTL from
commit ``e463a67`` and flow scripts from ``5587558``. The count chose 16 lanes,
and the second run (trial-16) is commit ``0d8333d`` with the same flow scripts.
Both ran ``make place`` into a build folder of their own.

Cell count per unit
===================

From ``build/flow/reports/synth_cells.txt`` after ORFS synthesis (ABC mapped,
before scan replacement, buffering and repair).

============== ================ ======== =========== ========== ==============
Unit           Module           Cells    Sequential  Area um2   Plan estimate
============== ================ ======== =========== ========== ==============
u_array        nce_mac_array    50,123   6,146       6,865.7    27,000
u_regs         nce_regs         10,790   2,021       1,372.8    5,000 (with
                                                                bridge)
u_mem          nce_mem          7,589    1,322       961.4      4,500
u_softmax      nce_softmax      5,716    759         708.9      5,000
u_seq          nce_seq          3,269    546         411.4      3,000
u_rvq          nce_rvq          2,381    579         315.5      3,500
u_framer       nce_framer       2,019    734         308.6      1,500
u_wstream      nce_wstream      677      283         106.0      800
u_code_out     nce_code_out     523      136         81.4       400
u_apb_bridge   nce_apb_bridge   367      150         57.1
u_resets       nce_resets       60       21          9.5        300 (shared)
(top)          nce              9        0           0.6
total                           83,523   12,697      11,198.7   51,000
============== ================ ======== =========== ========== ==============

The array is nearly twice its estimate. Its unit synthesis puts about 21,000
cells in the 32 pre-subtractors and multipliers, 10,300 in the accumulators
and 5,100 in the requantizer, and about 4,500 of its cells are inverters on the
QN outputs of the kit's flops. The registers are twice their estimate because
the register map holds 1,024 descriptor bits, the counters and their
snapshots, and three wide descriptor read multiplexers.

Choice of LANES
===============

At 32 lanes the design is 83,523 cells, and the same synthesis at 16 lanes
gives 61,941 (the array's area falls from 6,866 to 4,070 um2). The 16-lane
design is 11,900 cells from the 50,000 estimate, against 33,500 at 32 lanes, so
``LANES`` is set to 16. Both are within the sign-off ceiling of 150,000
synthesized cells. At 16 lanes a pass takes two cycles, and the bench figures
(commit ``0d8333d``, ``signoff run --only design,bench``) are lanes 16,
conv_busy_pct 100, rvq_stage_cycles 521 (260.5 when scaled to 32 lanes, limit
270) and rvq_turnaround_cycles 11 (limit 14).

The same bench on the RTL of ``4299f59`` with ``LANES`` set to 32 in a
scratch copy (run lanes-32, ``signoff run --only design,bench``, 17 of 17
runs passing) reads lanes 32, conv_busy_pct 100, rvq_stage_cycles 264 and
rvq_turnaround_cycles 9. RVQ_STAGE_MAX counts stage 3 up to the cycle its
index is final, so the 32-lane stage is not half the 16-lane one. Both meet
the goal of 270 cycles at 32 lanes, scaled with the lane count.

Placement
=========

=============================== ====================== ======================
Figure                          trial-32               trial-16
=============================== ====================== ======================
Core (um)                       263.3 x 252.7          242.7 x 252.7
Die (um)                        267.6 x 257.0          247.1 x 257.0
South strip                     0.72 um                0.72 um
Spine width                     65.2 um                54.9 um
Aspect ratio                    1.04                   1.04
Cells after scan replacement    12,109.5 um2           9,196.6 um2
Utilization at floorplan        56.0%                  56.0%
Utilization after placement     57%                    57%
Worst setup slack, SS           +132.0 ps              +182.1 ps
Total negative slack, SS        0                      0
Worst hold slack, FF            not read               -6.3 ps (no repair)
=============================== ====================== ======================

Every flop but the six of the reset synchronizers, which have an asynchronous
reset, is a scan flop. The floorplan check passes on trial-16 (utilization,
aspect ratio, columns and pin faces, spines, keep-outs, pin sides, layers).

Setup is timed with 5% derate on cells and nets, 10% on the SRAMs'
typical-only views and 35 ps of uncertainty, as ``constraints/func.sdc``
sets them.

Worst paths
===========

In trial-16 the worst core_clk path, +182.1 ps, runs inside the softmax from
its score store to the far flag of the distance step. The array is no longer
among the worst paths.

In trial-32 the worst setup path after detailed placement starts at the ``wgt_valid`` port
(590 ps of input delay) and ends at the enable of the weight stream's clock gate
``u_wstream/u_high_gate``:

.. code-block:: text

   590.0  590.0 ^ input external delay
    50.5  640.5 ^ wgt_valid (in)
    53.6  694.1 ^ wire9459/Y (BUFx12f_ASAP7_75t_R)
    ...
    35.8  955.0 ^ u_wstream/u_high_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
                   1086.9   data required time
                    132.0   slack (MET)

It leaves 132 ps, but it goes against the plan's rule that the weight port's
inputs go straight to port registers, and the clock tree will take some of the
slack, so the enable should come from the port register.

The other worst core_clk paths of trial-32 start at ``scan_en`` (timed
against ``core_clk`` in the flow, held by case analysis in sign-off), the
requantizer's step counter and the softmax score store. The commit message of
``54fc727`` quotes a core of 232.8 um, 7,095 scan flops and +52 ps of slack.
Those came from a development netlist outside the repository, not from this
RTL. The real trial-32 figures are in the table above.

Hold at FF in trial-16 is -6.3 ps before any repair, from the weight
stream's registers into the data pins of ``u_wgt1``, with ideal clocks. The
SRAM inputs need about 50 ps of hold, and hold repair comes after the clock
tree. For trial-32 only the first path group's hold (+0.8 ps) was read, not
the worst over all groups.

What was not run
================

No clock tree, routing, parasitic extraction or sign-off timing. The slacks
above rest on placement estimates with ideal clocks and on the SRAMs'
typical-only views, so they are estimates.
