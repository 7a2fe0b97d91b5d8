"""Targets of the wide-outline derivative, nce_wide, that signoff does not measure (run under openroad -python).

The base's checks (scripts/check_targets.py) with the derivative's limits, each
printed as it is held:
  core_clk skew at most 60 ps and insertion at most 400 ps at both SS and FF
  over every register and SRAM clock pin, spares included; apb_pclk and
  pcm_clk skew at most 100 ps and insertion at most 400 ps at both corners
  (the base's budgets);
  sign-off power at most 60 mW and standard-cell power at most 13.3 mW;
  setup at SS in func at least +10 ps (no kit-update margin, since the
  derivative is taped out on the updated kit);
and the 950 MHz grade's two own checks (grade950/check_targets.py), with its
limits, which are the derivative's too:
  banned_cells  no instance of a cell that the kit update bans;
  spare_reach   release 1.2's 67 spare clusters and 48 spare flops or more, and
                every logic cell outside the clock tree, in a 10.8 um bin at
                least a quarter full, within 60 um of a spare cluster's centre.
"""

import argparse
import importlib.util
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_targets as base  # noqa: E402

# The grade's script is loaded under a name of its own. Loading it sets the
# grade's limits on the base's checks, so the derivative's are set after it.
_spec = importlib.util.spec_from_file_location("grade950_targets", os.path.join(ROOT, "grade950", "check_targets.py"))
grade = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(grade)

Failure = base.Failure

MAX_POWER_MW = 60.0
MAX_CELL_POWER_MW = 13.3
MIN_SETUP_SLACK_PS = 10.0
CLOCK_BUDGETS = {clock: {corner: dict(base.TREE_BUDGETS[clock]) for corner in base.CORNERS} for clock in base.CLOCKS}
if CLOCK_BUDGETS["core_clk"]["ss"] != {"skew": 60.0, "insertion": 400.0}:
    raise SystemExit("scripts/check_targets.py no longer holds core_clk at 60 ps of skew and 400 ps of insertion")

base.CLOCK_BUDGETS = CLOCK_BUDGETS
base.check_clocks.__defaults__ = (CLOCK_BUDGETS,)
base.check_power.__defaults__ = (MAX_POWER_MW,)
base.check_cell_power.__defaults__ = (MAX_CELL_POWER_MW,)
base.check_setup_floor.__defaults__ = (MIN_SETUP_SLACK_PS,)
base.MAX_POWER_MW = MAX_POWER_MW
base.MAX_CELL_POWER_MW = MAX_CELL_POWER_MW
base.MIN_SETUP_SLACK_PS = MIN_SETUP_SLACK_PS


def main():
    parser = argparse.ArgumentParser(description="targets of nce_wide that signoff does not measure")
    parser.add_argument("--floorplan", required=True, help="database after scan replacement")
    parser.add_argument("--final", required=True, help="final database")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder of the final database")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file")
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
        banned = grade.read_banned(arguments.banned)
        for name, check, words in (
                ("banned_cells", lambda: grade.check_banned(damaged(grade.use_banned_cell, banned), banned), "banned cells"),
                ("spare_reach", lambda: grade.check_spare_reach(damaged(grade.drop_clusters)), "fewer than release 1.2's"),
                ("spare_reach", lambda: grade.check_spare_reach(damaged(grade.spread_out)), "over 60 um"),
                ("banned_cells", lambda: grade.check_banned(base.read_block(arguments.final),
                                                            grade.read_banned(arguments.banned + ".missing")),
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
        ("banned_cells", lambda: grade.check_banned(final(), grade.read_banned(arguments.banned))),
        ("spare_reach", lambda: grade.check_spare_reach(final())),
    ]
    failed = base.run_checks(base.cached(base.read_block, arguments.floorplan), final, clock_figures, report_checks)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
