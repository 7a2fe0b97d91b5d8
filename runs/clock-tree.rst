==========
Clock tree
==========

We rebuilt the clock trees of run rel-1 on its own placement (RTL ``5e253d8``,
the rel-1 databases up to detailed placement) and took them through global
routing. Nothing here was routed in detail, extracted or run through
sign-off, so every figure of the new trees below is the flow's own, from
placement or global-route estimates.

Cause
=====

In rel-1 the tree builder put the 189 core clock gates on a tree of their own
and the 772 ungated registers on another, and balanced each gate's branch and
the register tree with chains of BUFx12 delay buffers. It sizes such a chain
from one buffer that drives nothing, so the chains came out long. The
register tree started behind twelve of them::

    delaybuf_69_core_clk/Y (BUFx12_ASAP7_75t_L)   0.0453
    ...
    delaybuf_80_core_clk/Y (BUFx12_ASAP7_75t_L)   0.3111
    clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L) 0.3350

Below that, each gate drove a subtree of its own, one to four levels deep by
how many registers it had and how far they spread. The register arrivals
ranged over 395 to 627 ps at SS, and hold repair added 7,817 buffers.

The builder's H-tree has a second fault on this floorplan. Its branch points
fall on the centre macro columns B and C, and the builder moves them off the
macros, so a branch beside the columns drives leaves on their far side. In our
first trial with the whole die as one tree, one such wire cost 75 ps::

    clkbuf_5_30__f_core_clk  BUFx16f at (97.5, 86.9)   A 201.1 ps
    clkbuf_leaf_125_core_clk BUFx12  at (162.7, 136.7) A 276.5 ps

Design
======

Every register now sits exactly one cell below the tree: its clock gate, or a
buffer of its own where it has no gate. A clock gate whose registers number
more than 16 or spread over more than 30 um (half perimeter) is copied, with
the same enable and test enable, once for each cluster, and each copy is
placed at the centre of its cluster. The 199 gates of the netlist become 936.
The gates' own nets need no tree, and ``repair_design`` buffers the enable and
``scan_en`` nets that the copies load.

The core clock is split into three regions around the centre columns (the
west spine, the east spine and the south band), found from the macros that
stand clear of the core's edges. Each region gets a root buffer at the centre
of its sinks and a tree of its own from the builder, built with ``-clk_nets``
on the region nets and ``-no_insertion_delay``. A BUFx16f at the port drives a
trunk to each root, laid along the south edge and then north through the
spine, with a repeater every 60 um. The regions are then brought to the
latest one's mean arrival by whole buffers in front of their roots (two for
the south band and one for the east spine in this placement).

The rest is balanced on the timer. Each gate copy and ungated buffer is
resized a step at a time (ICGx1 to ICGx5, BUFx2 to BUFx12) until its
registers' mean arrival at SS is within 4 ps of the core clock's median. A
cell whose registers already see 44 ps of clock slew at SS is not made
smaller. The SRAM clock pins join the tree after that, each through a BUFx12
at the macro's pin, fed from the free-running net whose trial arrival comes
nearest the median, and the cells are sized again for the load that those
wires add.

``apb_pclk`` and ``pcm_clk`` keep one small tree each and take a chain of
eleven and ten buffers at their root that brings their mean arrival to the core
clock's. In ``shift`` one tester clock drives all three ports, and in ``func``
they are asynchronous, with port budgets from their own mean arrival.

Hold is repaired in ``func``, then in ``shift`` (three clocks as one, the
reset ports timed against them), and ``func`` is read back and repaired again
where the ``shift`` repair upset it. Global routing does the same on its own
estimate, where needed. No exception was added to ``shift``: once the three
trees arrive together, the synchronizer first stages, the reset
synchronizers and ``scan_out`` need at most 35 ps of hold repair.

Results
=======

The runs are cts-8 (clock tree stage, 25 min 54 s at 5 threads) and grt-8
(global routing on it, 16 min 4 s at 4 threads). Skew is the spread of the
late arrivals over every register clock pin and the ten SRAM clock pins,
measured as the project's target check measures it, but on the stage's
estimate. Slacks are the flow's, setup at SS, hold as the worst of SS and FF,
``shift`` with removal included.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
     - cts-8
     - grt-8
   * - core_clk skew SS / FF, ps
     - 236.2 / 145.0
     - 54.3 / 33.9
     - 55.1 / 42.5
   * - core_clk arrivals SS, ps
     - up to 552.8
     - 318.5 to 372.8
     - 328.1 to 383.2
   * - core_clk arrivals FF, ps
     - not recorded
     - 198.2 to 232.1
     - 203.4 to 245.9
   * - apb_pclk skew SS, arrivals SS, ps
     - not recorded, mean 140.6 (flow)
     - 7.1, 350.6 to 357.7
     - 7.4, 356.8 to 364.2
   * - pcm_clk skew SS, arrivals SS, ps
     - not recorded, mean 133.3 (flow)
     - 8.9, 329.8 to 338.7
     - 10.1, 335.2 to 345.2
   * - Worst register clock pin slew at TT
     - 138.1 ps, 34 pins over 60
     - 51.2 ps, none over 60
     - 57.3 ps, none over 60
   * - Hold buffers
     - 6,545 + 1,272 = 7,817
     - 3,994
     - 3,994 + 410 = 4,404
   * - func setup WNS
     - +3.3 ps (flow +6.9, +53.3)
     - +65.8 ps
     - +21.1 ps before repair, +67.7 after
   * - func hold
     - +2.6 ps at FF (flow +15.3, +15.0)
     - +15.0 ps at FF
     - -3.3 ps before repair, +11.2 after
   * - shift hold, removal included
     - -367 ps SS, removal -99, output hold -145
     - -34.8 ps before repair, +19.5 after (FF)
     - +11.1 ps, no repair needed

