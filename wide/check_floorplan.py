"""Floorplan and scan targets of the wide-outline derivative, nce_wide (run under openroad -python).

The base's checks (scripts/check_floorplan.py) with the derivative's floorplan:
  columns     every macro in the core and on the M4 track grid, and the
              macros of the arrangement that the settings name, in five
              columns of two from the north edge, west to east in the order of
              the table below, each macro one stack gap below the one above it
              and its pins facing the spine beside it; a column with no spine
              between it and its neighbour stands back to back with it, a
              column at either end of the table stands on that edge, and every
              spine is at least min_spine_width wide;
  utilization 56% within one point at floorplan (the specification's
              tolerance for a new synthesis in the slot's frozen outline);
  pins        each port on its edge and layer, as the base's, and its
              interface in the base's order along the edge: the weight port
              and the code port upwards by index, the south edge eastwards in
              the plan's order, with core_clk at the edge's middle.
The other checks (keep-outs, layers, chains, lockups, chain ends, scan enable)
are the base's.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_floorplan as base  # noqa: E402

Failure = base.Failure

# The plan's arrangements, west to east: a column is (name, facing, macros
# from the north edge down); "spine" is a spine. Each capture group of the RTL
# faces one spine: weights, K and V; the four codebooks; the activations.
ARRANGEMENTS = {
    "act_east": [("A", "east", ["u_wgt0", "u_wgt1"]), "spine", ("B", "west", ["u_key", "u_value"]),
                 ("C", "east", ["u_cb0", "u_cb1"]), "spine", ("D", "west", ["u_cb2", "u_cb3"]),
                 ("E", "east", ["u_act0", "u_act1"]), "spine"],
    "act_west": ["spine", ("E", "west", ["u_act0", "u_act1"]), ("A", "east", ["u_wgt0", "u_wgt1"]), "spine",
                 ("B", "west", ["u_key", "u_value"]), ("C", "east", ["u_cb0", "u_cb1"]), "spine",
                 ("D", "west", ["u_cb2", "u_cb3"])],
}
MACROS = 10
base.UTILIZATION_TOLERANCE = 0.01

# The base's pin order: each interface by index, the south edge in the plan's order
WEST_ORDER = ["wgt_valid", "wgt_ready", "wgt_data*"]
EAST_ORDER = ["code_valid", "code_ready", "code_data*"]
SOUTH_ORDER = ["scan_in*", "pcm_clk", "pcm_rst_n", "pcm_valid", "pcm_ready", "pcm_data*", "core_rst_n", "core_clk",
               "apb_pclk", "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*",
               "apb_pstrb*", "apb_pprot*", "apb_prdata*", "apb_pready", "apb_pslverr", "irq", "scan_mode", "scan_en",
               "scan_out*"]


def read_arrangement(path):
    names = []
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*set\s+wide_arrangement\s+(\w+)\s*$", line)
            if match:
                names.append(match.group(1))
    if not names:
        raise Failure(f"{path} names no wide_arrangement")
    if names[-1] not in ARRANGEMENTS:
        raise Failure(f"{path} names the arrangement {names[-1]}, which the plan does not have")
    return names[-1]


def check_columns(block, settings):
    arrangement = settings["wide_arrangement"]
    sequence = ARRANGEMENTS[arrangement]
    core = block.getCoreArea()
    gap = round(float(settings["macro_stack_gap"]) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != MACROS:
        raise Failure(f"{len(macros)} macros, not {MACROS}")
    # Every macro in the core and on the M4 track grid of its pins (0.048 um
    # from the die's origin), as the floorplan stage places them
    track = round(0.048 * block.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            raise Failure(f"{inst.getName()} lies outside the core")
        if box.yMin() % track:
            raise Failure(f"{inst.getName()} is off the M4 track grid ({base.um(block, box.yMin()):.3f} um)")
    spans = []
    for item in sequence:
        if item == "spine":
            spans.append("spine")
            continue
        column, facing, names = item
        top = core.yMax()
        left = right = None
        for name in names:
            inst = base.find_macro(block, name)
            box = inst.getBBox()
            if box.yMax() != top:
                raise Failure(f"{name} is not one stack gap below the macro above it or at the north edge")
            top = box.yMin() - gap
            pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
            pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
            side = "east" if pin_x > (box.xMin() + box.xMax()) / 2 else "west"
            if side != facing:
                raise Failure(f"{name} ({inst.getOrient()}) has its pins to the {side}, not the {facing}")
            left = box.xMin() if left is None else min(left, box.xMin())
            right = box.xMax() if right is None else max(right, box.xMax())
        spans.append((column, facing, left, right))
    # West to east: spines between the columns, back to back where none is
    widths = []
    position = core.xMin()
    for index, item in enumerate(spans):
        if item == "spine":
            following = next((span for span in spans[index + 1:] if span != "spine"), None)
            end = following[2] if following else core.xMax()
            widths.append(base.um(block, end - position))
            continue
        column, facing, left, right = item
        previous = spans[index - 1] if index else None
        if previous != "spine" and left != position:
            where = "on the west edge" if previous is None else f"back to back with column {previous[0]}"
            raise Failure(f"column {column} is not {where}")
        if previous == "spine" and facing != "west":
            raise Failure(f"column {column} faces {facing}, away from the spine to its west")
        following = spans[index + 1] if index + 1 < len(spans) else None
        if following == "spine" and facing != "east":
            raise Failure(f"column {column} faces {facing}, away from the spine to its east")
        position = right
    if spans[-1] != "spine" and position != core.xMax():
        raise Failure(f"column {spans[-1][0]} is not on the east edge")
    limit = float(settings["min_spine_width"])
    if min(widths) < limit:
        raise Failure(f"spines {', '.join(f'{width:.3f}' for width in widths)} um, under {limit}")
    return (f"{len(macros)} macros in the core on the M4 track grid; "
            f"arrangement {arrangement}: {len(spans) - len(widths)} columns in place with pins facing the spines, "
            f"spines {', '.join(f'{width:.3f}' for width in widths)} um")


def ordered(block, patterns):
    names = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", r"(\[\d+\])?") + "$")
        matched = [bterm.getName() for bterm in block.getBTerms() if regex.match(bterm.getName())]
        if not matched:
            raise Failure(f"no port matches {pattern}")
        names.extend(sorted(matched, key=lambda name: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", name)]))
    return names


base_check_pins = base.check_pins


def check_pins(block, settings):
    line = base_check_pins(block, settings)
    figures = []
    for side, patterns, axis in (("west", WEST_ORDER, 1), ("east", EAST_ORDER, 1), ("south", SOUTH_ORDER, 0)):
        names = ordered(block, patterns)
        positions = []
        for name in names:
            box = block.findBTerm(name).getBBox()
            positions.append((box.xMin() + box.xMax()) / 2 if axis == 0 else (box.yMin() + box.yMax()) / 2)
        for index in range(1, len(names)):
            if positions[index] <= positions[index - 1]:
                raise Failure(f"{side} edge: {names[index]} is not {'east' if axis == 0 else 'north'} of {names[index - 1]}")
        figures.append(f"{side} {len(names)} from {base.um(block, positions[0]):.3f} to {base.um(block, positions[-1]):.3f} um")
    return f"{line}; in the base's order: {', '.join(figures)}"


def flip_macro(block):
    """The base's case turns u_cb0 to MY, which the derivative's act_east already has: turn it the other way."""
    inst = base.find_macro(block, "u_cb0")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")


base.check_columns = check_columns
base.check_pins = check_pins
base.flip_macro = flip_macro


# Self-test cases of the derivative's own checks, beside the base's

def swap_pins(block):
    first, second = block.findBTerm("wgt_data[3]").getBPins()[0], block.findBTerm("wgt_data[4]").getBPins()[0]
    boxes = []
    for pin in (first, second):
        box = pin.getBoxes()[0]
        boxes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pin.setPlacementStatus("PLACED")
        base.odb.dbBox_destroy(box)
    for pin, (layer, x0, y0, x1, y1) in zip((first, second), reversed(boxes)):
        base.odb.dbBox_create(pin, layer, x0, y0, x1, y1)


def move_column(block):
    """Moves column B's macros 2 um west, into the spine, so that B and C no longer stand back to back."""
    for name in ("u_key", "u_value"):
        inst = base.find_macro(block, name)
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x - 2 * block.getDbUnitsPerMicron(), y)


