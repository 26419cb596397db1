"""Holds a placed chabazite database and the flow's settings to the floorplan and scan targets.

    openroad -python -exit checks/floorplan_targets.py --odb build/flow/results/ihp-sg13g2/chabazite/base/3_3_place_gp.odb
"""

import argparse
import os
import re
import subprocess
import sys

import odb

# utilization: standard-cell area over the core area less the macro footprints
TARGET_UTILIZATION_PCT = 48.0
# the outline is fixed from an estimate whose growth for the clock tree and repair is known
# only as 15 to 20%, which alone moves the figure by 1 point either way, and the second point
# covers the spread of synthesis and repair between runs
UTILIZATION_TOLERANCE_PCT = 2.0
TREE_GROWTH = (1.15, 1.20)

# outline: the macro stack sets the height, so the ratio moves with the width alone, and 0.05
# of it is 76 um of width, worth about 3 points of utilization, so the utilization target binds first
TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.05

MACRO_ORIENTATIONS = ("R0", "MX")
MACRO_SPACING_UM = 30.0
# rows below the top one leave a west channel; the top row is flush with the west edge
WEST_CHANNEL_UM = 160.0
# three 256x48 macros in one row leave the narrowest part of the east channel
EAST_CHANNEL_MIN_UM = 120.0
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = ROUTING_LAYERS + ("TopMetal1",)

# scan: chains 0 to 7 on core_clk, chain 8 on ring_clk
CHAIN_CLOCKS = ["core_clk"] * 8 + ["ring_clk"]
# a two-flop synchronizer is an instance u_sync, or u_..._sync, of sync_2ff
SYNCHRONIZER = re.compile(r"(^|[./])(u_sync\w*|u_\w*_sync)[./]")
TREE_BUFFER = re.compile(r"^(clkbuf_|clkload)")
EDGES = ("south", "west", "north", "east")


class CannotJudge(Exception):
    pass


class Results:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
        self.misses += not passed

    def note(self, text):
        print(f"      {'':<22} {text}")


def plain(name):
    return name.replace("\\", "")


def label(inst):
    """An instance's name, with its output net's where synthesis left the name anonymous."""
    name = plain(inst.getName())
    if name.startswith("_"):
        nets = [plain(iterm.getNet().getName()) for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet()]
        if nets:
            return f"{name} ({nets[0]})"
    return name


def microns(value, dbu):
    return value / dbu


# flow settings, as ORFS evaluates them
def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise CannotJudge(f"no ORFS Makefile in {flow_home}, so the flow's settings cannot be read")
    command = ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += [f"print-{name}" for name in names]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode:
        raise CannotJudge(f"make print failed on {config}: {run.stderr.strip()[-400:]}")
    settings = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match and match[1] in names:
            settings[match[1]] = match[2].strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise CannotJudge(f"make printed no value for {', '.join(missing)}")
    return settings


# pin order file: [EDGE WINDOW] sections, then a port or 'bus first..last' a line
def read_pin_order(path):
    windows = []
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = re.sub(r"#.*$", "", raw).strip()
            if not line:
                continue
            section = re.fullmatch(r"\[(\S+)\s+(\S+)\]", line)
            if section:
                if section[1] not in EDGES:
                    raise CannotJudge(f"{path}:{number}: unknown edge {section[1]}")
                windows.append((section[1], section[2], []))
                continue
            if not windows:
                raise CannotJudge(f"{path}:{number}: a port before the first window")
            single = re.fullmatch(r"(\S+)", line)
            bus = re.fullmatch(r"(\S+)\s+(\d+)\.\.(\d+)", line)
            if bus:
                first, last = int(bus[2]), int(bus[3])
                step = 1 if last >= first else -1
                windows[-1][2].extend(f"{bus[1]}[{bit}]" for bit in range(first, last + step, step))
            elif single:
                windows[-1][2].append(single[1])
            else:
                raise CannotJudge(f"{path}:{number}: cannot read '{line}'")
    if not windows:
        raise CannotJudge(f"{path} names no window")
    return windows


