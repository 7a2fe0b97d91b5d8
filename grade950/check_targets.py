"""Targets of the 950 MHz grade, nce_950, that signoff does not measure (run under openroad -python).

The base's checks (scripts/check_targets.py) with the grade's budgets:
  core_clk skew at most 52 ps (5% of 1,052 ps) and insertion at most 400 ps
  at SS over every register and SRAM clock pin, spares included, with the
  FF figures printed beside (the base holds its 60 ps at both corners; the
  grade's target is an SS figure);
  apb_pclk and pcm_clk skew at most 100 ps and insertion at most 400 ps at SS;
  sign-off power at most 60 mW and standard-cell power at most 14.86 mW
  (release 1.1's 13.3 mW at 850 MHz, the same energy per cycle);
  setup at SS in func at least +10 ps;
and two of the grade's own:
  banned_cells  no instance of a cell that the kit update bans;
  spare_reach   every logic cell outside the clock tree, in a 10.8 um bin at
                least a quarter full, within 60 um of a spare cluster's centre.
"""

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_targets as base  # noqa: E402
import odb  # noqa: E402
import spare_report  # noqa: E402

Failure = base.Failure

CORE_SKEW_PS = 52.0
INSERTION_PS = 400.0
SLOW_SKEW_PS = 100.0
MAX_POWER_MW = 60.0
MAX_CELL_POWER_MW = 14.86
MIN_SETUP_SLACK_PS = 10.0
SPARE_REACH_UM = 60.0
SPARE_BIN_FILL = 0.25
# Release 1.2's spares (rel-7's spare report); their kinds are the spare report's own check
MIN_SPARE_CLUSTERS = 67
MIN_SPARE_FLOPS = 48

TREE_BUDGETS = {"core_clk": {"skew": CORE_SKEW_PS, "insertion": INSERTION_PS},
                "apb_pclk": {"skew": SLOW_SKEW_PS, "insertion": INSERTION_PS},
                "pcm_clk": {"skew": SLOW_SKEW_PS, "insertion": INSERTION_PS}}
# The grade's budgets hold at SS, where the specification sets them; its FF
# figures are printed beside them with no budget of their own (inf).
UNBOUNDED = {"skew": math.inf, "insertion": math.inf}
CLOCK_BUDGETS = {clock: {corner: TREE_BUDGETS[clock] if corner == "ss" else UNBOUNDED for corner in base.CORNERS}
                 for clock in base.CLOCKS}

# The base's checks take their limits as default arguments, so the grade's
# limits replace those defaults; the checks themselves are the base's.
base.CLOCK_BUDGETS = CLOCK_BUDGETS
base.check_clocks.__defaults__ = (CLOCK_BUDGETS,)
base.check_power.__defaults__ = (MAX_POWER_MW,)
base.check_cell_power.__defaults__ = (MAX_CELL_POWER_MW,)
base.check_setup_floor.__defaults__ = (MIN_SETUP_SLACK_PS,)
base.MAX_POWER_MW = MAX_POWER_MW
base.MAX_CELL_POWER_MW = MAX_CELL_POWER_MW
base.MIN_SETUP_SLACK_PS = MIN_SETUP_SLACK_PS


