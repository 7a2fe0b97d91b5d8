"""Targets of the kit-update ECO that signoff does not measure (run under openroad -python)."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

from check_targets import Failure, drop_power, drop_setup, read_report, report_figure, write_run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_TARGETS = os.path.join(ROOT, "scripts", "check_targets.py")

# A cell instance in a flat Verilog netlist: master, instance name, open parenthesis
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_banned(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    with open(path) as file:
        names = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    if not names:
        raise Failure(f"{path} names no banned cell")
    return names


def read_block(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no design")
    return db.getChip().getBlock()


# Banned cells in the netlist

def check_banned(netlist, banned):
    if not os.path.isfile(netlist):
        raise Failure(f"cannot read {netlist}")
    with open(netlist) as file:
        text = file.read()
    masters = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    if not masters:
        raise Failure(f"no cell instance found in {netlist}")
    found = {}
    for master in masters:
        if master in banned:
            found[master] = found.get(master, 0) + 1
    if found:
        listed = ", ".join(f"{name} x{count}" for name, count in sorted(found.items()))
        raise Failure(f"{sum(found.values())} banned instances in {netlist}: {listed}")
    return f"no banned instance among {len(masters)} cells of {netlist} ({len(banned)} banned cells)"


# Macro places and orientations

def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def check_macros(frozen, eco):
    before = macros(frozen)
    after = macros(eco)
    if not before:
        raise Failure("the frozen database holds no macro")
    differ = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            differ.append(f"{name} missing")
        elif name not in before:
            differ.append(f"{name} added")
        elif before[name] != after[name]:
            differ.append(f"{name} {before[name]} now {after[name]}")
    if differ:
        raise Failure(f"{len(differ)} of {len(before)} macros differ from the frozen database: {'; '.join(differ)}")
    return f"{len(after)} macros in their frozen places and orientations"


# Kit update cost
# The cost is the frozen design's setup slack at sign-off less the slack that
# the ECO's first timing finds on the frozen database with the updated
# extraction, before any repair. The frozen design must keep the cost plus
# 10 ps. The 40 ps floor of the same target is judged by check_targets.py on
# the frozen run, before the ECO exists.
COST_MARGIN_PS = 10.0
SLACK_LINE = re.compile(r"^[^:]+: (-?\d+(?:\.\d+)?) ps$")


def read_slack(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    match = SLACK_LINE.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise Failure(f"cannot parse {path}: '{' | '.join(lines)}'")
    return float(match.group(1))


def check_update_cost(frozen_signoff, slack_path):
    report, path = read_report(frozen_signoff)
    frozen = 1000 * report_figure(report, path, "setup_slack_func_SS_ns")
    updated = read_slack(slack_path)
    cost = frozen - updated
    limit = cost + COST_MARGIN_PS
    line = (f"frozen setup_slack_func_SS_ns {frozen:+.1f} ps from {path}, {updated:+.1f} ps with the updated "
            f"extraction from {slack_path}, so the update costs {cost:.1f} ps "
            f"(limit {limit:.1f} ps, the cost plus {COST_MARGIN_PS:.0f} ps)")
    if frozen < limit:
        raise Failure(f"{line}, {limit - frozen:.1f} ps under")
    return line


# Own targets of the frozen design
# check_targets.py runs on the ECO database with the updated kit's RC and
# the ECO's sign-off run.

def check_targets(arguments):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               "-python", CHECK_TARGETS, "--floorplan", arguments.floorplan, "--final", arguments.eco,
               "--signoff", arguments.signoff, "--require-spef"]
    for pattern in arguments.spef:
        command += ["--spef", pattern]
    environment = dict(os.environ, PLATFORM_DIR=os.path.abspath(arguments.kit), NCE_THREADS=str(arguments.threads))
    environment["NCE_FLOW"] = os.path.dirname(os.path.abspath(arguments.eco))
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"check_targets.py took over {arguments.timeout} s")
    lines = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL|SKIP) \w+:", line)]
    summary = [line for line in result.stdout.splitlines() if re.match(r"^\d+ passed, \d+ failed$", line)]
    for line in lines:
        print(f"  {line}")
    if not summary or not lines:
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise Failure(f"check_targets.py on {arguments.eco} exited {result.returncode} with no summary ({tail})")
    if result.returncode != 0:
        failure = Failure(f"check_targets.py on {arguments.eco} exited {result.returncode}: {summary[-1]}")
        failure.lines = lines
        raise failure
    return f"check_targets.py on {arguments.eco}: {summary[-1]}"


def run_checks(arguments):
    checks = [
        ("banned_cells", lambda: check_banned(arguments.netlist, read_banned(arguments.banned))),
        ("macros", lambda: check_macros(read_block(arguments.frozen), read_block(arguments.eco))),
        ("update_cost", lambda: check_update_cost(arguments.frozen_signoff, arguments.frozen_slack)),
        ("targets", lambda: check_targets(arguments)),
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


# Self-test
# Each damage, to a copy of the netlist, a report or a database in memory,
# must make the named check fail with the given words. The words may also
# stand in a line that check_targets.py printed.

def plant_banned(netlist, banned, folder):
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"^(\s*)INVx1_ASAP7_75t_(L|R|SL)(\s)", text, re.M)
    if not match:
        raise Failure(f"no INVx1 in {netlist} to replace")
    twin = f"INVxp67_ASAP7_75t_{match.group(2)}"
    if twin not in banned:
        raise Failure(f"{twin} is not on the banned list")
    path = os.path.join(folder, "planted.v")
    with open(path, "w") as file:
        file.write(text[:match.start()] + match.group(1) + twin + match.group(3) + text[match.end():])
    return path


def first_macro(block):
    return next(inst for inst in block.getInsts() if inst.getMaster().isBlock())


def shift_macro(block):
    inst = first_macro(block)
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + block.getDbUnitsPerMicron(), y)
    return block


def flip_macro(block):
    inst = first_macro(block)
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX" if inst.getOrient() != "MX" else "R0")
    return block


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
            if words not in " | ".join([str(failure), *getattr(failure, "lines", [])]):
                print(f"MISS {damage}: {name} failed for another reason: {failure}")
                failures += 1
            else:
                print(f"caught {damage}: {name}: {failure}")

    banned = read_banned(arguments.banned)
    with tempfile.TemporaryDirectory() as folder:
        planted = plant_banned(arguments.netlist, banned, folder)
        expect("banned_cells", lambda: check_banned(planted, banned), "1 banned instances", "one INVxp67")
        empty = os.path.join(folder, "empty.v")
        open(empty, "w").close()
        expect("banned_cells", lambda: check_banned(empty, banned), "no cell instance", "empty netlist")
    expect("banned_cells", lambda: read_banned(arguments.banned + ".missing"), "cannot read", "missing list")
    expect("macros", lambda: check_macros(read_block(arguments.frozen), shift_macro(read_block(arguments.eco))),
           "macros differ", "macro moved 1 um")
    expect("macros", lambda: check_macros(read_block(arguments.frozen), flip_macro(read_block(arguments.eco))),
           "macros differ", "macro flipped")
    missing = argparse.Namespace(**dict(vars(arguments), eco=arguments.eco + ".missing"))
    expect("targets", lambda: check_targets(missing), "exited 1", "missing ECO database")

    # Update cost
    # The ECO's slack line with other figures: at 10.1 ps the frozen design
    # keeps the cost plus 10 ps whatever its own slack, at 9.9 ps it does not.
    with open(arguments.frozen_slack) as file:
        text = file.read().strip()
    with tempfile.TemporaryDirectory() as folder:
        def slack_file(name, content):
            path = os.path.join(folder, name)
            with open(path, "w") as file:
                file.write(content + "\n")
            return path

        kept = slack_file("kept.txt", re.sub(r"\S+ ps$", "10.1 ps", text))
        cases += 1
        try:
            print(f"passed the slack line at 10.1 ps: {check_update_cost(arguments.frozen_signoff, kept)}")
        except Failure as failure:
            print(f"MISS the slack line at 10.1 ps fails: {failure}")
            failures += 1
        lost = slack_file("lost.txt", re.sub(r"\S+ ps$", "9.9 ps", text))
        expect("update_cost", lambda: check_update_cost(arguments.frozen_signoff, lost), "ps under", "slack of 9.9 ps")
        expect("update_cost", lambda: check_update_cost(arguments.frozen_signoff, arguments.frozen_slack + ".missing"),
               "cannot read", "missing slack report")
        unit = slack_file("unit.txt", re.sub(r" ps$", " ns", text))
        expect("update_cost", lambda: check_update_cost(arguments.frozen_signoff, unit), "cannot parse", "slack in ns")
        twice = slack_file("twice.txt", text + "\n" + text)
        expect("update_cost", lambda: check_update_cost(arguments.frozen_signoff, twice), "cannot parse", "two lines")
        expect("update_cost", lambda: check_update_cost(arguments.frozen_signoff + ".missing", arguments.frozen_slack),
               "cannot read", "missing frozen sign-off report")
        figureless = write_run(folder, "frozen", arguments.frozen_signoff, report_damage=drop_setup)
        expect("update_cost", lambda: check_update_cost(figureless, arguments.frozen_slack),
               "no figure setup_slack_func_SS_ns", "frozen setup figure missing")

        # The ECO's sign-off run reaches check_targets.py, with the database
        # missing as well so that the clock trees are not timed.
        run = argparse.Namespace(**dict(vars(missing), signoff=arguments.signoff + ".missing"))
        expect("targets", lambda: check_targets(run), "FAIL power: cannot read", "missing ECO sign-off run")
        damaged = write_run(folder, "eco", arguments.signoff, report_damage=drop_power)
        run = argparse.Namespace(**dict(vars(missing), signoff=damaged))
        expect("targets", lambda: check_targets(run), "no figure power_mw", "ECO power figure missing")
    print(f"selftest: {cases - failures} of {cases} cases as expected, {failures} missed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="targets of the kit-update ECO that signoff does not measure")
    parser.add_argument("--frozen", required=True, help="frozen final database")
    parser.add_argument("--eco", required=True, help="the ECO's final database")
    parser.add_argument("--netlist", required=True, help="the ECO's netlist")
    parser.add_argument("--banned", required=True, help="banned cells written by the kit update")
    parser.add_argument("--floorplan", required=True, help="frozen database after scan replacement")
    parser.add_argument("--kit", required=True, help="the updated platform folder")
    parser.add_argument("--spef", action="append", default=[], help="SPEF pattern for check_targets.py")
    parser.add_argument("--signoff", required=True, help="the ECO's sign-off run folder")
    parser.add_argument("--frozen-signoff", required=True, help="the frozen design's sign-off run folder")
    parser.add_argument("--frozen-slack", required=True,
                        help="setup slack on the frozen database with the updated extraction, written by the ECO")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for check_targets.py")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.selftest:
        return 0 if selftest(arguments) else 1
    return 1 if run_checks(arguments) else 0


if __name__ == "__main__":
    sys.exit(main())
