====================
Hand-off constraints
====================

The views of release 1.0 carried ``constraints/func.sdc`` and
``constraints/shift.sdc`` as committed. Both source sign-off's SDC
procedures from their install path, and their port delays name a register's
clock pin inside the block as reference (``at_mean_arrival`` gives ``-clock CLOCK
-reference_pin PIN``), so a chip top that has only the views cannot read
them. We now generate one file for each mode, design and corner beside the
views (``flow/handoff_sdc.tcl``), with every port budget in numbers against
the clock ports, and time each mode from the views alone in OpenSTA
(``flow/handoff_timing.tcl``).

How the run was made
====================

The generator and the timing check ran on rel-4's final databases and views
(the frozen design and eco-4), which were not rebuilt. ``build/flow`` and
``build/eco`` held links to rel-4's ``final.odb``, ``final.v`` and
``views/*``, and ``build/kit`` and ``build/kit_eco`` to rel-4's kit copies.
The files were then made by::

    make handoff_timing eco_handoff_timing THREADS=2

which writes the kit's sequential Liberty copy, the twelve hand-off files
and the twelve timing reports. ``make views`` itself was not run, since it
would have rebuilt every stage from the RTL of this branch, which differs
from rel-4's. Sign-off's figures are from its report of each design in
rel-4's build folder (``signoff/nce/report.json`` and
``signoff/nce_eco/report.json``). The final files came from the scripts as
committed with this record. Each generator session took about 40 s and each timing session
about 35 s at two threads.

Latency
=======

The generator reads the committed file as sign-off reads the mode (with
``SIGNOFF_MODE`` set, so ``func`` holds ``scan_en`` and ``scan_in`` at 0),
with ``at_mean_arrival`` giving the clock alone, and measures each clock's
latency over its flip-flops, SRAM macros left out, with that corner's SPEF
in a session of its own. Our means equal sign-off's: at FF the mean of the
sink table that sign-off keeps for ``core_clk`` is 201.38 ps over 10,717
pins, and ours is 201.4 ps over 10,716 flip-flops (sign-off also counts the
lockup latch).

The first trial files added the mean latency, the midpoint of early and late
arrival, to every delay. Timed from the views, every internal endpoint
agreed with sign-off within 0.1 ps, but the port paths were off by up to
15 ps at FF, better than sign-off's on the inputs and worse on the outputs.
Sign-off's reference register takes its late arrival in setup and its early
arrival in hold under on-chip variation. At FF the register that sign-off
chose for ``core_clk`` has 186.4 ps early and 216.3 ps late, 15 ps either
side of the mean. The files now carry the mean late latency on
every ``-max`` delay and the mean early latency on every ``-min`` delay.

=============================== ================ ================
``func`` at FF, frozen          Mean on both     Early and late
=============================== ================ ================
Setup, views / sign-off         +392.4 / +377.5  +377.9 / +377.5
Input paths, views - sign-off   0.0 to +15.0     0.0 to +0.5
Output paths, views - sign-off  -15.0 to -12.9   -0.5 to 0.0
=============================== ================ ================

The latencies of rel-4 in ps, early / late (both modes give the same):

========= ====== ============= ============= =============
Design    Clock  SS            TT            FF
========= ====== ============= ============= =============
nce       core   300.1 / 348.5 227.5 / 263.6 186.9 / 215.9
          apb    327.0 / 371.5 243.9 / 276.5 197.2 / 223.0
          pcm    330.1 / 377.1 246.3 / 280.9 199.3 / 226.6
nce_eco   core   304.0 / 352.7 230.4 / 266.7 189.1 / 218.4
          apb    327.7 / 372.3 244.4 / 277.0 197.6 / 223.5
          pcm    330.9 / 378.0 246.9 / 281.5 199.7 / 227.1
========= ====== ============= ============= =============

One file for every corner
=========================

To see what one file would cost, the ``func`` file of SS was read with the
FF netlist, SPEF and Liberty (``build/trials/mixed``)::

    nce func FF from the views: setup 245.3 ps, hold -87.3 ps, 0 loaded drivers
    without parasitics, 0 unconstrained endpoints

Output hold fails on every output group, by -87.3 ps on ``apb_prdata[24]``
(+42.5 ps with the FF file), -78.1 ps on ``irq``, -72.9 ps on ``pcm_ready``
and -57.5 ps on ``code_data[23]``, and input setup drops by 132.6 ps.

Clock gates in shift
====================

The first ``shift`` generation stopped (the line is from the rerun on the
committed script, ``build/trials/bad_liberty.log``)::

    Error: handoff_sdc.tcl, 234 cannot measure the latency of core_clk:
    u_apb_bridge/request_address[0]$_DFF_P_/CLK has no arrival of it (INF, -INF)

``report_edges`` on that register's clock gate showed the cause::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 25.15:28.03
      v -> v 25.66:28.20
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 25.66:28.20

With ``scan_en`` held at 1 the condition of the gate's fall arc is true, and
OpenSTA takes the unconditional arc for its default and disables it, so no
rising edge passes the gate. ``func`` holds SE at 0, which leaves the
condition open, and is not affected. Sign-off's timing reads the kit's
sequential Liberty with that condition removed. ``flow/handoff_liberty.py``
now writes such a copy of the installed kit's files into
``build/handoff_liberty`` (the one line, in each of the ten clock gates),
and the generator and the timing check read it. Timed from the views with
the kit's own sequential Liberty, ``shift`` leaves the gated registers
unclocked (``build/trials/kit_liberty``)::

    nce shift SS from the views: setup 618.1 ps, hold 26.3 ps, 0 loaded drivers
    without parasitics, 13461 unconstrained endpoints
    nce shift FF from the views: setup 760.8 ps, hold 5.8 ps, 0 loaded drivers
    without parasitics, 13461 unconstrained endpoints

``func`` at FF gave the same figures with either Liberty (+377.9 and +5.9 ps).

Timing from the views alone
===========================

Each session read only ``final.v``, the corner's SPEF, the installed kit's
Liberty of that corner (sequential cells from the copy above), the SRAM
Liberty and the hand-off file, in ``sta``. No warning was given on reading
the constraints, every driver with loads had parasitics (307 without, all
unloaded: the clock tree's dummy loads, unused inputs and outputs without
loads), and no endpoint was unconstrained. In ``func`` five reset
synchronizer inputs are reached only by the resets and bounded by their
``set_max_delay``, as in the flow. From ``build/flow/reports/handoff_func_SS.txt``::

    Drivers without parasitics: 0 with loads, 307 without
    Unconstrained endpoints: 0
    nce func SS from the views: setup 58.9 ps, hold 19.0 ps, 0 loaded drivers
    without parasitics, 0 unconstrained endpoints

Worst slacks in ps, beside sign-off's on the same databases:

======= ===== ====== ============ =============== =========== ==============
Design  Mode  Corner Setup, views Setup, sign-off Hold, views Hold, sign-off
======= ===== ====== ============ =============== =========== ==============
nce     func  SS     +58.9        +58.9           +19.0       +18.6
              TT     +335.5       +334.8          +17.4       +17.4
              FF     +377.9       +377.5          +5.9        +5.9
        shift SS     +618.1       +618.1          +19.0       +18.6
              TT     +709.3       +709.3          +10.9       +10.9
              FF     +760.8       +760.8          +5.0        +5.0
nce_eco func  SS     +71.1        +71.1           +23.0       +23.5
              TT     +306.4       +306.7          +16.6       +16.6
              FF     +368.8       +369.1          +5.6        +5.6
        shift SS     +606.8       +606.8          +23.0       +23.4
              TT     +701.0       +701.0          +12.8       +12.8
              FF     +754.3       +754.3          +5.6        +5.6
======= ===== ====== ============ =============== =========== ==============

The differences that remain are on port paths. We compared the worst slack
of every endpoint (``handoff_MODE_CORNER.ends``) with the endpoint table
that sign-off keeps beside its reports (``timing/MODE/CORNER/sta.tsv``):
the same 50,471 endpoints in ``func`` and 50,536 in ``shift``, internal ones
within 0.2 ps and port paths within 0.8 ps in every mode and corner of both
designs. Sign-off counts each port from one register near the mean, whose
own early and late arrivals lie 0.4 to 0.7 ps outside the mean early and
late latencies of all flip-flops that the files carry (``core_clk``: 299.7
and 349.0 ps at SS, 226.8 and 264.3 ps at TT, 186.4 and 216.3 ps at FF,
measured on the registers that sign-off names in its table). The parasitics are no
source of difference: the views' SPEF of each corner equals sign-off's own
extraction of the same database apart from the date and the hierarchy
divider, and the three corners' files are equal. Sign-off's Liberty differs
from ours only by the clock-gate condition above. The ECO's views were timed
with the installed kit's Liberty, which differs from the updated kit's only
by ``dont_use`` marks on the banned cells.

Bad inputs
==========

The generator was run once on each of three bad inputs, in a flow folder of
its own (``build/trials/bad``), and stopped without writing a file:

- ``func.sdc`` without the two lines of ``code_ready``::

    Error: handoff_sdc.tcl, 288 no budget in /work/wt-handoff/build/trials/bad_budget/func.sdc
    for 1 ports: code_ready

- ``func.sdc`` with ``core_clk`` held at 0 by case analysis::

    Error: handoff_sdc.tcl, 234 cannot measure the latency of core_clk:
    u_apb_bridge/acknowledge$_SDFF_PP0_/CLK is reached by 0 clocks

- ``shift`` with the kit's sequential Liberty as installed, the stop above.

``flow/handoff_liberty.py`` stops on a file in which it finds the clock gates
but no condition to remove (tried on its own output).

Not run
=======

- ``make views`` and ``make eco_views`` were not run, so the recipe that
  calls the generator after the views was not exercised. The views were
  rel-4's own, and the generator and the check ran through their own
  targets.
- The timing models were not checked against the hand-off files, and no chip
  top read them.
- The timing check is not part of ``make signoff`` or CI.
- No sign-off run was made on this branch.
