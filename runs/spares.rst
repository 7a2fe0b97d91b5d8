===========
Spare cells
===========

Release 1.2 adds spare cells to the base (plan, section Spare cells) and
makes the ``ERROR_CTRL`` change in metal on the kit-update ECO's database.
Trial r12-1 took the base with spares through the whole flow and sign-off,
then the kit-update ECO and the metal-only ECO on top of it, in one build
folder whose stages up to global placement were copied from rel-5 (the same
content, so the content stamps kept them). It ran at 8 threads while the
scripts were still being written, so it has several commits, given below.

Spare stage
===========

The stage after global placement put 67 gate clusters and three flop groups
into the database, 93.8 um2 or 1.00% of the standard-cell area at that point::

    spare flop group 0 beside u_regs: bin at (148.0, 29.2) um, 1.0 um from its centre
    spare flop group 1 beside u_seq: bin at (158.8, 61.6) um, 3.0 um from its centre
    spare flop group 2 beside u_apb_bridge: bin at (148.0, 7.6) um, 4.9 um from its centre
    67 spare clusters and 48 spare flops in 3 groups: 93.8 um2, 1.00% of 9397.6 um2 of standard cells

Global placement was not touched by the spares: its database was byte for
byte rel-5's. A first version spread the clusters by distance over every
free bin, and the layout picture showed them in the empty channels beside
the macro columns, far from any logic. The clusters now go only into bins
that are at least a quarter full.

Three faults showed on the way, each in the first run that reached it:

* OpenSTA takes a kit clock gate whose enable is 0 as closed, whatever its
  test enable holds. With the enable tied low and the test enable on
  ``scan_en``, the flow's check found the spare flops' scan inputs
  unconstrained, and ``signoff run --early`` found the three registers after
  the groups unconstrained in both modes. Setting the tied enables unknown in
  the constraints only moved the failure to the enables themselves. The
  gates now take ``scan_en`` on the enable and a tie on the test enable,
  which is the same gate in silicon, and each group ends a chain, since in
  func nothing clocks it. ``signoff run --early`` then passed
  ``constrained``, ``exceptions`` and ``sdc``.
* The clock balance after routing read the spare flops' arrival as
  infinite in func, so no swap could narrow the spread: 0 swaps and
  409.3 ps of insertion at SS. With the spares left out of its sinks it made
  7 swaps, skew 80.5 to 48.9 ps and insertion 409.3 to 385.1 ps.
* The hand-off constraints stopped on a spare flop that no clock reaches in
  func. The spares are left out of the func latency.

Base
====

Sign-off of the base (flow at ``a1fe021``) failed only ``electrical``:
three pins in ``u_mem`` at 321 to 339 ps against the 320 ps limit, each
behind an RVT NAND2x1 with a long wire. Release 1.1's run had the same nets
under the limit, so the spares' places moved them. The stage after routing
now swaps such a driver to the next faster Vt (``188ed7c``), which took all
three to LVT and left no pin over the limit in the flow's own report. The
whole sign-off was not run again on that database.

================================ ========= ============
Figure                           rel-5     r12-1
================================ ========= ============
Sign-off                         PASS (28) FAIL: electrical (28 passed)
Setup at SS, ps                  +83.2     +80.2
Hold func/shift at FF, ps        +7.5/+5.0 +5.4/+4.2
Power, mW                        47.61     47.66
Standard cells, mW               13.04     13.09
Spares' share, mW                none      0.005
core_clk skew at SS, ps          49.1      48.9
core_clk insertion at SS, ps     387.5     385.1
Local density, peak              68.7%     73.8%
IR drop                          1.06%     1.09%
================================ ========= ============

``check_targets`` failed local density: the south edge bin at (142.6,
2.2) um held 73.8%, with APB bridge's flop group in it. At global placement
that bin held 56.4% with the group, and port buffers and their hold buffers
added 17.4 points after. The next fullest bin held 64.8%. A fix on branch
``spares-edges`` keeps spares out of the bins along the core's edges and
asks 62% or less of a flop group's bin; it moves that group one bin north
and was run up to the spare stage only. Every other target held, the skew
over every register and SRAM clock pin with the 48 spare flops included
(48.9 ps at SS).

