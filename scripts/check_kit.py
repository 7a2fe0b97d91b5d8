#!/usr/bin/env python3
"""The updated kit copy against the installed ASAP7 platform."""

import argparse
import gzip
import os
import re
import shutil
import sys
import tempfile

FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
AVERAGE_FACTOR = 1.10
TOLERANCE = 1e-6
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CHANGED = {"setRC.tcl", "rcx_patterns.rules"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class Failure(Exception):
    pass


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def files(root):
    found = set()
    for folder, _, names in os.walk(root):
        found.update(os.path.relpath(os.path.join(folder, name), root) for name in names)
    return found


def scaled(before, after, scale):
    before, after = float(before), float(after)
    if before == 0:
        return after == 0
    return abs(after / before - scale) <= TOLERANCE * scale


# Cells of the update
def below_x1(name):
    match = re.search(r"x(\d*)(p\d+)?[a-zA-Z]*_ASAP7_75t_(L|R|SL)$", name)
    if not match:
        return False
    return float((match.group(1) or "0") + "." + (match.group(2) or "p0")[1:]) < 1


def banned_cells(installed):
    cells = {}
    for threshold in THRESHOLDS:
        path = os.path.join(installed, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef")
        names = re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s*;", read(path), re.M)
        if not names:
            raise Failure(f"no logic cell read from {path}")
        cells[threshold] = {name for name in names if below_x1(name) or re.match(r"(AOI|OAI)333", name)}
    return cells


def liberty_files(root):
    return sorted(name for name in files(root)
                  if re.match(r"lib/NLDM/.*_(LVT|RVT|SLVT)_.*\.lib(\.gz)?$", name))


# Each banned cell gets one dont_use line after its header, and nothing else changes.
def check_liberty(installed, updated, names):
    problems, marked = [], 0
    for name in liberty_files(installed):
        text = read(os.path.join(updated, name))
        headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\n(\s*dont_use\s*:\s*true\s*;\n)?", text, re.M))
        for header in headers:
            if header.group(1) in names and not header.group(2):
                problems.append(f"{name}: {header.group(1)} is still usable")
            marked += bool(header.group(1) in names and header.group(2))
        plain = text
        for header in reversed(headers):
            if header.group(2) and header.group(1) in names:
                plain = plain[:header.start(2)] + plain[header.end(2):]
        if plain != read(os.path.join(installed, name)):
            problems.append(f"{name}: differs from the installed view beyond the dont_use marks")
    if not marked:
        problems.append("no banned cell is marked dont_use in any Liberty file")
    return problems


def check_set_rc(installed, updated):
    problems = []
    before = read(os.path.join(installed, "setRC.tcl")).splitlines()
    after = read(os.path.join(updated, "setRC.tcl")).splitlines()
    if len(before) != len(after):
        return ["setRC.tcl: line count differs"]
    scaled_lines = 0
    for number, (old, new) in enumerate(zip(before, after), 1):
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\b", old)
        average = re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", old)
        if not (layer or average):
            if old != new:
                problems.append(f"setRC.tcl:{number}: changed")
            continue
        scale = FACTORS.get(int(layer.group(1)), 1.0) if layer else AVERAGE_FACTOR
        old_cap = re.search(r"-capacitance\s+(\S+)", old)
        new_cap = re.search(r"-capacitance\s+(\S+)", new)
        if re.sub(r"-capacitance\s+\S+", "", old) != re.sub(r"-capacitance\s+\S+", "", new):
            problems.append(f"setRC.tcl:{number}: changed beyond the capacitance")
        elif not old_cap or not new_cap or not scaled(old_cap.group(1), new_cap.group(1), scale):
            problems.append(f"setRC.tcl:{number}: capacitance not scaled by {scale}")
        else:
            scaled_lines += 1
    if scaled_lines != 9:
        problems.append(f"setRC.tcl: {scaled_lines} capacitances scaled, 9 expected (M1 to M7, signal, clock)")
    return problems


def check_rules(installed, updated):
    problems, level, scaled_rows = [], None, 0
    before = read(os.path.join(installed, "rcx_patterns.rules")).splitlines()
    after = read(os.path.join(updated, "rcx_patterns.rules")).splitlines()
    if len(before) != len(after):
        return ["rcx_patterns.rules: line count differs"]
    for number, (old, new) in enumerate(zip(before, after), 1):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", old)
        if header:
            level = None if header.group(2) == "RESOVER" else int(header.group(1))
        old_words, new_words = old.split(), new.split()
        numeric = len(old_words) == 4 and all(NUMBER.fullmatch(word) for word in old_words)
        if not numeric or level is None or FACTORS.get(level, 1.0) == 1.0:
            if old_words != new_words and not (numeric and len(new_words) == 4 and
                                               all(float(a) == float(b) for a, b in zip(old_words, new_words))):
                problems.append(f"rcx_patterns.rules:{number}: changed where nothing scales")
            continue
        if len(new_words) != 4 or not all(NUMBER.fullmatch(word) for word in new_words):
            problems.append(f"rcx_patterns.rules:{number}: not a table row")
            continue
        if float(old_words[0]) != float(new_words[0]) or float(old_words[3]) != float(new_words[3]):
            problems.append(f"rcx_patterns.rules:{number}: distance or resistance changed")
        if not all(scaled(old_words[column], new_words[column], FACTORS[level]) for column in (1, 2)):
            problems.append(f"rcx_patterns.rules:{number}: Metal {level} capacitance not scaled by {FACTORS[level]}")
        scaled_rows += 1
    if not scaled_rows:
        problems.append("rcx_patterns.rules: no capacitance row on M1 to M7")
    return problems


def check_list(path, cells):
    if not os.path.isfile(path):
        return [f"no banned list at {path}"]
    text = read(path)
    listed = {line for line in text.splitlines() if line and not line.startswith("#")}
    problems = []
    expected = set().union(*cells.values())
    if listed != expected:
        problems.append(f"banned list: {len(expected - listed)} cells missing, {len(listed - expected)} extra")
    for threshold, names in cells.items():
        if f"# {threshold}: {len(names)}\n" not in text:
            problems.append(f"banned list: no count of {len(names)} for {threshold}")
    return problems


def check(installed, updated, listing):
    cells = banned_cells(installed)
    names = set().union(*cells.values())
    problems = []
    ours, theirs = files(updated), files(installed)
    if ours != theirs:
        problems.append(f"copy has {len(ours - theirs)} extra and {len(theirs - ours)} missing files")
    libraries = set(liberty_files(installed))
    for name in sorted(theirs & ours - CHANGED - libraries):
        with open(os.path.join(installed, name), "rb") as old, open(os.path.join(updated, name), "rb") as new:
            if old.read() != new.read():
                problems.append(f"{name}: changed, and the update does not touch it")
    problems += check_set_rc(installed, updated)
    problems += check_rules(installed, updated)
    problems += check_liberty(installed, updated, names)
    problems += check_list(listing, cells)
    return cells, problems


# Self-test
# Each wrong copy shares the good copy's files by links, with one file rewritten.
def wrong_copies(installed, updated, listing, scratch):
    def copy(name, rewrite):
        root = os.path.join(scratch, name)
        for relative in files(updated):
            target = os.path.join(root, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.abspath(os.path.join(updated, relative)), target)
        rewrite(root)
        return root

    def replace(root, relative, text):
        path = os.path.join(root, relative)
        os.unlink(path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "wt") as file:
            file.write(text)

    def rules_unscaled(root):
        shutil.copyfile(os.path.join(installed, "rcx_patterns.rules"), os.path.join(root, "rcx_patterns.rules.new"))
        os.replace(os.path.join(root, "rcx_patterns.rules.new"), os.path.join(root, "rcx_patterns.rules"))

    def rules_flat(root):
        lines, level = [], None
        for line in read(os.path.join(installed, "rcx_patterns.rules")).splitlines():
            header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
            if header:
                level = None if header.group(2) == "RESOVER" else int(header.group(1))
            words = line.split()
            if level in FACTORS and len(words) == 4 and all(NUMBER.fullmatch(word) for word in words):
                words[1:3] = [f"{float(word) * 1.10:.9g}" for word in words[1:3]]
                line = " ".join(words)
            lines.append(line)
        replace(root, "rcx_patterns.rules", "\n".join(lines) + "\n")

    def set_rc_unscaled(root):
        replace(root, "setRC.tcl", read(os.path.join(installed, "setRC.tcl")))

    def cell_usable(root):
        name = next(name for name in liberty_files(updated) if "AO_RVT_SS" in name)
        text = read(os.path.join(updated, name))
        replace(root, name, re.sub(r"(cell \(AOI333xp33_ASAP7_75t_R\) \{\n)\s*dont_use : true;\n", r"\1", text, count=1))

    cases = [("rules_unscaled", rules_unscaled), ("rules_flat_1.10", rules_flat),
             ("setrc_unscaled", set_rc_unscaled), ("aoi333_usable", cell_usable)]
    return [(name, copy(name, rewrite), listing) for name, rewrite in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--installed", required=True)
    parser.add_argument("--updated", required=True)
    parser.add_argument("--list", required=True, help="the banned list written by flow/kit_update.py")
    parser.add_argument("--selftest", action="store_true", help="each deliberately wrong copy must fail")
    args = parser.parse_args()

    try:
        cells, problems = check(args.installed, args.updated, args.list)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not args.selftest:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        if problems:
            print(f"FAIL: {len(problems)} problems in {args.updated}")
            return 1
        counts = ", ".join(f"{threshold} {len(names)}" for threshold, names in cells.items())
        print(f"PASS: {args.updated} is the installed kit with the update ({counts} cells banned)")
        return 0

    if problems:
        print(f"FAIL: the good copy fails first: {problems[0]}")
        return 1
    missed = []
    with tempfile.TemporaryDirectory() as scratch:
        for name, root, listing in wrong_copies(args.installed, args.updated, args.list, scratch):
            _, found = check(args.installed, root, listing)
            print(f"{'caught' if found else 'MISSED'} {name}: {found[0] if found else 'no problem found'}")
            if not found:
                missed.append(name)
    if missed:
        print(f"FAIL: selftest, {len(missed)} wrong copies pass")
        return 1
    print("PASS: selftest, every wrong copy fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
