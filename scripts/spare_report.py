"""Spare cells of a database: types, places, ties, chains and power (run under openroad -python)."""

import argparse
import collections
import math
import os
import re
import sys
import tempfile

import odb

DENSITY_BIN_UM = 10.8
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FILL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

# Spare types, each of x1 drive or more and of no type that the kit update
# bans (below x1, AOI333, OAI333)
SPARE_TYPES = {
    "inv": "INVx1", "buf": "BUFx2", "nand": "NAND2x1", "nor": "NOR2x1", "and": "AND2x2", "or": "OR2x2",
    "ao": "AO21x1", "oa": "OA21x2", "xor": "XOR2x1", "mux": "AO22x1", "tielo": "TIELOx1",
    "flop": "SDFHx1", "gate": "ICGx",
}
BANNED = re.compile(r"^(\w+?x(p\d+|p)|AOI333\w*|OAI333\w*)_ASAP7")
CLUSTER_NAME = re.compile(r"^spare_c(\d+)_(inv|buf|nand|nor|and|or|ao|oa|xor|mux|tielo)(\d*)$")
GROUP_NAME = re.compile(r"^spare_g(\d+)_(flop|gate|tielo)(\d*)$")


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


def centre(block, inst):
    box = inst.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


def cell_area(block, inst):
    box = inst.getBBox()
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def signal_pins(inst, output):
    pins = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        if iterm.isOutputSignal() == output:
            pins.append(iterm)
    return pins


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def find_spares(block):
    clusters = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = CLUSTER_NAME.match(name)
        if match:
            clusters[int(match.group(1))].append((match.group(2), inst))
            continue
        match = GROUP_NAME.match(name)
        if match:
            groups[int(match.group(1))].append((match.group(2), inst))
            continue
        # Copies and leaf buffers that the clock tree builds under a spare gate
        if re.match(r"^spare_g\d+_gate_", name):
            continue
        raise Failure(f"{name} is named as a spare but is of no spare kind")
    if not clusters or not groups:
        raise Failure(f"{len(clusters)} spare clusters and {len(groups)} spare flop groups")
    return clusters, groups


def check_masters(clusters, groups):
    for members in list(clusters.values()) + list(groups.values()):
        for kind, inst in members:
            master = inst.getMaster().getName()
            if BANNED.match(master):
                raise Failure(f"{inst.getName()} is a {master}, which the kit update bans")
            if not master.startswith(SPARE_TYPES[kind]):
                raise Failure(f"{inst.getName()} is a {master}, not a {SPARE_TYPES[kind]}")


# A spare is unused while every input is on its own tie net and its output
# drives nothing. An unused flop has D on the tie net, and its group's gate
# its test enable, with SI and QN on the chain and the gate's enable on
# scan_en.
def tie_net(members, name):
    ties = [inst for kind, inst in members if kind == "tielo"]
    if len(ties) != 1:
        raise Failure(f"{name} has {len(ties)} tie cells")
    net = ties[0].findITerm("L").getNet()
    if net is None:
        raise Failure(f"{ties[0].getName()} drives no net")
    return net


def used_spares(clusters, groups):
    used = []
    for number, members in sorted(clusters.items()):
        low = tie_net(members, f"cluster {number}")
        for kind, inst in members:
            if kind == "tielo":
                continue
            inputs = signal_pins(inst, False)
            outputs = signal_pins(inst, True)
            tied = all(iterm.getNet() is not None and iterm.getNet().getId() == low.getId() for iterm in inputs)
            open_output = all(iterm.getNet() is None or not loads(iterm.getNet()) for iterm in outputs)
            if not tied or not open_output:
                used.append(inst)
            elif any(iterm.getNet() is None for iterm in inputs):
                raise Failure(f"{inst.getName()} has an open input")
    for number, members in sorted(groups.items()):
        low = tie_net(members, f"flop group {number}")
        for kind, inst in members:
            if kind == "flop":
                net = inst.findITerm("D").getNet()
                if net is None or net.getId() != low.getId():
                    used.append(inst)
            elif kind == "gate":
                net = inst.findITerm("SE").getNet()
                if net is None or net.getId() != low.getId():
                    used.append(inst)
    return used


def cluster_centres(block, clusters):
    centres = {}
    for number, members in clusters.items():
        points = [centre(block, inst) for kind, inst in members]
        centres[number] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return centres


