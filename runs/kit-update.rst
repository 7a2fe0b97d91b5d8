==========
Kit update
==========

The foundry's late kit update bans every logic cell below x1 drive and the
AOI333 and OAI333 gates, and raises wire capacitance per unit length by 10% on
M1 to M3 and 6% on M4 to M7. We apply it by script to a run-time copy of the
installed ASAP7 platform. ``make kit_eco`` runs ``flow/kit_update.py``, which
copies the platform to ``build/kit_eco/asap7`` and rewrites three kinds of file
there: the Liberty views, ``setRC.tcl`` and ``rcx_patterns.rules``. The
installed kit is never written, and no kit file is committed. This record gives
what the update changes and what it costs the frozen rel-1 layout.

Banned cells
============

A cell is banned when its LEF class is plain CORE and its drive in the name is
below x1 (``xp2`` to ``xp75``), or when it is an AOI333 or OAI333. Each banned
cell gets ``dont_use : true`` in every Liberty view of its Vt at SS, TT and FF,
so that synthesis and every OpenROAD stage that reads the copy leave it out.
The script also writes the list to ``build/kit_eco/banned_cells.txt`` with a
count for each Vt.

The summary below is generated. It was copied from that file, written by
``flow/kit_update.py`` (``make kit_eco``).

===== ============================= ============
Vt    Library                       Banned cells
===== ============================= ============
L     ``asap7sc7p5t_28_L``          61
R     ``asap7sc7p5t_28_R``          61
SL    ``asap7sc7p5t_28_SL``         61
===== ============================= ============

The same 61 cells are banned in each Vt::

    A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5
    AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33
    AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5
    HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67 MAJIxp5 NAND2xp33
    NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33
    NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5
    OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5
    OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33
    OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5

The kit has AOI333 and OAI333 only at xp33, so the gate rule adds no cell to
the drive rule. The HB hold buffers are among the banned cells. The flow
already kept them out, since its dont-use list bars ``*xp*``.

Fillers (FILLER, FILLERxp5), decaps (DECAPx1 to DECAPx10) and taps are CORE
SPACER and CORE WELLTAP cells in the LEF. They contain no logic and drive no
net, so the update does not touch them. FILLERxp5 must stay usable, because
it is the only cell that fills a one-site gap. The rel-1 layout holds 25,074
of them. TIEHIx1 and TIELOx1 are at x1 and stay usable. The non-inverting
AO333 and OA333 (x1, x2) are not AOI or OAI gates, so they stay usable too.
The SRAM-Vt library is not one of the three Vt and the flow never reads it,
so its views are left as they are.

The rel-1 layout contains no banned instance. None of the 190 masters in its
final DEF is on the list.

Wire capacitance
================

============ ====== ================================================
Level        Factor Changed in the copy
============ ====== ================================================
M1 to M3     1.10   ``set_layer_rc``, RCX tables of Metal 1 to 3
M4 to M7     1.06   ``set_layer_rc``, RCX tables of Metal 4 to 7
M8 and above 1      nothing
============ ====== ================================================

In the RCX rules each table under "Metal N" gives the capacitance of a wire on
level N in one context: its coupling to neighbours on the same level and its
fringe to the levels above and below. We scale both capacitance columns of
every such table by the factor of level N, the wire's own level. An M3 wire's
capacitance to M5 therefore rises by 10% and an M5 wire's to M3 by 6%. This
makes the whole capacitance of every wire rise by exactly its own level's
factor, as the update states it, and keeps the extraction in line with the
estimate, whose ``set_layer_rc`` values carry one figure per level. Taking the
larger factor instead would raise M4 to M7 wires by more than 6% in extraction
and by exactly 6% in the estimate. Distances, resistances and the RESOVER
tables, which hold resistance alone, are unchanged. Of the 2,938 table rows,
2,005 were scaled.

``setRC.tcl`` also holds the averaged ``set_wire_rc -signal`` and ``-clock``
values, which belong to no level. They take the larger factor, 1.10, so the
estimate that placement and repair use is never below the extraction. The
clock tree overrides the clock value with M5's, which is scaled by 1.06.

On rel-1 the extracted wire capacitance rose from 131.29 pF to 141.78 pF
(+8.0%). That matches its wire length, which lies half on M2 and M3 (389 mm)
and half on M4 to M7 (384 mm).

Check
=====

