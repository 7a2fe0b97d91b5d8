#!/usr/bin/env python3
"""Apply the foundry's kit update to a run-time copy of the ASAP7 platform."""

import argparse
import gzip
import io
import os
import re
import shutil
import sys

# Wire capacitance factors by metal level
CAPACITANCE_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The averaged signal and clock wires of the estimate have no layer of their
# own, so they take the larger factor. An estimate a little high costs some
# area, one a little low leaves misses for extraction to find.
AVERAGE_FACTOR = max(CAPACITANCE_FACTORS.values())

THRESHOLDS = ("L", "R", "SL")
CELL_LEFS = "lef/asap7sc7p5t_28_{}_1x_220121a.lef"
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_(?:L|R|SL)$")
BANNED_FUNCTIONS = re.compile(r"^(AOI333|OAI333)")


def factor(level):
    return CAPACITANCE_FACTORS.get(level, 1.0)


def drive(name):
    match = DRIVE.search(name)
    if not match:
        return None
    whole, fraction = match.groups()
    return float(f"{whole or 0}.{fraction or 0}")


def logic_cells(kit, threshold):
    """Cell names of one Vt whose LEF class is plain CORE: fillers, decaps, taps and ties are left out."""
    cells, name = [], None
    with open(os.path.join(kit, CELL_LEFS.format(threshold))) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name:
                if words[1:] == ["CORE", ";"]:
                    cells.append(name)
                name = None
    return cells


def banned(kit):
    found = {}
    for threshold in THRESHOLDS:
        cells = logic_cells(kit, threshold)
        if not cells:
            sys.exit(f"no logic cells in {CELL_LEFS.format(threshold)}")
        found[threshold] = sorted(name for name in cells
                                  if BANNED_FUNCTIONS.match(name) or (drive(name) is not None and drive(name) < 1))
    return found


# Liberty
# dont_use in the timing views reaches synthesis and every OpenROAD stage.
def mark_dont_use(path, names):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    marked = 0

    def mark(match):
        nonlocal marked
        if match.group(2) not in names:
            return match.group(0)
        marked += 1
        return f"{match.group(0)}\n{match.group(1)}  dont_use : true;"

    text = re.sub(r"^(\s*)cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", mark, text, flags=re.M)
    if marked:
        if path.endswith(".gz"):
            # A gzip header holds the time of writing unless told otherwise;
            # with mtime 0 the copy's bytes, and so the content stamps of the
            # ECO's stages, repeat from one update to the next.
            with gzip.GzipFile(path, "wb", mtime=0) as raw, io.TextIOWrapper(raw) as file:
                file.write(text)
        else:
            with open(path, "w") as file:
                file.write(text)
    return marked


# Estimation RC
def scale_set_rc(path):
    lines = []
    with open(path) as file:
        for line in file:
            layer = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\b", line)
            average = re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", line)
            if layer or average:
                scale = factor(int(layer.group(1))) if layer else AVERAGE_FACTOR
                line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * scale:.6E}", line)
            lines.append(line)
    with open(path, "w") as file:
        file.writelines(lines)


# Extraction rules
# Every table under "Metal N" describes a wire on level N, and its two middle
# columns (coupling and fringe, to neighbours and to the levels above and
# below) are capacitances. Each table takes the factor of its own wire's level,
# so a wire's whole capacitance rises by exactly its level's factor. RESOVER
# tables hold resistance only and stay as they are.
def scale_rules(path):
    lines, level, scaled = [], None, 0
    with open(path) as file:
        for line in file:
            header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
            if header:
                level = int(header.group(1)) if header.group(2) != "RESOVER" else None
            elif line.startswith("END DIST") or line.startswith("DensityModel") or line.startswith("END DensityModel"):
                pass
            elif level and factor(level) != 1.0:
                words = line.split()
                if len(words) == 4 and all(re.fullmatch(r"[-+.\deE]+", word) for word in words):
                    for column in (1, 2):
                        words[column] = f"{float(words[column]) * factor(level):.9g}"
                    line = " ".join(words) + "\n"
                    scaled += 1
            lines.append(line)
    with open(path, "w") as file:
        file.writelines(lines)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--installed", required=True, help="the installed platform folder (read only)")
    parser.add_argument("--out", required=True, help="folder of the updated copy, replaced")
    parser.add_argument("--list", required=True, help="file for the banned cells and their counts")
    args = parser.parse_args()

    installed, out = os.path.abspath(args.installed), os.path.abspath(args.out)
    if installed == out or out.startswith(installed + os.sep):
        sys.exit("the updated copy must lie outside the installed kit")
    if not os.path.isfile(os.path.join(installed, "config.mk")):
        sys.exit(f"{installed} is no platform folder")
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(installed, out, symlinks=False)

    # Banned cells
    cells = banned(out)
    names = {name for group in cells.values() for name in group}
    marked = 0
    libraries = os.path.join(out, "lib", "NLDM")
    for entry in sorted(os.listdir(libraries)):
        if re.search(r"_(LVT|RVT|SLVT)_", entry) and re.search(r"\.lib(\.gz)?$", entry):
            marked += mark_dont_use(os.path.join(libraries, entry), names)
    if not marked:
        sys.exit("no Liberty cell was marked dont_use")

    # Wire capacitance
    scale_set_rc(os.path.join(out, "setRC.tcl"))
    rows = scale_rules(os.path.join(out, "rcx_patterns.rules"))
    if not rows:
        sys.exit("no extraction table was scaled")

    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as file:
        file.write("# Cells banned by the kit update, generated by flow/kit_update.py\n")
        for threshold in THRESHOLDS:
            file.write(f"# {threshold}: {len(cells[threshold])}\n")
        for threshold in THRESHOLDS:
            file.writelines(f"{name}\n" for name in cells[threshold])
    counts = ", ".join(f"{threshold} {len(cells[threshold])}" for threshold in THRESHOLDS)
    print(f"kit update: {len(names)} cells banned ({counts}), {marked} Liberty cells marked, {rows} extraction rows scaled")


if __name__ == "__main__":
    main()
