==========
First pass
==========

The first run of the whole design through every stage to GDS and through the
whole sign-off run, called rel-1 in the run table. Its RTL is the frozen
``5e253d8`` and its flow scripts are commit ``333bb48`` (branch ``release-1``,
merged into main). It ran in a clean checkout of that commit with a build
folder of its own. The stages up to detailed placement were not run again
there: their databases came from the main build of the same inputs (the
content stamps of every input matched), built at 5 threads. The clock tree
and global route ran at 6 threads and the detailed route at 8.

Stages
======

============================ ============ ============================================
Stage                        Time         Result
============================ ============ ============================================
Synthesis (ORFS)             about 4 min  62,666 cells
Floorplan, grid, scan swap   3 min 27 s   56.0%, 10,950 scan flops
Global placement             6 min 36 s   WNS +161.0 ps (ideal clocks)
Stitch, repair, detailed     3 min 6 s    8 chains, 2 lockups, WNS +162.1 ps, 57%
placement
Clock tree and repair        12 min 21 s  WNS +6.9 ps, 6,545 hold buffers
Global route and repair      15 min 16 s  0 overflow, 16.7% of tracks, WNS +53.3 ps,
                                          hold +15.0 ps at FF, 1,272 hold buffers
Detailed route               81 min       4 markers, 0 antenna violations, 772,957 um,
                                          742,978 vias, peak 35 GB
============================ ============ ============================================

Slacks above are the flow's own, at SS for setup and FF for hold, from
placement or global-route parasitics, in functional mode with ``scan_en``
free.

Clock tree
==========

The trees came out well over the plan's budgets. The tree builder balanced
each clock gate's branch against the deepest one with chains of BUFx12 delay
buffers, but it sizes a chain from one buffer driving only its own input, so a
branch that needed a few stages got ten. The gates that drive few registers
directly (the descriptor bytes of ``u_regs``, ``u_array``'s row, sum and
turnaround gates) were clocked 100 to 200 ps after the large array gates::

    u_array/u_product_gate   registers at about 418 ps (SS)
    u_array/u_rows_gate      registers at about 616 ps (SS), behind ten delay buffers

=========== ================ ================ =========== ===========
Clock       Insertion SS     Insertion FF     Budget      Skew budget
=========== ================ ================ =========== ===========
core_clk    464.1 ps         277.1 ps         400 ps      60 ps
apb_pclk    140.6 ps         81.8 ps          400 ps      100 ps
pcm_clk     133.3 ps         77.8 ps          400 ps      100 ps
=========== ================ ================ =========== ===========

The spread of core register arrivals at SS was 395 to 627 ps, so the hold
repair added 7,817 buffers in all. The SRAM clock pins were each hung on the
register tree through a buffer of their own, from 51 ps before to 11 ps after
their registers' mean arrival (``cts.sram_clock.txt``).

In ``shift`` the core tree's insertion, 250 to 460 ps, against 80 to 140 ps for
the two slow trees, leaves the synchronizer first stages fed from another
domain 250 to 400 ps short of hold, since the one tester clock reaches all
three ports together. This is review case 22. The fix under way builds the
tree without the builder's balancing, balances each gate's registers on the
timer, and delays the slow trees to the core tree's insertion.

Routing
=======

Global routing of the earlier floorplan overflowed by 509 over the two narrow
activation macros, where logic in the notch between them talked to both
spines (review case 19). With columns B and C back to back and per-layer
adjustments read from the congestion map (M4 0.10, M5 0.15, M6 0.05, M7 0.10,
M2 and M3 0.25) this run had no overflow.

Detailed routing left four M4 spacing markers, one at the lowest read-data pin
of each macro that sits on another in columns A and D::

    violation type: Metal Spacing
        srcs: inst:u_mem/u_cb2/u_sram net:u_mem/wide_rdata\[1024\]
        bbox = (212.0180, 86.8800) - (212.0420, 86.9280) on Layer M4

A trial of the back-end scripts (route-1), on the unstitched trial-16
database and the earlier floorplan, had stopped at six such markers after
96 min, two more because its centre columns then abutted on the same side.
The pin lies 0.048 um above the macro's bottom edge, and the abutting macro's
M4 obstruction below it needs 0.072 um of spacing, which no route can give
(review case 20). Commit ``c3263f4`` puts one M4 track between stacked macros,
after this run.

Sign-off
========

``make signoff`` ran in the same checkout at 8 threads: the rest of the flow
(fill, final database, GDS, views) in 7 min, the whole ``signoff run
signoff/nce.toml --record`` in 29 min 30 s, then the own scripts. The run
wrote ``runs/signoff.csv``. Its verdict was ``SIGNOFF FAIL``: 23 checks
passed, five failed, and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, record). The failures now stand in ``signoff/pending``.

============ ======= ===========================================================
Check        Result  Figure
============ ======= ===========================================================
slack        fail    func passes at every corner: setup +3.3 ps at SS (the
                     clearing flop of ``u_mem`` to the write pins of
                     ``u_cb2``), hold +2.6 ps at FF. Shift misses hold by 367 ps
                     at SS, removal by 99 ps and output hold by 145 ps
clocks       fail    34 of 10,958 clock pins over 60 ps of slew at TT, worst
                     138 ps
electrical   fail    59 pins on the unbuffered ``scan_mode`` net, worst 0.98 ns;
                     ``scan_in[0]``, ``[5]`` and ``[7]`` without a port buffer
routing      fail    the 4 markers at stacked macros
drc          fail    122 M6.W.2 and 17 V7.M7.EN.1, at the via stacks from the M5
                     straps to the M8 mesh
ir           pass    1.40% (9.8 mV) at 70.6 mW, 56.5 mW of it the macros
gatesim      pass    every run on both netlists from three random starts and
                     all ones
lvs          pass    traced from the GDS (the kit has no device deck)
equiv, rtl   pass    scan compared with ``scan_en`` at 0
============ ======= ===========================================================

The own scripts gave these figures (``build/signoff/stages.txt``).

======================= ======= ==================================================
Script                  Result  Figure
======================= ======= ==================================================
Floorplan and chains    pass    11 of 11, 8 chains of 1,368 and 1,369, 2 lockups
Utilization             pass    55.99% at floorplan, 58.10% final, local density
                                at most 68.1%
Aspect ratio            pass    1.040
SLVT share              pass    21.1% of 75,982 cells
Power layers            pass    12 straps a net on M8 and on M9, no signal above M7
Clock trees             fail    core_clk skew 236.2 ps at SS and 145.0 ps at FF,
                                insertion up to 552.8 ps
Scan shift              pass    8 chains, 10,950 flops, 1,625 shift cycles
Four-state              pass    no X on a control output after the resets
======================= ======= ==================================================

The stage times in the first table come from the databases' times. The
detailed route stage shows 117 min there because its start waited for
memory; the route itself took 81 min. The finish stage took 8 min 33 s.

What is next
============

Each failure has a fix to try in the next run. The clock tree is built
without the builder's latency balancing and balanced on the timer, and the
slow trees are delayed to the core tree so that shift hold can be repaired
(a trial on the current floorplan brought core skew at SS from 232 to 131 ps
and shift hold to +15 ps after a second repair, but pushed insertion to
704 ps, so it was not taken). The grid's M5 to M8 connection needs cuts that
keep M6 and M7 pads narrow. ``scan_mode`` needs its net repaired with case
analysis lifted, and the stitch stage needs buffers at the scan inputs.
Nothing here was checked against a second corner of the SRAM models, which
have a typical view only, so every path through a macro is an estimate.
