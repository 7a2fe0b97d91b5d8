====
Runs
====

One line for each run of the flow that decided something. Setup slack is at
the SS corner and hold at FF, in ps, with ideal clocks before the clock tree.
Area is standard-cell area without macros after detailed placement.

========= ======== ======= ============= ====== ===== ====== ========= ====== ========= ===============
Run       RTL      Flow    Stage reached WNS    TNS   Hold   Overflow  DRC    Area um2  Record
========= ======== ======= ============= ====== ===== ====== ========= ====== ========= ===============
trial-32  e463a67  5587558 detail place  +132.0 0     +0.8   not run   not    12,586    *Trial netlist*
                                                                       run
trial-16  0d8333d  5587558 detail place  +182.1 0     +0.8   not run   not    9,568     *Trial netlist*
                                                                       run
========= ======== ======= ============= ====== ===== ====== ========= ====== ========= ===============
