====
Runs
====

One line for each run of the flow that decided something. Setup slack is at
the SS corner and hold at FF, in ps, with ideal clocks before the clock tree.
Area is standard-cell area without macros after detailed placement.

========= ======== ======= ============= ====== ===== ====== ========= ====== ========= ========================
Run       RTL      Flow    Stage reached WNS    TNS   Hold   Overflow  DRC    Area um2  Record
========= ======== ======= ============= ====== ===== ====== ========= ====== ========= ========================
flow-1    e463a67  54fc727 floorplan     not    not   not    not run   not    not run   *Reset ports and
                           (stopped)     run    run   run              run              unconstrained endpoints*
trial-32  e463a67  5587558 detail place  +132.0 0     not    0 (global not    12,586    *Trial netlist*
                                                      read   route)    run
flow-3    e463a67  5587558 global place  +150.9 0     not    not run   not    12,414    *Global placement
                                                      run              run              without routability*
trial-16  0d8333d  5587558 detail place  +182.1 0     -6.3   not run   not    9,568     *Trial netlist*
                                                                       run
========= ======== ======= ============= ====== ===== ====== ========= ====== ========= ========================

Every run used 8 threads but trial-16, which used 6. Stage times of trial-32,
from its databases' times: synthesis 3 min 30 s, floorplan 21 s, power grid
1 min 41 s, scan replacement 1 min 55 s, global placement 10 min 50 s, repair
58 s, detailed placement 1 min 54 s.