The spare report of the base::

    clusters in 67 distinct 10.8 um bins; a standard cell is at most 86.9 um from the centre of its nearest cluster (u_mem/u_cb0/u_clock_gate/u_icg)
    chains of 1377 1377 1377 1377 1377 1376 1376 1376 flops, of which spares 16 16 16 0 0 0 0 0
    spares draw 0.005 mW of 13.09 mW of standard-cell power (0.04%)

The farthest cell is an SRAM's clock gate at a macro's pin, north of the
logic, where no bin is a quarter full.

Kit-update ECO
==============

The kit-update ECO on that base (``188ed7c``, its route run again at
``0dae561``) added 90 cells, resized 15 and moved 5, and unwired 194 nets. Its
detailed route stopped after the first pass::

    [ERROR DRT-1231] Pin u_softmax/store\[113\]$_DFF_P_/SI does not have access point

on a scan input whose net the ECO had not touched. The route now runs again
with such a pin's net unwired as well (``scripts/eco_route.sh``), as the
ECO notes of the closing advice describe. Run again with that net named from
the start, the route ended with 0 markers after four passes (1,400, 75, 56
and 0 violations), keeping the wires of 73,875 nets. The repair by Vt after
routing then made no clock swap (skew 48.9 ps and insertion 389.0 ps at SS
without the spares) and no slew swap, and left hold at +3.1 ps in func.

Its first sign-off run was stopped by our own memory guard at 23:56 UTC,
with 0.9 GB left beside the metal-only ECO's detailed route (33 GB), after
``frozen``, ``rtl``, ``equiv``, ``coverage``, ``bench`` and ``placement``
had passed. Run again beside the metal-only ECO's sign-off, it passed::

    SIGNOFF PASS nce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +61.0 ps at SS, hold +6.6 ps in func and +5.9 ps in shift at FF,
47.85 mW in all and 13.27 mW in standard cells, 0.03 mW under the 13.3 mW
target, clock slew 57.2 ps at TT and IR drop 1.13%. ``check_eco``,
``check_targets`` and the scan shift were not run on it in this session.

Metal-only ECO
==============

The metal-only ECO ran on the kit-update ECO's final database. Its patch
stage first stopped on its unconstrained-endpoint check, which found the
unused groups' scan inputs without a clock in func, and now runs it with
``scan_en`` free as the kit-update ECO does. Then the map put the change on
ten spares, nine gates and one spare flop, all beside ``u_regs``::

    stop_enable ao spare_c40_ao0 (136.782, 18.630) -> eco_stop_enable
    stop_on_tag_error_n flop spare_g0_flop3 (145.260, 29.430) -> scan_chain_0_819
    run_next oa spare_c43_oa0 (137.106, 39.960) -> eco_run_next
    move u_regs/run$_SDFFE_PP0P_/D u_regs/_07473_ -> eco_run_next

The screen of the patched layout against the patched synthesis found no
difference (4,002 unchanged registers compared on random patterns only).
No hold buffer was needed on the estimate. The route of the 25 changed nets
ended with 0 markers. ``check_metal_eco``::

    PASS spares: 10 of 852 spares used
    PASS cells: 916539 cells in both, 0 added, 0 removed, 0 with another master, 0 moved or turned
    PASS nets: 25 nets with changed connections, 13 more rerouted

The 13 nets that were rerouted with the same connections (four clock
roots among them, with changes under 0.3 um, and six signal nets of up to
7.7 um) show that the router does not keep every other wire exactly, as the
change asks. ``frozen`` judges cells, fill, pins and the clock tree's cells,
places and sinks, and not wires, so this is listed as a weakness. Wire
length grew by 196 um over M2 to M6.

The port bench passed on the metal-only ECO's netlist
(``make metal_eco_gatesim``): all four runs from three random starts and all
ones, 16 of 16. Its sign-off, run without ``--record``, passed 29 checks
(``frozen`` with ``base_layers`` among them) and failed only ``record``,
since ``runs/signoff.csv`` has no row for ``nce_metal_eco`` until a run with
``--record`` writes one, as ``make signoff`` does::

    error run: runs/signoff.csv has no row for nce_metal_eco: run once with --record, and commit it
    SIGNOFF FAIL nce_metal_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +61.0 ps at SS, hold +7.3 ps in func and +7.0 ps in shift
at FF, 47.85 mW, standard cells 13.27 mW, clock slew 57.2 ps at TT and IR
drop 1.13%. ``check_metal_targets``, its scan shift and its spare report
were not run in this session.

