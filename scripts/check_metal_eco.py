"""Spares, nets and wires of the metal-only ECO against its start (run under openroad -python)."""

import argparse
import os
import re
import sys
import tempfile

import odb

SPARE = re.compile(r"^spare_(?:c\d+_(inv|buf|nand|nor|and|or|ao|oa|xor|mux)|g\d+_(flop))\d+$")
TIE = re.compile(r"^spare_[cg]\d+_lo$")


class Failure(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no design")
    return db.getChip().getBlock()


def spare_type(name):
    match = SPARE.match(name)
    return (match.group(1) or match.group(2)) if match else None


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def net_name(iterm):
    net = iterm.getNet()
    return net.getName() if net else None


def is_free(inst):
    """Inputs on a tie net or open, and an open output (a flop keeps its scan pins and QN)."""
    flop = spare_type(inst.getName()) == "flop"
    for iterm in signal_iterms(inst):
        pin = iterm.getMTerm().getName()
        name = net_name(iterm)
        if iterm.isOutputSignal():
            if name and not flop:
                return False
        elif not (flop and pin in ("SI", "SE", "CLK")) and name and not TIE.match(name):
            return False
    return True


def spares(block):
    return {inst.getName(): inst for inst in block.getInsts() if spare_type(inst.getName())}


# Spares report of the patch stage

def read_spares_report(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    used = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "move":
                continue
            if words[0] == "hold" and len(words) >= 3:
                used[words[2]] = "buf"
            elif len(words) >= 3 and words[1] in ("inv", "buf", "nand", "nor", "and", "or", "ao", "oa", "xor",
                                                   "mux", "flop"):
                used[words[2]] = words[1]
            else:
                raise Failure(f"{path}:{number}: unread line: {line.strip()}")
    if not used:
        raise Failure(f"{path} names no spare")
    return used


# Spares in the final database

def check_spares(start, final, report):
    start_spares = spares(start)
    final_spares = spares(final)
    if not start_spares:
        raise Failure("the start database holds no spare")
    problems = []
    for name in sorted(set(start_spares) ^ set(final_spares)):
        problems.append(f"{name} is a spare in only one database")
    used = {}
    for name, inst in sorted(final_spares.items()):
        if name not in start_spares:
            continue
        if not is_free(start_spares[name]):
            if not is_free(inst):
                continue
            problems.append(f"{name} was not free at the start")
        if is_free(inst):
            if name in report:
                problems.append(f"{name} is listed as used but is still tied")
            continue
        used[name] = inst
        kind = spare_type(name)
        if name not in report:
            problems.append(f"{name} is used but not listed by the patch stage")
        elif report[name] != kind:
            problems.append(f"{name} is a {kind} spare, listed as {report[name]}")
        for iterm in signal_iterms(inst):
            pin = iterm.getMTerm().getName()
            net = net_name(iterm)
            if iterm.isOutputSignal():
                if net is None or len(net_name_loads(iterm.getNet())) == 0:
                    problems.append(f"{name}/{pin} drives nothing")
            elif net is None:
                problems.append(f"{name}/{pin} is open")
            elif TIE.match(net) and kind != "flop":
                problems.append(f"{name}/{pin} is still on its tie net {net}")
        if kind == "flop":
            group = re.match(r"^spare_g(\d+)_", name).group(1)
            gate = final.findInst(f"spare_g{group}_gate")
            enable = gate.findITerm("ENA") if gate else None
            if enable is None or net_name(enable) is None or TIE.match(net_name(enable)):
                problems.append(f"the clock gate of {name} has its enable on {net_name(enable) if enable else 'no gate'}")
    for name in report:
        if name not in final_spares:
            problems.append(f"{name} is listed by the patch stage but is no spare")
    if not used:
        problems.append("no spare is used")
    if problems:
        raise Failure(f"{len(problems)} spare problems: " + "; ".join(problems[:10]))
    lines = []
    unit = final.getDbUnitsPerMicron()
    for name, inst in used.items():
        x, y = inst.getLocation()
        pins = ", ".join(f"{iterm.getMTerm().getName()}={net_name(iterm)}" for iterm in signal_iterms(inst))
        lines.append(f"  {name}  {spare_type(name)}  {inst.getMaster().getName()}  ({x / unit:.3f}, {y / unit:.3f})  {pins}")
    counts = {}
    for name in final_spares:
        counts.setdefault(spare_type(name), [0, 0])[name in used] += 1
    summary = ", ".join(f"{kind} {free + taken} ({taken} used)" for kind, (free, taken) in sorted(counts.items()))
    return f"{len(used)} of {len(final_spares)} spares used; {summary}", lines


def net_name_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


# Cells

def check_cells(start, final):
    def cells(block):
        return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
                for inst in block.getInsts()}

    before = cells(start)
    after = cells(final)
    if not before or not after:
        raise Failure("a database holds no cell")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    masters = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1:] != after[name][1:])
    lines = [f"  {kind}: {', '.join(names[:20])}" for kind, names in
             (("added", added), ("removed", removed), ("other master", masters), ("moved", moved)) if names]
    return (f"{len(common)} cells in both, {len(added)} added, {len(removed)} removed, "
            f"{len(masters)} with another master, {len(moved)} moved or turned"), lines


