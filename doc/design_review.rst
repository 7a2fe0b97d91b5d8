============================
Amazonite-NCE design review
============================

Before design work started, *Amazonite-NCE design plan* was checked by
working concrete cases through it step by step: normal operation, limits and
mode changes, and the area, pin and timing budgets, which were recomputed.
Each fault that could be shown with a failing case is a row below, with the
change made to the plan or the reason why there is none, and the run that
covers the case. Cases 14 to 18 were found later, in work on the resets, the
stalls and the activation memory map, and cases 19 to 22 in the first pass
through layout. They were handled in the same way. Cases 23 to 26 come from
the check of the release 1.1 plan for power recovery, and cases 27 to 32 from
the check of its changed clocking (the SRAM clock gates and the new tree),
which was worked from the requirements and the changed plan alone while the
first trials of the new tree ran. Cases 33 to 37 come from the check of the
release 1.2 plan for spare cells and a metal-only change, and cases 38 to 44
from *Amazonite-NCE plan review*, rows 23 to 29, on the release 1.3 plan for
a 950 MHz speed grade, ``nce_950``. Cases 45 to 49 come from its rows 30 to
34, on the release 1.4 plan for a derivative in a wide outline,
``nce_wide``.

Plain names in the last column, such as reset_core, are testbench runs,
selected with ``+test=NAME``. The other checks are described under the table.
Results are kept with the run records and the sign-off reports, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 35 21

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Frame 0 reads K and V rows and causal history that nothing has written,
       so from an all-ones start the first codes depend on the power-up
       contents.
     - High
     - After every core reset the memory system writes zero to all ten macros
       (256 cycles), and the model starts from zeros.
     - workload in gate-level simulation from all ones and from random starts
       (sign-off ``gatesim``)
   * - 2
     - The four bench figures are internal to the block, and the bench cannot
       measure them at the ports.
     - High
     - ID register with ``LANES``, and performance counters with exact start
       and stop events, read over APB.
     - workload, which prints the figures and checks the counters against its
       own cycle count
   * - 3
     - Keeping the old and the new history in two slots per channel needs 282
       words of ``u_act0`` and 278 of ``u_act1``.
     - High
     - One slot per channel. A copy path moves the new tail into it after the
       next layer has read the old history.
     - workload, model against RTL over three frames
   * - 4
     - At 16 lanes a second read of the winning codeword makes the quantizer
       turnaround 15 cycles, over the limit of 14.
     - Medium
     - The saturated differences travel beside the tree and the winner's is
       kept, so there is no second read (9 cycles at 32 lanes, 11 at 16).
     - workload (``rvq_turnaround_cycles``) at each lane count that is built
   * - 5
     - L1 steps are 8 passes and their window straddles two words, so a serial
       requantizer or a clearing cycle holds L1 to 53% busy or less.
     - Medium
     - Two-word activation window, accumulators loaded on the first pass, and
       a shadow requantizer that drains within 8 passes.
     - workload (``conv_busy_pct``, the lowest of the four layers)
   * - 6
     - A reset of one domain leaves the far side of a crossing stale. The core
       reads old FIFO words, or an APB read returns stale data.
     - High
     - Every reset reaches each domain that holds crossing state, and both
       sides stay in reset while either is. A core in reset refuses PCM and
       weight beats and ends APB accesses with an error.
     - reset_core, reset_pcm, reset_apb, reset_min
   * - 7
     - Registers behind a closed clock gate miss their synchronous reset and
       stay unknown, and ``wgt_ready`` stays high for one edge into a reset.
     - High
     - Clock gates are open during their domain's reset. Ready and valid
       outputs are gated by the asynchronously asserted reset.
     - four-state Icarus run (``make four_state``), reset_core
   * - 8
     - A core reset after 301 of 512 beats of a load shifts every later weight
       word by 128 bits, and the packetizer files codes under the wrong
       channel.
     - High
     - Both streams restart at a load's first beat and at channel 0 of a new
       frame. The DMA and the packetizer must restart with ``core_rst_n``.
     - reset_core, with the DMA and packetizer models restarting
   * - 9
     - ``irq`` can still be high after the write that clears it has completed.
     - Medium
     - ``irq`` shows a write's effect no later than that write's
       ``apb_pready``.
     - regs
   * - 10
     - The draft limits gave the resets the data budgets and bounded no
       crossing, so a 40.69 ns path on a Gray pointer would pass.
     - Medium
     - Port budgets name only the data and handshake ports, and a 1.176 ns
       bound on every crossing and reset input is locked.
     - ``signoff run --early`` in CI
   * - 11
     - A ceiling of 100,000 cells lets the size check pass at 150,000, three
       times the estimate.
     - Medium
     - None. Synthesis settings alone move the count by half, so the ceiling
       stays, and the die-area goal at RTL freeze holds the outline.
     - trial-netlist run record, cell count per unit against 50,000
   * - 12
     - Scaled by ``LANES / 32``, an 8-lane build gives 259.5 cycles a stage
       and passes the 270-cycle goal.
     - High
     - A locked goal holds ``bench_lanes`` between 16 and 32.
     - goals check
   * - 13
     - A fixed height of 272 um meets 56% and the 1.3 aspect ratio over a
       narrow range of cell area only, and 16 lanes would break one. The
       212 um example missed its own 40 um spines.
     - Medium
     - Height 252 um plus a 0 to 20 um strip, width from 56%, and spines of
       (width - 133) / 2, at least 30 um.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - 14
     - After a reset of one domain alone the channels can stay misaligned. The
       first sample after a core reset may carry tag 2.
     - High
     - After ``core_rst_n`` or ``pcm_rst_n`` the framer drops the partial
       frame, waits for tag 0 and starts every channel at sample 0. The tag
       order 0 to 3 is specified, and a tag out of order sets PCM_TAG_ERROR.
     - reset_pcm, reset_core, tag_error
   * - 15
     - An APB or PCM reset alone reaches the bridge or FIFO registers in
       ``core_clk`` inside their setup window, which can write a wrong register
       or pop a bad word.
     - High
     - Both edges of ``apb_presetn`` and ``pcm_rst_n`` are synchronized into
       ``core_clk``. The request toggle and FIFO pointers pass two more stages
       than the resets, so the reset blocks requests and pops first.
     - reset_apb, reset_pcm, reset_min
   * - 16
     - A core reset changes ``pcm_ready`` and the APB answer asynchronously to
       their clocks. A source can see half a transfer, and a master can take
       a lost write as done.
     - High
     - These outputs come from registers on their own clocks. The core's
       internal reset waits until synchronized copies of ``core_rst_n`` have
       closed both ports, and the minimum reset length includes this.
     - reset_core, reset_min
   * - 17
     - During a long stall the framer can overwrite the previous frame's
       samples that L1 still needs as history.
     - High
     - A one-word sample history slot per channel in ``u_act0``, filled by the
       copy path after L1 has read the old history.
     - long_stall
   * - 18
     - The sample history slots raise the planned use of ``u_act0`` from 246
       to 252 words of 256.
     - Low
     - The memory map places the slots at words 248 to 251, and every region
       still fits without overlap.
     - workload, model against RTL over three frames
   * - 19
     - With the narrow activation macros aligned on the spine side, the placer
       fills the 33 um notch between them with logic that talks to both
       spines across the macros. Global routing overflowed over them (509
       gcells, mostly M6 and M4).
     - Medium
     - Columns B and C are aligned back to back on the centre line, so the
       notches open onto the spines.
     - global route of every flow run (no overflow)
   * - 20
     - Stacked macros that abut leave each upper macro's lowest pin 0.048 um
       from the lower macro's M4 obstruction, under the 0.072 um spacing. The
       router leaves one marker at each of the six stacked pairs.
     - Medium
     - Stacked macros stand one M4 track (0.048 um) apart.
     - floorplan check in CI, detailed route of the flow
   * - 21
     - Clearing CTRL.RUN during a frame stops the loader, so a later layer of
       that frame waits for a tile that never fills and the frame never ends.
     - High
     - The loader keeps running while a frame is in progress.
     - run_clear
   * - 22
     - In ``shift`` the three clock ports carry one tester clock, but the core
       tree's insertion is 170 to 380 ps above the slow clocks' trees, so
       synchronizer first stages fed from another domain miss hold in shift.
     - Medium
     - The slow clocks' trees are to be delayed to the core tree's insertion.
       Not done yet.
     - sign-off ``slack`` in ``shift`` at SS and FF

   * - 23
     - The mutant bars have no spare general kill (26 of 30 against 26), the
       changed SRAM wrappers, ``u_seq`` and the FIFO redraw mutants, and the
       function testbench is fixed for the release, so one new survivor that
       no test kills fails the release.
     - High
     - New tests go into an extra bench of their own files. Mutants are run
       after each RTL change, and a survivor that no test at the ports can
       kill is listed with its reason.
     - sign-off ``mutants`` in CI and in the release run
   * - 24
     - The ECO can only add and resize cells. In run eco-4 it added 0.20 mW
       and 2.2 ps of core skew, so a frozen design at 13.2 mW of cell power
       and 58.5 ps of skew passes while its ECO fails.
     - Medium
     - The frozen design keeps the ECO's measured increase under the power
       and skew limits.
     - check_targets and check_eco in the release run
   * - 25
     - One hand-off constraint file cannot carry the mean clock latency of
       every corner (about 355 ps at SS and 225 ps at FF), so OpenSTA on the
       views reads about -70 ps of output hold at FF where sign-off passes.
     - Medium
     - Hand-off constraints for each mode, design and corner.
     - OpenSTA run on the views alone (record *Hand-off constraints*)
   * - 26
     - The setup target as first written, the kit update's cost plus 10 ps
       (27.3 ps on rel-4), drops the 40 ps floor of the frozen design.
     - Low
     - At least 40 ps, or the cost measured on the new frozen database plus
       10 ps where that is larger.
     - check_targets (floor) and check_eco (cost) in the release run
   * - 27
     - The west exception is argued from the trunk length, yet the spines
       stand symmetric about the clock pin, so the east spine, with a leaf
       level, would set the insertion and the west copies would cost power
       for nothing.
     - Medium
     - The west spine's registers lie mostly in its north half, so its root
       is 213 um of trunk from the pin against 173 um for the east spine.
       The plan now gives the measured mean arrivals before balance (373 ps
       west, 325 ps east, 301 ps south at SS, trial cts-2), which are the
       basis of the rule.
     - check_targets ``clock_trees`` (skew and insertion) in the release run
   * - 28
     - An SRAM gate joined at the foot of the tree in a region with leaf
       buffers comes one leaf buffer early, and one joined after a stand-in
       comes late, with nothing left to trim it. Early costs setup on every
       macro input, late costs hold at FF.
     - Medium
     - The gate is joined only at the foot of the tree or on a stand-in's net,
       and the candidates are timed. Early is preferred, since a late one
       counts three times, and the gate's size is fixed at the strongest
       (ICGx5). Setup and hold at the macro pins are judged by sign-off, and
       the SRAM clock pins count in the skew limit.
     - check_targets ``clock_trees``, sign-off ``slack`` in both modes
   * - 29
     - The plan defines no power measure. With only the specification's fixed
       macro figures for the drop analysis, the SRAM gates would show no
       saving.
     - Medium
     - A power section: sign-off's figure at TT from the workload's activity
       on the routed netlist, macros from their Liberty models (an estimate),
       plus the 32 mW of the macro figures, against 60 mW, and the standard
       cells alone against 13.3 mW.
     - check_targets ``power`` and ``cell_power`` in the release run
   * - 30
     - A load descriptor and RUN written straight after a core reset could
       have the loader write ``u_cb0`` while the clearing still writes it.
     - Medium
     - None needed. The weight stream's ready is held low by the memory
       system until clearing has ended (STATUS.READY), and loads take their
       words only from the weight stream.
     - extra bench ``nce_reset_load_tb``, runs ``case=workload`` and
       ``case=edge``
   * - 31
     - The SRAM clock gate is a change since the freeze, and it adds a port to
       the wrappers, but the plan's list of changes did not show it.
     - Low
     - The change is listed with its reason and the new ``scan_en`` port.
     - (plan, list of changes since the freeze)
   * - 32
     - The delay buffer was not named, and the kit's delay cells (HB1xp67 to
       HB4xp67) are below x1 drive, which the kit update bans.
     - Low
     - The delay buffer is LVT BUFx2, and the flow's dont-use list bars every
       cell below x1, hold buffers included.
     - check_eco ``banned_cells`` in the release run
   * - 33
     - Spare flops as free-running sinks of ``core_clk``: about 75 flops at
       about 0.9 uW each, with leaf buffers for lone spares, cost 0.07 to
       0.3 mW against the 0.09 mW that eco-5 left under 13.3 mW, so the
       standard-cell power target fails in both ECOs, and each lone spare is a
       new branch with 6.5 ps left under the 400 ps insertion limit.
     - High
     - Spare flops stand in three groups of 16, each behind its own clock gate
       that only ``scan_en`` opens. A used spare gets its group's enable in
       metal. The spares' share of the power is measured on the base.
     - check_targets power, cell power and insertion on all three designs,
       and the spare report's power share, in the release run
   * - 34
     - Listing the spares in the sign-off configuration fails: tied spares with
       open outputs raise no ``structure`` finding, and an ``allow`` or
       ``frozen`` exception that matches nothing fails.
     - Medium
     - No entry for spares. The reason for the ties is in the plan and the
       spare report.
     - Whole sign-off of ``nce`` with spares
   * - 35
     - Spares densest beside the register file break the 70% local density
       target: rel-5 peaked at 68.7%, and one cluster is about 1.1 points of a
       10.8 um bin.
     - Medium
     - At most one cluster a bin, only in a bin that stays at 68% or less with
       it, counted as the target counts.
     - check_targets local density on all three designs, spare report
       (clusters in distinct bins)
   * - 36
     - A RUN write in the same core cycle as a tag error cannot be arranged
       from the ports, since both cross from other clocks with open latencies,
       so a port check of "the error wins" is empty or tuned to the RTL.
     - Medium
     - A unit bench of ``nce_regs`` drives both in one cycle. The port bench
       sweeps the write across the error and checks that RUN and the frames
       agree.
     - nce_regs unit bench (``scripts/eco_benches.sh``), port bench
       ``nce_error_ctrl_tb`` (sweep), mutants of the patched RTL
   * - 37
     - The kit has no MUX2 cell, so a spare script that asks for one stops. The
       kit update bans the delay cells, so hold repair in the metal-only ECO
       must use spare buffers, and a Vt swap there changes a base layer.
     - Low
     - AO22 with an inverter is the spare multiplexer, BUFx2 spares serve
       hold, and the metal-only ECO neither resizes nor swaps Vt.
     - Spare report, ``frozen`` (``base_layers``) of ``nce_metal_eco``
   * - 38
     - Standard-cell power is spent before closure starts: the grade starts
       near 14.79 mW against 14.86 mW (release 1.1's 13.3 mW at 850 MHz, the
       same energy per cycle), and SLVT to the cap or one 256-bit register
       alone would take it over.
     - High
     - Power is judged beside the paths at every step (the grade's record
       and its power estimate). An early clock group takes its top cell's
       RVT twin before a delay buffer, which switches at the clock's rate.
       No register was added, so none needs a clock gate.
     - ``cell_power`` of ``grade950/check_targets.py`` on every trial's and
       the release run's sign-off; the grade's run record
   * - 39
     - Limits that name no extraction rules would time and power the grade
       on the installed kit, 19.0 to 35.4 ps of setup and up to 0.18 mW
       kinder than the kit that it is taped out on.
     - High
     - The grade's locked limits name the updated rules at every corner, and
       its configuration, generated from the base's, may name no corner of
       its own (the generator stops if it would). No banned cell, by the
       grade's own check.
     - Sign-off of ``nce_950`` (its corners read the updated rules);
       ``banned_cells`` of the grade's target script and its self-test
   * - 40
     - The setup gap was taken from the installed kit's timing; on the
       updated extraction the worst paths start 68 ps short.
     - Medium
     - The grade is built and timed on the updated kit from synthesis on,
       and step 1 counts its endpoints on the updated extraction.
     - Step 1 of the grade's record (run g950-1): setup picture at global
       route and sign-off of that run
   * - 41
     - The core period stands in files that the base's stages read, so a
       grade that changed them would rebuild release 1.2's designs and break
       the metal-only ECO's map of synthesized names.
     - Medium
     - The grade's constraints, design file, settings, synthesis settings,
       stage patches and targets are in ``grade950/``, which only the grade
       reads; its make runs in a tree of its own under ``build/g950``.
     - Content stamps of release 1.2's run compared with the release 1.3
       commit (README); ``grade950/generate.py --check`` in CI
   * - 42
     - The quantizer's three spare turnaround cycles are shared by every
       register between the codebook address and the compare, so one spine
       register and three quantizer registers read 15 cycles against 14.
     - Medium
     - The grade keeps the base's RTL: no register is added, and the
       pipeline table is the base's.
     - ``goals`` of the grade's sign-off: turnaround 11 and stage 521 cycles
       at 16 lanes (264 at 32 lanes in run lanes-32)
   * - 43
     - A 60 um spare reach over every standard cell cannot be met under the
       68% bin rule, since the farthest cell is an SRAM clock gate north of
       the logic.
     - Low
     - The reach is measured over logic cells outside the clock tree, in
       bins at least a quarter full, and release 1.2's kinds and counts are
       kept.
     - ``spare_reach`` of the grade's target script and its self-test; the
       spare report
   * - 44
     - Figures of the plan: 3.91 mW for a 256x256 macro where the limits
       give 3.92, 14.9 mW where the target is 14.86, and hold buffers taken
       as period-dependent.
     - Low
     - 3.92 and 2.24 mW in the limits, 14.86 mW in the target script; hold
       repair counted at step 1 as same-edge hold.
     - The grade's limits and target script; step 1 of the grade's record
   * - 45
     - The first arrangement split the codebooks over two spines, while the
       RTL has one 256-bit codebook capture register behind one four-way
       select, so 512 read bits would cross two macro columns; the memory
       clearing groups, fixed by the base's columns, would also span two or
       three spines.
     - Medium
     - The codebooks stand as a facing pair on one spine, and every
       arrangement keeps each capture group on one spine; clearing groups B
       and C, which still span two spines, are read in the comparison.
     - The floorplan comparison at global route with the read buses and the
       clearing groups' paths (record *Wide-outline derivative*); the
       derivative's floorplan check (columns and facing) in CI and the
       release run
   * - 46
     - The clock figures were wrong (the base's insertion is set by the
       213 um trunk to the west spine's root, and the derivative's farthest
       root is about 250 um of trunk), and the released tree stage's
       west-east split would put macro columns inside both trees and give
       the no-leaf rule to the wrong side.
     - Medium
     - The derivative's tree stage has one region per spine and one for the
       band, with the no-leaf rule on the longest trunk, in files only the
       derivative reads; arrangements are compared on the trunk to the
       farthest root.
     - Insertion and skew at SS and FF in the comparison, the trial and the
       release run (the derivative's target script)
   * - 47
     - The power ledger overstated the grade's saving, 160 um more on the
       256-bit weight bus costs about 0.3 mW, more than is left, and the
       pre-route estimate is too coarse to choose a floorplan by.
     - Medium
     - Net figures; the weight bus takes the shortest way to the array; the
       floorplan is chosen on sign-off's power of a routed trial.
     - ``signoff run --only power`` on the routed trial; standard-cell power
       in the release run
   * - 48
     - Requiring a rebuilt released design's views to equal its release
       run's by SHA-256 cannot pass for GDS and SPEF, which carry dates.
     - Medium
     - DEF, netlist, Liberty and LEF by SHA-256; GDS record for record
       without the date records; SPEF without its date line.
     - The rebuild comparison, where a released design's file changes; at
       this release none changed (README, release 1.4)
   * - 49
     - The derivative bounded skew and insertion at SS only, which would let
       a tree at 63 ps of FF skew pass.
     - Low
     - Skew at most 60 ps and insertion at most 400 ps at SS and FF, the
       base's.
     - The derivative's target script (``wide/check_targets.py``), self-test
       included, in the release run

The other checks named in the table are these:

* ``gatesim`` runs the testbench on the synthesized and the final netlists,
  from all ones and from random starts, as part of sign-off.
* The four-state Icarus run is a short script of our own, which fails if any
  control output is unknown after the resets.
* The floorplan check runs in CI on the placed design and the flow's settings.
* ``signoff run --early`` runs in CI on every landing and holds the constraints
  to the specification's limits.
* The extra bench ``nce_reset_load_tb`` has its own files under
  ``tb/extra`` and is listed in both sign-off configurations. Sign-off runs it
  in the coverage and mutants checks only, not in ``bench``, and leaves it
  out at a release.
* The goals check is part of every sign-off run.
* The spare report (``scripts/spare_report.py``) runs on each design's final
  database in the release run and fails on a banned spare type, a spare that
  is not tied and open where none is used, two clusters in one bin or a spare
  flop on no chain.
* ``scripts/eco_benches.sh`` runs the unit bench of the patched register file
  in CI, and with ``--selftest`` shows both ERROR_CTRL benches failing on
  broken copies.
* For cases 33 to 37, the release run is run rel-7 of release 1.2 (run
  record *Release 1.2*, section Run rel-7), in which every check named for
  them passed on all three designs.
* For cases 38 to 44, the release run is run rel-8 of release 1.3 (run
  record *950 MHz speed grade*, section Run rel-8), in which every check
  named for them passed on ``nce_950``; steps 1 and 2 are sections of the
  same record.
* For cases 45 to 49, the comparison and the trial are sections of the run
  record *Wide-outline derivative*, and the release run is run rel-9 of
  release 1.4 in the same record.
* The trial-netlist run record reports the cell count of each unit after the
  first synthesis.