def check_bins(block, centres):
    core = block.getCoreArea()
    seen = {}
    for number, (x, y) in sorted(centres.items()):
        key = (int((x - um(block, core.xMin())) // DENSITY_BIN_UM), int((y - um(block, core.yMin())) // DENSITY_BIN_UM))
        if key in seen:
            raise Failure(f"clusters {seen[key]} and {number} share the density bin at {key}")
        seen[key] = number
    return len(seen)


def largest_distance(block, centres):
    points = sorted(centres.values())
    worst = 0.0
    where = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in FILL_TYPES or master.getType() == "CORE_WELLTAP":
            continue
        if inst.getName().startswith("spare_"):
            continue
        x, y = centre(block, inst)
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in points)
        if nearest > worst:
            worst = nearest
            where = inst.getName()
    return worst, where


def chain_lengths(block, groups):
    spare_flops = {inst.getName() for members in groups.values() for kind, inst in members if kind == "flop"}
    lengths = []
    spares_on = []
    seen = set()
    chain = 0
    while True:
        port = block.findBTerm(f"scan_out[{chain}]")
        if port is None:
            break
        net = port.getNet()
        length = 0
        spares = 0
        for _ in range(100000):
            driver = None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    driver = bterm
            if driver is not None:
                break
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm
            if driver is None:
                raise Failure(f"chain {chain} is open after {length} flops")
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                length += 1
                seen.add(inst.getName())
                spares += inst.getName() in spare_flops
                net = inst.findITerm("SI").getNet()
            elif master.startswith(("BUF", "DLL")):
                net = inst.findITerm("A" if master.startswith("BUF") else "D").getNet()
            elif master.startswith("AND2"):
                net = inst.findITerm("A").getNet()
            else:
                raise Failure(f"chain {chain} passes through {inst.getName()} ({master})")
            if net is None:
                raise Failure(f"chain {chain} is open at {inst.getName()}")
        else:
            raise Failure(f"chain {chain} does not end")
        lengths.append(length)
        spares_on.append(spares)
        chain += 1
    if not lengths:
        raise Failure("no scan_out port")
    missing = spare_flops - seen
    if missing:
        raise Failure(f"{len(missing)} spare flops are on no chain, first {sorted(missing)[0]}")
    if max(lengths) - min(lengths) > 1:
        raise Failure(f"chain lengths {lengths} differ by more than one")
    return lengths, spares_on


def spare_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    spares = 0.0
    cells = 0.0
    rows = 0
    with open(path) as file:
        header = tuple(file.readline().rstrip("\n").split("\t"))
        if header != INSTANCE_COLUMNS:
            raise Failure(f"{path} has the columns {' '.join(header)}")
        for number, text in enumerate(file, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Failure(f"cannot parse row {number} of {path}")
            try:
                total = float(fields[5])
            except ValueError:
                raise Failure(f"cannot parse row {number} of {path}")
            rows += 1
            if fields[1].startswith("fakeram"):
                continue
            cells += total
            if fields[0].startswith("spare_"):
                spares += total
    if not rows or cells <= 0:
        raise Failure(f"{path} has no standard-cell power")
    return 1000 * spares, 1000 * cells


def report(block, signoff, expect_unused):
    lines = []
    clusters, groups = find_spares(block)
    check_masters(clusters, groups)

    # Types, counts and area
    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.defaultdict(set)
    for members in list(clusters.values()) + list(groups.values()):
        for kind, inst in members:
            counts[kind] += 1
            areas[kind] += cell_area(block, inst)
            masters[kind].add(inst.getMaster().getName())
    standard = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in FILL_TYPES or master.getType() == "CORE_WELLTAP":
            continue
        standard += cell_area(block, inst)
    total = sum(areas.values())
    lines.append(f"{len(clusters)} gate clusters and {len(groups)} flop groups, "
                 f"{total:.1f} um2 of {standard:.1f} um2 of standard cells ({100 * total / standard:.2f}%)")
    lines.append(f"{'type':<6} {'cells':>6} {'um2':>8}  masters")
    for kind in SPARE_TYPES:
        if counts[kind]:
            lines.append(f"{kind:<6} {counts[kind]:>6} {areas[kind]:>8.2f}  {' '.join(sorted(masters[kind]))}")

    # Places
    centres = cluster_centres(block, clusters)
    bins = check_bins(block, centres)
    worst, where = largest_distance(block, centres)
    lines.append(f"clusters in {bins} distinct {DENSITY_BIN_UM} um bins; a standard cell is at most {worst:.1f} um "
                 f"from the centre of its nearest cluster ({where})")
    for number, members in sorted(groups.items()):
        flops = [inst for kind, inst in members if kind == "flop"]
        xs, ys = zip(*(centre(block, inst) for inst in flops))
        gate = [inst for kind, inst in members if kind == "gate"]
        lines.append(f"flop group {number}: {len(flops)} flops around ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um, "
                     f"gate {gate[0].getName() if gate else 'none'} ({gate[0].getMaster().getName() if gate else '-'})")
        if not gate:
            raise Failure(f"flop group {number} has no clock gate")

    # Ties and use
    used = used_spares(clusters, groups)
    if used and expect_unused:
        raise Failure(f"{len(used)} spares are not tied and open, first {used[0].getName()}")
    lines.append(f"{len(used)} spares in use" + (": " + " ".join(sorted(inst.getName() for inst in used)) if used else ""))

    # Chains
    lengths, spares_on = chain_lengths(block, groups)
    lines.append(f"chains of {' '.join(map(str, lengths))} flops, of which spares {' '.join(map(str, spares_on))}")

    # Power
    spares_mw, cells_mw = spare_power(signoff)
    lines.append(f"spares draw {spares_mw:.3f} mW of {cells_mw:.2f} mW of standard-cell power "
                 f"({100 * spares_mw / cells_mw:.2f}%), from {os.path.join(signoff, 'power', 'instances.tsv')}")
    return lines


# Self-test damage
def ban_a_spare(block):
    inst = block.findInst("spare_c0_inv0")
    inst.swapMaster(block.getDataBase().findMaster("INVxp33_ASAP7_75t_R"))


def use_a_spare(block):
    inst = block.findInst("spare_c0_nand0")
    pin = inst.findITerm("A")
    pin.disconnect()
    pin.connect(block.findInst("spare_c1_tielo").findITerm("L").getNet())


def stack_clusters(block):
    first = block.findInst("spare_c0_tielo")
    for inst in block.getInsts():
        if re.match(r"^spare_c1_", inst.getName()):
            inst.setPlacementStatus("PLACED")
            inst.setLocation(*first.getLocation())


def unchain_a_flop(block):
    flop = block.findInst("spare_g0_flop0")
    pin = flop.findITerm("QN")
    net = pin.getNet()
    pin.disconnect()
    for iterm in list(net.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(flop.findITerm("SI").getNet())


def selftest(arguments):
    cases = 0
    missed = 0
    for damage, words in ((ban_a_spare, "bans"), (use_a_spare, "not tied and open"),
                          (stack_clusters, "share the density bin"), (unchain_a_flop, "on no chain")):
        cases += 1
        block = read_block(arguments.final)
        damage(block)
        try:
            report(block, arguments.signoff, True)
            print(f"MISS {damage.__name__}: the report passed")
            missed += 1
        except Failure as failure:
            if words in str(failure):
                print(f"caught {damage.__name__}: {failure}")
            else:
                print(f"MISS {damage.__name__}: failed for another reason: {failure}")
                missed += 1
    with tempfile.TemporaryDirectory() as folder:
        os.makedirs(os.path.join(folder, "power"))
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as file:
            file.write("\t".join(INSTANCE_COLUMNS) + "\n" + "spare_c0_inv0\tINVx1_ASAP7_75t_R\t0\t0\t1e-9\n")
        for name, signoff, words in (("missing power table", folder + "/none", "cannot read"),
                                     ("short power row", folder, "cannot parse row 2")):
            cases += 1
            try:
                report(read_block(arguments.final), signoff, True)
                print(f"MISS {name}: the report passed")
                missed += 1
            except Failure as failure:
                if words in str(failure):
                    print(f"caught {name}: {failure}")
                else:
                    print(f"MISS {name}: failed for another reason: {failure}")
                    missed += 1
    print(f"selftest: {cases - missed} of {cases} cases as expected, {missed} missed")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="spare cells of a database")
    parser.add_argument("--final", required=True, help="final database")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder of that database, for power")
    parser.add_argument("--used", action="store_true", help="spares may be in use (a metal-only change)")
    parser.add_argument("--out", help="file to write the report to as well")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.selftest:
        return 0 if selftest(arguments) else 1
    try:
        lines = report(read_block(arguments.final), arguments.signoff, not arguments.used)
    except Failure as failure:
        print(f"FAIL spares: {failure}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    print("PASS spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