# netlist walking
def is_repeater(master):
    if master.isBlock() or master.isSequential():
        return False
    signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    return (len(signals) == 2 and sorted(term.getIoType() for term in signals) == ["INPUT", "OUTPUT"])


def output_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet()]


def sinks(net, seen=None):
    """The input pins and output ports that net reaches, through buffers and inverters."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", plain(bterm.getName()), None))
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if is_repeater(inst.getMaster()):
            for out in output_of(inst):
                found += sinks(out.getNet(), seen)
        else:
            found.append(("pin", iterm.getMTerm().getName(), inst))
    return found


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return plain(ports[0].getName())
        drivers = [one for one in net.getITerms() if one.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if is_repeater(master):
            inputs = [one for one in inst.getITerms() if one.getIoType() == "INPUT" and one.getSigType() not in ("POWER", "GROUND")]
        else:
            inputs = [one for one in inst.getITerms() if one.getMTerm().getName() == "CLK"]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def check_outline(block, results):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    ratio = width / height if height else 0.0
    results.item("aspect_ratio", abs(ratio - TARGET_ASPECT) <= ASPECT_TOLERANCE,
                 f"{ratio:.3f}:1 (die {microns(width, block.getDbUnitsPerMicron()):.2f} x "
                 f"{microns(height, block.getDbUnitsPerMicron()):.2f} um), target {TARGET_ASPECT} +- {ASPECT_TOLERANCE}")
    results.item("long_edge_south", width > height, "the south edge is the longer" if width > height else "the south edge is not the longer")


def check_utilization(block, stage, results):
    dbu2 = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.area() / dbu2
    macro_area = 0.0
    cell_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            macro_area += max(width, 0) * max(height, 0) / dbu2
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
            continue
        if not inst.isPlaced():
            unplaced += 1
        cell_area += master.getWidth() * master.getHeight() / dbu2
    results.item("placed", unplaced == 0, f"{unplaced} standard cells are not placed")
    free = core_area - macro_area
    if free <= 0:
        raise CannotJudge("the macros cover the whole core")
    utilization = 100.0 * cell_area / free
    low = TARGET_UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = TARGET_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    if stage == "placed":
        low, high = low / TREE_GROWTH[1], high / TREE_GROWTH[0]
        target = f"{low:.1f} to {high:.1f}% before the clock tree (48 +- 2% after 15 to 20% growth)"
    else:
        target = f"{low:.1f} to {high:.1f}%"
    results.item("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% = {cell_area:.0f} um2 of cells / ({core_area:.0f} um2 core - {macro_area:.0f} um2 macros), "
                 f"target {target}")


def check_macros(block, halo_setting, results):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    results.item("macros_present", bool(macros), f"{len(macros)} macros")
    wrong = [f"{plain(inst.getName())} {inst.getOrient()}" for inst in macros if inst.getOrient() not in MACRO_ORIENTATIONS]
    results.item("macro_orientation", not wrong, f"{len(wrong)} macros outside {'/'.join(MACRO_ORIENTATIONS)}"
                 + (f": {', '.join(wrong[:4])}" if wrong else ""))

    # keep-outs: a halo of at least the flow's, rows cut around it, no cell inside it
    want_x, want_y = (round(float(value) * dbu) for value in halo_setting)
    if want_x <= 0 or want_y <= 0:
        results.item("halo_setting", False, f"MACRO_PLACE_HALO is {' '.join(halo_setting)} um, so macros have no keep-out")
    else:
        results.item("halo_setting", True, f"MACRO_PLACE_HALO {' '.join(halo_setting)} um")
    core = block.getCoreArea()
    no_halo, thin_halo, rows_inside, cells_inside = [], [], [], []
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    row_bottoms = {row.yMin() for row in rows}
    legal = all(cell.getBBox().yMin() in row_bottoms for cell in cells)
    for macro in macros:
        name = plain(macro.getName())
        halo = macro.getHalo()
        if halo is None:
            no_halo.append(name)
            continue
        # an edge flush with the core needs no keep-out on that side
        box = macro.getBBox()
        # the halo box holds the widths as offsets, west and south ones negative
        west, south, east, north = abs(halo.xMin()), abs(halo.yMin()), abs(halo.xMax()), abs(halo.yMax())
        sides = {
            "west": (west, want_x, box.xMin() <= core.xMin()),
            "south": (south, want_y, box.yMin() <= core.yMin()),
            "east": (east, want_x, box.xMax() >= core.xMax()),
            "north": (north, want_y, box.yMax() >= core.yMax()),
        }
        short = [f"{side} {microns(width, dbu):g}" for side, (width, want, flush) in sides.items() if width < want and not flush]
        if short:
            thin_halo.append(f"{name} ({', '.join(short)} um)")
        low_x, low_y = box.xMin() - west, box.yMin() - south
        high_x, high_y = box.xMax() + east, box.yMax() + north
        if any(row.xMin() < high_x and row.xMax() > low_x and row.yMin() < high_y and row.yMax() > low_y for row in rows):
            rows_inside.append(name)
        for cell in cells:
            cell_box = cell.getBBox()
            x, y = (cell_box.xMin() + cell_box.xMax()) // 2, (cell_box.yMin() + cell_box.yMax()) // 2
            if low_x < x < high_x and low_y < y < high_y:
                cells_inside.append(f"{plain(cell.getName())} in {name}")
    results.item("halo", not no_halo and not thin_halo, f"{len(no_halo)} macros without a halo, {len(thin_halo)} with one under the flow's"
                 + (f": {', '.join((no_halo + thin_halo)[:4])}" if no_halo or thin_halo else ""))
    results.item("rows_cut", not rows_inside, f"{len(rows_inside)} macros with a row inside their halo"
                 + (f": {', '.join(rows_inside[:4])}" if rows_inside else ""))
    # global placement ignores halos and only legalization moves cells out, so judge legal placements alone
    if legal:
        results.item("halo_clear", not cells_inside, f"{len(cells_inside)} cells placed inside a halo"
                     + (f": {', '.join(cells_inside[:4])}" if cells_inside else ""))
    else:
        results.note(f"halo_clear not judged: the placement is not legalized ({len(cells_inside)} cells inside a halo for now)")
    blockages = list(block.getBlockages())
    soft = [one for one in blockages if one.isSoft() or one.getMaxDensity() > 0]
    results.item("channel_blockages", bool(soft), f"{len(soft)} soft or partial placement blockages (the plan puts them at the channel mouths)")


def check_rows(block, results):
    """Macros stand in rows that start at the west channel, the top row flush with the west and
    north core edges, 30 um apart in a row, and every row ends short of the east edge."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    if not rows:
        raise CannotJudge("no macros to judge rows by")
    not_west, close, east = [], [], []
    top_bottom = max(rows)
    for bottom, macros in sorted(rows.items()):
        macros.sort(key=lambda inst: inst.getBBox().xMin())
        offset = microns(macros[0].getBBox().xMin() - core.xMin(), dbu)
        wanted = 0.0 if bottom == top_bottom else WEST_CHANNEL_UM
        # the west end is snapped up to the next site
        if not wanted <= offset < wanted + 0.48:
            not_west.append(f"{plain(macros[0].getName())} {offset:.2f} um in, {wanted:g} planned")
        for west, east_one in zip(macros, macros[1:]):
            gap = east_one.getBBox().xMin() - west.getBBox().xMax()
            if gap < MACRO_SPACING_UM * dbu:
                close.append(f"{plain(west.getName())} and {plain(east_one.getName())} {microns(gap, dbu):.2f} um apart")
        east.append(microns(core.xMax() - macros[-1].getBBox().xMax(), dbu))
    top = max(inst.getBBox().yMax() for macros in rows.values() for inst in macros)
    results.item("rows_west_end", not not_west, f"{len(rows)} rows, {len(not_west)} not at their planned west end (top row flush, others {WEST_CHANNEL_UM:g} um in)"
                 + (f": {', '.join(not_west[:3])}" if not_west else ""))
    results.item("top_row_flush", top == core.yMax(), f"the top row ends {microns(core.yMax() - top, dbu):.2f} um below the core's top edge")
    results.item("macro_spacing", not close, f"{len(close)} neighbours in a row under {MACRO_SPACING_UM:g} um apart"
                 + (f": {', '.join(close[:3])}" if close else ""))
    results.item("east_channel", min(east) >= EAST_CHANNEL_MIN_UM, f"rows end {min(east):.1f} to {max(east):.1f} um from the east core edge, "
                 f"at least {EAST_CHANNEL_MIN_UM:g}")


