====================================
ECO route with the frozen wires kept
====================================

Up to release 1.0 the kit-update ECO removed every signal wire of the frozen
design and routed the whole block again along the incremental global route's
guides. A trial on rel-2b's repair stage that kept the frozen wires, and
removed only those of the changed nets, had read 948,869 violations at 30%
of its first pass. This record finds the cause of those violations and
routes only the changed nets of rel-4's ECO, with every other wire kept.
That route closed with 0 markers, and part of the ECO's sign-off passed on it.

The runs used eco-4's repair database or a rerun of the repair stage on
rel-4's final database, eco-4's copy of the updated kit and 4 threads, each
in a build folder of its own. ecr-1 stopped after two passes
(``-droute_end_iter 1``), ecr-2 is the route of ``c926d4a`` run to its end,
and ecr-3, the whole route of ``1e98b3d`` on the same repair database, was
stopped in its first pass.

Cause
=====

The repair stage extracts the frozen database with the updated rules, and
the same session later writes ``repair.odb``. Before extracting, OpenRCX puts
every signal wire in its own order and writes it back into the database. The
new encoding drops the router's patches and strings a net's segments and
vias into long paths. One net of the frozen design, and the same net in
eco-4's ``repair.odb``, as DEF writes them (shortened):

.. code-block:: text

   frozen final database
     + ROUTED M2 ( 64449 81729 ) ( 65745 * )
       NEW M3 ( 64449 81660 ) ( * 81729 )
       ...
       NEW M3 ( 80253 80613 ) ( * 81891 )
       ...
       NEW M2 ( 75789 75483 ) RECT ( -23 -9 0 9 )  ;

   eco-4 repair database
     + ROUTED M1 ( 64377 75555 ) VIA12 ( 64809 * ) VIA23 ( * 77031 ) VIA23 ( 64881 * )
       ...
       VIA34 ( 79713 * ) VIA34 ( * 75132 ) VIA34 ( 80361 * ) VIA34 ( * 80613 )
       VIA23 ( 80253 * ) VIA23 ( * 81891 ) VIA23 ( 80937 * ) VIA12
       ...
       NEW M2 ( 75789 75483 ) VIA12 ;

The router reads a stored wire path by path, and its reader in OpenROAD's
source takes the layer after a via from the path's first layer rather than
from the via before it (read in the source, not traced in the installed
build). The router never writes such chains itself. A path that climbs and falls through several vias
is read with some of its segments on the wrong layer. In the example, the M3
segment of ``u_array/u_requant/_1704_`` at x = 80.253 um is read as M2 and
shorts every M2 rail that it crosses, and the lost patches give minimum area
markers. The router's own checker (``drt::check_drc``) in a 30 um square at
(80, 80) um:

======================================================= ================
Database                                                Markers
======================================================= ================
Frozen final database                                   40
Frozen final database, extracted in the same session    39,877
eco-4 repair database                                   39,845
Repair database of ``e812a19``                          40
======================================================= ================

The checker stops at 10,000 markers of one kind, and Short, Rect Only and Min
Area reached that cap in both extracted databases, so those two counts are
lower bounds. Over the whole die this is the order of the rel-2b trial's
948,869. OpenROAD's tracker holds the same finding for another kit, in the
issue "extract_parasitics corrupts the routing it measures: odb::orderWires()
re-encode is not geometry-preserving". The frozen flow had met it already,
which is why its extraction after routing runs in a session of its own.

The other suspects were ruled out on eco-4's repair database. It holds no
filler cell (the repair stage removes them) and no metal fill. VDD and VSS
are the only special nets, and every signal wire is ROUTED, none FIXED. All
74,437 signal nets have guides, the 161 changed nets among them. The access
points and track grids are the frozen database's. The kit update leaves the
technology LEF alone and changes only the Liberty files, ``setRC.tcl`` and
the extraction rules.

Fix
===

The repair stage copies each signal wire aside before the extraction, and
puts the copies back once the SPEF is written (``e812a19``). On rel-4's final
database the SPEF came out byte for byte equal to eco-4's, and the repair
made eco-4's changes again::

    eco cells: 62 added, 0 removed, 13 resized, 0 Vt swapped, 2 moved; 161 nets touched, 0 wires removed

Every one of the 74,276 nets that kept a wire has the frozen design's DEF
routing text. The incremental global route reported a total resource of
6,603,969 against eco-4's 6,604,321, and 1 um more wire, with no overflow in
either.

The ECO route now keeps the frozen wires (``c926d4a``). The router takes a
net with wires as routed, and in its first two passes it routes only the
nets without one. ecr-2's lines::

    nets to route: 161, frozen wires kept: 74276
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1479.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:45:35, elapsed time = 00:43:22, memory = 29674.39 (MB), peak = 31357.84 (MB)
    detailed route left 0 markers

Every net was routed and the antenna report is empty. Of the 157 markers
that ecr-1 left after two passes, 118 touch a new net, mostly shorts between
the new buffer nets beside the memories and frozen ``wide_rdata`` wires that
the router may not move in those passes. The other 39 are spacing between 12
clock roots and the VDD and VSS rails. The clock roots carry the clock
tree's non-default rule, and the router wrote their pin vias as tapers on
the default rule. A taper is lost when the database is read, so the router
checks those vias at the wider spacing. From the third pass on, the router
moves kept wires where markers remain. In ecr-2 it moved 85 signal nets
beside the new ones and the pin connections of the 12 clock roots, each by
a few tracks, for example on ``core_clk_west``:

