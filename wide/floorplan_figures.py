"""Figures that compare macro arrangements of nce_wide at global route (run under openroad -python).

Run in the derivative's run-time tree of the arrangement (NCE_ROOT is that
tree, PLATFORM_DIR its updated kit, NCE_FLOW its flow folder), on its
global-route database, which is routed globally again with the flow's layers
and adjustments; every timing figure is at SS (and FF for the clock) on that
route's parasitics, from the updated kit's layer resistance and capacitance.
It writes, into the report given:
  overflow     the router's total overflow, and its congestion heat map
               (from wide/congestion_map.tcl) drawn as a PNG
  endpoints    the count of setup endpoints under +50 ps and under 0 at SS
               (grade950/path_picture.tcl gives them by capture clock and unit,
               and splits the worst paths, in a run of its own)
  clearing     the worst setup path from each memory clearing group's
               registers (u_mem clearing[c] and clear_address[8c+7:8c]), with
               the span of its endpoints
  read buses   the global-route length of the read data nets of each 256-bit
               macro, the weight macros first, and of the two 256-bit capture
               registers' output nets (operand B to the array)
  density      local density at most, in 10.8 um bins, as the target script
               counts it
  clock        each core_clk region's trunk from the tree stage's log, and the
               skew and insertion of every clock at SS and FF over every
               register and SRAM clock pin
  drop         the static drop of each rail from OpenROAD's grid analysis fed
               over the M9 straps, with each macro at the plan's 3.5 or 2.0 mW
               and the cells at the default activity of the flow's timing, as
               the worst figure over the band under the columns and over the
               rest of the core, and a drop map (PNG)
A figure that cannot be made stops the script with an error.
"""

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_targets as targets  # noqa: E402
from pictures import heat, png  # noqa: E402