# Nets and wires

def wiring(net):
    """Wire length in um and via count by layer, and the set of shapes."""
    lengths = {}
    shapes = []
    wire = net.getWire()
    if wire is None:
        return lengths, frozenset()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                layer = shape.getTechVia().getName() if shape.getTechVia() else "via"
                key = f"via {layer}"
                lengths[key] = lengths.get(key, 0) + 1
            else:
                layer = shape.getTechLayer().getName()
                width, height = box[2] - box[0], box[3] - box[1]
                lengths[layer] = lengths.get(layer, 0) + (max(width, height) - min(width, height))
            shapes.append((layer, box))
    return lengths, frozenset(shapes)


def connections(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    return frozenset(pins + [bterm.getName() for bterm in net.getBTerms()])


def signal_nets(block):
    return {net.getName(): net for net in block.getNets() if not net.isSpecial()}


def check_nets(start, final):
    before = signal_nets(start)
    after = signal_nets(final)
    unit = final.getDbUnitsPerMicron()
    totals = {}
    changed = []
    rerouted = []
    unrouted = []
    for name in sorted(set(before) | set(after)):
        first = wiring(before[name]) if name in before else ({}, frozenset())
        second = wiring(after[name]) if name in after else ({}, frozenset())
        for layer, length in first[0].items():
            totals.setdefault(layer, [0, 0])[0] += length
        for layer, length in second[0].items():
            totals.setdefault(layer, [0, 0])[1] += length
        joined = name in before and name in after and connections(before[name]) == connections(after[name])
        if name in after and after[name].getWire() is None and len(connections(after[name])) > 1:
            unrouted.append(name)
        if not joined:
            changed.append((name, first[0], second[0], before.get(name), after.get(name)))
        elif first[1] != second[1]:
            rerouted.append((name, first[0], second[0], before[name], after[name]))
    if not any(length for layer, (length, _) in totals.items() if not layer.startswith("via")):
        raise Failure("the start database holds no signal wire")
    if unrouted:
        raise Failure(f"{len(unrouted)} nets of the final database have no wire: {', '.join(unrouted[:10])}")

    def scale(layer, value):
        return f"{value}" if layer.startswith("via") else f"{value / unit:.2f}"

    def layer_order(layer):
        number = re.search(r"\d+", layer)
        return (layer.startswith("via"), int(number.group()) if number else 0, layer)

    lines = ["  layer  start  final  change (um; vias counted)"]
    for layer in sorted(totals, key=layer_order):
        first, second = totals[layer]
        lines.append(f"  {layer}  {scale(layer, first)}  {scale(layer, second)}  {scale(layer, second - first)}")
    for title, nets in (("nets with changed connections", changed), ("nets rerouted with the same connections", rerouted)):
        lines.append(f"  {title}: {len(nets)}")
        for name, first, second, old, new in nets:
            delta = {layer: second.get(layer, 0) - first.get(layer, 0) for layer in set(first) | set(second)}
            wires = " ".join(f"{layer} {scale(layer, value):>}" for layer, value in
                             sorted(delta.items(), key=lambda item: layer_order(item[0])) if value)
            pins = ""
            if old is not None and new is not None:
                gained = sorted(connections(new) - connections(old))
                lost = sorted(connections(old) - connections(new))
                pins = f"  +{len(gained)} -{len(lost)} pins" + (f" ({', '.join(gained[:3] + ['-' + p for p in lost[:3]])})"
                                                                if gained or lost else "")
            elif new is not None:
                pins = f"  new, {len(connections(new))} pins"
            else:
                pins = "  removed"
            lines.append(f"    {name}{pins}  {wires}")
    return f"{len(changed)} nets with changed connections, {len(rerouted)} more rerouted", lines


def run_checks(arguments, report_lines):
    start = read_block(arguments.start)
    final = read_block(arguments.final)
    checks = [
        ("spares", lambda: check_spares(start, final, read_spares_report(arguments.spares))),
        ("cells", lambda: check_cells(start, final)),
        ("nets", lambda: check_nets(start, final)),
    ]
    failed = []
    for name, check in checks:
        try:
            summary, lines = check()
            report_lines += [f"PASS {name}: {summary}"] + lines
        except Failure as failure:
            report_lines.append(f"FAIL {name}: {failure}")
            failed.append(name)
        except Exception as error:
            report_lines.append(f"FAIL {name}: crashed: {error!r}")
            failed.append(name)
    report_lines.append(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return failed


# Self-test
# Each damage, to the final database in memory or to a copy of the spares
# report, must make the named check fail with the given words.

def selftest(arguments):
    cases = 0
    missed = 0

    def expect(name, check, words, damage):
        nonlocal cases, missed
        cases += 1
        try:
            summary, _ = check()
            print(f"MISS {damage}: {name} passed: {summary}")
            missed += 1
        except Failure as failure:
            if words in str(failure):
                print(f"caught {damage}: {name}: {failure}")
            else:
                print(f"MISS {damage}: {name} failed for another reason: {failure}")
                missed += 1

    start = read_block(arguments.start)
    report = read_spares_report(arguments.spares)
    used = next(name for name, kind in report.items() if kind != "flop")

    final = read_block(arguments.final)
    inst = final.findInst(used)
    iterm = next(iterm for iterm in signal_iterms(inst) if iterm.isInputSignal())
    tie = next(net for net in final.getNets() if TIE.match(net.getName()) and net.getName().startswith("spare_c"))
    iterm.disconnect()
    iterm.connect(tie)
    expect("spares", lambda: check_spares(start, final, report), "still on its tie net", f"{used} input back on {tie.getName()}")

    final = read_block(arguments.final)
    free = next(inst for name, inst in spares(final).items() if spare_type(name) != "flop" and is_free(inst))
    iterm = next(iterm for iterm in signal_iterms(free) if iterm.isInputSignal())
    iterm.disconnect()
    iterm.connect(final.findNet(net_name(next(i for i in signal_iterms(final.findInst(used)) if i.isInputSignal()))))
    expect("spares", lambda: check_spares(start, final, report), "not listed by the patch stage",
           f"unlisted {free.getName()} taken")

    final = read_block(arguments.final)
    partial = dict(report)
    del partial[used]
    expect("spares", lambda: check_spares(start, final, partial), "not listed by the patch stage",
           f"{used} left out of the report")

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "spares.txt")
        with open(path, "w") as file:
            file.write("stop_on_tag_error_n flip spare_g0_flop0 (1.000, 2.000) -> net\n")
        expect("spares", lambda: read_spares_report(path), "unread line", "unknown type in the report")
        with open(path, "w") as file:
            file.write("\n")
        expect("spares", lambda: read_spares_report(path), "names no spare", "empty report")
    expect("spares", lambda: read_spares_report(arguments.spares + ".missing"), "cannot read", "missing report")
    expect("cells", lambda: read_block(arguments.final + ".missing"), "cannot read", "missing final database")

    final = read_block(arguments.final)
    net = next(net for net in final.getNets() if not net.isSpecial() and net.getWire() is not None
               and len(connections(net)) > 1)
    odb.dbWire_destroy(net.getWire())
    expect("nets", lambda: check_nets(start, final), "have no wire", f"wire of {net.getName()} removed")

    print(f"selftest: {cases - missed} of {cases} cases as expected, {missed} missed")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="spares, nets and wires of the metal-only ECO against its start")
    parser.add_argument("--start", required=True, help="the kit-update ECO's final database")
    parser.add_argument("--final", required=True, help="the metal-only ECO's final database")
    parser.add_argument("--spares", required=True, help="spares report of the patch stage")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.selftest:
        return 0 if selftest(arguments) else 1
    lines = [f"start  {arguments.start}", f"final  {arguments.final}"]
    failed = run_checks(arguments, lines)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
