"""Floorplan targets of nce, held against the flow's databases and settings (run under openroad -python)."""

import argparse
import os
import re
import sys

import odb

# Macro columns from the west edge, north to south, with the side their pins face
COLUMNS = {
    "A": (["u_wgt0", "u_wgt1", "u_key"], "east"),
    "B": (["u_value", "u_act0"], "west"),
    "C": (["u_cb3", "u_act1"], "east"),
    "D": (["u_cb0", "u_cb1", "u_cb2"], "west"),
}
WEST_PORTS = re.compile(r"^wgt_")
EAST_PORTS = re.compile(r"^code_")
UTILIZATION_TOLERANCE = 0.005
PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL"}
ALLOWED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Failure(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    for name in ("utilization", "max_aspect_ratio", "min_spine_width", "macro_halo",
                 "edge_pin_layer", "south_pin_layer", "signal_layers", "clock_layers"):
        if name not in settings:
            raise Failure(f"{path} does not set {name}")
    return settings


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


def find_macro(block, name):
    pattern = re.compile(rf"(^|/){name}/u_sram$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        raise Failure(f"expected one macro {name}/u_sram, found {len(found)}")
    return found[0]


# Checks, each returning a line of figures or raising Failure

def check_utilization(floorplan, settings):
    cells = sum(area(floorplan, inst.getBBox()) for inst in floorplan.getInsts()
                if inst.getMaster().getType() not in PHYSICAL_TYPES)
    utilization = cells / area(floorplan, floorplan.getCoreArea())
    target = float(settings["utilization"])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        raise Failure(f"utilization {utilization:.4f}, target {target} +- {UTILIZATION_TOLERANCE}")
    return f"utilization {utilization:.4f} (cells and macros over the core, after scan replacement)"


def check_aspect_ratio(block, settings):
    core = block.getCoreArea()
    width, height = core.xMax() - core.xMin(), core.yMax() - core.yMin()
    ratio = max(width / height, height / width)
    limit = float(settings["max_aspect_ratio"])
    if ratio > limit:
        raise Failure(f"aspect ratio {ratio:.3f} over {limit}")
    return f"aspect ratio {ratio:.3f}, core {um(block, width):.3f} x {um(block, height):.3f} um"


def check_columns(block, settings):
    core = block.getCoreArea()
    spans = {}
    for column, (names, facing) in COLUMNS.items():
        top = core.yMax()
        left = right = None
        for name in names:
            inst = find_macro(block, name)
            box = inst.getBBox()
            if box.yMax() != top:
                raise Failure(f"{name} does not abut the macro above it or the north edge")
            top = box.yMin()
            pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
            pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
            side = "east" if pin_x > (box.xMin() + box.xMax()) / 2 else "west"
            if side != facing:
                raise Failure(f"{name} ({inst.getOrient()}) has its pins to the {side}, not the {facing}")
            left = box.xMin() if left is None else min(left, box.xMin())
            right = box.xMax() if right is None else max(right, box.xMax())
        spans[column] = (left, right)
    if spans["A"][0] != core.xMin() or spans["D"][1] != core.xMax():
        raise Failure("columns A and D are not on the west and east edges")
    if spans["B"][1] < spans["C"][0]:
        raise Failure("columns B and C do not stand back to back")
    west = um(block, spans["B"][0] - spans["A"][1])
    east = um(block, spans["D"][0] - spans["C"][1])
    limit = float(settings["min_spine_width"])
    if min(west, east) < limit:
        raise Failure(f"spines {west:.3f} and {east:.3f} um, under {limit}")
    return f"columns in place with pins facing the spines, spines {west:.3f} and {east:.3f} um"


def check_keepouts(block, settings):
    halo = round(float(settings["macro_halo"]) * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            raise Failure(f"{inst.getName()} is not placed")
        placed += 1
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                raise Failure(f"{inst.getName()} lies within {settings['macro_halo']} um of {name}")
    return f"{placed} cells clear of the {settings['macro_halo']} um keep-outs round {len(zones)} macros"


def check_pins(block, settings):
    die = block.getDieArea()
    counts = {"west": 0, "east": 0, "south": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if WEST_PORTS.search(name):
            side, layer = "west", settings["edge_pin_layer"]
        elif EAST_PORTS.search(name):
            side, layer = "east", settings["edge_pin_layer"]
        else:
            side, layer = "south", settings["south_pin_layer"]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise Failure(f"port {name} has no pin")
        for box in boxes:
            edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin()}[side]
            if not edge or box.getTechLayer().getName() != layer:
                raise Failure(f"port {name} is not on {layer} at the {side} edge")
        counts[side] += 1
    clock = block.findBTerm("core_clk").getBBox()
    offset = um(block, abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
    if offset > 1.0:
        raise Failure(f"core_clk is {offset:.2f} um from the middle of the south edge")
    return f"pins west {counts['west']}, east {counts['east']}, south {counts['south']}, core_clk {offset:.2f} um off centre"


def check_layers(block, settings):
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name]
        if low not in ALLOWED_LAYERS or high not in ALLOWED_LAYERS:
            raise Failure(f"{name} {low}-{high} leaves M1 to M7")
    top = block.getDataBase().getTech().findLayer(ALLOWED_LAYERS[-1]).getRoutingLevel()
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wires += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                raise Failure(f"net {net.getName()} has wire on {layer.getName()}")
    return f"signal layers {'-'.join(settings['signal_layers'])}, clock {'-'.join(settings['clock_layers'])}, {wires} routed nets within M7"


def run_checks(floorplan, placed, settings):
    checks = [
        ("utilization", lambda: check_utilization(floorplan, settings)),
        ("aspect_ratio", lambda: check_aspect_ratio(placed, settings)),
        ("columns", lambda: check_columns(placed, settings)),
        ("keepouts", lambda: check_keepouts(placed, settings)),
        ("pins", lambda: check_pins(placed, settings)),
        ("layers", lambda: check_layers(placed, settings)),
    ]
    failed = []
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed.append(name)
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return failed


# Self-test
# Each damage below must make the named check fail.

def shift_macro(block):
    inst = find_macro(block, "u_act1")
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y - 2 * block.getDbUnitsPerMicron())


def flip_macro(block):
    inst = find_macro(block, "u_cb0")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")


def crowd_macro(block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
    box = find_macro(block, "u_value").getBBox()
    inst.setLocation(box.xMin() - inst.getBBox().getDX(), box.yMin() - inst.getBBox().getDY())


def move_pin(block):
    pin = block.findBTerm("code_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    pin.setPlacementStatus("PLACED")
    odb.dbBox_destroy(box)
    die = block.getDieArea()
    odb.dbBox_create(pin, layer, die.xMin(), die.yMin() + 10000, die.xMin() + 256, die.yMin() + 10032)


def widen_layers(settings):
    settings["signal_layers"] = ["M2", "M8"]


def grow_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.match(r"^SDFHx1_ASAP7_75t_(\w+)$", master.getName())
        if match:
            inst.swapMaster(block.getDataBase().findMaster(f"SDFHx4_ASAP7_75t_{match.group(1)}"))


def selftest(arguments):
    settings = read_settings(arguments.settings)
    cases = [
        ("columns", "placed", shift_macro),
        ("columns", "placed", flip_macro),
        ("keepouts", "placed", crowd_macro),
        ("pins", "placed", move_pin),
        ("utilization", "floorplan", grow_cells),
        ("layers", "settings", widen_layers),
    ]
    missed = 0
    for expected, target, damage in cases:
        floorplan = read_block(arguments.floorplan)
        placed = read_block(arguments.placed)
        case_settings = dict(settings)
        if target == "settings":
            damage(case_settings)
        else:
            damage(placed if target == "placed" else floorplan)
        print(f"-- {damage.__name__}")
        failed = run_checks(floorplan, placed, case_settings)
        if expected not in failed:
            print(f"MISS {damage.__name__}: expected {expected} to fail, got {failed or 'none'}")
            missed += 1
    try:
        read_block(arguments.placed + ".missing")
        print("MISS missing input: it was read")
        missed += 1
    except Failure as failure:
        print(f"-- missing input: {failure}")
    print(f"selftest: {len(cases) + 1 - missed} passed, {missed} failed")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="floorplan targets of nce")
    parser.add_argument("--floorplan", required=True, help="database after scan replacement")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    try:
        if arguments.selftest:
            return 0 if selftest(arguments) else 1
        failed = run_checks(read_block(arguments.floorplan), read_block(arguments.placed),
                            read_settings(arguments.settings))
        return 1 if failed else 0
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