MACRO_MW = {"fakeram7_256x256": 3.5, "fakeram_256x128": 2.0}
WIDE_MACROS = ["u_wgt0", "u_wgt1", "u_key", "u_value", "u_cb0", "u_cb1", "u_cb2", "u_cb3"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="global-route database")
    parser.add_argument("--cts-log", required=True, help="the tree stage's log, for the trunks")
    parser.add_argument("--out", required=True, help="report file; the maps are written beside it")
    parser.add_argument("--congestion", required=True, help="the router's heat map from wide/congestion_map.tcl (CSV)")
    arguments = parser.parse_args(sys.argv[1:])
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)

    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::figures_result")
        result = design.evalTclString("set ::figures_result")
        if status != "0":
            raise SystemExit(f"'{command.strip().splitlines()[0]}' failed: {result}")
        return result

    out = open(arguments.out, "w")
    stem = os.path.splitext(arguments.out)[0]

    def say(text=""):
        out.write(text + "\n")
        out.flush()

    tcl(f"source {{{os.path.join(os.environ['NCE_ROOT'], 'flow', 'common.tcl')}}}")
    tcl(f"read_db {{{os.path.abspath(arguments.db)}}}")
    tcl("setup_design")
    tcl("set ::clock_tree_built 1")
    tcl("read_constraints")
    tcl("set_propagated_clock [all_clocks]")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    say(f"database {arguments.db}")
    arrangement = tcl("set wide_arrangement")
    say(f"arrangement {arrangement}")

    # Global route, as the flow's stage routes
    tcl("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
    tcl("foreach {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
    tcl("pin_access")
    log = tcl("tee -quiet -variable ::route_log [list global_route -allow_congestion -congestion_iterations "
              "$route_congestion_iterations -verbose]; set ::route_log")
    totals = re.findall(r"^Total\s.*$", log, re.M)
    if not totals:
        raise SystemExit("no congestion table in the router's report")
    say(f"\noverflow (the router's total line): {totals[-1].split()[-1]}")
    say("router's table: " + " | ".join(line.strip() for line in re.findall(r"^(?:M\d|Total)\s.*$", log, re.M)[-10:]))
    tcl("estimate_parasitics -global_routing")

    # Congestion map: the router's heat map, written by wide/congestion_map.tcl
    # from a global route of its own with the same settings
    cells = []
    with open(arguments.congestion) as file:
        header = file.readline()
        for line in file:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 5:
                raise SystemExit(f"{arguments.congestion}: cannot read '{line.strip()}'")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        raise SystemExit(f"{arguments.congestion} holds no cell ({header.strip()})")
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    grid = [[None] * len(xs) for _ in ys]
    for x0, y0, x1, y1, value in cells:
        grid[len(ys) - 1 - row[y0]][column[x0]] = value / 100.0
    png(stem + ".congestion.png", grid, heat)
    values = sorted(cell[4] for cell in cells)
    say(f"congestion map {os.path.basename(stem)}.congestion.png, the router's heat map ({len(cells)} cells of "
        f"{xs[1] - xs[0]:.1f} um): use over capacity at most {values[-1]:.0f}%, 99th percentile "
        f"{values[int(0.99 * (len(values) - 1))]:.0f}%, {sum(1 for value in values if value > 80)} cells over 80%")

    # Memory clearing groups
    say("\nmemory clearing groups: worst setup path at SS from each group's registers")
    say(f"{'group':6} {'slack':>8} {'length':>8}  start -> end")
    for group in range(4):
        text = tcl(f"""
            set found {{}}
            foreach cell [concat [get_cells -quiet u_mem/clearing*] [get_cells -quiet u_mem/clear_address*]] {{
                set name [string map [list \\\\ {{}}] [get_full_name $cell]]
                if {{[regexp {{^u_mem/clearing\\[(\\d+)\\]}} $name -> index] && $index == {group}}} {{ lappend found $cell }}
                if {{[regexp {{^u_mem/clear_address\\[(\\d+)\\]}} $name -> bit] && $bit / 8 == {group}}} {{ lappend found $cell }}
            }}
            if {{[llength $found] != 9}} {{ error "[llength $found] registers of clearing group {group}, not 9" }}
            set path [lindex [find_timing_paths -path_delay max -corner ss -from $found -group_path_count 1] 0]
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            list [get_property $path slack] [get_full_name $start] [get_full_name $end]""")
        slack, start, end = (field.strip("{}") for field in text.split(" ", 2))
        start_pin, end_pin = block.findITerm(start.replace("\\", "")), block.findITerm(end.replace("\\", ""))
        span = float("nan")
        if start_pin and end_pin:
            a, b = start_pin.getBBox(), end_pin.getBBox()
            span = (abs(a.xCenter() - b.xCenter()) + abs(a.yCenter() - b.yCenter())) / dbu
        say(f"{'ABCD'[group]:6} {float(slack):8.1f} {span:8.1f}  {start} -> {end}")

    # Read buses
    say("\nread buses: global-route length of the nets on each 256-bit macro's read data pins")

    def guide_length(net):
        total = 0
        for guide in net.getGuides():
            box = guide.getBox()
            total += max(box.dx(), box.dy())
        return total / dbu

    def macro(name):
        found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName().endswith(f"{name}/u_sram")]
        if len(found) != 1:
            raise SystemExit(f"expected one macro {name}/u_sram, found {len(found)}")
        return found[0]

    say(f"{'macro':8} {'nets':>5} {'total um':>10} {'mean um':>8} {'longest':>8}")
    for name in WIDE_MACROS:
        inst = macro(name)
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL"]
        if len(nets) != 256:
            raise SystemExit(f"{name} has {len(nets)} connected read data pins, not 256")
        lengths = [guide_length(net) for net in nets]
        if not any(lengths):
            raise SystemExit(f"{name}'s read nets have no global-route guides")
        say(f"{name:8} {len(nets):5d} {sum(lengths):10.0f} {sum(lengths) / len(lengths):8.1f} {max(lengths):8.1f}")
    for register in ("west_capture", "east_capture"):
        flops = [inst for inst in block.getInsts() if re.search(rf"(^|/){register}\\?\[\d+\\?\]", inst.getName())
                 and not inst.getMaster().isBlock()]
        nets = []
        for inst in flops:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getName() not in ("", None):
                    if iterm.getNet().getSigType() == "SIGNAL":
                        nets.append(iterm.getNet())
        if len(flops) != 256:
            raise SystemExit(f"{len(flops)} registers of {register}, not 256")
        lengths = [guide_length(net) for net in nets]
        say(f"{register} output nets: {len(nets)} nets, {sum(lengths):.0f} um in all, mean {sum(lengths) / len(lengths):.1f}, "
            f"longest {max(lengths):.1f} um")

    # Local density
    peak, x, y, bins = targets.local_density(block)
    say(f"\nlocal density at most {100 * peak:.1f}% in {targets.DENSITY_BIN_UM} um bins (at {x:.1f}, {y:.1f} um, {bins} bins)")

    # Clock
    say("\nclock: trunks of the tree stage (its log)")
    with open(arguments.cts_log) as file:
        trunks = re.findall(r"^core_clk (\w+) trunk: (\d+) um, (\d+) repeaters$", file.read(), re.M)
    if not trunks:
        raise SystemExit(f"{arguments.cts_log} gives no trunk")
    for region, length, repeaters in trunks:
        say(f"  core_clk {region} trunk {length} um, {repeaters} repeaters")
    say(f"  farthest root: {max(trunks, key=lambda trunk: int(trunk[1]))[0]} at {max(int(trunk[1]) for trunk in trunks)} um")
    text = tcl(targets.MEASURE_TCL % {"clocks": " ".join(targets.CLOCKS), "corners": " ".join(targets.CORNERS)})
    arrivals = targets.parse_arrivals(text)
    for clock in targets.CLOCKS:
        for corner in targets.CORNERS:
            sinks = arrivals[clock][corner]
            late = sinks.get("register", []) + sinks.get("sram", [])
            say(f"  {clock} {corner.upper()}: {len(late)} sinks, skew {max(late) - min(late):.1f} ps, "
                f"insertion {min(late):.1f} to {max(late):.1f} ps")

    # Static drop
    say("\nstatic drop, OpenROAD's grid analysis fed over the M9 straps (not sign-off's)")
    macro_tops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {MACRO_MW[master.getName()] / 1000}")
            macro_tops.append(inst.getBBox().yMin())
    band_top = min(macro_tops) / dbu
    for net in ("VDD", "VSS"):
        voltages = f"{stem}.{net}.voltage.csv"
        tcl(f"analyze_power_grid -net {net} -corner ss -source_type STRAPS -voltage_file {{{voltages}}}")
        points = []
        with open(voltages) as file:
            header = [field.strip() for field in file.readline().split(",")]
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise SystemExit(f"{voltages}: unexpected columns {header}")
            for line in file:
                fields = line.rsplit(",", 4)
                if len(fields) != 5:
                    raise SystemExit(f"{voltages}: cannot read '{line.strip()}'")
                points.append((float(fields[2]), float(fields[3]), float(fields[4])))
        os.remove(voltages)
        if not points:
            raise SystemExit(f"{voltages} holds no instance pin")
        # The corner's supply is the highest VDD pin voltage (the pins next to a
        # source); VSS is at 0
        nominal = max(volts for _, _, volts in points) if net == "VDD" else None
        if net == "VSS":
            nominal = float(tcl("set ::wide_vdd"))
        else:
            tcl(f"set ::wide_vdd {nominal}")
        drops = [(x, y, (nominal - volts) if net == "VDD" else volts) for x, y, volts in points]
        band = [drop for x, y, drop in drops if y < band_top]
        rest = [drop for x, y, drop in drops if y >= band_top]
        if not band or not rest:
            raise SystemExit(f"{net}: no grid node in the band or above it")
        say(f"  {net}: worst {100 * max(d for _, _, d in drops) / nominal:.2f}% of {nominal} V; band (under "
            f"{band_top:.1f} um) {100 * max(band) / nominal:.2f}%, columns and spines {100 * max(rest) / nominal:.2f}%")
        size = 5.4
        core = block.getCoreArea()
        columns = int(math.ceil((core.xMax() - core.xMin()) / dbu / size))
        rows = int(math.ceil((core.yMax() - core.yMin()) / dbu / size))
        grid = [[None] * columns for _ in range(rows)]
        worst = max(d for _, _, d in drops)
        for x, y, drop in drops:
            i = min(columns - 1, max(0, int((x - core.xMin() / dbu) / size)))
            j = min(rows - 1, max(0, int((y - core.yMin() / dbu) / size)))
            value = drop / worst if worst > 0 else 0.0
            cell = grid[rows - 1 - j][i]
            grid[rows - 1 - j][i] = value if cell is None else max(cell, value)
        png(f"{stem}.{net}.drop.png", grid, heat)
        say(f"  drop map {os.path.basename(stem)}.{net}.drop.png (red is the worst, {1000 * worst:.1f} mV)")

    # Paths last: the report of grade950/path_picture.tcl's kind
    say("\nsetup at SS, global-route parasitics")
    ends = tcl("""
        set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50]
        set under0 0
        foreach end $ends { if {[get_property $end slack] < 0} { incr under0 } }
        list [llength $ends] $under0 [sta::time_sta_ui [sta::worst_slack_cmd max]]""").split()
    say(f"  {ends[0]} endpoints under +50 ps, {ends[1]} under 0, worst {float(ends[2]):+.1f} ps")
    out.close()


if __name__ == "__main__":
    main()