The rel-1 figures are sign-off's on extracted parasitics, with the flow's own
in parentheses where sign-off has none. The cts-8 arrivals and skews are on
placement estimates with the flow's M5 clock wire, those of grt-8 on
global-route estimates. The TT slew was read in sessions of their own with
the TT libraries. The worst shift path before repair was the removal check of
``u_resets/u_core_stop``, as in rel-1, now 35 ps short instead of 99.

Global routing had no overflow (16.56% of tracks) and repaired setup, which
read +21.1 ps on the routed estimate, and hold, with 410 buffers.

The hold buffers that remain are mostly on scan inputs. Of the 3,294 cells
named ``hold*`` in grt-8, followed through any buffers after them, 2,562 end
at an SDFH ``SI`` pin, 701 at a ``D`` pin and 7 at a reset synchronizer's
``RESETN``. None ends at a macro input. A shift path from one scan flop to
the next has no logic, so it needs a buffer wherever the two registers'
clocks differ by more than the launching flop's clock-to-output less the hold
margin of 15 ps, and the flow times these paths in ``func`` too, since it
leaves ``scan_en`` free.

Failed attempts
===============

Each of these was judged at the clock tree stage on placement estimates, and
the two trials of cluster sizes also at global routing.

- The whole die as one tree, after the gates were split: the gates' clock pins
  spread over 250 to 335 ps at SS, from the detours around the centre columns.
  ``-balance_levels`` changed nothing, and clusters of 30 sinks within 60 um
  spread them over 220 to 310 ps.
- Region trees fed straight from the port: ``repair_clock_nets`` put one SLVT
  BUFx16f on the trunk, over a macro, and the region roots saw 107 ps of slew.
  The trunk is now laid by the script.
- SRAM buffers at the macro pins on taps up to 143 um away (cts-1): the long
  wires loaded middle levels of the south and east trees and moved their
  registers by 21 ps. cts-1 gave a core skew of 73.5 ps at SS and 35.2 at FF.
- SRAM buffers at the tap (cts-2), with the previous trial's error carried
  into the next estimate: the trials drifted to far taps, and ``u_cb0`` and
  ``u_wgt0`` came out at 373 and 358 ps against a target of 323.
- A radius of 80 um (cts-3): no clock sink stands within 80 um of the clock
  pin of ``u_cb0``, at the north end of the east spine, and the stage stopped.
- SRAM buffers halfway between tap and pin (cts-4, cts-5): 70 um of wire from
  the buffer gave the macro's clock pin 137 ps of slew at SS.
- Clusters of 24 registers within 40 um (cts-6, committed as ``f3f91ea``): core
  skew 60.1 ps at SS on placement estimates and 66.8 at global routing.
- Moving a gate that is late at the largest size up to the input of its tree
  buffer (cts-7): each move upset its neighbours, and the sizing passes did not
  converge (400 to 700 cells changed in every pass). It was dropped.
- Gates of four registers or fewer left whole, however far they spread
  (cts-9, with grt-9): the early tail rose by 4 ps, but the skew at global
  routing stayed at 55.9 ps SS (40.2 FF), the latest arrival went up to
  386.4 ps, and hold took 4,621 buffers against 4,404. It was not kept.
- The mode switch written as a Tcl procedure stopped in the full stage with
  ``can't read "sdc": no such variable``, though the same procedure ran in a
  short session. We did not find the cause, and the stage uses a plain loop.
- A 20 ps lead of the SRAM clocks on their registers, against the macros'
  50 ps input hold: no hold buffer stood in front of a macro input in cts-1,
  so the lead only widened the skew and was dropped.

The earlier trial in this line of work (delay chains of BUFx12 balanced on the
timer, no builder balancing) reached 131 ps of core skew at SS with 535 ps
mean insertion, and 18-buffer chains at the slow clocks' roots.

Not checked
===========

The new trees were not routed in detail, extracted or signed off, so the
sign-off figures of the ``clocks`` and ``slack`` checks, and the target check
on extracted parasitics, are still to come from the next full run. The flow
times SS and FF only, and the clock slew at TT was read in sessions of their
own with the TT libraries, on placement and global-route estimates.
Equivalence with the gate copies was not run. By its help text, sign-off's
equivalence check takes clock gates as enables and accepts cloned gates.
The SRAM timing rests on their typical-only model.

Routed: rel-2b and rel-3
========================

The trees of ``d131a92`` were routed in rel-2b and those of ``c24e1cf`` in
rel-3 (record *Third pass*). Skew and insertion are the project's target
check on the final database with sign-off's extracted parasitics, over every
register clock pin and the ten SRAM clock pins.

======================================= ============== ==============
Figure                                  rel-2b         rel-3
======================================= ============== ==============
core_clk skew SS / FF (limit 60 ps)     70.6 / 41.4    55.3 / 40.7
core_clk insertion SS (limit 400 ps)    305.3 to 375.9 321.1 to 376.4
apb_pclk skew SS                        within 100     8.1
Sign-off ``clocks`` check               pass           pass
Hold buffers, clock tree stage          3,264          4,047
======================================= ============== ==============

Sign-off's equivalence check passed on both, with the gate copies.
