==============
Power recovery
==============

Release 1.1 brings the power that sign-off measures on the workload down to
60 mW, with the standard cells alone at most 13.3 mW, for the frozen design
and the kit-update ECO alike. Sign-off's power check runs the workload on the
routed netlist and reads the activity into OpenSTA at TT; its figure
``power_mw`` adds the specification's 32 mW of macro figures to the measured
sum. The figures below come from that check's ``power/instances.tsv`` and
``report.json``.

Release 1.0
===========

Run rel-4 measured 71.2 mW, 39.2 mW of it in the design:

============================================ ========
Part (rel-4)                                 mW
============================================ ========
SRAM models, ten clock pins at 1.345 pJ an   24.45
edge on every cycle, whatever ``ce_in``
Clock network (sign-off's clock figure)      5.65
Flip-flops and latches                       3.88
Other logic                                  5.23
Leakage, inside the rows above               1.53
============================================ ========

By unit: ``u_mem`` 25.77 mW (the macros and their capture logic),
``u_array`` 7.69, cells at the top level (the clock tree and port buffers)
4.53, ``u_seq`` 0.67, and 0.6 mW for the rest. The chip enables of the ten
macros were high in 0.5% (key and value caches) to 28% (``u_wgt1``) of the
workload's cycles, and 651 of the 927 clock gate copies ran their registers'
clock in fewer than 10% of the cycles while the tree clocked every copy in
every cycle. By our estimate from the tree's switching power, about half of
its switched capacitance was the copies' clock pins (2.27 fF each, whatever
the gate's size).

Changes
=======

* ``1e98b3d``: each SRAM wrapper clocks its macro through a clock gate on
  the chip enable. The least setup slack on any ``ce_in`` pin in rel-4 was
  386 ps at SS, so the enable reaches the gate one gate delay earlier with
  room to spare.
* ``5963939`` to ``f262336``: the clock tree ends at gate copies that drive a
  leaf buffer for each cluster of up to 16 registers, up to four clusters a
  copy, so the tree reaches 658 cells (610 copies and 48 stand-in buffers)
  where it reached 1,042 (927 copies and 115 buffers). The west spine keeps
  one cell a cluster. The plan's section on clock trees gives the reasons.

Trials of the tree
==================

cts-1 and cts-2 took the clock tree stage alone on the detailed placement of
``1e98b3d``. In cts-1, with leaf buffers in all three regions, the west
spine's registers came last before the regions were balanced (395.6 ps mean
at SS, against 305.3 ps south and 330.1 ps east), and the target came to
399.2 ps, at the 400 ps insertion limit. cts-2 gave the west spine one cell a
cluster and brought the target to 376.3 ps. In it an SRAM gate was joined
144 um out on a first-level branch of the west tree, which made every group
below that branch late, so the SRAM gates now join only nets at the foot of
the tree. cts-2 stopped before it wrote its database: its script was edited
while it ran, and OpenROAD reads a script as it goes. Scripts of a running
stage are not edited since.

Run r11-1
=========

``make signoff THREADS=8`` in a checkout of ``799ae38`` (the tree above, the
register-name hook and the new target checks), from the detailed placement
of the same inputs. Flow to GDS 7,261 s, detailed route 42 min 45 s with 0
markers at a peak of 32.8 GB. The stage reports::

    199 clock gates in 610 copies, 48 ungated groups, 695 leaf buffers
    core_clk target 385.2 ps at SS
    early groups, round 0: 264 delay buffers   (47, 7 and 2 in rounds 1 to 3)
    global route: worst slack max 61.9
    Vt repair: 0 cells to SLVT, 0 refused for hold, setup 88.8 ps, hold -6.2 ps, SLVT 21.8%

The routed layout is in ``power-run-routed.png`` beside this record.