.. code-block:: text

   -      NEW M4 ( 72396 164748 ) ( 72405 * )
   -      NEW M3 ( 72405 164745 ) ( * 164748 )
   +      NEW M4 ( 72153 164748 ) ( 72396 * )
   +      NEW M3 ( 72153 164745 ) ( * 164748 )

After ecr-1's two passes the 12 clock roots differed from the repair database
only in the taper mark on their pin vias, with the same shapes.

Results
=======

Kept nets moved counts the nets whose DEF routing text differs from that of
the repair database (ecr runs) or of the frozen final database (eco-4). The
routing time and CPU time are the router's own, for its passes without pin
access (6 min 6 s in ecr-2, 3 min 11 s in eco-4).

============================ ============= ============= ============= ============
Figure                       eco-4         ecr-1         ecr-2         ecr-3
============================ ============= ============= ============= ============
Frozen wires                 all removed   kept          kept          all removed
Threads                      8             4             4             4
Markers after first pass     19,968        1,479         1,479         7,427 at
                                                                       70%
Markers at the end           0 (9 passes)  157 (2        0 (5 passes)  stopped
                                           passes)
Routing time                 43 min 45 s   36 min 20 s   43 min 22 s   17 min 31 s
                                                                       into pass 1
Router CPU time              5 h 9 min     2 h 20 min    2 h 46 min    not read
Peak memory                  33.0 GB       30.8 GB       31.4 GB       29.4 GB when
                                                                       stopped
Kept nets moved              39,722 of     12 of 74,276  97 of 74,276  not read
                             74,375        (taper only)
============================ ============= ============= ============= ============

Against the frozen final database, ecr-2 changed the routing of 192 nets:
the 97 above and 95 of the 99 frozen nets that the repair unwired. Sign-off's
``frozen`` check counted 36,477 nets routed again in eco-4, by its own
measure.

The saving is in work and in the nets touched, not in memory. In its first
two passes the router still visits the whole die, reads every kept wire and
checks it, so its first pass took about as long as that of the whole route:
at 70% of the first pass ecr-2 stood at 14 min 39 s and ecr-3 at 17 min 31 s,
with other jobs on the machine. What goes are the later passes of
the whole route, which had close to 20,000 markers to clear, about half the
CPU time, and the rerouting of tens of thousands of frozen nets. The
peak memory follows the design, 31.4 GB against 33.0 GB. A whole route at 4
threads was not run to its end, so the wall time saved at equal threads is
not known.

Sign-off of ecr-2
=================

The ECO routed by ecr-2 was taken on through the repair after routing, fill,
GDS and extraction (10 min 38 s at 4 threads), and then through part of its
sign-off, ``signoff run signoff/nce_eco.toml --only
frozen,routing,antenna,drc,lvs,parasitics,slack,electrical``, with the frozen
design of rel-4. The repair after routing::

    Vt repair: 1 cells to SLVT, 0 refused for hold, setup 76.6 ps, hold 4.7 ps, SLVT 21.6%
    Hold repair by Vt in func: 2 swaps, 0 endpoints left, setup 76.6 ps, hold 5.0 ps
    Hold repair by Vt in shift: 1 swaps, 0 endpoints left, setup 606.0 ps, hold 5.3 ps

Every check that ran passed (antenna is not applicable on ASAP7), with the
verdict ``SIGNOFF PARTIAL``:

=============================== ============== ==============
Figure (sign-off, updated       eco-4          ecr-2
rules)
=============================== ============== ==============
``frozen``: added, resized,     62, 18, 2      62, 17, 2
moved
Nets routed again               36,477         251
Router markers, shorts, opens   0, 0, 0        0, 0, 0
Deck violations                 0              0
func setup SS                   +71.1 ps       +76.6 ps
func and shift hold FF          +5.6 ps        +5.3 ps
Worst slew at SS                0.274 ns       0.273 ns
Wire length                     774,775 um     774,801 um
Vias                            728,968        728,504
Deck markers not judged         37,314         37,140
=============================== ============== ==============

In both runs the deck ran on 130 of the die's 650 windows, as sign-off
draws them, and its markers in the rules that stock blocks break too are not
judged.

Not run or not checked
======================

- The rest of the ECO's sign-off (function, logic, placement, grid, power,
  IR, clocks and the project checks) was not run on ecr-2, nor
  ``make check_eco`` and the ECO's scan shift.
- ecr-3 was stopped by hand in its first pass when another detailed route
  started on the machine.
- The 97 kept nets that the router moved include the 12 clock roots, whose
  wires near their pins changed. Their effect on skew was not measured
  apart from the slacks above.
- The checker finds about 40 markers in a 30 um square of the frozen final
  database, single-net spacing and end-of-line markers at patched vias, where
  the frozen route ended with none. They are not in ecr-2's passes and were
  not looked into further.
- The route of ``c926d4a`` relies on a repair database written by
  ``e812a19`` or later. Given eco-4's ``repair.odb`` it would read the
  reordered wires.
