#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
TOP_METAL = 7

# Tolerances
# Pin and outline boxes must agree to the database unit. Model figures must agree with the flat block's to within
# 2 ps, well below the 6 ps to 32 ps that the SDC's driving cells on clk and pclk add to a model's insertion delay.
# Slack with a views' SDC must agree with the project's to within rounding, since both timers see the same cells,
# wires and constraints.
BOX_TOLERANCE_DBU = 0
TIMING_TOLERANCE_PS = 2.0
SLACK_TOLERANCE_PS = 0.01


STARTED = time.monotonic()


def say(text):
    print(f"check_views: {time.monotonic() - STARTED:4.0f} s  {text}", flush=True)


class CheckError(Exception):
    pass


# Abstract LEF, one statement a line as write_abstract_lef puts it
def read_lef(path):
    macro = None
    pin = None
    section = None
    dbu = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path.name} line {number}"
        if section == "done":
            if words != ["END", "LIBRARY"]:
                raise CheckError(f"{where}: unparsed line '{line.strip()}' after the macro")
        elif section == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                dbu = int(words[2])
            elif words == ["END", "UNITS"]:
                section = None
            else:
                raise CheckError(f"{where}: unparsed units line '{line.strip()}'")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            continue
        elif keyword == "UNITS":
            section = "units"
        elif keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{where}: a second MACRO")
            macro = {"name": words[1], "pins": {}, "obs": [], "size": None, "origin": (0.0, 0.0), "class": None}
        elif macro is None:
            raise CheckError(f"{where}: unparsed line '{line.strip()}' outside the macro")
        elif section in ("port", "obs"):
            shapes = pin["shapes"] if section == "port" else macro["obs"]
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if len(words) != 6 or layer is None:
                    raise CheckError(f"{where}: unparsed RECT '{line.strip()}'")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words == ["END"]:
                section = "pin" if section == "port" else None
            else:
                raise CheckError(f"{where}: unparsed {section.upper()} line '{line.strip()}'")
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
                layer = None
            elif keyword == "END" and words[1:2] == [pin["name"]]:
                section = None
            else:
                raise CheckError(f"{where}: unparsed PIN line '{line.strip()}'")
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            if pin["name"] in macro["pins"]:
                raise CheckError(f"{where}: PIN {pin['name']} a second time")
            macro["pins"][pin["name"]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:-1])
        elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword in ("FOREIGN", "SYMMETRY", "SITE"):
            continue
        elif words == ["END", macro["name"]]:
            section = "done"
        else:
            raise CheckError(f"{where}: unparsed line '{line.strip()}'")
    if macro is None or section != "done":
        raise CheckError(f"{path} holds no complete MACRO")
    if dbu is None:
        raise CheckError(f"{path} has no UNITS DATABASE MICRONS")
    return macro, dbu


def to_dbu(rect, dbu):
    return tuple(round(value * dbu) for value in rect)


def close(first, second):
    return all(abs(a - b) <= BOX_TOLERANCE_DBU for a, b in zip(first, second))


def same_boxes(first, second):
    if len(first) != len(second):
        return False
    left = sorted(first)
    right = sorted(second)
    return all(a[0] == b[0] and close(a[1], b[1]) for a, b in zip(left, right))


# GDS layer numbers of each metal, from the platform's KLayout technology
def gds_metal_layers(layout_tech):
    numbers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layout_tech.read_text()):
        base, _, purpose = name.partition(".")
        if re.fullmatch(r"M\d+", base) and purpose != "LABEL":
            numbers.setdefault(base, []).append((int(layer), int(datatype)))
    if not numbers:
        raise CheckError(f"{layout_tech} maps no metal layer")
    return numbers