Its sign-off failed gatesim, equiv, rtl, structure, crossings, power, ir and
parasitics for one fault of the new tree: a stand-in buffer and its output
net had the same name (``apb_pclk_ungated_0``), and so did every leaf buffer
and its net. The netlist reader refused the Verilog, and the 743 nets had no
parasitics::

    error run: yosys exited with 1: .../layout/final.v:73587: ERROR: Cannot add cell `\apb_pclk_ungated_0'
      because a signal with the same name was already created at .../layout/final.v:67878.7-67878.25!
    fail SS: 743 of 73714 loaded nets have no or partial parasitics (unrouted or open?)

``f262336`` names the nets apart and stops the stage on any net named as an
instance. To measure the power of this layout before a new run, the 743 nets
were renamed in a copy of the final database (nothing else changed), and
sign-off's power, ir, parasitics, slack, electrical and clocks checks were
run on the copy (r11-1r); all six passed. check_targets read the copy and
sign-off's parasitics.

Results
=======

================================ ========== ============== ==========
Figure                           rel-4      r11-1r         Limit
================================ ========== ============== ==========
``power_mw``                     71.21      47.61          60.0
Standard cells                   14.76      13.04          13.3
SRAM models                      24.45      2.57
Clock network (sign-off)         5.65       4.08
Flip-flops and latches           3.88       3.86
Other logic                      5.23       5.10
Leakage, inside the rows above   1.53       1.54
Setup at SS, func                +58.9      +83.2          +40.0
Hold at FF, func and shift       +5.9, +5.0 +7.5, +4.2     0
Static IR drop                   1.89%      1.06%          3%
core_clk skew at SS              55.7       78.5           60
core_clk insertion at SS         376.2      406.9          400
================================ ========== ============== ==========

By unit in r11-1r: ``u_array`` 7.75 mW, ``u_mem`` 3.79, top-level cells
2.57, ``u_seq`` 0.66, ``u_regs`` 0.45, and 0.38 mW for the rest. The macros
drew 0.14 to 0.19 mW each, and the weight tiles 0.41 and 0.87 mW. The clock
network splits into the tree's buffers (1.60 mW), gate copies (0.65), the
early groups' delay buffers (0.59), leaf buffers (0.86), trunk and region
roots (0.12) and stand-ins (0.11).

The SRAM figure rests on the macro model, which draws its clock energy on
every edge and has a typical view only, so it is an estimate.

What is open
============

Both power figures meet their limits on this layout, with 0.26 mW left under
the cell limit, against 0.20 mW that the ECO added in eco-4. The clock tree
misses its own targets with extracted parasitics: skew 78.5 ps and insertion
406.9 ps at SS (47.7 ps and 249.2 ps at FF). The latest sink is the clock
pin of ``u_act1`` (406.9 ps), whose gate was joined 42 um out on a west foot
net, then ``u_value`` (387.5 ps) and the leaf groups of ``u_mem``'s east
capture gate (up to 387 ps). The earliest are leaf groups of the array's
carry gates (328 to 340 ps), whose leaf buffers drive eight registers at up
to 52 ps of slew. At the clock tree stage, on the flow's estimate, the same
tree read 58.5 ps (rel-4's tree read 63.4 ps there and 55.7 ps at sign-off),
so the estimate that the balancing steps use does not hold for the leaf
level.

A second attempt at the SRAM clocks, trial cts-3 (branch ``sram-sinks``,
not merged), made each SRAM gate a sink of the register tree at its macro's
pin, sized and delayed with the register groups, in place of joining the
built tree. On the same placement and the stage's own estimate it made
things worse: the east tree's mean before balance rose from 327 to 391 ps
(the gates of ``u_cb0`` to ``u_cb2`` stand at the east edge, beyond the
spine's registers, which we take to be the cause but did not trace), the
target rose from 385.2 to 403.4 ps, and the SRAM clock pins came at 395
to 432 ps. It was stopped after the tree was balanced.

The estimate from the global route matches the extraction much better. On
r11-1's global route database it gave 75.9 ps of core skew at SS (370.0 to
445.9 ps, about 37 ps above the extraction's arrivals, with 33 ps of spread
in that offset from pin to pin), and it named the same early groups (the
leaves of the carry and softmax gates) and the same late sinks (``u_act1``,
``u_value``, the east capture leaves). A third attempt, trial grt-b1 (branch
``grt-balance``, not merged), moves the balancing procedures into a file
that both stages source and sizes and delays the groups again on the global
route's estimate. On r11-1's clock tree database the balance itself ran
(target 400.3 ps on that estimate, 26 delay buffers), but the electrical
repair after it stopped with ``[ERROR EST-0104] inconsistent parasitics
state``, both inside the repair's incremental route and with the balance in
an incremental route of its own. Its effect on the skew was not measured.

The early groups' 320 delay buffers cost 0.59 mW. Run r11-2, with the names
fixed and nothing else changed, was started at ``b312558``; it ended with the
working session at 80% of detailed routing's first pass, and was not
measured. Its clock tree and global route databases were kept: the release
run, whose flow up to routing has the same inputs, builds the same tree.

Clock balance after routing
===========================

The fourth attempt keeps the tree and balances it where the parasitics are
exact: after routing, on the flow's extraction, by the Vt of the tree's own
buffers and gates (``c525083``; the plan's section on clock trees gives the
rule). The three Vt of a cell share one layout, so a swap changes no wire
and the extraction stays valid.

Trial vt-1 ran the post-route stage of ``c525083`` at 4 threads on r11-1's
detailed route database and its post-route extraction (2 min 45 s for the
stage). Its report ``post_route.clock_swaps.txt``, shortened::

    before: core_clk at SS 325.2 to 406.9 ps, skew 81.7 ps, median 355.7 ps; setup 88.8 ps, hold -6.2 ps
    late u_mem/u_act1/u_sram/clk  u_mem/u_act1/u_clock_gate/u_icg ICGx5_ASAP7_75t_L -> _SL: skew 81.7 -> 68.9 ps
    late u_mem/u_act1/u_sram/clk  clkbuf_leaf_22_core_clk_west BUFx5_ASAP7_75t_L -> _SL: skew 68.9 -> 62.2 ps
    late u_mem/u_value/u_sram/clk u_mem/u_value/u_clock_gate/u_icg ICGx5_ASAP7_75t_L -> _SL: skew 62.2 -> 58.4 ps
    early u_array/difference_6[0] u_array/u_carry_6_gate/u_icg_leaf_101 BUFx2_ASAP7_75t_L -> _R: skew 58.4 -> 57.6 ps
    ...
    early u_array/half_3 core_clk_ungated_leaf_679 BUFx2_ASAP7_75t_L -> _R: skew 50.5 -> 48.1 ps
    after: core_clk at SS 331.8 to 379.9 ps, skew 48.1 ps, median 354.9 ps; setup 88.8 ps, hold -6.2 ps; 18 swaps

Twelve cells went to SLVT (the SRAM gates of ``u_act1`` and ``u_value``, the
foot buffer and a first-level buffer over ``u_act1``, and eight gate copies
of the late groups) and six leaf buffers to RVT. Measured on the same
extraction in a session of its own, with both corners: skew 81.7 to 48.1 ps
at SS and 52.1 to 41.8 ps at FF, insertion 406.9 to 379.9 ps at SS. Setup
stayed at +88.8 ps, and the hold repair that follows made the same swap and
left the same two endpoints (+2.0 ps) as in r11-1.

r11-1's own extraction read 81.7 ps of skew and +88.8 ps of setup before
the repair, where sign-off read 78.5 ps and +83.2 ps on the renamed copy. In
the release run, whose flow up to routing has the same inputs but the nets
named apart, the same stage read 78.5 ps and +83.2 ps before the balance, as
sign-off did. So the difference came from r11-1's 743 nets named as their
instances, which we take to have been misread in its extraction (not
traced), and trial vt-1's figures are on that extraction. The release run
is the first whole run with this stage; its figures are in section Release
run.


Release run
===========

Run rel-5 is release 1.1's ``make signoff THREADS=8``, from an empty build
folder in a clean clone of ``c525083``, started at 13:55 UTC. Its flow up to
routing has the inputs of r11-2, and its clock tree and global route
databases came out byte for byte the size of r11-2's. Flow 6,869 s, frozen
sign-off 1,930 s, SIGNOFF PASS with 28 checks; ``check_targets`` passed all
nine targets, and the scan shift and four-state runs passed.

The clock balance after routing (``post_route.clock_swaps.txt``)::

    before: core_clk at SS 328.3 to 406.9 ps, skew 78.5 ps, median 360.6 ps; setup 83.2 ps, hold 3.8 ps
    late u_mem/u_act1/u_sram/clk u_mem/u_act1/u_clock_gate/u_icg ICGx5_ASAP7_75t_L -> ICGx5_ASAP7_75t_SL: skew 78.5 -> 65.7 ps
    late u_mem/u_act1/u_sram/clk clkbuf_leaf_22_core_clk_west BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL: skew 65.7 -> 59.3 ps
    early u_array/difference_5[27]$_DFF_P_/CLK u_array/u_carry_5_gate/u_icg_leaf_88 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R: skew 59.3 -> 52.8 ps
    late u_mem/east_capture[79]$_DFF_P_/CLK u_mem/u_east_gate/u_icg_leaf_346 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: skew 52.8 -> 52.7 ps
    late u_mem/east_capture[205]$_DFF_P_/CLK u_mem/u_east_gate/u_icg_leaf_343 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: skew 52.7 -> 52.6 ps
    late u_mem/east_capture[91]$_DFF_P_/CLK: no swap narrows the spread
    early u_array/difference_5[27]$_DFF_P_/CLK u_array/u_carry_5_gate/u_icg_1 ICGx3_ASAP7_75t_L -> ICGx3_ASAP7_75t_R: skew 52.6 -> 51.3 ps
    early u_array/difference_6[13]$_DFF_P_/CLK u_array/u_carry_6_gate/u_icg_leaf_103 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R: skew 51.3 -> 50.7 ps
    early u_array/difference_6[6]$_DFF_P_/CLK u_array/u_carry_6_gate/u_icg_leaf_101 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R: skew 50.7 -> 49.1 ps
    after: core_clk at SS 338.4 to 387.5 ps, skew 49.1 ps, median 360.7 ps; setup 83.2 ps, hold 3.8 ps; 8 swaps

Setup and hold did not move with the swaps. ``check_targets`` then read the
same 49.1 ps and 387.5 ps at SS on sign-off's parasitics, and 40.8 ps of
skew at FF (insertion 204.0 to 244.8 ps).

================================ ========== ============== ==========
Figure                           rel-4      rel-5          Limit
================================ ========== ============== ==========
``power_mw``                     71.21      47.61          60.0
Standard cells                   14.76      13.04          13.3
SRAM models                      24.45      2.57
Clock network (sign-off)         5.65       4.08
Flip-flops and latches           3.88       3.86
Other logic                      5.23       5.10
Leakage, inside the rows above   1.53       1.54
Setup at SS, func                +58.9      +83.2          +40.0
Hold at FF, func and shift       +5.9, +5.0 +7.5, +5.0     0
Static IR drop                   1.89%      1.06%          3%
core_clk skew at SS, FF          55.7, 40.3 49.1, 40.8     60
core_clk insertion at SS         376.2      387.5          400
Worst slew at SS                 0.294 ns   0.310 ns       0.32 ns
Wire length                      774,856 um 771,074 um
================================ ========== ============== ==========

By unit in rel-5, in mW: ``u_array`` 7.75, ``u_mem`` 3.79 (the ten macros
2.57 of it: 0.14 to 0.19 each, and the weight tiles 0.41 and 0.87),
top-level cells 2.57, ``u_seq`` 0.66, ``u_regs`` 0.45, and 0.38 for the
rest, against ``u_mem`` 25.77, ``u_array`` 7.69, top level 4.53 and
``u_seq`` 0.67 in rel-4. The standard-cell figure equals r11-1r's to
0.01 mW: the eight swaps of the balance do not show in it.

Sign-off's own ``clock_skew_ns`` figure, which the configuration does not
bound, read 67.3 ps here and on r11-1s, and 59.5 ps in rel-4. It did not
move with the balance, and we have not traced which pins it spans.

The ECO of the release run
--------------------------

rel-5's ECO (eco-5) built in 2,287 s: 77 cells added, 13 resized, 4 moved
and 169 nets routed again with the wires of 73,622 frozen nets kept, 0
markers; the update cost 18.6 ps at SS (+83.2 to +64.6 ps before repair).
Its sign-off then failed ``frozen``, with every other check that had run
passing when the run was stopped::

    FAIL  frozen       5 of 6 items passed, 220 s
            fail clock_tree: 2 changes: u_mem.u_east_gate.u_icg_3 (was ICGx5_ASAP7_75t_L ..., is ICGx5_ASAP7_75t_SL ...),
            u_mem.u_value.u_clock_gate.u_icg (was ICGx5_ASAP7_75t_L ..., is ICGx5_ASAP7_75t_SL ...)

The ECO runs the frozen design's post-route stage, and the clock balance
there had swapped two gates in the ECO too, while the ECO keeps the frozen
clock tree. ``051b536`` runs the balance in the frozen design only. In
rel-5's build folder at ``051b536`` the frozen post-route stage ran again
and wrote a database with rel-5's SHA-256, so the frozen final database did
not change. The ECO half of ``scripts/signoff.sh`` then ran again (eco-5,
from the ECO's post-route stage on; its repair and route were up to date):
the balance reported the ECO's tree and swapped nothing (51.2 ps, 393.5 ps
at SS on the flow's extraction), the ECO's sign-off gave SIGNOFF PASS with
29 checks, ``frozen`` among them (0 clock tree changes), and ``check_eco``
and the ECO's scan shift passed.

================================ ========== ============== ==========
Figure                           eco-4      eco-5          Limit
================================ ========== ============== ==========
``power_mw``                     71.4       47.79          60.0
Standard cells                   14.96      13.21          13.3
SRAM models                                 2.58
Clock network (sign-off)                    4.13
Flip-flops and latches                      3.88
Other logic                                 5.20
Leakage, inside the rows above              1.54
Setup at SS, func                +71.1      +64.9          0
Hold at FF, func and shift       +5.6, +5.6 +7.7, +6.3     0
Static IR drop                   1.89%      1.06%          3%
core_clk skew at SS, FF          57.9       51.2, 42.3     60
core_clk insertion at SS         381.7      393.5          400
Worst slew at SS                 0.274 ns   0.297 ns       0.32 ns
Clock slew at TT                            58.7 ps        60 ps
================================ ========== ============== ==========

The ECO added 0.17 mW of standard-cell power (0.20 mW in eco-4) and 2.1 ps
of skew at SS (2.2 ps in eco-4), which leaves 0.09 mW under the cell limit.
eco-4's cell figure is rel-4's 14.76 mW and the 0.20 mW that eco-4 added.

Open
----

Both power targets and every target of release 1.0 are met in both designs.
The two verdicts come from one build folder at two commits (``c525083`` for
the frozen half, ``051b536`` for the ECO half), not from one clean run; the
flows of the two commits differ only in the ECO's clock balance, and the
frozen database was shown to be the same. The delay buffers of the early
groups (0.63 mW in rel-5) are the largest part of the clock network that no
attempt has removed yet.
