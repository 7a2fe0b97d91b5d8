"""Targets of nce that signoff does not measure, held against the flow's databases and the sign-off run's figures
(run under openroad -python).

Signal layers (signoff's routing check, top_layer M7) and the static IR drop of each rail (its ir check against
ir_drop_pct) are measured by signoff itself, so they have no check here.
"""

import argparse
import json
import math
import os
import re
import sys
import tempfile

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets from the requirements and the plan's margins
START_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
MAX_LOCAL_DENSITY = 0.70
DENSITY_BIN_UM = 10.8
MAX_ASPECT_RATIO = 1.3
MAX_SLVT_SHARE = 0.35
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
POWER_LAYERS = ("M8", "M9")
PIN_LAYER = "M9"

# Clock tree budgets in ps, at SS and FF alike
CLOCKS = ("core_clk", "apb_pclk", "pcm_clk")
CORNERS = ("ss", "ff")
TREE_BUDGETS = {"core_clk": {"skew": 60.0, "insertion": 400.0},
                "apb_pclk": {"skew": 100.0, "insertion": 400.0},
                "pcm_clk": {"skew": 100.0, "insertion": 400.0}}
CLOCK_BUDGETS = {clock: {corner: TREE_BUDGETS[clock] for corner in CORNERS} for clock in CLOCKS}
SRAM_CLOCK_PINS = 10