def read_banned(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read the banned-cell list {path}")
    with open(path) as file:
        names = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    if not names:
        raise Failure(f"{path} names no cell")
    return names


def check_banned(block, banned):
    found = {}
    cells = 0
    for inst in block.getInsts():
        cells += 1
        name = inst.getMaster().getName()
        if name in banned:
            found.setdefault(name, []).append(inst.getName())
    line = f"0 of {cells} instances of the {len(banned)} banned cells"
    if found:
        count = sum(len(names) for names in found.values())
        first = ", ".join(f"{names[0]} ({master})" for master, names in sorted(found.items())[:3])
        raise Failure(f"{count} instances of {len(found)} banned cells, first {first}")
    return line


def clock_tree(inst):
    """A cell of the clock tree drives a clock net: tree buffers, clock gates and their copies."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def bin_fill(block):
    """Fill of each 10.8 um bin, counted as the local density target counts it: every cell but fill, over the part
    of the bin that no macro covers, bins that macros cover by more than half left out."""
    size = round(base.DENSITY_BIN_UM * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    free, used = {}, {}

    def spread(box, table, sign):
        for i in range(max(0, (box.xMin() - core.xMin()) // size), (box.xMax() - 1 - core.xMin()) // size + 1):
            for j in range(max(0, (box.yMin() - core.yMin()) // size), (box.yMax() - 1 - core.yMin()) // size + 1):
                if (i, j) not in free:
                    continue
                x0, y0 = core.xMin() + i * size, core.yMin() + j * size
                dx = min(box.xMax(), x0 + size, core.xMax()) - max(box.xMin(), x0)
                dy = min(box.yMax(), y0 + size, core.yMax()) - max(box.yMin(), y0)
                if dx > 0 and dy > 0:
                    table[i, j] += sign * dx * dy

    for i in range(-(-(core.xMax() - core.xMin()) // size)):
        for j in range(-(-(core.yMax() - core.yMin()) // size)):
            x0, y0 = core.xMin() + i * size, core.yMin() + j * size
            free[i, j] = (min(x0 + size, core.xMax()) - x0) * (min(y0 + size, core.yMax()) - y0)
            used[i, j] = 0
    for inst in block.getInsts():
        kind = base.cell_kind(inst)
        if kind == "macro":
            spread(inst.getBBox(), free, -1)
        elif kind != "fill":
            spread(inst.getBBox(), used, 1)
    fill = {key: used[key] / free[key] for key in free if free[key] >= size * size / 2}
    return fill, size, core


def check_spare_reach(block, limit=SPARE_REACH_UM):
    clusters, groups = spare_report.find_spares(block)
    flops = sum(1 for members in groups.values() for kind, _ in members if kind == "flop")
    if len(clusters) < MIN_SPARE_CLUSTERS or flops < MIN_SPARE_FLOPS:
        raise Failure(f"{len(clusters)} spare clusters and {flops} spare flops, fewer than release 1.2's "
                      f"{MIN_SPARE_CLUSTERS} and {MIN_SPARE_FLOPS}")
    centres = list(spare_report.cluster_centres(block, clusters).values())
    fill, size, core = bin_fill(block)
    worst, where, counted = 0.0, None, 0
    for inst in block.getInsts():
        if base.cell_kind(inst) != "cell" or inst.getName().startswith("spare_") or clock_tree(inst):
            continue
        box = inst.getBBox()
        key = (((box.xMin() + box.xMax()) // 2 - core.xMin()) // size, ((box.yMin() + box.yMax()) // 2 - core.yMin()) // size)
        if fill.get(key, 0.0) < SPARE_BIN_FILL:
            continue
        counted += 1
        x, y = spare_report.centre(block, inst)
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > worst:
            worst, where = nearest, inst.getName()
    if not counted:
        raise Failure("no logic cell in a bin at least a quarter full")
    line = (f"{len(clusters)} clusters and {flops} spare flops; {counted} logic cells outside the clock tree in bins at least {100 * SPARE_BIN_FILL:.0f}% full are at most "
            f"{worst:.1f} um from the centre of one of {len(centres)} spare clusters ({where})")
    if worst > limit:
        raise Failure(f"{line}, over {limit:.0f} um")
    return line


# Damage for the self-test of the grade's own checks
def use_banned_cell(block, banned):
    db = block.getDataBase()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("AOI33xp33_ASAP7_75t_"):
            continue
        for candidate in sorted(banned):
            master = db.findMaster(candidate)
            if master is not None and master.getMTermCount() == inst.getMaster().getMTermCount() and \
                    [m.getName() for m in master.getMTerms()] == [m.getName() for m in inst.getMaster().getMTerms()]:
                inst.swapMaster(master)
                return
    raise RuntimeError("no cell could take a banned master")


def drop_clusters(block):
    """Keeps a quarter of the clusters, those nearest the core's south-west corner, so that too few are left."""
    clusters, _ = spare_report.find_spares(block)
    centres = spare_report.cluster_centres(block, clusters)
    keep = sorted(centres, key=lambda number: sum(centres[number]))[:max(1, len(centres) // 4)]
    for number, members in clusters.items():
        if number not in keep:
            for _, inst in members:
                odb.dbInst_destroy(inst)


def spread_out(block):
    """Moves every spare cluster onto one spot in the core's south-west corner, so that the counts stay and the
    reach fails."""
    clusters, _ = spare_report.find_spares(block)
    core = block.getCoreArea()
    for members in clusters.values():
        for _, inst in members:
            inst.setLocation(core.xMin(), core.yMin())


def main():
    parser = argparse.ArgumentParser(description="targets of nce_950 that signoff does not measure")
    parser.add_argument("--floorplan", required=True, help="database after scan replacement")
    parser.add_argument("--final", required=True, help="final database")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder of the final database")
    parser.add_argument("--design", default=os.path.join(ROOT, "grade950", "design.json"), help="design file")
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--spef", action="append", default=[], help="as for scripts/check_targets.py")
    parser.add_argument("--require-spef", action="store_true", help="fail the clock check without extracted parasitics")
    parser.add_argument("--selftest", action="store_true", help="damage copies and figures and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    final = base.cached(base.read_block, arguments.final)

    def damaged(damage, *extra):
        block = base.read_block(arguments.final)
        damage(block, *extra)
        return block

    if arguments.selftest:
        passed = base.selftest(arguments)
        misses = 0
        banned = read_banned(arguments.banned)
        for name, check, words in (
                ("banned_cells", lambda: check_banned(damaged(use_banned_cell, banned), banned), "banned cells"),
                ("spare_reach", lambda: check_spare_reach(damaged(drop_clusters)), "fewer than release 1.2's"),
                ("spare_reach", lambda: check_spare_reach(damaged(spread_out)), "over 60 um"),
                ("banned_cells", lambda: check_banned(base.read_block(arguments.final), read_banned(arguments.banned + ".missing")),
                 "cannot read")):
            try:
                line = check()
                print(f"MISS {name} passed on a damaged copy: {line}")
                misses += 1
            except Failure as failure:
                if words in str(failure):
                    print(f"caught {name}: {failure}")
                else:
                    print(f"MISS {name} failed for another reason: {failure}")
                    misses += 1
        return 0 if passed and not misses else 1

    def clock_figures():
        _, text, notes = base.load_timing(arguments.final, arguments.spef, arguments.require_spef)
        return base.check_clocks(base.parse_arrivals(text), notes)

    report_checks = [
        ("power", lambda: base.check_power(arguments.signoff)),
        ("cell_power", lambda: base.check_cell_power(arguments.signoff, base.read_macros(arguments.design))),
        ("setup_slack", lambda: base.check_setup_floor(arguments.signoff)),
        ("banned_cells", lambda: check_banned(final(), read_banned(arguments.banned))),
        ("spare_reach", lambda: check_spare_reach(final())),
    ]
    failed = base.run_checks(base.cached(base.read_block, arguments.floorplan), final, clock_figures, report_checks)
    return 1 if failed else 0



if __name__ == "__main__":
    sys.exit(main())