def edge_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMax() >= die.xMax():
        return "east"
    return None


def check_pins(block, windows, results):
    die = block.getDieArea()
    signals = {plain(bterm.getName()): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    listed = [name for _, _, names in windows for name in names]
    missing = sorted(set(signals) - set(listed))
    unknown = sorted(set(listed) - set(signals))
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    results.item("pin_order_complete", not (missing or unknown or repeated),
                 f"{len(missing)} ports not in the order file, {len(unknown)} unknown, {len(repeated)} repeated"
                 + (f": {', '.join((missing + unknown + repeated)[:5])}" if missing or unknown or repeated else ""))
    wrong_edge, unplaced, out_of_order, bad_layer = [], [], [], []
    spans = {}
    for edge, window, names in windows:
        positions = []
        for name in names:
            bterm = signals.get(name)
            if bterm is None:
                continue
            pins = list(bterm.getBPins())
            boxes = [box for pin in pins for box in pin.getBoxes()]
            if not pins or not boxes or any(pin.getPlacementStatus() in ("NONE", "UNPLACED") for pin in pins):
                unplaced.append(name)
                continue
            for box in boxes:
                if box.getTechLayer().getName() not in ROUTING_LAYERS:
                    bad_layer.append(f"{name} on {box.getTechLayer().getName()}")
            box = boxes[0]
            found = edge_of(box, die)
            if found != edge:
                wrong_edge.append(f"{name} on {found or 'no edge'}, wanted {edge}")
                continue
            along = (box.xMin() + box.xMax()) / 2 if edge in ("south", "north") else (box.yMin() + box.yMax()) / 2
            positions.append((name, along))
        # south and north run west to east, west and east south to north
        for (first, at_first), (second, at_second) in zip(positions, positions[1:]):
            if at_second <= at_first:
                out_of_order.append(f"{second} before {first} in [{edge} {window}]")
        if positions:
            spans.setdefault(edge, []).append((window, min(at for _, at in positions), max(at for _, at in positions)))
    overlapping = []
    for edge, ranges in spans.items():
        for index, (window, low, high) in enumerate(ranges):
            for other, other_low, other_high in ranges[index + 1:]:
                if low <= other_high and other_low <= high:
                    overlapping.append(f"[{edge} {window}] and [{edge} {other}]")
    results.item("pins_placed", not unplaced, f"{len(unplaced)} listed ports without a placed pin" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    results.item("pin_edges", not wrong_edge, f"{len(wrong_edge)} pins off their edge" + (f": {', '.join(wrong_edge[:4])}" if wrong_edge else ""))
    results.item("pin_order", not (out_of_order or overlapping), f"{len(out_of_order)} pins out of order, {len(overlapping)} windows overlapping"
                 + (f": {', '.join((out_of_order + overlapping)[:4])}" if out_of_order or overlapping else ""))
    results.item("pin_layers", not bad_layer, f"{len(bad_layer)} pins outside Metal1 to Metal5" + (f": {', '.join(bad_layer[:4])}" if bad_layer else ""))


def check_layers(block, settings, results):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    within = low in ROUTING_LAYERS and high in ROUTING_LAYERS and ROUTING_LAYERS.index(low) <= ROUTING_LAYERS.index(high)
    results.item("routing_layers", within and high == ROUTING_LAYERS[-1],
                 f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}, target Metal1 to Metal5 with Metal5 on top")
    above = set()
    supply_above = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getName() not in ROUTING_LAYERS:
                    above.add(f"{plain(net.getName())} on {layer.getName()}")
        for special in net.getSWires():
            for box in special.getWires():
                layer = box.getTechLayer()
                if layer is None and box.isVia():
                    continue
                if layer is not None and layer.getName() not in (SUPPLY_LAYERS if supply else ROUTING_LAYERS):
                    (supply_above if supply else above).add(f"{plain(net.getName())} on {layer.getName()}")
    results.item("signal_wires", not above, f"{len(above)} signal nets with wires above Metal5" + (f": {', '.join(sorted(above)[:4])}" if above else ""))
    results.item("supply_wires", not supply_above, f"{len(supply_above)} supply nets with wires above TopMetal1"
                 + (f": {', '.join(sorted(supply_above)[:4])}" if supply_above else ""))


def check_scan(block, results):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst.findITerm("CLK") is not None]
    plain_flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                   and inst.findITerm("SCD") is None and inst.findITerm("GCLK") is None]
    results.item("scan_flops", bool(flops) and not plain_flops, f"{len(flops)} scan flops, {len(plain_flops)} registers without a scan input"
                 + (f": {', '.join(label(inst) for inst in plain_flops[:4])}" if plain_flops else ""))

    domain = {}
    for inst in flops:
        domain[inst.getName()] = clock_root(inst.findITerm("CLK"))
    unclocked = [plain(name) for name, root in domain.items() if root not in ("core_clk", "ring_clk")]
    results.item("scan_clocks", not unclocked, f"{len(unclocked)} scan flops clocked by neither core_clk nor ring_clk"
                 + (f": {', '.join(unclocked[:4])}" if unclocked else ""))

    # a synchronizer's first stage: named u_sync, fed from outside its group, feeding the next stage
    def synchronizing(inst):
        names = [inst.getName()] + [out.getNet().getName() for out in output_of(inst)]
        return any(SYNCHRONIZER.search(plain(name)) for name in names)

    def source_of(iterm):
        net = iterm.getNet()
        for _ in range(50):
            drivers = [one for one in net.getITerms() if one.getIoType() == "OUTPUT"] if net is not None else []
            if len(drivers) != 1:
                return None
            inst = drivers[0].getInst()
            if not is_repeater(inst.getMaster()):
                return inst
            inputs = [one for one in inst.getITerms() if one.getIoType() == "INPUT" and one.getSigType() not in ("POWER", "GROUND")]
            net = inputs[0].getNet()
        return None

    next_stage = {}
    for inst in flops:
        if not synchronizing(inst):
            continue
        source = source_of(inst.findITerm("D"))
        if source is not None and source.findITerm("SCD") is not None and synchronizing(source):
            continue
        for out in output_of(inst):
            for kind, pin, target in sinks(out.getNet()):
                if kind == "pin" and pin == "D" and target is not None and target.findITerm("SCD") is not None:
                    next_stage[inst.getName()] = target
    results.item("synchronizers", bool(next_stage), f"{len(next_stage)} synchronizer first stages found")

    chains, faults = [], []
    chained = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{index}]")
        out_port = f"scan_out[{index}]"
        if port is None or block.findBTerm(out_port) is None:
            faults.append(f"chain {index}: no port scan_in[{index}] or {out_port}")
            chains.append([])
            continue
        members = []
        net = port.getNet()
        end = None
        while True:
            reached = sinks(net)
            scan_inputs = [target for kind, pin, target in reached if kind == "pin" and pin == "SCD"]
            ports = [pin for kind, pin, _ in reached if kind == "port" and pin.startswith("scan_out[")]
            if len(scan_inputs) + len(ports) != 1:
                faults.append(f"chain {index}: after {label(members[-1]) if members else plain(port.getName())} it reaches "
                              f"{len(scan_inputs)} scan inputs and {len(ports)} ports")
                break
            if ports:
                end = ports[0]
                break
            inst = scan_inputs[0]
            if inst.getName() in chained:
                faults.append(f"chain {index}: {label(inst)} is already in chain {chained[inst.getName()]}")
                break
            chained[inst.getName()] = index
            members.append(inst)
            outputs = output_of(inst)
            if not outputs:
                faults.append(f"chain {index}: {label(inst)} drives nothing")
                break
            net = outputs[0].getNet() if len(outputs) == 1 else next((one.getNet() for one in outputs if any(
                pin == "SCD" or pin.startswith("scan_out[") for _, pin, _ in sinks(one.getNet()))), outputs[0].getNet())
        if end is not None and end != out_port:
            faults.append(f"chain {index}: ends on {end}, not {out_port}")
        chains.append(members)
        crossing = [label(inst) for inst in members if domain.get(inst.getName()) != clock]
        if crossing:
            faults.append(f"chain {index} ({clock}): {len(crossing)} flops of another clock, such as {crossing[0]}")
        if members and members[-1].getName() in next_stage:
            faults.append(f"chain {index}: ends on the synchronizer first stage {label(members[-1])}")
        for inst in members:
            following = next_stage.get(inst.getName())
            if following is None:
                continue
            loads = {target.getName() if target is not None else pin for _, pin, target in
                     (hit for out in output_of(inst) for hit in sinks(out.getNet()))}
            if loads != {following.getName()}:
                faults.append(f"chain {index}: synchronizer first stage {label(inst)} feeds more than its next stage")
    loose = [label(inst) for inst in flops if inst.getName() not in chained]
    results.item("scan_chains", not faults, f"{sum(map(len, chains))} flops in {len([one for one in chains if one])} chains of "
                 f"{', '.join(str(len(one)) for one in chains)}" + (f"; {'; '.join(faults[:4])}" if faults else ""))
    results.item("scan_coverage", not loose, f"{len(loose)} scan flops in no chain" + (f": {', '.join(loose[:4])}" if loose else ""))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="floorplan and scan targets of chabazite")
    parser.add_argument("--odb", required=True, help="a placed database")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"), help="the flow's config.mk")
    parser.add_argument("--pin-order", default=os.path.join(root, "flow", "pin_order.cfg"), help="the flow's pin order file")
    parser.add_argument("--stage", choices=("auto", "placed", "tree"), default="auto",
                        help="before or after the clock tree; auto looks for the tree's buffers")
    args = parser.parse_args()

    results = Results()
    try:
        for path in (args.odb, args.config, args.pin_order):
            if not os.path.isfile(path):
                raise CannotJudge(f"{path} does not exist")
        settings = flow_settings(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"])
        halo = settings["MACRO_PLACE_HALO"].split()
        if len(halo) != 2:
            raise CannotJudge(f"MACRO_PLACE_HALO is '{settings['MACRO_PLACE_HALO']}', not two numbers")
        windows = read_pin_order(args.pin_order)
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise CannotJudge(f"{args.odb} holds no block")
        block = db.getChip().getBlock()
        stage = args.stage
        if stage == "auto":
            stage = "tree" if any(TREE_BUFFER.match(inst.getName()) for inst in block.getInsts()) else "placed"
        print(f"{args.odb}: {block.getName()}, {len(block.getInsts())} instances, judged as {'after' if stage == 'tree' else 'before'} the clock tree")
    except CannotJudge as error:
        print(f"ERROR {error}")
        return 2

    errors = 0
    for group in (lambda: check_outline(block, results), lambda: check_utilization(block, stage, results),
                  lambda: check_macros(block, halo, results), lambda: check_rows(block, results),
                  lambda: check_pins(block, windows, results),
                  lambda: check_layers(block, settings, results), lambda: check_scan(block, results)):
        try:
            group()
        except CannotJudge as error:
            print(f"ERROR {error}")
            errors += 1
    print(f"{'FAIL' if results.misses or errors else 'PASS'}: {results.misses} targets missed, {errors} groups not judged")
    return 2 if errors else 1 if results.misses else 0


if __name__ == "__main__":
    sys.exit(main())
