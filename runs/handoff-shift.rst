=======================
Hand-off views in shift
=======================

OpenSTA on release 1.1's views alone (rel-5 and eco-5, timed after the
release run) left 256 endpoints unconstrained in ``shift`` at every corner
and in both designs. They are the D pins of both activation capture
registers, ``u_mem/narrow[0].capture`` and ``u_mem/narrow[1].capture``, 128
each. From ``handoff_shift_SS.txt`` of the frozen views::

    Unconstrained endpoints: 256 u_mem/narrow[0].capture[0]$_DFF_P_/D, ...
    nce shift SS from the views: setup 646.9 ps, hold 20.0 ps, 0 loaded drivers
    without parasitics, 256 unconstrained endpoints

Cause
=====

These registers take their data from the two activation SRAMs and from
nothing else. Since release 1.1 every SRAM is clocked through a clock gate
whose enable is the macro's chip enable. In ``shift`` that enable is held at
0 by ``scan_mode``, and ``scan_en`` at 1 holds the gate open through its test
enable, so in silicon the macro is clocked while idle. OpenSTA does not see
it that way. The kit's clock gates describe ``GCLK`` only by a state table
over an internal latch node, with no function, and for such a cell OpenSTA
sets the output to 0 whenever the clock or the enable pin (``ENA``) is 0,
without looking at ``SE``. On the
views at SS with the delivered files::

    u_mem/u_act0/u_clock_gate/u_icg ENA=0 SE=1 GCLK=0
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 51.41:52.79

All ten SRAM gates read so, and no other gate. The ten macros launched
nothing in ``shift``, so the capture registers' D pins had no clocked
arrival. The 256x256 macros lost their paths in the same way, but their
loads are also reached from registers and were not listed. Release 1.0's
SRAMs had no clock gate, which is why its views left no such endpoint.

Sign-off reads the same committed ``shift.sdc`` and does not time these
paths either. Its slack table of rel-5 for ``shift`` at SS
(``timing/shift/SS/sta.tsv``) has no endpoint at an SRAM pin or a capture D
pin, where the one for ``func`` has 2,404 SRAM pins and the 256 capture D
pins in setup. The constraints were therefore not at fault, and
``constraints/shift.sdc`` is unchanged.

Fix
===

``flow/handoff_liberty.py`` now also gives ``GCLK`` of each of the kit's ten
clock gates the function ``CLK * (ENA + SE)``, the gate's logic at the rising
edge, in the sequential Liberty copy that the generator, the timing check
and a chip top read. OpenSTA then evaluates the gate from its function, which
passes the clock while ``SE`` is 1 and still closes a gate whose ``ENA`` and
``SE`` are both held at 0. The hand-off constraints do not change. Regenerated
with the new copy, all twelve files of each design hold exactly the commands
of release 1.1's files, and only their header comments differ.

Two checks now fail where they did not. ``flow/handoff_sdc.tcl`` stops when a
clock gate passes no clock although its ``SE`` is held at 1, which is the
sign of a Liberty copy without the function. ``flow/handoff_timing.tcl``
writes its reports and then stops on any unconstrained endpoint, where
before it only counted them. Both were run once on the old Liberty copy with rel-5's
frozen views at SS in ``shift``::

    Error: handoff_timing.tcl, 126 256 unconstrained endpoints in shift at SS,
    first u_mem/narrow[0].capture[0]$_DFF_P_/D (handoff_shift_SS.txt)

    Error: handoff_sdc.tcl, 196 clock gate u_mem/u_act0/u_clock_gate/u_icg
    passes no clock though its test enable is 1: .../handoff_liberty is not the
    copy that flow/handoff_liberty.py writes

How the runs were made
======================

Release 1.1's final databases and views were copied from its build folder,
and nothing was rebuilt. The Liberty copy was written by the new
``flow/handoff_liberty.py`` from the installed kit. Then ``handoff_sdc.tcl``
(in ``openroad``) and ``handoff_timing.tcl`` (in ``sta``) ran once for each
design, mode and corner at two threads, with the committed constraints of
release 1.1 and the same environment variables as the ``handoff_sdc`` and
``handoff_timing`` targets (the updated kit copy for the ECO's generator).
The runs before the fix used release 1.1's scripts and files as delivered.
A generator session took about 45 s and a timing session about 30 s.

Results
=======

Unconstrained endpoints from the views, and the worst slacks in ps after the
fix beside sign-off's (rel-5 and eco-5, from each design's ``report.json``).
The slacks before the fix were the same to the tenth.

======= ===== ====== ====== ===== ============ =============== =========== ==============
Design  Mode  Corner Before After Setup, views Setup, sign-off Hold, views Hold, sign-off
======= ===== ====== ====== ===== ============ =============== =========== ==============
nce     func  SS     0      0     +83.2        +83.2           +20.0       +20.0
              TT     0      0     +318.1       +317.0          +14.1       +14.1
              FF     0      0     +380.5       +379.8          +7.5        +7.5
        shift SS     256    0     +646.9       +646.9          +20.0       +20.0
              TT     256    0     +726.6       +726.6          +12.6       +12.6
              FF     256    0     +772.6       +772.6          +5.0        +5.0
nce_eco func  SS     0      0     +64.9        +64.9           +14.8       +12.9
              TT     0      0     +310.0       +308.4          +11.4       +9.8
              FF     0      0     +375.1       +374.4          +8.6        +7.7
        shift SS     256    0     +635.6       +635.6          +14.8       +12.9
              TT     256    0     +718.0       +718.0          +11.4       +9.8
              FF     256    0     +765.9       +765.9          +6.3        +6.3
======= ===== ====== ====== ===== ============ =============== =========== ==============

In the frozen design at SS, ``shift`` from the views now times 24,927
endpoints in each of setup and hold, against 22,277 before. The new ones are
2,394 SRAM input pins and the 256 capture D pins. The SRAM paths set no worst
slack. Their least hold in ``shift`` is +77.6 ps at SS and +12.1 ps at FF
(``u_mem/u_key/u_sram/wd_in[76]``), and +11.1 ps at FF in the ECO
(``u_mem/u_wgt0/u_sram/wd_in[254]``).

Not run
=======

The ``make`` targets themselves were not run, since they would have rebuilt
the views from this branch. Sign-off was not run again, so its ``shift``
timing still leaves the SRAM paths untimed; they are inside the block and
have no port budget. The flow's own ``shift`` sessions leave ``scan_en`` free
and read the kit's Liberty, so the SRAM gates are closed there too, and the
flow repairs no SRAM hold path in ``shift``. No run checked that. No chip top
has read the views.
