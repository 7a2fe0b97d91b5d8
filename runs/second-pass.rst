===========
Second pass
===========

Run rel-2 took the changed RTL (a clearing flag per macro column and the
packed softmax store, ``8a920d8``), the clock tree of ``d131a92``, the
five-cut grid stacks, the scan input buffers and the ``scan_mode`` repair
(``fcd9431``) and the new repair after routing through the whole of
``make signoff``, from a clean checkout of ``408ab7f`` at 8 threads in every
stage. Its routed database then showed hold at -0.4 ps in the flow's own
extracted timing, and sign-off gave -4.4 ps at SS on the weight port
(``wgt_data[2]`` to ``u_wstream/high_half[2]``). Commit ``6017139`` adds the
hold repair by Vt to the stage after routing, and run rel-2b repeated
``make signoff`` at that commit, on a copy of rel-2's build folder, so that
the content stamps reran only that stage and what follows it.

Stages
======

==================================== ============ =====================================
Stage (rel-2, 8 threads)             Time         Result
==================================== ============ =====================================
Synthesis to detailed placement      19 min       63,554 cells, 56.11%, 8 chains, WNS
                                                  +147.4 ps (ideal clocks)
Clock tree and repair                21 min 56 s  3,264 hold buffers, WNS +52.2 ps
Global route and repair              14 min 23 s  0 overflow, 16.61% of tracks, 604
                                                  hold buffers, WNS +59.4 ps
Detailed route                       52 min 8 s   0 markers, 771,183 um, 717,939 vias,
                                                  peak 32.6 GB
Repair after routing (rel-2b)        about 4 min  setup +75.6 ps with no swap, hold
                                                  -0.4 to +5.8 ps with three port
                                                  buffers to RVT
Fill, GDS, parasitics (rel-2b)       3 min 14 s
Sign-off run (rel-2b)                35 min 32 s
==================================== ============ =====================================

The repair stage of rel-2b took 17 min from the database before it because it
ran beside rel-2's sign-off run. Hold buffers came to 3,868 in all, against
7,817 in rel-1.

Sign-off
========

``SIGNOFF FAIL``, 23 checks passed. Routing (0 markers), the deck (0
violations) and clock slew at TT now pass, and their rows in
``signoff/pending`` were the only items left in those checks, so they failed
as rows to remove. They are removed. What remains:

=========== ====================================================================
Check       rel-2b
=========== ====================================================================
slack       open: func passes at every corner, setup +75.6 ps at SS, hold
            +3.7, +1.7 and +1.1 ps at SS, TT and FF. Shift hold misses by
            14.2 ps at SS on ``scan_in[2]`` to its first flop, 38 endpoints at
            FF by 58.9 ps in all, since the repair after routing covers func
            only. Removal and output hold in shift pass
electrical  27 pins over the slew limit at SS, worst 0.365 ns on a scan input
            pin of ``u_mem`` and 0.348 ns on the SE pins of the gate copies of
            ``u_mem/u_west_gate``, against 0.32 ns. The gate copies load the
            enable and ``scan_en`` nets after their last repair
ir          pass, 2.29% (16.0 mV) at 70.6 mW with five-cut stacks, against
            1.40% in rel-1, since each stack has fewer cuts
others      pass: equiv, rtl, bench, coverage, mutants (26 of 30, 16 of 20),
            gatesim, lvs, crossings, power, grid, macros, placement, sdc
=========== ====================================================================

The own scripts:

=================== ======= ====================================================
Script              Result  Figure
=================== ======= ====================================================
Floorplan, chains   pass    11 of 11, chains of 1,372 and 1,373, 2 lockups
Utilization         pass    56.11% at floorplan, 57.57% final, local density
                            at most 64.7%
Aspect ratio, SLVT  pass    1.040, 21.9% of 71,118 cells
Power layers        pass    12 straps a net on M8 and on M9
Clock trees         fail    core_clk skew 70.6 ps at SS and 41.4 ps at FF,
                            insertion 305.3 to 375.9 ps at SS; apb_pclk and
                            pcm_clk within budget
Scan shift          fail    as run: the netlist now has ICGx4 gate copies,
                            and the shift models knew ICGx1 only
Four-state          fail    as run: Icarus reads no unpacked array parameter,
                            which the clearing change brought into ``nce_mem``
=================== ======= ====================================================

After the run, ``1dc68f6`` gives the shift models every clock gate size and
writes the macro column map as a constant function. The scan shift then
passed on rel-2's final database (8 chains, 10,977 flops, 1,629 cycles), the
four-state run passed on the new RTL, and ``signoff run --only equiv`` passed
between the new RTL and rel-2's netlists. A whole run has not been made
since.

Next
====

The clock tree of ``c24e1cf`` sizes each gate copy to the median arrival and
repairs the nets that the copies load. On global-route estimates it gave
55.1 ps of skew at SS, and it addresses the electrical row as well. The grid
of ``583617d`` has eight cuts a level, which took the IR drop on rel-1's
layout to 1.89%. Hold in shift after routing needs the same repair by Vt in
the shift constraints. None of these has been through a routed run.
