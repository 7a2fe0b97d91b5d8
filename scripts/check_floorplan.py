"""Floorplan and scan targets of nce, held against the flow's databases and settings (run under openroad -python)."""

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
CLOCK_PORTS = ("pcm_clk", "core_clk", "apb_pclk")
SCAN_FLOP = re.compile(r"^SDFH")
SYNCHRONIZER_REGISTER = re.compile(r"^stage\\\[")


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
    for name in ("utilization", "max_aspect_ratio", "min_spine_width", "macro_halo", "macro_stack_gap",
                 "edge_pin_layer", "south_pin_layer", "signal_layers", "clock_layers",
                 "scan_chains", "scan_lockup_cell", "scan_out_gate"):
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
    gap = round(float(settings["macro_stack_gap"]) * block.getDbUnitsPerMicron())
    spans = {}
    for column, (names, facing) in COLUMNS.items():
        top = core.yMax()
        left = right = None
        for name in names:
            inst = find_macro(block, name)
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


def check_keepouts(block, settings, legal=True):
    halo = round(float(settings["macro_halo"]) * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    # Rows are cut round each macro, so no cell can be legalized into a keep-out
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                raise Failure(f"row {row.getName()} reaches within {settings['macro_halo']} um of {name}")

    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            raise Failure(f"{inst.getName()} is not placed")
        placed += 1
        if not legal:
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                raise Failure(f"{inst.getName()} lies within {settings['macro_halo']} um of {name}")
    if not legal:
        return (f"rows clear of the {settings['macro_halo']} um keep-outs round {len(zones)} macros, {placed} cells placed; "
                "cells are not legalized yet, so their clearance is judged after detailed placement")
    return f"rows and {placed} cells clear of the {settings['macro_halo']} um keep-outs round {len(zones)} macros"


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


# Scan chains
# A chain is traced from its scan_out back to its scan_in, through buffers and
# inverters, flops (QN to SI) and lockup latches (Q to D).

def master_name(inst):
    return inst.getMaster().getName()


def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(iterm):
    """Driver of a pin's net, back through buffers and inverters, and the number of inverters."""
    net, inverters = iterm.getNet(), 0
    while net is not None:
        driver = net_driver(net)
        if isinstance(driver, odb.dbITerm) and re.match(r"^(BUF|INV)", master_name(driver.getInst())):
            inverters += master_name(driver.getInst()).startswith("INV")
            net = driver.getInst().findITerm("A").getNet()
            continue
        return driver, inverters
    return None, inverters


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        driver = net_driver(net)
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        if driver is None:
            break
        inst = driver.getInst()
        if master_name(inst).startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master_name(inst).startswith("BUF"):
            net = inst.findITerm("A").getNet()
        else:
            break
    raise Failure(f"the clock of {iterm.getInst().getName()} comes from no port")


def first_stages(flops):
    """Synchronizer first stages: in a scope whose registers are all stage[...] (nce_sync), each register
    whose D does not come, through buffers and inverters, from another register of that scope."""
    scopes = {}
    for inst in flops:
        scopes.setdefault(inst.getName().rpartition("/")[0], []).append(inst)
    found = set()
    for registers in scopes.values():
        names = [inst.getName().rpartition("/")[2] for inst in registers]
        if len(registers) < 2 or not all(SYNCHRONIZER_REGISTER.search(name) for name in names):
            continue
        members = {inst.getName() for inst in registers}
        for inst in registers:
            driver, _ = through_buffers(inst.findITerm("D"))
            if not isinstance(driver, odb.dbITerm) or driver.getInst().getName() not in members:
                found.add(inst.getName())
    return found


class Scan:
    """The chains of a block, traced once, with the first failure found on the way."""

    def __init__(self, block, settings):
        self.block = block
        # Repair may resize the lockup latches and scan_out gates, so any drive
        # and Vt of their cells counts.
        self.lockup_cell = settings["scan_lockup_cell"]
        family = re.sub(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$", "", self.lockup_cell)
        self.lockup = re.compile(rf"^{re.escape(family)}x\d+(p\d+)?_ASAP7_75t_[A-Z]+$")
        family = re.sub(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$", "", settings["scan_out_gate"])
        self.gate = re.compile(rf"^{re.escape(family)}x\d+(p\d+)?_ASAP7_75t_[A-Z]+$")
        self.flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(master_name(inst))]
        self.chains = []
        self.inverters = 0
        self.error = None
        try:
            self.domains = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in self.flops}
            for chain in range(int(settings["scan_chains"])):
                self.chains.append(self.trace(chain))
        except Failure as failure:
            self.error = str(failure)

    def trace(self, chain):
        """Elements from scan_in to scan_out: (inst, kind, reader), where reader is the pin or port
        that the element's output reaches first on the way to the next element."""
        port = self.block.findBTerm(f"scan_out[{chain}]")
        start = self.block.findBTerm(f"scan_in[{chain}]")
        if port is None or start is None or port.getNet() is None:
            raise Failure(f"scan_in[{chain}] or scan_out[{chain}] is missing")
        elements, net, reader, inverters, gated = [], port.getNet(), port, 0, False
        while True:
            driver = net_driver(net)
            if isinstance(driver, odb.dbBTerm):
                if driver.getName() != f"scan_in[{chain}]":
                    raise Failure(f"chain {chain} starts at {driver.getName()}")
                break
            if driver is None:
                raise Failure(f"chain {chain} is open after {len(elements)} elements from scan_out")
            inst, pin = driver.getInst(), driver.getMTerm().getName()
            master = master_name(inst)
            if not elements and not gated and (SCAN_FLOP.match(master) or self.lockup.match(master)):
                raise Failure(f"scan_out[{chain}] is not gated by scan_mode")
            if SCAN_FLOP.match(master) and pin == "QN":
                elements.append((inst, "flop", reader))
                reader = inst.findITerm("SI")
            elif self.lockup.match(master) and pin == "Q":
                elements.append((inst, "lockup", reader))
                reader = inst.findITerm("D")
            elif re.match(r"^(BUF|INV)", master):
                inverters += master.startswith("INV")
                reader = inst.findITerm("A")
            elif self.gate.match(master) and not elements and not gated:
                # Repair may swap the gate's inputs.
                for data, enable in (("A", "B"), ("B", "A")):
                    source, inverted = through_buffers(inst.findITerm(enable))
                    if isinstance(source, odb.dbBTerm) and source.getName() == "scan_mode" and not inverted % 2:
                        break
                else:
                    raise Failure(f"{inst.getName()} on scan_out[{chain}] is not opened by scan_mode")
                gated = True
                reader = inst.findITerm(data)
            else:
                raise Failure(f"chain {chain} passes through {inst.getName()} ({master})")
            net = reader.getNet()
            if net is None:
                raise Failure(f"chain {chain} is open at {reader.getInst().getName()}/{reader.getMTerm().getName()}")
            if len(elements) > len(self.flops) + 1:
                raise Failure(f"chain {chain} loops")
        elements.reverse()
        self.inverters += inverters
        return elements

    def require(self):
        if self.error:
            raise Failure(self.error)

    def lengths(self):
        return [sum(kind == "flop" for _, kind, _ in chain) for chain in self.chains]


def check_chains(scan):
    scan.require()
    seen = {}
    for index, chain in enumerate(scan.chains):
        for inst, kind, _ in chain:
            if kind == "flop":
                if inst.getName() in seen:
                    raise Failure(f"{inst.getName()} is on chains {seen[inst.getName()]} and {index}")
                seen[inst.getName()] = index
    missing = [inst.getName() for inst in scan.flops if inst.getName() not in seen]
    if missing:
        raise Failure(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return (f"{len(scan.chains)} chains from scan_in to scan_out, gated by scan_mode, hold all {len(seen)} scan flops once, "
            f"{scan.inverters} inverters outside the flops")


def check_chain_lengths(scan):
    scan.require()
    lengths = scan.lengths()
    if max(lengths) - min(lengths) > 1:
        raise Failure(f"chain lengths {lengths} differ by more than one")
    return f"chain lengths {lengths}"


def check_lockups(scan):
    scan.require()
    count = 0
    for index, chain in enumerate(scan.chains):
        previous, lockup = None, None
        for inst, kind, _ in chain:
            if kind == "lockup":
                if previous is None or lockup is not None:
                    raise Failure(f"{inst.getName()} on chain {index} follows no flop")
                lockup = inst
                continue
            if previous is not None:
                launch, capture = scan.domains[previous.getName()], scan.domains[inst.getName()]
                if launch != capture and lockup is None:
                    raise Failure(f"chain {index} changes from {launch} to {capture} at {inst.getName()} without a lockup")
                if launch == capture and lockup is not None:
                    raise Failure(f"{lockup.getName()} on chain {index} stands within {launch}")
                if lockup is not None:
                    clock = clock_root(lockup.findITerm("CLK"))
                    if clock != launch:
                        raise Failure(f"{lockup.getName()} is clocked from {clock}, not the launching {launch}")
                    count += 1
            previous, lockup = inst, None
        if lockup is not None:
            raise Failure(f"{lockup.getName()} ends chain {index}")
    on_chains = {element.getName() for chain in scan.chains for element, _, _ in chain}
    others = [inst.getName() for inst in scan.block.getInsts()
              if scan.lockup.match(master_name(inst)) and inst.getName() not in on_chains]
    if others:
        raise Failure(f"{len(others)} {scan.lockup_cell} cells off the chains, first {others[0]}")
    return f"{count} lockup latches ({scan.lockup_cell} and its sizes), one at each change of clock and on the launching clock"


def check_chain_ends(scan):
    scan.require()
    stages = first_stages(scan.flops)
    if not stages:
        raise Failure("no synchronizer first stage found")
    ends = [chain[-1][0].getName() for chain in scan.chains]
    for index, name in enumerate(ends):
        if name in stages:
            raise Failure(f"chain {index} ends on the synchronizer first stage {name}")
    return f"no chain ends on one of {len(stages)} synchronizer first stages"


# A spare group's clock gate takes scan_en on its enable, with its test enable
# tied low, since OpenSTA takes a gate whose enable is held at 0 as closed.
SPARE_GATE = re.compile(r"^spare_g\d+_gate(_\d+)?$")


def check_scan_enable(block):
    count = 0
    spare_gates = 0
    for inst in block.getInsts():
        master = master_name(inst)
        if not (SCAN_FLOP.match(master) or master.startswith("ICG")):
            continue
        pin = "SE"
        if master.startswith("ICG") and SPARE_GATE.match(inst.getName()):
            pin = "ENA"
            test_enable = inst.findITerm("SE").getNet()
            drivers = [iterm for iterm in test_enable.getITerms() if iterm.isOutputSignal()] if test_enable else []
            if len(drivers) != 1 or not master_name(drivers[0].getInst()).startswith("TIELO"):
                raise Failure(f"{inst.getName()}/SE of a spare clock gate is not tied low")
            spare_gates += 1
        driver, inverters = through_buffers(inst.findITerm(pin))
        if not isinstance(driver, odb.dbBTerm) or driver.getName() != "scan_en" or inverters % 2:
            raise Failure(f"{inst.getName()}/{pin} is not on scan_en")
        count += 1
    return f"SE of {count - spare_gates} scan flops and clock gates and ENA of {spare_gates} spare clock gates on scan_en"


def run_checks(floorplan, placed, settings, legal=True):
    scan = Scan(placed, settings)
    checks = [
        ("utilization", lambda: check_utilization(floorplan, settings)),
        ("aspect_ratio", lambda: check_aspect_ratio(placed, settings)),
        ("columns", lambda: check_columns(placed, settings)),
        ("keepouts", lambda: check_keepouts(placed, settings, legal)),
        ("pins", lambda: check_pins(placed, settings)),
        ("layers", lambda: check_layers(placed, settings)),
        ("chains", lambda: check_chains(scan)),
        ("chain_lengths", lambda: check_chain_lengths(scan)),
        ("lockups", lambda: check_lockups(scan)),
        ("chain_ends", lambda: check_chain_ends(scan)),
        ("scan_enable", lambda: check_scan_enable(placed)),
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


def row_into_halo(block):
    box = find_macro(block, "u_value").getBBox()
    row = next(iter(block.getRows()))
    odb.dbRow_create(block, "selftest_row", row.getSite(), box.xMin() - 2 * row.getSite().getWidth(), box.yMin(),
                     "R0", "HORIZONTAL", 1, row.getSite().getWidth())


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


def chain_elements(block, settings):
    scan = Scan(block, settings)
    scan.require()
    return scan


def reconnect(reader, net):
    reader.disconnect()
    reader.connect(net)


def break_chain(block, settings):
    chain = chain_elements(block, settings).chains[3]
    chain[len(chain) // 2][0].findITerm("SI").disconnect()


def drop_lockup(block, settings):
    chain = next(chain for chain in chain_elements(block, settings).chains if any(kind == "lockup" for _, kind, _ in chain))
    position = next(index for index, (_, kind, _) in enumerate(chain) if kind == "lockup")
    lockup, _, reader = chain[position]
    reconnect(reader, lockup.findITerm("D").getNet())
    odb.dbInst_destroy(lockup)


def add_lockup(block, settings):
    """A lockup latch between two flops of one clock."""
    chain = chain_elements(block, settings).chains[2]
    flop, _, reader = chain[len(chain) // 2]
    lockup = odb.dbInst_create(block, block.getDataBase().findMaster(settings["scan_lockup_cell"]), "selftest_lockup")
    lockup.findITerm("D").connect(flop.findITerm("QN").getNet())
    lockup.findITerm("CLK").connect(flop.findITerm("CLK").getNet())
    output = odb.dbNet_create(block, "selftest_lockup_q")
    lockup.findITerm("Q").connect(output)
    reconnect(reader, output)


def unbalance_chains(block, settings):
    """Move a core flop from one chain into another of the same length."""
    scan = chain_elements(block, settings)
    lengths = scan.lengths()
    first, second = next((a, b) for a in range(len(lengths)) for b in range(a + 1, len(lengths)) if lengths[a] == lengths[b])
    moved, _, moved_reader = scan.chains[first][-10]
    reconnect(moved_reader, moved.findITerm("SI").getNet())
    target = scan.chains[second][-10][0]
    reconnect(moved.findITerm("SI"), target.findITerm("SI").getNet())
    reconnect(target.findITerm("SI"), moved.findITerm("QN").getNet())


def end_on_synchronizer(block, settings):
    """Swap a chain's last flop with a synchronizer first stage of the same clock on that chain."""
    scan = chain_elements(block, settings)
    stages = first_stages(scan.flops)
    for chain in scan.chains:
        last, _, last_reader = chain[-1]
        candidates = [(index, element) for index, element in enumerate(chain[:-2])
                      if element[1] == "flop" and element[0].getName() in stages
                      and scan.domains[element[0].getName()] == scan.domains[last.getName()]]
        if candidates:
            break
    else:
        raise Failure("no synchronizer first stage shares a chain and clock with a chain's end")
    _, (stage, _, stage_reader) = candidates[-1]
    last_input, stage_input = last.findITerm("SI").getNet(), stage.findITerm("SI").getNet()
    reconnect(last.findITerm("SI"), stage_input)
    reconnect(stage.findITerm("SI"), last_input)
    reconnect(stage_reader, last.findITerm("QN").getNet())
    reconnect(last_reader, stage.findITerm("QN").getNet())


def ungate_scan_out(block, settings):
    gate = block.findInst("scan_out_gate_5")
    if gate is None:
        raise Failure("no scan_out_gate_5 to take out")
    output, source = gate.findITerm("Y").getNet(), gate.findITerm("A").getNet()
    readers = [iterm for iterm in output.getITerms() if iterm.isInputSignal()] + list(output.getBTerms())
    for reader in readers:
        reconnect(reader, source)
    odb.dbInst_destroy(gate)


def move_scan_enable(block, settings):
    inst = next(inst for inst in block.getInsts() if SCAN_FLOP.match(master_name(inst)))
    reconnect(inst.findITerm("SE"), block.findBTerm("scan_mode").getNet())


def selftest(arguments):
    settings = read_settings(arguments.settings)
    cases = [
        ("columns", "placed", shift_macro),
        ("columns", "placed", flip_macro),
        ("keepouts", "placed", crowd_macro),
        ("keepouts", "placed", row_into_halo),
        ("pins", "placed", move_pin),
        ("utilization", "floorplan", grow_cells),
        ("layers", "settings", widen_layers),
        ("chains", "scan", break_chain),
        ("chains", "scan", ungate_scan_out),
        ("lockups", "scan", drop_lockup),
        ("lockups", "scan", add_lockup),
        ("chain_lengths", "scan", unbalance_chains),
        ("chain_ends", "scan", end_on_synchronizer),
        ("scan_enable", "scan", move_scan_enable),
    ]
    # A cell in a keep-out can only be told once cells are legalized
    if not arguments.legal:
        cases = [case for case in cases if case[2] is not crowd_macro]
        print("-- crowd_macro left out: cells are not legalized at global placement")
    missed = 0
    for expected, target, damage in cases:
        floorplan = read_block(arguments.floorplan)
        placed = read_block(arguments.placed)
        case_settings = dict(settings)
        if target == "settings":
            damage(case_settings)
        elif target == "scan":
            damage(placed, case_settings)
        else:
            damage(placed if target == "placed" else floorplan)
        print(f"-- {damage.__name__}")
        failed = run_checks(floorplan, placed, case_settings, arguments.legal)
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
    parser.add_argument("--global-placement", dest="legal", action="store_false",
                        help="the placed database is not legalized yet")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect each check to fail")
    arguments = parser.parse_args(sys.argv[1:])
    try:
        if arguments.selftest:
            return 0 if selftest(arguments) else 1
        failed = run_checks(read_block(arguments.floorplan), read_block(arguments.placed),
                            read_settings(arguments.settings), arguments.legal)
        return 1 if failed else 0
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