def check_lef(arguments):
    import klayout.db as kdb
    import odb

    failures = []
    macro, lef_dbu = read_lef(arguments.lef)
    say(f"read {arguments.lef}: macro {macro['name']}, {len(macro['pins'])} pins, {len(macro['obs'])} obstruction boxes")

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(arguments.odb)) is None or database.getChip() is None:
        raise CheckError(f"{arguments.odb} holds no design")
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    if lef_dbu != dbu:
        say(f"note: the LEF has {lef_dbu} units a micron and the database {dbu}; boxes are compared in database units")
    say(f"read {arguments.odb}: block {block.getName()}, {len(block.getBTerms())} pins")

    # Outline
    if macro["name"] != block.getName():
        failures.append(f"the macro is {macro['name']}, the block {block.getName()}")
    if macro["class"] != "BLOCK":
        failures.append(f"the macro's class is {macro['class']}, not BLOCK")
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if macro["size"] is None:
        raise CheckError(f"{arguments.lef} gives no SIZE")
    size = to_dbu(macro["size"], dbu)
    origin = to_dbu(macro["origin"], dbu)
    if not close(size, (die.dx(), die.dy())) or not close(origin, (-die.xMin(), -die.yMin())):
        failures.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]} with ORIGIN {macro['origin']} is not the die "
                        f"{die.dx() / dbu} by {die.dy() / dbu} from ({die.xMin() / dbu}, {die.yMin() / dbu})")
    say(f"outline: SIZE {macro['size'][0]} BY {macro['size'][1]}, die {die.dx() / dbu} by {die.dy() / dbu} um")

    # Layers by kind, and which lie above the top metal
    routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    metals = [name for name, level in sorted(routing.items(), key=lambda item: item[1]) if level <= TOP_METAL]
    if len(metals) != TOP_METAL:
        raise CheckError(f"the technology has {len(metals)} routing layers up to level {TOP_METAL}, not {TOP_METAL}")

    def above_top(name):
        layer = tech.findLayer(name)
        if layer is None:
            return True
        if layer.getType() == "ROUTING":
            return layer.getRoutingLevel() > TOP_METAL
        if layer.getType() == "CUT":
            below = layer.getLowerLayer()
            return below is None or below.getRoutingLevel() >= TOP_METAL
        return False

    # Layout pins
    layout_pins = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        layout_pins[bterm.getName()] = (bterm, boxes)

    # Signal pins: present, same direction, layer and box, on an edge of the die
    sides = {}
    signal_count = 0
    for name, (bterm, boxes) in sorted(layout_pins.items()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signal_count += 1
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"signal pin {name} is missing from the LEF")
            continue
        if pin["direction"] != bterm.getIoType():
            failures.append(f"pin {name} is {pin['direction']} in the LEF and {bterm.getIoType()} in the layout")
        lef_boxes = [(layer, to_dbu(rect, dbu)) for layer, rect in pin["shapes"]]
        if not boxes or not same_boxes(lef_boxes, boxes):
            failures.append(f"pin {name} is {lef_boxes} in the LEF and {boxes} in the layout")
        for layer, (x1, y1, x2, y2) in boxes:
            touching = [side for side, on in (("west", x1 <= die_box[0]), ("south", y1 <= die_box[1]),
                                              ("east", x2 >= die_box[2]), ("north", y2 >= die_box[3])) if on]
            if not touching:
                failures.append(f"pin {name} on {layer} does not reach an edge of the die")
            for side in touching:
                sides[(side, layer)] = sides.get((side, layer), 0) + 1
    say(f"signal pins: {signal_count} in the layout, by side and layer: "
        + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items())))

    # Supply pins: the top-metal straps that are block pins
    top_layer = metals[-1]
    supply_count = 0
    for name, (bterm, boxes) in sorted(layout_pins.items()):
        use = bterm.getSigType()
        if use not in ("POWER", "GROUND"):
            continue
        supply_count += 1
        straps = []
        for swire in bterm.getNet().getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == top_layer:
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        off_strap = [rect for layer, rect in boxes if layer != top_layer
                     or not any(s[0] <= rect[0] and s[1] <= rect[1] and s[2] >= rect[2] and s[3] >= rect[3] for s in straps)]
        if not boxes or off_strap:
            failures.append(f"supply pin {name} has {len(off_strap)} of {len(boxes)} boxes off its {top_layer} straps")
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"supply pin {name} is missing from the LEF")
            continue
        lef_boxes = [(layer, to_dbu(rect, dbu)) for layer, rect in pin["shapes"]]
        if pin["use"] != use:
            failures.append(f"pin {name} has USE {pin['use']} in the LEF, not {use}")
        if {layer for layer, _ in lef_boxes} != {top_layer}:
            failures.append(f"supply pin {name} lies on {sorted({layer for layer, _ in lef_boxes})} in the LEF, not {top_layer}")
        if not same_boxes(lef_boxes, boxes):
            failures.append(f"supply pin {name} has {len(lef_boxes)} boxes in the LEF that do not match its "
                            f"{len(boxes)} {top_layer} straps in the layout")
        say(f"supply pin {name}: USE {pin['use']}, {len(lef_boxes)} boxes on "
            f"{' '.join(sorted({layer for layer, _ in lef_boxes}))} in the LEF, {len(boxes)} pin straps in the layout")
    if supply_count == 0:
        failures.append("the layout has no supply pin")
    for name in sorted(set(macro["pins"]) - set(layout_pins)):
        failures.append(f"the LEF has pin {name}, which the layout does not")

    # Nothing above the top metal
    for layer in sorted({layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
                        | {layer for layer, _ in macro["obs"]}):
        if above_top(layer):
            failures.append(f"the LEF uses layer {layer}, which is not in the technology at or below {top_layer}")

    # Obstructions over every metal of the layout
    layout = kdb.Layout()
    layout.read(str(arguments.gds))
    top = layout.cell(block.getName())
    if top is None:
        raise CheckError(f"{arguments.gds} has no cell {block.getName()}")
    say(f"read {arguments.gds}: {layout.cells()} cells")
    numbers = gds_metal_layers(arguments.layout_tech)
    scale = layout.dbu * dbu

    # Take each bank macro's outline on the layers of its LEF, since the kit has no layout for it and its GDS cell is empty
    macro_outlines = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        shapes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes.extend(mpin.getGeometry())
        outline = inst.getBBox()
        for layer in {box.getTechLayer().getName() for box in shapes if box.getTechLayer()}:
            macro_outlines.setdefault(layer, []).append(
                kdb.Box(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    for metal in metals:
        if metal not in numbers:
            raise CheckError(f"{arguments.layout_tech} maps no GDS layer for {metal}")
        extent = kdb.Box()
        for layer, datatype in numbers[metal]:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                extent += top.bbox(index)
        obstruction = kdb.Region()
        for layer, rect in macro["obs"]:
            if layer == metal:
                x1, y1, x2, y2 = to_dbu(rect, dbu)
                obstruction.insert(kdb.Box(x1, y1, x2, y2))
        if obstruction.is_empty():
            failures.append(f"the LEF has no obstruction on {metal}")
            continue
        metal_box = kdb.Box()
        if not extent.empty():
            metal_box = kdb.Box(int(extent.left * scale // 1), int(extent.bottom * scale // 1),
                                -int(-extent.right * scale // 1), -int(-extent.top * scale // 1))
        for outline in macro_outlines.get(metal, []):
            metal_box += outline
        if metal_box.empty():
            say(f"{metal}: no shape in the layout, obstruction {obstruction.bbox()}")
            continue
        uncovered = kdb.Region(metal_box) - obstruction
        if not uncovered.is_empty():
            failures.append(f"the {metal} obstruction leaves {uncovered.area() / dbu / dbu:.3f} um2 of the layout's "
                            f"{metal} extent {metal_box} uncovered")
        say(f"{metal}: layout extent {metal_box}, obstruction {obstruction.bbox()} in database units")

    return failures


# Liberty, as groups, simple attributes and complex attributes
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' and read '{token}' near token {position}")
        position += 1
        return token

    def group(kind, args):
        node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                node["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                take("(")
                values = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        values.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    node["groups"].append(group(name, values))
                    take("}")
                else:
                    take(";")
                    node["attributes"][name] = values
            else:
                raise CheckError(f"{path}: unparsed '{name} {tokens[position]}' near token {position}")
        return node

    take("library")
    take("(")
    name = take()
    take(")")
    take("{")
    library = group("library", [name])
    take("}")
    if position != len(tokens):
        raise CheckError(f"{path} has text after the library")
    return library


def numbers_of(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, load):
    values = numbers_of(table["attributes"]["values"])
    if "index_1" not in table["attributes"]:
        if len(values) != 1:
            raise CheckError(f"a table with {len(values)} values has no index")
        return values[0]
    index = numbers_of(table["attributes"]["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise CheckError("a table's index and values differ in length")
    # Interpolate between neighbours, or extrapolate from the end pair, as a timer does
    for number in range(len(index) - 1):
        if load <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (load - low) / (high - low)


# Model arcs: {(kind, pin, clock pin, transition): value or table}
def model_arcs(library):
    if library["attributes"].get("time_unit") != "1ps":
        raise CheckError(f"the model's time unit is {library['attributes'].get('time_unit')}, not 1ps")
    if library["attributes"].get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError("the model's capacitance unit is not 1 fF")
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"the model has {len(cells)} cells, not one")
    pins = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for member in node["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", "")
            tables = {node["kind"]: node for node in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise CheckError(f"pin {name} has a {kind} arc, which this check does not compare")
            for transition, table in names.items():
                if table in tables:
                    arcs[(kind, name, related, transition)] = tables[table]
    return pins, arcs


def arc_name(kind, pin, clock_pin, transition):
    return f"{kind} {pin} {transition}" + (f" on {clock_pin}" if clock_pin else "")


# OpenSTA inside openroad -python: a Tcl error is returned as text, so every command is caught
class Timer:
    def __init__(self):
        from openroad import Design, Tech

        self.tech = Tech()
        self.design = Design(self.tech)

    def run(self, command):
        self.design.evalTclString(f"set ::check_views_status [catch {{{command}}} ::check_views_result]")
        result = self.design.evalTclString("set ::check_views_result")
        if self.design.evalTclString("set ::check_views_status") != "0":
            raise CheckError(f"OpenSTA failed: {result.strip()[:400]}")
        return result


READ_FLAT = """
source {root}/flow/stage.tcl
cd $project_root
source $platform_dir/liberty_suppressions.tcl
foreach flavour [config_value ASAP7_USE_VT] {{
  set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${{flavour}}_{process}_nldm_2*.lib*]]
  if {{[llength $files] != 5}} {{
    error "expected 5 $flavour {process} Liberty files, found [llength $files]"
  }}
  foreach file $files {{
    read_liberty $file
  }}
}}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_db {odb}
set ::view_sdc_loads {{}}
foreach command {{set_driving_cell set_input_delay set_output_delay set_load}} {{
  rename $command sdc_$command
}}
proc set_driving_cell {{args}} {{}}
proc set_input_delay {{args}} {{}}
proc set_output_delay {{args}} {{}}
proc set_load {{args}} {{
  lappend ::view_sdc_loads $args
}}
set ::clock_tree_built 1
read_sdc {sdc}
foreach command {{set_driving_cell set_input_delay set_output_delay set_load}} {{
  rename $command {{}}
  rename sdc_$command $command
}}
read_spef {spef}
unset_timing_derate
"""

# Zero input delays from one clock at a time, and the model's figures from path ends
# The SDC's own port delays, driving cells and loads are left out when it is read, as write_timing_model leaves them
# out of the model. OpenSTA can neither replace nor unset an input delay with a reference pin, and a load set after
# read_spef drops the parasitics of the port's net, so the SDC's loads come back only before the SPEF is read again.
PROCEDURES = r"""
proc view_data_inputs {} {
  set found {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend found $port
    }
  }
  return $found
}

proc view_ports {} {
  set lines {}
  foreach port [view_data_inputs] {
    lappend lines "input\t[get_full_name $port]"
  }
  foreach port [all_outputs] {
    lappend lines "output\t[get_full_name $port]"
  }
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend lines "clock\t[get_name $clock]\t[get_full_name $source]"
    }
  }
  return [join $lines \n]
}

proc view_sdc_loads {spef} {
  foreach load $::view_sdc_loads {
    set_load {*}$load
  }
  read_spef $spef
  set lines {}
  foreach port [all_outputs] {
    lappend lines "[get_full_name $port]\t[expr {[sta::port_ext_pin_cap $port max] * 1e15}]"
  }
  return [join $lines \n]
}

proc view_use_clock {clock} {
  set_input_delay 0 -clock $clock [view_data_inputs]
}

proc view_drop_clock {clock} {
  unset_input_delay -clock $clock [view_data_inputs]
}

proc view_input_margins {port clock} {
  set lines {}
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
        -group_path_count 50 -endpoint_path_count 1] {
      set target [$end target_clk]
      if {$target eq "NULL" || [get_name $target] ne $clock} {
        continue
      }
      set min_max [$end min_max]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set check [$end margin]
      if {$min_max eq "max"} {
        set margin [expr {($arrival - $latency + $check) * 1e12}]
      } else {
        set margin [expr {($latency - $arrival + $check) * 1e12}]
      }
      set edge [[$end target_clk_edge] transition]
      lappend lines "$transition\t$min_max\t$edge\t$margin\t[get_full_name [$end pin]]"
    }
  }
  return [join $lines \n]
}

# Arrivals at an output by launching clock and edge, from the paths that the timer keeps at its vertex
proc view_output_arrivals {port} {
  sta::find_timing
  set lines {}
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  foreach transition {rise fall} {
    foreach min_max {max min} {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        lappend lines "$transition\t$min_max\t[$path tag]\t[expr {[$path arrival] * 1e12}]"
      }
      $paths finish
    }
  }
  return [join $lines \n]
}
"""


def clock_latencies(timer, clock, report):
    timer.run(f"report_clock_latency -clocks {clock} -include_internal_latency -digits 4 > {report}")
    text = Path(report).read_text()
    found = {}
    for transition in ("rise", "fall"):
        match = re.search(rf"^{transition} -> {transition}\n(.*?)^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", text, re.S | re.M)
        if not match:
            raise CheckError(f"no {transition} latency line for {clock} in {report}")
        found[("min", transition)] = float(match.group(2))
        found[("max", transition)] = float(match.group(3))
    return found


def check_lib(arguments):
    failures = []
    library = read_liberty(arguments.lib)
    pins, arcs = model_arcs(library)
    tables = dict(arcs)
    say(f"read {arguments.lib}: library {library['args'][0]}, {len(pins)} pins, {len(arcs)} arcs by transition")

    process = {"slow": "SS", "fast": "FF"}[arguments.corner]
    timer = Timer()
    say(f"reading the flat block at {process}: {arguments.odb}, {arguments.spef}")
    timer.run(READ_FLAT.format(root=PROJECT_ROOT, process=process, odb=arguments.odb, sdc=arguments.sdc,
                               spef=arguments.spef))
    timer.run(PROCEDURES)
    ports = [line.split("\t") for line in timer.run("view_ports").splitlines()]
    inputs = [fields[1] for fields in ports if fields[0] == "input"]
    outputs = [fields[1] for fields in ports if fields[0] == "output"]
    clock_of_port = {fields[2]: fields[1] for fields in ports if fields[0] == "clock"}
    say(f"flat block: {len(inputs)} data inputs, {len(outputs)} outputs, clocks "
        + ", ".join(f"{clock} on {port}" for port, clock in sorted(clock_of_port.items())))

    port_of_clock = {clock: port for port, clock in clock_of_port.items()}
    compared = []

    def compare(kind, pin, clock_pin, transition, reference, load=0.0, where=""):
        key = (kind, pin, clock_pin, transition)
        name = arc_name(*key)
        table = arcs.pop(key, None)
        if table is None:
            failures.append(f"{name}: the model has no arc, the flat block {reference:.2f} ps {where}")
            return
        value = table_value(table, load)
        difference = value - reference
        compared.append((abs(difference), name, value, reference))
        if abs(difference) > TIMING_TOLERANCE_PS:
            failures.append(f"{name}: model {value:.2f} ps, flat {reference:.2f} ps, {difference:+.2f} ps {where}")

    # The tag names the launching clock and edge, as in "648 default ^max core_clk ^ clk_src clk ..."
    def output_arrivals(port):
        found = {}
        for line in timer.run(f"view_output_arrivals {{{port}}}").splitlines():
            transition, min_max, tag, arrival = line.split("\t")
            match = re.match(r"\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) ", tag)
            if not match:
                raise CheckError(f"unparsed path tag at {port}: {tag}")
            clock, edge = match.groups()
            if clock not in port_of_clock:
                continue
            if edge != "^":
                raise CheckError(f"{port} is launched on a falling {clock} edge, which this check does not compare")
            key = (clock, min_max, transition)
            pick = max if min_max == "max" else min
            found[key] = pick(found.get(key, float(arrival)), float(arrival))
        return found

    def pin_capacitance(port):
        return float(pins[port]["attributes"].get("capacitance", 0.0))

    # Clock insertion delay
    for port, clock in sorted(clock_of_port.items()):
        latencies = clock_latencies(timer, clock, arguments.work / f"latency_{clock}_{arguments.corner}.rpt")
        for (side, transition), value in sorted(latencies.items()):
            compare(f"{side}_clock_tree_path", port, "", transition, value)
        say(f"clock {clock}: insertion delay {latencies[('min', 'rise')]:.2f} to {latencies[('max', 'rise')]:.2f} ps "
            "on the rising edge in the flat block")

    # Input setup and hold
    for clock in sorted(port_of_clock):
        timer.run(f"view_use_clock {clock}")
        for count, port in enumerate(inputs, 1):
            worst = {}
            for line in timer.run(f"view_input_margins {{{port}}} {clock}").splitlines():
                transition, min_max, edge, margin, endpoint = line.split("\t")
                if min_max not in ("max", "min"):
                    raise CheckError(f"unparsed path end side '{min_max}' from {port}")
                if edge not in ("rise", "^"):
                    raise CheckError(f"{port} reaches {endpoint} on a falling {clock} edge, which this check does not compare")
                key = (min_max, transition)
                if key not in worst or float(margin) > worst[key][0]:
                    worst[key] = (float(margin), endpoint)
            for (min_max, transition), (margin, endpoint) in sorted(worst.items()):
                kind = "setup_rising" if min_max == "max" else "hold_rising"
                compare(kind, port, port_of_clock[clock], transition, margin, where=f"at {endpoint}")
            if count % 50 == 0 or count == len(inputs):
                say(f"{clock}: compared setup and hold of {count} of {len(inputs)} inputs")
        timer.run(f"view_drop_clock {clock}")

    # Clock to output with no load
    # write_timing_model drops the SDC's loads and anchors each output table at the pin's own capacitance, where it
    # must give the flat block's figure with no load.
    for port in outputs:
        for (clock, min_max, transition), arrival in sorted(output_arrivals(port).items()):
            if min_max == "max":
                compare("rising_edge", port, port_of_clock[clock], transition, arrival, pin_capacitance(port))
    say(f"compared the clock to output of {len(outputs)} outputs with no load")

    # Clock to output at the SDC's loads, only reported
    # The model tabulates the last driver's delay against load but not the delay of its wire to the pin.
    say(f"reading {arguments.spef} again under the SDC's loads")
    loads = {}
    for line in timer.run(f"view_sdc_loads {{{arguments.spef}}}").splitlines():
        port, load = line.split("\t")
        loads[port] = float(load)
    load_gaps = []
    hold_gaps = []
    for port in outputs:
        arrivals = output_arrivals(port)
        for (clock, min_max, transition), arrival in sorted(arrivals.items()):
            table = tables.get(("rising_edge", port, port_of_clock[clock], transition))
            if table is None or min_max != "max":
                continue
            model = table_value(table, loads[port] + pin_capacitance(port))
            load_gaps.append((arrival - model, port, transition, loads[port]))
            if (clock, "min", transition) in arrivals:
                hold_gaps.append((model - arrivals[(clock, "min", transition)], port, transition))
    say(f"read the clock to output of {len(outputs)} outputs at the SDC's loads")

    # Arcs of the model that the flat block does not have
    for key in sorted(arcs):
        failures.append(f"{arc_name(*key)}: the model has an arc, the flat block no such path")

    compared.sort(reverse=True)
    say(f"compared {len(compared)} figures against a tolerance of {TIMING_TOLERANCE_PS} ps; the largest differences:")
    for difference, name, value, reference in compared[:3]:
        say(f"  {name}: model {value:.3f} ps, flat {reference:.3f} ps, {value - reference:+.3f} ps")
    if load_gaps:
        gap, port, transition, load = max(load_gaps)
        say(f"note: at the SDC's loads the flat block's clock to output is up to {gap:.1f} ps later than the model's "
            f"({port} {transition} at {load:g} fF), a median {sorted(load_gaps)[len(load_gaps) // 2][0]:.1f} ps")
    if hold_gaps:
        gap, port, transition = max(hold_gaps)
        say(f"note: the model has no minimum clock to output, and the flat block's earliest output at the SDC's loads "
            f"is up to {gap:.1f} ps ahead of the model ({port} {transition})")
    return failures


# Plain SDC: the commands that write_sdc uses, and the queries inside their brackets
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_load", "set_driving_cell", "set_drive", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}


def sdc_lines(path):
    lines = []
    pending = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            lines.append((start, " ".join(text.split())))
    if pending:
        raise CheckError(f"{path} ends inside a continued line")
    return lines


# Commands that a timer reads without the project: no source, proc, variable or Tcl control
def plain_sdc_problems(path):
    problems = []
    for number, line in sdc_lines(path):
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"{path.name} line {number}: '{command}' is not an SDC command ({line[:80]})")
            continue
        bare = line
        while True:
            reduced = re.sub(r"\{[^{}]*\}", "{}", bare)
            if reduced == bare:
                break
            bare = reduced
        if "$" in bare:
            problems.append(f"{path.name} line {number}: a Tcl variable or expansion ({line[:80]})")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"{path.name} line {number}: calls '{query}' ({line[:80]})")
    return problems


def names_in(text, query):
    found = []
    for group in re.findall(r"\[" + query + r" \{([^}]*)\}\]", text):
        found.extend(group.split())
    found.extend(re.findall(r"\[" + query + r" ([^\s{}\[\]]+)\]", text))
    return found


# Constraint contents from write_sdc's form of the SDC as read
def sdc_contents(path):
    contents = {"clocks": [], "delays": {"input": {}, "output": {}}, "uncertainty": {}, "derates": set(),
                "bounds": set(), "case": set()}
    for _, line in sdc_lines(path):
        command = line.split()[0]
        if command == "create_clock":
            match = re.search(r"-name (\S+)", line)
            if match:
                contents["clocks"].append(match.group(1).strip("{}"))
        elif command in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("min", "max") if f" -{side} " in f"{line} "] or ["min", "max"]
            table = contents["delays"]["input" if command == "set_input_delay" else "output"]
            for port in names_in(line, "get_ports"):
                table.setdefault(port, set()).update(sides)
        elif command == "set_clock_uncertainty":
            words = line.split()
            targets = names_in(line, "get_clocks") or [words[-1]]
            for side in ("setup", "hold"):
                if f"-{side}" in words:
                    for clock in targets:
                        contents["uncertainty"].setdefault(clock, set()).add(side)
        elif command == "set_timing_derate" and "[" not in line:
            words = line.split()
            kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in words] \
                or ["cell_delay", "net_delay"]
            for side in ("early", "late"):
                if f"-{side}" in words:
                    for kind in kinds:
                        contents["derates"].add((side, kind))
        elif command == "set_max_delay":
            sources = names_in(line.split(" -to ")[0], "get_clocks")
            targets = names_in(line.split(" -to ")[-1], "get_clocks") if " -to " in line else []
            for source in sources:
                for target in targets:
                    contents["bounds"].add((source, target))
        elif command == "set_case_analysis":
            contents["case"].update(names_in(line, "get_ports"))
    return contents


# The same figures from both timers
SLACKS = r"""
proc view_slacks {file} {
  set stream [open $file w]
  foreach min_max {max min} {
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1] {
      puts $stream "endpoint\t$min_max\t[get_full_name [$end pin]]\t[expr {[$end slack] * 1e12}]"
    }
    foreach port [concat [all_inputs] [all_outputs]] {
      puts $stream "port\t$min_max\t[get_full_name $port]\t[get_property $port slack_$min_max]"
    }
  }
  close $stream
}

proc view_pin_slacks {asked answers} {
  set questions [open $asked]
  set stream [open $answers w]
  while {[gets $questions line] >= 0} {
    lassign [split $line \t] min_max name
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    puts $stream "endpoint\t$min_max\t$name\t[get_property $object slack_$min_max]"
  }
  close $questions
  close $stream
}

proc view_port_list {file} {
  set stream [open $file w]
  foreach port [all_inputs] {
    puts $stream "input\t[get_full_name $port]"
  }
  foreach port [all_outputs] {
    puts $stream "output\t[get_full_name $port]"
  }
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      puts $stream "clock\t[get_name $clock]\t[get_full_name $source]"
    }
  }
  close $stream
}
"""

READ_REFERENCE = """
source {root}/flow/stage.tcl
cd $project_root
read_libraries
read_db {odb}
read_spef -corner slow {spef}
read_spef -corner fast {spef}
"""

# The SDC is read on the parasitics, as flow/views_sdc.tcl reads it, and the SPEF once more after its loads
READ_REFERENCE_SDC = """
set ::clock_tree_built 1
read_sdc {sdc}
read_spef -corner slow {spef}
read_spef -corner fast {spef}
"""

# A fresh OpenSTA with the Liberty, the views' netlist and parasitics, and the views' SDC alone
READ_VIEWS = """
define_corners slow fast
{liberty}
read_verilog {netlist}
link_design sf_slice
puts "view_sdc: reading"
read_sdc {sdc}
puts "view_sdc: read"
read_spef -corner slow {spef}
read_spef -corner fast {spef}
{procedures}
write_sdc -no_timestamp {rewritten}
view_port_list {ports}
view_slacks {slacks}
view_pin_slacks {asked} {answers}
puts "view_sdc: done"
"""


def liberty_files(process):
    config = (PROJECT_ROOT / "flow/config.mk").read_text()
    match = re.search(r"^export ASAP7_USE_VT\s*\??=\s*(.+)$", config, re.M)
    if not match:
        raise CheckError("flow/config.mk sets no ASAP7_USE_VT")
    library = PROJECT_ROOT / "build/platform/asap7_7m/lib/NLDM"
    files = []
    for flavour in match.group(1).split():
        found = sorted(library.glob(f"asap7sc7p5t_*_{flavour}_{process}_nldm_2*.lib*"))
        if len(found) != 5:
            raise CheckError(f"expected 5 {flavour} {process} Liberty files in {library}, found {len(found)}")
        files.extend(found)
    return files + [library / "fakeram7_256x256.lib"]


def read_slacks(path):
    found = {}
    for line in path.read_text().splitlines():
        kind, min_max, name, slack = line.split("\t")
        key = (kind, min_max, name)
        found[key] = min(found.get(key, float(slack)), float(slack))
    return found


def check_sdc(arguments):
    failures = []
    work = arguments.work
    mode = arguments.mode

    # Plain commands only
    problems = plain_sdc_problems(arguments.sdc)
    if problems:
        return problems
    say(f"{arguments.sdc}: {len(sdc_lines(arguments.sdc))} commands, every one plain SDC")
    sta = shutil.which("sta")
    if sta is None:
        raise CheckError("no sta on the path")

    # The project's constraints as read on the database
    reference = arguments.reference_sdc or PROJECT_ROOT / f"constraints/sf_slice_{mode}.sdc"
    say(f"reading {arguments.odb}, {arguments.db_spef} and {reference} as the flow does")
    timer = Timer()
    timer.run(READ_REFERENCE.format(root=PROJECT_ROOT, odb=arguments.odb, spef=arguments.db_spef))
    say("read the database and its parasitics")
    timer.run(READ_REFERENCE_SDC.format(sdc=reference, spef=arguments.db_spef))
    say("read the project's SDC")
    timer.run(SLACKS)
    reference_sdc = work / f"reference_{mode}_rewritten.sdc"
    reference_slacks = work / f"reference_{mode}_slacks.txt"
    timer.run(f"write_sdc -no_timestamp {reference_sdc}")
    timer.run(f"view_slacks {reference_slacks}")
    project = read_slacks(reference_slacks)
    say(f"project's SDC: {sum(1 for key in project if key[0] == 'endpoint')} worst endpoints and "
        f"{sum(1 for key in project if key[0] == 'port')} port slacks")

    # The views alone in a fresh timer, with the slack at the project's worst endpoints as well
    liberty = "\n".join(f"read_liberty -corner {corner} {file}"
                        for corner, process in (("slow", "SS"), ("fast", "FF")) for file in liberty_files(process))
    paths = {name: work / f"views_{mode}_{name}"
             for name in ("rewritten.sdc", "ports.txt", "slacks.txt", "asked.txt", "answers.txt")}
    paths["asked.txt"].write_text("".join(f"{min_max}\t{name}\n" for kind, min_max, name in sorted(project)
                                          if kind == "endpoint"))
    script = work / f"views_{mode}.tcl"
    script.write_text(READ_VIEWS.format(liberty=liberty, netlist=arguments.netlist, sdc=arguments.sdc,
                                        spef=arguments.spef, procedures=SLACKS, rewritten=paths["rewritten.sdc"],
                                        ports=paths["ports.txt"], slacks=paths["slacks.txt"],
                                        asked=paths["asked.txt"], answers=paths["answers.txt"]))
    log = work / f"views_{mode}.log"
    say(f"reading {arguments.netlist}, {arguments.spef} and {arguments.sdc} in a fresh sta (log {log})")
    with log.open("w") as stream:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or "view_sdc: done" not in text:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CheckError(f"sta ended with status {result.returncode} before the end of its script: {tail}")
    reading = text.split("view_sdc: reading", 1)[1].split("view_sdc: read\n", 1)[0]
    for line in reading.splitlines():
        if re.search(r"warning|error", line, re.I):
            failures.append(f"reading the views' SDC: {line.strip()}")
    views = read_slacks(paths["slacks.txt"])
    asked = read_slacks(paths["answers.txt"])

    # Port delays, uncertainty, derates and crossing bounds as read
    contents = sdc_contents(paths["rewritten.sdc"])
    ports = [line.split("\t") for line in paths["ports.txt"].read_text().splitlines()]
    clock_ports = {fields[2] for fields in ports if fields[0] == "clock"}
    for direction in ("input", "output"):
        names = [fields[1] for fields in ports if fields[0] == direction
                 and fields[1] not in clock_ports and fields[1] not in contents["case"]]
        delays = contents["delays"][direction]
        missing = [f"{name} ({'no' if name not in delays else 'only ' + ', '.join(sorted(delays[name]))} delay)"
                   for name in names if delays.get(name) != {"min", "max"}]
        if missing:
            failures.append(f"{len(missing)} of {len(names)} data {direction}s lack a minimum or maximum "
                            f"{direction} delay: {', '.join(missing[:8])}")
        say(f"{direction} delays on {sum(1 for name in names if name in delays)} of {len(names)} data {direction}s")
    clocks = contents["clocks"]
    if not clocks:
        failures.append("the SDC creates no clock")
    for clock in clocks:
        if contents["uncertainty"].get(clock) != {"setup", "hold"}:
            failures.append(f"clock {clock} lacks a setup or hold uncertainty")
    for side in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            if (side, kind) not in contents["derates"]:
                failures.append(f"no {side} derate on every {kind.replace('_', ' ')}")
    for source in clocks:
        for target in clocks:
            if source != target and (source, target) not in contents["bounds"]:
                failures.append(f"no set_max_delay bound from {source} to {target}")
    say(f"clocks {', '.join(clocks)}, uncertainty on {len(contents['uncertainty'])}, "
        f"{len(contents['derates'])} global derates, {len(contents['bounds'])} bounds between clocks")

    # The same constraints, command for command
    ours = Counter(line for _, line in sdc_lines(paths["rewritten.sdc"]))
    theirs = Counter(line for _, line in sdc_lines(reference_sdc))
    for line in sorted((ours - theirs).elements())[:10]:
        failures.append(f"only in the views' SDC as read: {line[:160]}")
    for line in sorted((theirs - ours).elements())[:10]:
        failures.append(f"only in the project's SDC as read: {line[:160]}")
    say(f"{sum(ours.values())} commands as read from the views' SDC, {sum(theirs.values())} from the project's, "
        f"{sum((ours & theirs).values())} alike")

    # The project's slack at the views' own worst endpoints
    # Each timer's worst endpoints can differ at the last place of a path group, so each side is asked for the other's.
    extra = sorted(key for key in views if key[0] == "endpoint" and key not in project)
    if extra:
        (work / f"reference_{mode}_asked.txt").write_text("".join(f"{key[1]}\t{key[2]}\n" for key in extra))
        timer.run(f"view_pin_slacks {work / f'reference_{mode}_asked.txt'} {work / f'reference_{mode}_answers.txt'}")
        project.update(read_slacks(work / f"reference_{mode}_answers.txt"))
    for key, value in asked.items():
        views.setdefault(key, value)

    # The same slack on every port and on the worst endpoints of both
    compared = []
    for key in sorted(set(views) | set(project)):
        if key not in views or key not in project:
            failures.append(f"{key[0]} {key[2]} {key[1]}: a slack from one timer only")
            continue
        difference = 0.0 if views[key] == project[key] else views[key] - project[key]
        compared.append((abs(difference), key))
        if not abs(difference) <= SLACK_TOLERANCE_PS:
            failures.append(f"{key[0]} {key[2]} {key[1]}: slack {views[key]:.3f} ps with the views' SDC, "
                            f"{project[key]:.3f} ps with the project's")
    if not compared:
        failures.append("no slack to compare")
    for min_max, side in (("max", "setup"), ("min", "hold")):
        worst = sorted((value, key[2]) for key, value in project.items() if key[0] == "endpoint" and key[1] == min_max)
        for value, name in worst[:3]:
            say(f"  {side} {name}: {views.get(('endpoint', min_max, name), float('nan')):.3f} ps with the views' SDC, "
                f"{value:.3f} ps with the project's")
    say(f"compared {len(compared)} slacks ({len(extra)} endpoints asked again of the project's timer) against a "
        f"tolerance of {SLACK_TOLERANCE_PS} ps, largest difference "
        f"{max(compared)[0] if compared else float('nan'):.4f} ps")
    return failures

def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off abstract, timing models and SDC with the layout")
    parts = parser.add_subparsers(dest="part", required=True)
    lef = parts.add_parser("lef", help="the abstract LEF against the database and the GDS")
    lef.add_argument("--lef", type=Path, required=True)
    lef.add_argument("--odb", type=Path, required=True)
    lef.add_argument("--gds", type=Path, required=True)
    lef.add_argument("--layout-tech", type=Path,
                     default=PROJECT_ROOT / "build/platform/asap7_7m/KLayout/asap7.lyt")
    lib = parts.add_parser("lib", help="a timing model against the flat block at its corner")
    lib.add_argument("--lib", type=Path, required=True)
    lib.add_argument("--corner", choices=("slow", "fast"), required=True)
    lib.add_argument("--odb", type=Path, required=True)
    lib.add_argument("--spef", type=Path, required=True)
    lib.add_argument("--sdc", type=Path, default=PROJECT_ROOT / "constraints/sf_slice_func.sdc")
    lib.add_argument("--work", type=Path, required=True, help="folder for the timer's reports")
    sdc = parts.add_parser("sdc", help="a mode's hand-off SDC, read alone, against the project's on the database")
    sdc.add_argument("--sdc", type=Path, required=True)
    sdc.add_argument("--mode", choices=("func", "shift"), required=True)
    sdc.add_argument("--netlist", type=Path, required=True)
    sdc.add_argument("--spef", type=Path, required=True)
    sdc.add_argument("--odb", type=Path, required=True)
    sdc.add_argument("--db-spef", type=Path, required=True)
    sdc.add_argument("--reference-sdc", type=Path)
    sdc.add_argument("--work", type=Path, required=True, help="folder for the timers' scripts and reports")
    arguments = parser.parse_args()

    try:
        for name in ("lef", "odb", "gds", "layout_tech", "lib", "spef", "sdc", "netlist", "db_spef", "reference_sdc"):
            path = getattr(arguments, name, None)
            if path is not None and not path.is_file():
                raise CheckError(f"{path} is missing")
        if arguments.part == "lef":
            failures = check_lef(arguments)
        elif arguments.part == "lib":
            arguments.work.mkdir(parents=True, exist_ok=True)
            failures = check_lib(arguments)
        else:
            arguments.work.mkdir(parents=True, exist_ok=True)
            failures = check_sdc(arguments)
    except (CheckError, OSError, ImportError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        say(f"FAIL {arguments.part}: {error}")
        return 1
    for failure in failures[:40]:
        say(f"  {failure}")
    if failures:
        count = f"{len(failures)} difference" + ("s" if len(failures) > 1 else "")
        say(f"FAIL {arguments.part}: {count}" + (", the first 40 listed" if len(failures) > 40 else ""))
        return 1
    say(f"pass {arguments.part}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
