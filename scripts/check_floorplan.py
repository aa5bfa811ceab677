# Floorplan targets on the placed slice

import argparse
import fnmatch
import re
import sys

import odb

MACRO = "fakeram7_256x256"
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
BAND_MIN_UM = 70.0
CHANNEL_UM = 40.0
HALO_MIN_UM = 2.0
TOP_LAYER = "M7"
WEST_PORTS = re.compile(r"^(lkp_|evt_|rsp_|binv_|clk$|rst_n$)")
SOUTH_PORTS = re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|pstrb|pprot|prdata|pready|pslverr|scan_en|test_mode|scan_in|scan_out)")
MIDDLE_PORTS = ("clk", "rst_n")
MIDDLE_TOLERANCE_UM = 5.0
SLVT_MAX_PCT = 32.0
CHAINS = 9
APB_CHAIN = 8
CHAIN_SPREAD = 2

# Reset synchronizers and the flops their first stage may load
CORE_RESET = {
    "name": "reset synchronizer",
    "port": "rst_n",
    "first": "*u_reset_sync*first_stage*",
    "taps": ("*u_reset_sync*second_stage*",),
    "later": ("*u_reset_sync*third_stage*",),
}
APB_RESET = {
    "name": "APB reset synchronizer",
    "port": "presetn",
    "first": "*u_regs*u_apb_reset_sync*first_stage*",
    "taps": ("*u_regs*u_apb_reset_sync*second_stage*",),
    "later": (),
}
TEST_MODE = "test_mode"
SCAN_PINS = ("SI", "SE")
SEQUENTIAL = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "HB", "INV")

# Levels of logic a reset cone is traced through
# The deepest cone on the stitched database (rst_n to the reset tree's flops) is 11 levels, and a cone that is still
# open at this bound fails rather than passes.
RESET_DEPTH = 32