``make check_kit`` runs ``scripts/check_kit.py``, which holds the copy to the
installed platform. Every file other than the three kinds above must be
unchanged. Every capacitance in ``setRC.tcl`` and the RCX rules must be scaled
by its level's factor, with all else unchanged. Each banned cell must be marked
in every Liberty view, and nothing else in the views may differ. The list must
match the cells and counts. ``make check_kit_selftest`` runs the check on four
wrong copies, and each must fail::

    caught rules_unscaled: rcx_patterns.rules:77: Metal 1 capacitance not scaled by 1.1
    caught rules_flat_1.10: rcx_patterns.rules:1332: Metal 4 capacitance not scaled by 1.06
    caught setrc_unscaled: setRC.tcl:3: capacitance not scaled by 1.1
    caught aoi333_usable: lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz: AOI333xp33_ASAP7_75t_R is still usable
    PASS: selftest, every wrong copy fails

On the copy itself the check gives
``PASS: build/kit_eco/asap7 is the installed kit with the update (L 61, R 61, SL 61 cells banned)``.

Cost on rel-1
=============

We timed a copy of the rel-1 routed database (``final.odb`` of run rel-1) with
the new capacitance. Its parasitics were extracted twice in the way that
sign-off's parasitics step does it: ``extract_parasitics`` with the installed
``rcx_patterns.rules``, then with the copy's. The kit has one rules set, so one
extraction serves SS and FF. The SPEF from the installed rules equals
sign-off's own rel-1 ``SS.spef`` line for line. Each corner was then timed in
a session of its own with the flow's Liberty for that corner (the three Vt
and the SRAM views, as in the flow's common setup), ``constraints/func.sdc``
in sign-off's view of func mode (``scan_en`` and ``scan_in`` held at 0),
propagated clocks, on-chip variation, and the SPEF read again after the SDC.
The sessions without the update give sign-off's rel-1 figures to the
picosecond, so the differences below are the update alone.

============================= =============== ============= ========
func mode                     Installed rules Updated rules Change
============================= =============== ============= ========
Setup WNS at SS               +3.25 ps        -32.19 ps     -35.4 ps
Setup TNS at SS               0               -32.19 ps
Setup endpoints under 10 ps   1               3
Setup endpoints under 45 ps   5               16
Hold WNS at FF                +2.61 ps        +4.85 ps      +2.2 ps
Hold endpoints under 10 ps    128             105
============================= =============== ============= ========

The worst setup endpoint also lost the most. It is the codebook memory
clear, from ``u_mem/clearing`` through a buffer with a fanout of 134, an
AND2x2 with a 173 ps slew and a chain of five placement buffers to the write
data of ``u_cb2``. That endpoint lost 35.4 ps::

    134   92.12  119.83   81.19  750.46 ^ u_mem/place12153/Y (BUFx10_ASAP7_75t_L)
      2   20.42  173.46  228.25  978.71 ^ u_mem/_10205_/Y (AND2x2_ASAP7_75t_R)
                 134.82   54.72 1501.36 ^ u_mem/u_cb2/u_sram/wd_in[222] (fakeram7_256x256)
                               1469.18   data required time
                                -32.19   slack (VIOLATED)

The ten endpoints that lost most are all write-data bits of ``u_cb1`` and
``u_cb2``, each 29.5 to 35.4 ps worse. Among the 425 setup
endpoints within 150 ps of failing, the median change was -19.5 ps.

Hold at FF did not get worse at its worst endpoint. The worst hold endpoint
moved from ``u_array/difference_5[48]`` (+2.61 ps) to
``u_wstream/high_half[84]`` from ``wgt_data[84]`` (+4.85 ps). No hold endpoint lost more than 6.0 ps
(``u_array`` lane difference registers, 46 ps to 40 ps).

The update's cost on rel-1 is therefore 35.4 ps of setup at SS and no hold at
FF. With 10 ps above that cost, a setup margin for the ECO would come to
45.4 ps, above a floor of 40 ps.

Not run or not checked
======================

- The first timing sessions read the SPEF with ``*DIVIDER /`` against names
  with escaped slashes in the database, and 1,001 nets went unannotated
  (STA-1648). They were stopped. The reruns rename the names as sign-off's
  layout export does and read the SPEF with ``|`` as divider, with no
  STA-1648. Each reports 988 unannotated drivers, the same in both kits. We did
  not list them.
- Only func mode was timed, setup at SS and hold at FF. TT, shift mode,
  slew and capacitance limits with the new capacitance were not run.
- ``signoff`` itself has not been run with the updated rules. That waits for
  the ECO's sign-off configuration.
- With ``make KIT=eco BUILD=build/eco`` only the kit step and ``check_kit``
  were run (PASS). No stage was built with the updated kit, and synthesis
  was not seen to honour the Liberty ``dont_use`` marks. OpenROAD was seen to
  read them (AOI333xp33, HB1xp67 and INVxp33 dont_use, AO333x1 and INVx1 not).
- The timing and extraction sessions were scripts in the build folder and
  are not committed.