def off_track(block):
    """Moves u_cb3, the lowest macro of column D, half an M4 track north: still in the core and clear of u_cb2."""
    inst = base.find_macro(block, "u_cb3")
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y + round(0.024 * block.getDbUnitsPerMicron()))


def narrow_spines(settings):
    settings["min_spine_width"] = "60.0"


def other_arrangement(settings):
    settings["wide_arrangement"] = next(name for name in ARRANGEMENTS if name != settings["wide_arrangement"])


EXTRA_CASES = [("pins", "placed", swap_pins), ("columns", "placed", move_column), ("columns", "placed", off_track),
               ("columns", "settings", narrow_spines), ("columns", "settings", other_arrangement)]


def main():
    parser = argparse.ArgumentParser(description="floorplan targets of nce_wide")
    parser.add_argument("--floorplan", required=True, help="database after scan replacement")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="the derivative's joined flow settings")
    parser.add_argument("--global-placement", dest="legal", action="store_false",
                        help="the placed database is not legalized yet")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    base_read_settings = base.read_settings

    def read_settings(path):
        settings = base_read_settings(path)
        settings["wide_arrangement"] = read_arrangement(path)
        return settings

    base.read_settings = read_settings
    try:
        if arguments.selftest:
            passed = base.selftest(arguments)
            # The derivative's own cases, in the base's way
            settings = read_settings(arguments.settings)
            missed = 0
            for expected, target, damage in EXTRA_CASES:
                floorplan = base.read_block(arguments.floorplan)
                placed = base.read_block(arguments.placed)
                case_settings = dict(settings)
                if target == "settings":
                    damage(case_settings)
                else:
                    damage(placed)
                print(f"-- {damage.__name__}")
                failed = base.run_checks(floorplan, placed, case_settings, arguments.legal)
                if expected not in failed:
                    print(f"MISS {damage.__name__}: expected {expected} to fail, got {failed or 'none'}")
                    missed += 1
            print(f"derivative's cases: {len(EXTRA_CASES) - missed} passed, {missed} failed")
            return 0 if passed and not missed else 1
        failed = base.run_checks(base.read_block(arguments.floorplan), base.read_block(arguments.placed),
                                 read_settings(arguments.settings), arguments.legal)
        return 1 if failed else 0
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