# Orientation by way parity and bank: ways 0 and 2 mirrored in y, north banks mirrored about x
ORIENTATION = {(0, 0): "MY", (0, 1): "R180", (1, 0): "R0", (1, 1): "MX"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database, database.getChip().getBlock()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 0 and height > 0


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def check_utilization(block, label):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif is_cell(master):
            cells += area
    return 100.0 * (cells + macros) / core_area, cells, macros, core_area


def check_vt(block):
    masters = [inst.getMaster() for inst in block.getInsts() if is_cell(inst.getMaster())]
    fast = sum(1 for master in masters if master.getName().endswith("_ASAP7_75t_SL"))
    share = 100.0 * fast / len(masters) if masters else 100.0
    report("SLVT share", share <= SLVT_MAX_PCT, f"{fast} of {len(masters)} cells are SLVT ({share:.1f}%), at most {SLVT_MAX_PCT:.0f}%")


def bank_macros(block):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        match = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
        if not match:
            raise RuntimeError(f"bank macro {inst.getName()} has no gen_bank index")
        banks[int(match.group(1))] = inst
    return banks


# A master's y coordinate in the placed instance
def placed_y(inst, y):
    box = inst.getBBox()
    height = inst.getMaster().getHeight()
    return box.yMin() + (height - y if inst.getOrient() in ("MX", "R180") else y)


def check_macros(block):
    banks = bank_macros(block)
    report("bank macros", sorted(banks) == list(range(8)), f"found banks {sorted(banks)}")
    if sorted(banks) != list(range(8)):
        return banks
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth() if rows else 1
    row_height = rows[0].getSite().getHeight() if rows else 1

    # Placement, grid and overlap
    problems = []
    boxes = {}
    for bank, inst in sorted(banks.items()):
        box = inst.getBBox()
        boxes[bank] = corners(box)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"bank {bank} is {inst.getPlacementStatus()}, not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"bank {bank} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"bank {bank} is off the manufacturing grid")
        if (box.xMin() - core.xMin()) % site_width or (box.yMin() - core.yMin()) % row_height:
            problems.append(f"bank {bank} is off the site and row grid")
    for first in boxes:
        for second in boxes:
            if first < second and overlap(boxes[first], boxes[second]):
                problems.append(f"banks {first} and {second} overlap")
    report("macro placement", not problems, "; ".join(problems) or "inside the core, fixed, on the manufacturing grid and the site and row grid, no overlap")

    # Pins on the M4 tracks
    layer = block.getTech().findLayer("M4")
    tracks = block.findTrackGrid(layer)
    lines = set(tracks.getGridY()) if tracks else set()
    off_track = []
    for bank, inst in sorted(banks.items()):
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            for pin in iterm.getMTerm().getMPins():
                for geometry in pin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "M4":
                        continue
                    if placed_y(inst, (geometry.yMin() + geometry.yMax()) // 2) not in lines:
                        off_track.append(f"{bank}/{iterm.getMTerm().getName()}")
    report("macro pins on M4 tracks", bool(lines) and not off_track,
           f"{len(off_track)} pins off the tracks, first {off_track[:3]}" if off_track else ("no M4 tracks" if not lines else "every signal pin on a track"))

    # Halos and keep-outs
    missing = []
    for bank, inst in sorted(banks.items()):
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO_MIN_UM * block.getDbUnitsPerMicron():
            missing.append(str(bank))
    report("macro halos", not missing, f"banks without a {HALO_MIN_UM} um halo: {' '.join(missing)}" if missing else f"every bank has a halo of at least {HALO_MIN_UM} um")
    intruders = []
    keep_outs = []
    for bank, inst in sorted(banks.items()):
        halo = inst.getHalo()
        box = inst.getBBox()
        if halo is None:
            continue
        keep_outs.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    for row in rows:
        row_box = corners(row.getBBox())
        for keep_out in keep_outs:
            if overlap(row_box, keep_out):
                intruders.append(f"row {row.getName()}")
                break
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = corners(inst.getBBox())
        for keep_out in keep_outs:
            if overlap(box, keep_out):
                intruders.append(inst.getName())
                break
    report("keep-outs", not intruders, f"{len(intruders)} rows or cells inside a macro's halo, first {intruders[:3]}" if intruders else "no row or cell inside a macro's halo")

    # Column rule
    problems = []
    for bank, inst in sorted(banks.items()):
        way, north = divmod(bank, 2)
        expected = ORIENTATION[(way % 2, north)]
        if inst.getOrient() != expected:
            problems.append(f"bank {bank} is {inst.getOrient()}, expected {expected}")
    for way in range(4):
        south, north = boxes[2 * way], boxes[2 * way + 1]
        if south[0] != north[0]:
            problems.append(f"way {way} banks are not in one column")
        if south[3] > north[1]:
            problems.append(f"way {way} bank 0 is not south of bank 1")
    column = [boxes[2 * way] for way in range(4)]
    band = microns(block, column[0][0] - core.xMin())
    first_channel = microns(block, column[1][0] - column[0][2])
    back_to_back = microns(block, column[2][0] - column[1][2])
    second_channel = microns(block, column[3][0] - column[2][2])
    if band < BAND_MIN_UM:
        problems.append(f"front-end band {band:.2f} um, under {BAND_MIN_UM}")
    for name, width in (("ways 0 and 1", first_channel), ("ways 2 and 3", second_channel)):
        if abs(width - CHANNEL_UM) > 0.2:
            problems.append(f"channel between {name} is {width:.2f} um")
    if not 0 <= back_to_back < 0.2:
        problems.append(f"ways 1 and 2 stand {back_to_back:.3f} um apart")
    report("macro columns", not problems, "; ".join(problems) or
           f"band {band:.2f} um, channels {first_channel:.2f} and {second_channel:.2f} um, ways 1 and 2 back to back, orientations by the column rule")


def check_pins(block):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    problems = []
    counts = {"west": 0, "south": 0}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins:
            problems.append(f"{name} is not placed")
            continue
        box = pins[0].getBBox()
        side = "west" if box.xMin() == die.xMin() else "south" if box.yMin() == die.yMin() else "east or north"
        expected = "west" if WEST_PORTS.match(name) else "south" if SOUTH_PORTS.match(name) else "none"
        if expected == "none":
            problems.append(f"{name} belongs to no interface")
        elif side != expected:
            problems.append(f"{name} on the {side} edge, expected {expected}")
        else:
            counts[side] += 1
        if name in MIDDLE_PORTS and abs((box.yMin() + box.yMax()) / 2 - middle) > MIDDLE_TOLERANCE_UM * block.getDbUnitsPerMicron():
            problems.append(f"{name} is not at mid-height of the west edge")
    report("pin sides", not problems, "; ".join(problems[:5]) or f"{counts['west']} data and clock pins west, {counts['south']} APB and scan pins south, clk and rst_n at mid-height")


def check_layers(block, platform):
    tech = block.getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    report("technology layers", routing and routing[-1] == TOP_LAYER, f"routing layers {' '.join(routing)}")
    allowed = set()
    for layer in tech.getLayers():
        allowed.add(layer.getName())
        if layer.getName() == TOP_LAYER:
            break
    above = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                above += [layer.getName() for layer in layers if layer is not None and layer.getName() not in allowed]
        if net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() not in allowed:
                    above.append(layer.getName())
    for term in block.getBTerms():
        for pin in term.getBPins():
            above += [box.getTechLayer().getName() for box in pin.getBoxes() if box.getTechLayer().getName() not in allowed]
    report("nothing above M7", not above, f"{len(above)} shapes above {TOP_LAYER} on {sorted(set(above))}" if above else "no wire, via or pin above M7")

    text = open(f"{platform}/config.mk").read()
    settings = re.findall(r"^export MAX_ROUTING_LAYER\s*(\??=)\s*(\S+)", text, re.MULTILINE)
    report("flow top routing layer", settings == [("=", TOP_LAYER)], f"platform sets MAX_ROUTING_LAYER {settings}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_source(net):
    """Input port behind a clock net, through buffers and clock gates."""
    for _ in range(64):
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        inst = driver_of(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if master.startswith("BUF") else None
        if pin is None or inst.findITerm(pin).getNet() is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def trace_chain(block, index):
    """Scan flops from scan_in[index] to scan_out[index], or a reason why the chain breaks."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_out[{index}] is missing or unconnected"
    net = port.getNet()
    flops = []
    while True:
        if any(term.getName() == f"scan_in[{index}]" for term in net.getBTerms()):
            return list(reversed(flops)), ""
        inst = driver_of(net)
        if inst is None:
            return None, f"breaks at net {net.getName()}"
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        elif master.startswith("BUF") or master.startswith("HB"):
            net = inst.findITerm("A").getNet()
        else:
            return None, f"passes through {inst.getName()} ({master})"
        if net is None or len(flops) > 100000:
            return None, "does not reach its scan input"


def check_chains(block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if not scan_flops:
        report("scan chains", False, "the database holds no scan flop")
        return
    report("full scan", not plain_flops, f"{len(plain_flops)} flops are not scan flops" if plain_flops else f"every one of {len(scan_flops)} flops is a scan flop")

    # Trace each chain and its clock domain
    problems = []
    lengths = {}
    on_chain = set()
    for index in range(CHAINS):
        flops, reason = trace_chain(block, index)
        if flops is None:
            problems.append(f"chain {index} {reason}")
            continue
        lengths[index] = len(flops)
        sources = {clock_source(flop.findITerm("CLK").getNet()) for flop in flops}
        expected = "pclk" if index == APB_CHAIN else "clk"
        if sources != {expected}:
            problems.append(f"chain {index} is clocked from {sorted(str(source) for source in sources)}, not {expected}")
        if flops and "first_stage" in flops[-1].getName():
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1].getName()}")
        on_chain.update(flop.getName() for flop in flops)
    missing = [flop.getName() for flop in scan_flops if flop.getName() not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    core = [lengths[index] for index in range(CHAINS) if index != APB_CHAIN and index in lengths]
    if core and max(core) - min(core) > CHAIN_SPREAD:
        problems.append(f"core chains range from {min(core)} to {max(core)} flops")
    report("scan chains", not problems, "; ".join(problems[:5]) or f"{CHAINS} chains, core {min(core)} to {max(core)} flops, APB {lengths.get(APB_CHAIN)}")

    # Check the test enable of each clock gate
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    wrong = []
    for gate in gates:
        net = gate.findITerm("SE").getNet()
        while net is not None and not any(term.getName() == "scan_en" for term in net.getBTerms()):
            inst = driver_of(net)
            if inst is None or not inst.getMaster().getName().startswith("BUF"):
                net = None
                break
            net = inst.findITerm("A").getNet()
        if net is None:
            wrong.append(gate.getName())
    report("clock gate test enable", gates and not wrong, f"{len(wrong)} of {len(gates)} clock gates have SE off scan_en" if wrong else f"every one of {len(gates)} clock gates has SE on scan_en")


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential() or master.getName().startswith(SEQUENTIAL)


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def trace_cone(nets, stop=None, only=None):
    """Loads behind nets through combinational cells: sequential and macro pins, output ports, the stop cells, and
    whether the cone was still open at RESET_DEPTH."""
    cone = {"nets": {net.getName() for net in nets}, "pins": [], "ports": [], "stops": set(), "open": False}
    frontier = list(nets)
    for _ in range(RESET_DEPTH):
        following = []
        for net in frontier:
            cone["ports"] += [term.getName() for term in net.getBTerms() if term.getIoType() != "INPUT"]
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isOutputSignal() or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                if is_sequential(inst):
                    cone["pins"].append((inst.getName(), iterm.getMTerm().getName()))
                    continue
                if only is not None and not inst.getMaster().getName().startswith(only):
                    continue
                if stop is not None and stop(inst):
                    cone["stops"].add(inst.getName())
                    continue
                for output in output_nets(inst):
                    if output.getName() not in cone["nets"]:
                        cone["nets"].add(output.getName())
                        following.append(output)
        frontier = following
        if not frontier:
            return cone
    cone["open"] = True
    return cone


def find_flop(block, pattern, problems):
    flops = [inst for inst in block.getInsts() if is_sequential(inst) and fnmatch.fnmatchcase(inst.getName(), pattern)]
    if len(flops) != 1:
        problems.append(f"{len(flops)} flops match {pattern}{': ' + ' '.join(flop.getName() for flop in flops) if flops else ''}")
        return None
    return flops[0]


def data_loads(cone):
    return sorted({inst for inst, pin in cone["pins"] if pin == "D"})


def stray_loads(cone):
    """Loads other than flop data and scan pins, and output ports other than scan outputs."""
    pins = [f"{inst}/{pin}" for inst, pin in cone["pins"] if pin != "D" and pin not in SCAN_PINS]
    ports = [port for port in cone["ports"] if not port.startswith("scan_out")]
    return pins + ports


def check_reset_sync(block, synchronizer):
    name = synchronizer["name"]
    port = synchronizer["port"]
    problems = []
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        problems.append(f"port {port} is missing or unconnected")
    first = find_flop(block, synchronizer["first"], problems)
    taps = [find_flop(block, pattern, problems) for pattern in synchronizer["taps"]]
    later = [find_flop(block, pattern, problems) for pattern in synchronizer["later"]]
    if problems:
        report(name, False, "; ".join(problems))
        return
    second = taps[0]
    first_outputs = output_nets(first)
    second_outputs = output_nets(second)
    later_outputs = [net for stage in later for net in output_nets(stage)]
    if not first_outputs or not second_outputs or len(later_outputs) < len(later):
        report(name, False, f"{first.getName() if not first_outputs else second.getName()} or a later stage drives no net")
        return

    # Trace the first stage to its loads
    tap_names = sorted(tap.getName() for tap in taps)
    first_cone = trace_cone(first_outputs)
    found = data_loads(first_cone)
    if first_cone["open"]:
        problems.append(f"first stage cone still open after {RESET_DEPTH} levels")
    if found != tap_names:
        extra = [inst for inst in found if inst not in tap_names]
        missing = [inst for inst in tap_names if inst not in found]
        problems.append(f"first stage reaches D of {' '.join(found) or 'no flop'}"
                        + (f", not expected: {' '.join(extra)}" if extra else "")
                        + (f", not reached: {' '.join(missing)}" if missing else ""))
    stray = stray_loads(first_cone)
    if stray:
        problems.append(f"first stage also reaches {' '.join(sorted(stray)[:5])}")

    # Trace the raw reset up to the cells where it meets a stage output, which must be the test-mode bypass
    stage_nets = trace_cone(first_outputs + second_outputs + later_outputs, only=BUFFERS)["nets"]
    test_term = block.findBTerm(TEST_MODE)
    test_nets = trace_cone([test_term.getNet()], only=BUFFERS)["nets"] if test_term and test_term.getNet() else set()

    def meets_stage(inst):
        return any(iterm.getNet() is not None and iterm.getNet().getName() in stage_nets
                   for iterm in inst.getITerms() if not iterm.isOutputSignal())

    raw_cone = trace_cone([term.getNet()], stop=meets_stage)
    raw_found = data_loads(raw_cone)
    if raw_cone["open"]:
        problems.append(f"{port} cone still open after {RESET_DEPTH} levels")
    if raw_found != [first.getName()]:
        problems.append(f"{port} reaches D of {' '.join(raw_found[:5]) or 'no flop'} ahead of the bypass, not the first stage alone")
    stray = stray_loads(raw_cone)
    if stray:
        problems.append(f"{port} also reaches {' '.join(sorted(stray)[:5])}")
    bypass = sorted(raw_cone["stops"])
    ungated = [cell for cell in bypass if not any(iterm.getNet() is not None and iterm.getNet().getName() in test_nets
                                                  for iterm in block.findInst(cell).getITerms() if not iterm.isOutputSignal())]
    if ungated:
        problems.append(f"{port} meets the stages at {' '.join(ungated)}, which {TEST_MODE} does not select")

    # Cross-check that every flop behind the bypass also sits behind a stage
    full_cone = trace_cone([term.getNet()])
    behind = set(data_loads(trace_cone(second_outputs + later_outputs))) | set(found)
    unsynchronized = sorted(set(data_loads(full_cone)) - behind - {first.getName()})
    if full_cone["open"]:
        problems.append(f"{port} full cone still open after {RESET_DEPTH} levels")
    if unsynchronized:
        problems.append(f"{len(unsynchronized)} flops load {port} behind no stage, first {unsynchronized[0]}")

    report(name, not problems, "; ".join(problems[:5]) or
           f"{port} reaches D of {first.getName()} alone and {len(data_loads(full_cone)) - 1} more flops through the bypass"
           f" cells {' '.join(bypass) or 'none'}; first stage reaches D of {', '.join(tap_names)} and no other flop")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed slice to its floorplan targets (run by openroad -python)")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--scan", required=True, help="database with stitched scan chains")
    arguments = parser.parse_args()

    _, floorplan = load(arguments.floorplan)
    utilization, cells, macros, core_area = check_utilization(floorplan, "floorplan")
    report("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros in {core_area:.0f} um2 of core), target {UTILIZATION}%")
    core = floorplan.getCoreArea()
    aspect = core.dx() / core.dy()
    report("aspect ratio", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core {microns(floorplan, core.dx()):.2f} x {microns(floorplan, core.dy()):.2f} um, {aspect:.3f}")

    _, placed = load(arguments.placed)
    utilization, cells, macros, core_area = check_utilization(placed, "placed")
    print(f"NOTE placed utilization {utilization:.2f}% ({cells:.0f} um2 of cells)", flush=True)
    check_vt(placed)
    check_macros(placed)
    check_pins(placed)
    check_layers(placed, arguments.platform)
    _, stitched = load(arguments.scan)
    check_chains(stitched)
    check_reset_sync(stitched, CORE_RESET)
    check_reset_sync(stitched, APB_RESET)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("check_floorplan: every target met", flush=True)


try:
    main()
except Exception as error:
    print(f"check_floorplan: error: {error}", flush=True)
    sys.exit(1)