# Power and setup targets of release 1.1
# Sign-off's power_mw holds the macro figures of the limits (32 mW). The
# standard-cell figure is the rest of the power table, without the SRAM models.
MAX_POWER_MW = 60.0
MAX_CELL_POWER_MW = 13.3
MIN_SETUP_SLACK_PS = 40.0
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Cells without logic. ASAP7 gives decap the LEF class of fill.
FILL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Failure(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no design")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, rect):
    return um(block, rect.xMax() - rect.xMin()) * um(block, rect.yMax() - rect.yMin())


def cell_kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.getType().startswith(FILL_TYPES):
        return "fill"
    return "cell"


# Utilization
# Standard cells and macros over the core, as the plan sizes the outline. Taps
# are left out there, and the figure with them is printed beside it.

def utilization(block):
    sums = {"cell": 0.0, "macro": 0.0, "tap": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        sums[cell_kind(inst)] += area(block, inst.getBBox())
    core = area(block, block.getCoreArea())
    return (sums["cell"] + sums["macro"]) / core, (sums["cell"] + sums["macro"] + sums["tap"]) / core


def check_floorplan_utilization(block):
    value, with_taps = utilization(block)
    line = f"{100 * value:.2f}% cells and macros over the core after scan replacement ({100 * with_taps:.2f}% with taps)"
    if abs(value - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        raise Failure(f"{line}, not within {100 * UTILIZATION_TOLERANCE:.0f} point of {100 * START_UTILIZATION:.0f}%")
    return line


# Local density counts every cell but fill and decap, which an ECO can take
# out, over the part of each bin that no macro covers. Bins that macros cover
# by more than half are left out.
def local_density(block):
    size = round(DENSITY_BIN_UM * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    columns = -(-(core.xMax() - core.xMin()) // size)
    rows = -(-(core.yMax() - core.yMin()) // size)
    free = {}
    used = {}
    for i in range(columns):
        for j in range(rows):
            x0 = core.xMin() + i * size
            y0 = core.yMin() + j * size
            free[i, j] = (min(x0 + size, core.xMax()) - x0) * (min(y0 + size, core.yMax()) - y0)
            used[i, j] = 0

    def spread(box, table, sign):
        first_i = max(0, (box.xMin() - core.xMin()) // size)
        last_i = min(columns - 1, (box.xMax() - 1 - core.xMin()) // size)
        first_j = max(0, (box.yMin() - core.yMin()) // size)
        last_j = min(rows - 1, (box.yMax() - 1 - core.yMin()) // size)
        for i in range(first_i, last_i + 1):
            x0 = core.xMin() + i * size
            x1 = min(x0 + size, core.xMax())
            for j in range(first_j, last_j + 1):
                y0 = core.yMin() + j * size
                y1 = min(y0 + size, core.yMax())
                overlap_x = min(box.xMax(), x1) - max(box.xMin(), x0)
                overlap_y = min(box.yMax(), y1) - max(box.yMin(), y0)
                if overlap_x > 0 and overlap_y > 0:
                    table[i, j] += sign * overlap_x * overlap_y

    for inst in block.getInsts():
        kind = cell_kind(inst)
        if kind == "macro":
            spread(inst.getBBox(), free, -1)
        elif kind != "fill":
            spread(inst.getBBox(), used, 1)
    bins = [(used[key] / free[key], key) for key in free if free[key] >= size * size / 2]
    if not bins:
        raise Failure("no density bin is free of macros")
    peak, (i, j) = max(bins)
    x = um(block, core.xMin() + i * size)
    y = um(block, core.yMin() + j * size)
    return peak, x, y, len(bins)


def check_final_utilization(block):
    value, with_taps = utilization(block)
    peak, x, y, bins = local_density(block)
    line = (f"{100 * value:.2f}% cells and macros over the core ({100 * with_taps:.2f}% with taps), "
            f"local density at most {100 * peak:.1f}% in {DENSITY_BIN_UM} um bins (at {x:.1f}, {y:.1f} um, {bins} bins)")
    if value > MAX_LOCAL_DENSITY or peak > MAX_LOCAL_DENSITY:
        raise Failure(f"{line}, over {100 * MAX_LOCAL_DENSITY:.0f}%")
    return line


# Aspect ratio

def check_aspect_ratio(block):
    figures = []
    for name, rect in (("core", block.getCoreArea()), ("die", block.getDieArea())):
        width = um(block, rect.xMax() - rect.xMin())
        height = um(block, rect.yMax() - rect.yMin())
        ratio = max(width / height, height / width)
        figures.append(f"{name} {width:.3f} x {height:.3f} um, {ratio:.3f}")
        if ratio > MAX_ASPECT_RATIO:
            raise Failure(f"{name} {width:.3f} x {height:.3f} um has an aspect ratio of {ratio:.3f}, over {MAX_ASPECT_RATIO}")
    return "; ".join(figures)


# Vt mix
# Logic cells only: taps, fill and decap are left out because they carry no
# logic and their number follows the free area, so they would only dilute the
# share. Tie cells count.

def check_slvt(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    left_out = 0
    for inst in block.getInsts():
        kind = cell_kind(inst)
        if kind == "macro":
            continue
        if kind != "cell":
            left_out += 1
            continue
        match = VT_SUFFIX.search(inst.getMaster().getName())
        if not match:
            raise Failure(f"{inst.getName()} is a {inst.getMaster().getName()}, of no known Vt")
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise Failure("no logic cell")
    share = counts["SL"] / total
    line = (f"SLVT {100 * share:.1f}% of {total} logic cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}); "
            f"{left_out} taps, fill and decap not counted")
    if share > MAX_SLVT_SHARE:
        raise Failure(f"{line}, over {100 * MAX_SLVT_SHARE:.0f}%")
    return line


# Power layers
# VDD and VSS run straps on M8 and M9 and have their block pins there, with
# some on M9, and no other net has a wire, via or pin on either layer.

def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
        if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())


def check_power_layers(block):
    figures = []
    for name, kind in SUPPLY_NETS.items():
        net = block.findNet(name)
        if net is None or net.getSigType() != kind:
            raise Failure(f"no {kind.lower()} net {name}")
        straps = {layer: 0 for layer in POWER_LAYERS}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getWireShapeType() == "STRIPE" and box.getTechLayer().getName() in straps:
                    straps[box.getTechLayer().getName()] += 1
        missing = [layer for layer, count in straps.items() if count == 0]
        if missing:
            raise Failure(f"{name} has no straps on {' and '.join(missing)}")
        pin_layers = {box.getTechLayer().getName()
                      for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if PIN_LAYER not in pin_layers or not pin_layers <= set(POWER_LAYERS):
            raise Failure(f"{name} has block pins on {', '.join(sorted(pin_layers)) or 'no layer'}, not on {PIN_LAYER} within M8 and M9")
        figures.append(f"{name} {straps['M8']} straps on M8, {straps['M9']} on M9, pins on {'/'.join(sorted(pin_layers))}")
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        if net.getWire() is not None:
            routed += 1
            layers |= wire_layers(net.getWire())
        for swire in net.getSWires():
            layers |= {box.getTechLayer().getName() for box in swire.getWires() if box.getTechLayer() is not None}
        for bterm in net.getBTerms():
            layers |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        used = layers & set(POWER_LAYERS)
        if used:
            raise Failure(f"{net.getSigType().lower()} net {net.getName()} uses {' and '.join(sorted(used))}")
    if routed == 0:
        raise Failure(f"{'; '.join(figures)}; no signal or clock net is routed, so their layers cannot be judged")
    figures.append(f"{routed} routed signal and clock nets clear of M8 and M9")
    return "; ".join(figures)


# Clock trees
# Arrival of each clock's rising edge at every clock pin of its registers and,
# for core_clk, at the ten SRAM clock pins, in one session with both corners
# and propagated clocks. Skew is the spread of the late arrivals at a corner,
# insertion the latest of them.

ARRIVAL = re.compile(r"\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)")

MEASURE_TCL = r"""
set lines {}
foreach clock {%(clocks)s} {
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        foreach scene {%(corners)s} {
            tee -quiet -variable text [list report_arrival -scene $scene -digits 2 $pin]
            lappend lines "$clock register $scene [get_full_name $pin] [string map {\n { }} $text]"
        }
    }
}
foreach pin [get_pins -hierarchical */u_sram/clk] {
    foreach scene {%(corners)s} {
        tee -quiet -variable text [list report_arrival -scene $scene -digits 2 $pin]
        lappend lines "sram sram $scene [get_full_name $pin] [string map {\n { }} $text]"
    }
}
join $lines \n
"""


def load_timing(final, spef_patterns, require_spef=False):
    from openroad import Design, Tech

    if not os.path.isfile(final):
        raise Failure(f"cannot read {final}")

    # Extracted parasitics for every corner from the first pattern that has
    # them, or estimates for all corners. One corner's SPEF without the
    # other's means a broken extraction run.
    spefs = {}
    for pattern in spef_patterns:
        paths = {corner: pattern.format(corner=corner, CORNER=corner.upper()) for corner in CORNERS}
        found = [path for path in paths.values() if os.path.isfile(path)]
        if found and len(found) < len(paths):
            raise Failure(f"{', '.join(found)} found, but not the SPEF of every corner")
        if found:
            spefs = paths
            break
    if require_spef and not spefs:
        raise Failure(f"no SPEF of the final database ({', '.join(spef_patterns) or 'no pattern given'})")

    os.environ.setdefault("NCE_ROOT", ROOT)
    os.environ.setdefault("NCE_FLOW", os.path.dirname(os.path.abspath(final)))
    os.environ.setdefault("PLATFORM_DIR", os.path.join(ROOT, "build", "kit", "asap7"))
    os.environ.setdefault("NCE_THREADS", "2")
    os.environ.setdefault("NCE_DONT_USE", "")
    tech = Tech()
    design = Design(tech)

    # A Tcl error comes back as a string, so every command runs under catch.
    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::check_targets_result")
        result = design.evalTclString("set ::check_targets_result")
        if status != "0":
            raise Failure(f"'{command.strip().splitlines()[0]}' failed: {result}")
        return result

    tcl(f"source {{{os.path.join(ROOT, 'flow', 'common.tcl')}}}")
    tcl(f"read_db {{{os.path.abspath(final)}}}")
    tcl("setup_design")
    tcl("set ::clock_tree_built 1")
    tcl("read_constraints")
    tcl("set_propagated_clock [all_clocks]")

    # Parasitics
    if spefs:
        for corner, path in spefs.items():
            tcl(f"read_spef -corner {corner} {{{os.path.abspath(path)}}}")
        notes = f"parasitics from {', '.join(spefs.values())}"
    else:
        tcl("estimate_parasitics -placement")
        notes = "placement estimates, no SPEF found"
    text = tcl(MEASURE_TCL % {"clocks": " ".join(CLOCKS), "corners": " ".join(CORNERS)})
    return (tech, design), text, notes


def parse_arrivals(text):
    arrivals = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        fields = line.split(" ", 4)
        if len(fields) < 5:
            raise Failure(f"cannot read arrival line '{line}'")
        clock, kind, corner, pin, report = fields
        found = [match for match in ARRIVAL.finditer(report) if kind == "sram" or match.group(1) == clock]
        if not found:
            raise Failure(f"no rising arrival at {pin} ({corner})")
        if kind == "sram":
            clock = found[0].group(1)
        late = max(float(match.group(3)) for match in found)
        arrivals.setdefault(clock, {}).setdefault(corner, {}).setdefault(kind, []).append(late)
    return arrivals


def check_clocks(arrivals, notes, budgets=CLOCK_BUDGETS):
    figures = []
    over = []
    srams = sum(len(arrivals.get(clock, {}).get(CORNERS[0], {}).get("sram", [])) for clock in arrivals)
    core_srams = len(arrivals.get("core_clk", {}).get(CORNERS[0], {}).get("sram", []))
    if srams != SRAM_CLOCK_PINS or core_srams != SRAM_CLOCK_PINS:
        raise Failure(f"{core_srams} of {SRAM_CLOCK_PINS} SRAM clock pins on core_clk, {srams} clocked in all")
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks = arrivals.get(clock, {}).get(corner, {})
            registers = sinks.get("register", [])
            if not registers:
                raise Failure(f"{clock} reaches no register at {corner.upper()}")
            late = registers + sinks.get("sram", [])
            skew = max(late) - min(late)
            insertion = max(late)
            figures.append(f"{clock} {corner.upper()} {len(registers)}+{len(sinks.get('sram', []))} sinks "
                           f"skew {skew:.1f} insertion {min(late):.1f} to {insertion:.1f}")
            if skew > budgets[clock][corner]["skew"] or insertion > budgets[clock][corner]["insertion"]:
                over.append(f"{clock} {corner.upper()}")
    line = "; ".join(figures) + f" (ps; {notes})"
    if over:
        limits = ", ".join(
            f"{clock} {corner.upper()} skew {budgets[clock][corner]['skew']:.0f} insertion {budgets[clock][corner]['insertion']:.0f}"
            for clock in CLOCKS for corner in CORNERS)
        raise Failure(f"{line}; over budget at {', '.join(over)} (budgets {limits})")
    return line


# Sign-off figures
# Power and setup slack come from the report of the sign-off run that
# belongs to the database, and the power table from the same run.

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except ValueError as error:
        raise Failure(f"cannot parse {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Failure(f"{path} holds no figures")
    return report, path


def report_figure(report, path, name):
    value = report["figures"].get(name)
    if value is None:
        raise Failure(f"{path} has no figure {name}")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Failure(f"{path} gives {name} as {value!r}, not a number")
    return float(value)


# A power check that failed (annotation, periods) leaves figures that measure
# something other than the workload, so they are not taken.
def power_report(folder):
    report, path = read_report(folder)
    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    status = power.get("status") if isinstance(power, dict) else None
    if status != "pass":
        raise Failure(f"sign-off's power check in {path} is {status or 'missing'}, so its figures are not taken")
    return report, path


def read_macros(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    try:
        with open(path) as file:
            macros = json.load(file).get("macros")
    except (ValueError, AttributeError) as error:
        raise Failure(f"cannot parse {path}: {error}")
    if not isinstance(macros, list) or not macros or not all(isinstance(name, str) and name for name in macros):
        raise Failure(f"{path} names no macro")
    return macros


def check_power(folder, limit=MAX_POWER_MW):
    report, path = power_report(folder)
    value = report_figure(report, path, "power_mw")
    line = f"power_mw {value:.2f} mW from {path} (limit {limit:.1f} mW)"
    if value > limit:
        raise Failure(f"{line}, {value - limit:.2f} mW over")
    return line


def cell_power(folder, macros):
    power_report(folder)
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    cells_w = 0.0
    macros_w = 0.0
    macro_rows = {name: 0 for name in macros}
    names = set()
    with open(path) as file:
        header = tuple(file.readline().rstrip("\n").split("\t"))
        if header != INSTANCE_COLUMNS:
            raise Failure(f"{path} has the columns {' '.join(header)}, not {' '.join(INSTANCE_COLUMNS)}")
        for number, text in enumerate(file, 2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"cannot parse row {number} of {path}: '{text.rstrip()}'")
            if fields[0] in names:
                raise Failure(f"{fields[0]} is listed twice in {path}")
            names.add(fields[0])
            if fields[1] in macro_rows:
                macro_rows[fields[1]] += 1
                macros_w += values[-1]
            else:
                cells_w += values[-1]
    if not names:
        raise Failure(f"{path} has no instance row")
    missing = [name for name, count in macro_rows.items() if count == 0]
    if missing:
        raise Failure(f"no row of {', '.join(missing)} in {path}")
    return cells_w * 1e3, len(names) - sum(macro_rows.values()), macros_w * 1e3, macro_rows, path


def check_cell_power(folder, macros, limit=MAX_CELL_POWER_MW):
    value, cells, macro_mw, macro_rows, path = cell_power(folder, macros)
    listed = ", ".join(f"{count} {name}" for name, count in macro_rows.items())
    line = (f"standard cells {value:.2f} mW, total_w of {cells} instances in {path} without the SRAM models "
            f"({listed}, {macro_mw:.2f} mW) (limit {limit:.1f} mW)")
    if value > limit:
        raise Failure(f"{line}, {value - limit:.2f} mW over")
    return line


# The frozen design's floor. Its other bound, the kit update's cost plus
# 10 ps, needs the ECO's first timing and is judged by check_eco.py.
def check_setup_floor(folder, floor=MIN_SETUP_SLACK_PS):
    report, path = read_report(folder)
    slack = 1000 * report_figure(report, path, "setup_slack_func_SS_ns")
    line = f"setup_slack_func_SS_ns {slack:+.1f} ps from {path} (floor {floor:.1f} ps)"
    if slack < floor:
        raise Failure(f"{line}, {floor - slack:.1f} ps under the floor")
    return line


# Running the checks

def run_checks(floorplan, final, clock_figures, report_checks):
    checks = [
        ("utilization_floorplan", lambda: check_floorplan_utilization(floorplan())),
        ("utilization_final", lambda: check_final_utilization(final())),
        ("aspect_ratio", lambda: check_aspect_ratio(final())),
        ("slvt_share", lambda: check_slvt(final())),
        ("power_layers", lambda: check_power_layers(final())),
        *report_checks,
        ("clock_trees", clock_figures),
    ]
    failed = []
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed.append(name)
        except Exception as error:
            print(f"FAIL {name}: crashed: {error!r}")
            failed.append(name)
        sys.stdout.flush()
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return failed


def cached(function, *arguments):
    value = []

    def get():
        if not value:
            value.append(function(*arguments))
        return value[0]
    return get


# Self-test
# Each damage, to a copy of a database in memory or to the measured figures,
# must make the named check fail with the given words.

def grow_cells(block):
    for inst in block.getInsts():
        match = re.match(r"^SDFHx1_ASAP7_75t_(\w+)$", inst.getMaster().getName())
        if match:
            inst.swapMaster(block.getDataBase().findMaster(f"SDFHx4_ASAP7_75t_{match.group(1)}"))


def crowd_cells(block):
    core = block.getCoreArea()
    size = round(DENSITY_BIN_UM * block.getDbUnitsPerMicron())
    x0 = core.xMin() + (core.xMax() - core.xMin()) // 2
    y0 = core.yMin() + 2 * size
    for count, inst in enumerate(inst for inst in block.getInsts() if cell_kind(inst) == "cell"):
        if count == 4000:
            break
        inst.setLocation(x0 + (count % 40) * size // 40, y0 + (count // 40) * size // 100)


def stretch_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + 2 * (die.xMax() - die.xMin())))


def swap_to_slvt(block):
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if cell_kind(inst) == "cell" and name.endswith("_ASAP7_75t_R"):
            master = block.getDataBase().findMaster(name[:-1] + "SL")
            if master is not None:
                inst.swapMaster(master)


def drop_m9_straps(block):
    net = block.findNet("VDD")
    for swire in net.getSWires():
        for box in list(swire.getWires()):
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                odb.dbSBox_destroy(box)


def move_supply_pin(block):
    layer = block.getDataBase().getTech().findLayer("M7")
    bterm = block.findBTerm("VSS")
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    die = block.getDieArea()
    odb.dbBox_create(pin, layer, die.xMin(), die.yMin(), die.xMin() + 1000, die.yMin() + 1000)
    pin.setPlacementStatus("FIRM")


def route_on_m8(block):
    net = next(net for net in block.getNets()
               if net.getSigType() == "CLOCK" or net.getName() == "core_clk")
    layer = block.getDataBase().getTech().findLayer("M8")
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(10000, 10000)
    encoder.addPoint(20000, 10000)
    encoder.end()


def drop_srams(arrivals):
    for corners in arrivals.values():
        for sinks in corners.values():
            sinks.pop("sram", None)


def drop_clock(arrivals):
    arrivals.pop("pcm_clk", None)


def slow_tree(arrivals):
    for sinks in arrivals["apb_pclk"]["ss"].values():
        sinks[0] += 1000.0


# Damage to a sign-off run's report and power table
# Each report damage takes the parsed report and gives the text to write, or
# None to leave the file out; each table damage does so with the lines.

def write_run(folder, name, source, report_damage=None, table_damage=None):
    run = os.path.join(folder, name)
    os.makedirs(os.path.join(run, "power"))
    with open(os.path.join(source, "report.json")) as file:
        text = file.read()
    if report_damage is not None:
        text = report_damage(json.loads(text))
    if text is not None:
        with open(os.path.join(run, "report.json"), "w") as file:
            file.write(text)
    table = os.path.join(source, "power", "instances.tsv")
    if table_damage is None:
        os.symlink(os.path.abspath(table), os.path.join(run, "power", "instances.tsv"))
        return run
    with open(table) as file:
        lines = table_damage(file.readlines())
    if lines is not None:
        with open(os.path.join(run, "power", "instances.tsv"), "w") as file:
            file.writelines(lines)
    return run


def raise_power(report):
    report["figures"]["power_mw"] += 1.0
    return json.dumps(report)


def drop_power(report):
    del report["figures"]["power_mw"]
    return json.dumps(report)


def power_as_text(report):
    report["figures"]["power_mw"] = f"{report['figures']['power_mw']:.2f} mW"
    return json.dumps(report)


def fail_power_check(report):
    report["checks"]["power"]["status"] = "fail"
    return json.dumps(report)


def cut_report(report):
    text = json.dumps(report)
    return text[:len(text) // 2]


def drop_report(report):
    return None


def lower_setup(report):
    report["figures"]["setup_slack_func_SS_ns"] = (MIN_SETUP_SLACK_PS - 1.0) / 1000
    return json.dumps(report)


def drop_setup(report):
    del report["figures"]["setup_slack_func_SS_ns"]
    return json.dumps(report)


def first_cell_row(lines, macros):
    return next(number for number, line in enumerate(lines)
                if number > 0 and line.split("\t")[1] not in macros)


def raise_cell(macros):
    def damage(lines):
        number = first_cell_row(lines, macros)
        fields = lines[number].rstrip("\n").split("\t")
        fields[-1] = repr(float(fields[-1]) + 1e-3)
        lines[number] = "\t".join(fields) + "\n"
        return lines
    return damage


def drop_table(lines):
    return None


def header_only(lines):
    return lines[:1]


def rename_total(lines):
    lines[0] = lines[0].replace("total_w", "total_mw")
    return lines


def garble_total(lines):
    fields = lines[100].rstrip("\n").split("\t")
    fields[-1] = fields[-1] + "x"
    lines[100] = "\t".join(fields) + "\n"
    return lines


def short_row(lines):
    lines[100] = lines[100].rsplit("\t", 1)[0] + "\n"
    return lines


def repeat_row(lines):
    return lines + lines[1:2]


def drop_macro_rows(macros):
    def damage(lines):
        return [line for number, line in enumerate(lines) if number == 0 or line.split("\t")[1] not in macros]
    return damage


def selftest(arguments):
    cases = 0
    failures = 0

    def expect(name, check, words, damage):
        nonlocal cases, failures
        cases += 1
        try:
            line = check()
            print(f"MISS {damage}: {name} passed: {line}")
            failures += 1
        except Failure as failure:
            if words not in str(failure):
                print(f"MISS {damage}: {name} failed for another reason: {failure}")
                failures += 1
            else:
                print(f"caught {damage}: {name}: {failure}")

    def damaged(path, damage):
        block = read_block(path)
        damage(block)
        return block

    floorplan, final = arguments.floorplan, arguments.final
    expect("utilization_floorplan", lambda: check_floorplan_utilization(damaged(floorplan, grow_cells)),
           "not within", "grow_cells")
    expect("utilization_final", lambda: check_final_utilization(damaged(final, crowd_cells)), "over 70%", "crowd_cells")
    expect("aspect_ratio", lambda: check_aspect_ratio(damaged(final, stretch_die)), "die", "stretch_die")
    expect("slvt_share", lambda: check_slvt(damaged(final, swap_to_slvt)), "over 35%", "swap_to_slvt")
    expect("power_layers", lambda: check_power_layers(damaged(final, drop_m9_straps)), "no straps on M9", "drop_m9_straps")
    expect("power_layers", lambda: check_power_layers(damaged(final, move_supply_pin)), "block pins on M7", "move_supply_pin")
    expect("power_layers", lambda: check_power_layers(damaged(final, route_on_m8)), "uses M8", "route_on_m8")
    expect("utilization_floorplan", lambda: check_floorplan_utilization(read_block(final + ".missing")),
           "cannot read", "missing database")

    # Sign-off figures
    # Limits just above the measured power and a floor just under the measured
    # slack, so that the undamaged run passes and only the damage fails.
    signoff = arguments.signoff
    macros = read_macros(arguments.design)
    report, path = power_report(signoff)
    power_limit = report_figure(report, path, "power_mw") + 0.1
    cell_limit = cell_power(signoff, macros)[0] + 0.1
    setup_floor = 1000 * report_figure(report, path, "setup_slack_func_SS_ns") - 1.0
    cases += 1
    try:
        for line in (check_power(signoff, power_limit), check_cell_power(signoff, macros, cell_limit),
                     check_setup_floor(signoff, setup_floor)):
            print(f"passed undamaged run against limits set just past it: {line}")
    except Failure as failure:
        print(f"MISS undamaged run fails limits set past it: {failure}")
        failures += 1

    with tempfile.TemporaryDirectory() as folder:
        for damage, words in ((raise_power, "mW over"), (drop_power, "no figure power_mw"),
                              (power_as_text, "not a number"), (fail_power_check, "power check"),
                              (cut_report, "cannot parse"), (drop_report, "cannot read")):
            run = write_run(folder, damage.__name__, signoff, report_damage=damage)
            expect("power", lambda: check_power(run, power_limit), words, damage.__name__)
        for damage, words in ((raise_cell(macros), "mW over"), (drop_table, "cannot read"),
                              (header_only, "no instance row"), (rename_total, "has the columns"),
                              (garble_total, "cannot parse row 101"), (short_row, "cannot parse row 101"),
                              (repeat_row, "listed twice"), (drop_macro_rows(macros), "no row of")):
            name = damage.__qualname__.split(".")[0]
            run = write_run(folder, name, signoff, table_damage=damage)
            expect("cell_power", lambda: check_cell_power(run, macros, cell_limit), words, name)
        run = write_run(folder, "fail_power_check_table", signoff, report_damage=fail_power_check)
        expect("cell_power", lambda: check_cell_power(run, macros, cell_limit), "power check", "fail_power_check")
        for damage, words in ((lower_setup, "under the floor"), (drop_setup, "no figure setup_slack_func_SS_ns"),
                              (drop_report, "cannot read")):
            run = write_run(folder, damage.__name__ + "_setup", signoff, report_damage=damage)
            expect("setup_slack", lambda: check_setup_floor(run), words, damage.__name__)
        design = os.path.join(folder, "design.json")
        with open(design, "w") as file:
            json.dump({"top": "nce"}, file)
        expect("cell_power", lambda: check_cell_power(signoff, read_macros(design), cell_limit), "names no macro",
               "design without macros")

    # Budgets just above the measured figures, so that the undamaged figures
    # pass them and only the damage fails them
    _, text, notes = load_timing(final, arguments.spef)
    measured = parse_arrivals(text)
    budgets = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            late = [value for values in measured[clock][corner].values() for value in values]
            budgets.setdefault(clock, {})[corner] = {"skew": max(late) - min(late) + 1.0, "insertion": max(late) + 1.0}
    cases += 1
    try:
        check_clocks(measured, notes, budgets)
        print("passed undamaged figures against budgets set just above them")
    except Failure as failure:
        print(f"MISS undamaged figures fail budgets set above them: {failure}")
        failures += 1
    for damage, words in ((drop_srams, "SRAM clock pins"), (drop_clock, "pcm_clk reaches no register"),
                          (slow_tree, "over budget at apb_pclk SS")):
        arrivals = parse_arrivals(text)
        damage(arrivals)
        expect("clock_trees", lambda: check_clocks(arrivals, notes, budgets), words, damage.__name__)
    expect("clock_trees", lambda: parse_arrivals(text.replace("(core_clk ^) r", "(core_clk ^) x")),
           "no rising arrival", "unreadable arrival")
    expect("clock_trees", lambda: load_timing(final + ".missing", arguments.spef), "cannot read", "missing database")
    with tempfile.TemporaryDirectory() as folder:
        open(os.path.join(folder, "SS.spef"), "w").close()
        expect("clock_trees", lambda: load_timing(final, [os.path.join(folder, "{CORNER}.spef")]),
               "not the SPEF of every corner", "SPEF of one corner")
        expect("clock_trees", lambda: load_timing(final, [os.path.join(folder, "{corner}.spef")], True),
               "no SPEF", "no SPEF where one is required")

    print(f"selftest: {cases - failures} of {cases} cases as expected, {failures} missed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="targets of nce that signoff does not measure")
    parser.add_argument("--floorplan", required=True, help="database after scan replacement")
    parser.add_argument("--final", required=True, help="final database")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder of the final database")
    parser.add_argument("--frozen-design", action="store_true",
                        help="the database is the frozen design's, which also has a setup slack floor")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file that names the macros")
    parser.add_argument("--spef", action="append", default=[],
                        help="SPEF of the final database, with {corner} or {CORNER} for ss or SS; the first complete one is read")
    parser.add_argument("--require-spef", action="store_true", help="fail the clock check without extracted parasitics")
    parser.add_argument("--selftest", action="store_true", help="damage copies and figures and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.selftest:
        return 0 if selftest(arguments) else 1

    def clock_figures():
        _, text, notes = load_timing(arguments.final, arguments.spef, arguments.require_spef)
        return check_clocks(parse_arrivals(text), notes)

    report_checks = [
        ("power", lambda: check_power(arguments.signoff)),
        ("cell_power", lambda: check_cell_power(arguments.signoff, read_macros(arguments.design))),
    ]
    if arguments.frozen_design:
        report_checks.append(("setup_slack", lambda: check_setup_floor(arguments.signoff)))
    else:
        print("SKIP setup_slack: the floor of setup slack at SS is the frozen design's target, not this database's")
    failed = run_checks(cached(read_block, arguments.floorplan), cached(read_block, arguments.final), clock_figures,
                        report_checks)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
