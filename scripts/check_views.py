# Hand-off view check

import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import odb

problems = []


def say(message):
    print(f"check_views: {message}", flush=True)


def problem(view, message):
    problems.append(f"{view}: {message}")
    say(f"problem in {view}: {message}")


def plain(name):
    return name.replace("\\", "")


def read_text(view, path):
    if not os.path.isfile(path):
        problem(view, f"{path} not found")
        return None
    if os.path.getsize(path) == 0:
        problem(view, f"{path} is empty")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def megabytes(path):
    return f"{os.path.getsize(path) / 1e6:.1f} MB"


def short_list(names, count=6):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def flow_setting(name):
    with open("flow/config.tcl") as handle:
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", handle.read(), re.M)
    if not match:
        raise SystemExit(f"check_views: FAIL flow/config.tcl sets no {name}")
    return match.group(1).strip("{}").split()


# Facts of the database
class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit(f"check_views: FAIL {path} holds no block")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.name = self.block.getName()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.ports = {}
        for bterm in self.block.getBTerms():
            boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            self.ports[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), boxes)
        self.signal_ports = {name for name, port in self.ports.items() if port[1] not in ("POWER", "GROUND")}
        self.supply_ports = set(self.ports) - self.signal_ports
        types = Counter(inst.getMaster().getType() for inst in self.block.getInsts())
        self.macros = {inst.getMaster().getName() for inst in self.block.getInsts() if inst.getMaster().isBlock()}
        self.instances = sum(types.values())
        self.physical_only = sum(count for kind, count in types.items()
                                 if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"))
        nets = [net for net in self.block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
        self.signal_nets = len(nets)
        self.routed_nets = sum(1 for net in nets if net.getWire() is not None)

    def um(self, value):
        return value / self.dbu

    # Return the track centres of a layer in its preferred direction, and the reserved ones
    # A reserved layer has its grid split into patterns of one wide step, with one phase missing.
    def tracks(self, layer_name):
        layer = self.tech.findLayer(layer_name)
        grid = self.block.findTrackGrid(layer)
        if grid is None:
            return layer, [], []
        vertical = layer.getDirection() == "VERTICAL"
        count = grid.getNumGridPatternsX() if vertical else grid.getNumGridPatternsY()
        patterns = sorted(grid.getGridPatternX(index) if vertical else grid.getGridPatternY(index)
                          for index in range(count))
        used = sorted(set(grid.getGridX() if vertical else grid.getGridY()))
        reserved = []
        if len(patterns) > 1:
            wide = patterns[0][2]
            step = wide // (len(patterns) + 1)
            origins = {pattern[0] % wide for pattern in patterns}
            missing = [phase for phase in range(0, wide, step) if (patterns[0][0] + phase) % wide not in origins]
            if len(missing) == 1:
                low, high = (self.die.xMin(), self.die.xMax()) if vertical else (self.die.yMin(), self.die.yMax())
                first = (patterns[0][0] + missing[0]) % wide
                reserved = list(range(first + (low - first + wide - 1) // wide * wide, high + 1, wide))
        return layer, used, reserved


# Read a LEF macro into its size, origin, pins and obstructions
def parse_lef(text):
    macro = {"pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    section = None
    for raw in text.splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and section is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer,) + rect)
            elif section == "obs":
                macro["obs"][layer].append(rect)
        elif key == "END" and len(words) > 1:
            if section == "pin" and words[1] in macro["pins"]:
                section = None
            elif words[1] == macro.get("name"):
                macro["closed"] = True
        elif key == "END" and section == "obs":
            section = None
    return macro


def check_lef(design, path, pin_layer, supply_layers, reserved_layers):
    text = read_text("LEF", path)
    if text is None:
        return None
    try:
        macro = parse_lef(text)
    except (ValueError, IndexError) as error:
        problem("LEF", f"cannot parse {path}: {error}")
        return None
    if macro.get("name") != design.name or not macro.get("closed") or "END LIBRARY" not in text:
        problem("LEF", f"no complete MACRO {design.name} in {path}")
        return None
    width, height = design.um(design.die.dx()), design.um(design.die.dy())
    if "size" not in macro or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        problem("LEF", f"SIZE {macro.get('size')} is not the die's {width:.3f} x {height:.3f} um")
    origin = (-design.um(design.die.xMin()), -design.um(design.die.yMin()))
    if "origin" not in macro or abs(macro["origin"][0] - origin[0]) > 1e-3 or abs(macro["origin"][1] - origin[1]) > 1e-3:
        problem("LEF", f"ORIGIN {macro.get('origin')} is not {origin[0]:.3f} {origin[1]:.3f}")

    # Signal pins
    pins = macro["pins"]
    missing = set(design.ports) - set(pins)
    extra = set(pins) - set(design.ports)
    if missing:
        problem("LEF", f"{len(pins)} pins for {len(design.ports)} ports, none for {short_list(missing)}")
    if extra:
        problem("LEF", f"pins that are not ports: {short_list(extra)}")
    _, pin_tracks, _ = design.tracks(pin_layer)
    pin_tracks = set(pin_tracks)
    wrong = Counter()
    edges = Counter()
    for name in sorted(design.signal_ports & set(pins)):
        direction, _, boxes = design.ports[name]
        pin = pins[name]
        expected = sorted((layer,) + tuple(round(design.um(value), 3) for value in box) for layer, *box in boxes)
        shapes = sorted((layer,) + tuple(round(value, 3) for value in rect) for layer, *rect in pin["shapes"])
        if pin["direction"] != direction:
            wrong["direction"] += 1
        if pin["use"] != "SIGNAL":
            wrong["use"] += 1
        if shapes != expected:
            wrong["shape"] += 1
        for layer, xmin, ymin, xmax, ymax in pin["shapes"]:
            if layer != pin_layer:
                wrong[f"layer {layer}"] += 1
            centre = round((xmin + xmax) / 2 * design.dbu)
            if centre not in pin_tracks:
                wrong["off track"] += 1
            edges["south" if abs(ymin - design.um(design.die.yMin())) < 1e-3 else "not south"] += 1
    for kind, count in sorted(wrong.items()):
        problem("LEF", f"{count} signal pins with a wrong {kind}")
    if edges["not south"]:
        problem("LEF", f"{edges['not south']} signal pin shapes are not on the south edge")

    # Supply pins
    supplies = []
    for name in sorted(design.supply_ports & set(pins)):
        use = {"POWER": "POWER", "GROUND": "GROUND"}[design.ports[name][1]]
        layers = Counter(shape[0] for shape in pins[name]["shapes"])
        if pins[name]["use"] != use:
            problem("LEF", f"{name} has USE {pins[name]['use']}, not {use}")
        for layer in supply_layers:
            if not layers[layer]:
                problem("LEF", f"{name} has no pin shape on {layer}")
        supplies.append(f"{name} " + " ".join(f"{layer} {layers[layer]}" for layer in supply_layers))

    # Obstructions over the core, with the reserved tracks open
    obstructed = macro["obs"]
    core = [design.um(value) for value in (design.core.xMin(), design.core.yMin(), design.core.xMax(), design.core.yMax())]
    lowest_supply = min(design.tech.findLayer(layer).getRoutingLevel() for layer in supply_layers)
    below = [layer.getName() for layer in design.tech.getLayers()
             if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < lowest_supply]
    for layer in below:
        rects = obstructed.get(layer, [])
        if not rects:
            problem("LEF", f"no obstruction on {layer}")
            continue
        xmin, ymin = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        xmax, ymax = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        if xmin > core[0] + 1e-3 or ymin > core[1] + 1e-3 or xmax < core[2] - 1e-3 or ymax < core[3] - 1e-3:
            problem("LEF", f"the {layer} obstruction ({xmin}, {ymin}) ({xmax}, {ymax}) does not cover the core")
    opened = []
    for name in reserved_layers:
        layer, used, reserved = design.tracks(name)
        if not reserved:
            problem("LEF", f"the database reserves no {name} track")
            continue
        rects = obstructed.get(name, [])
        if not rects:
            continue
        vertical = layer.getDirection() == "VERTICAL"
        half = layer.getWidth() / 2
        bands = sorted((round(rect[0] * design.dbu), round(rect[2] * design.dbu)) if vertical
                       else (round(rect[1] * design.dbu), round(rect[3] * design.dbu)) for rect in rects)
        low, high = bands[0][0], max(band[1] for band in bands)

        # Return whether any band reaches into the open interval (start, end)
        def blocked(start, end):
            return any(band_low < end and band_high > start for band_low, band_high in bands)

        inside = [track for track in reserved if low <= track <= high]
        closed = [track for track in inside if blocked(track - half, track + half)]
        free = [track for track in used if low <= track - half and track + half <= high and not blocked(track - half, track + half)]
        if closed:
            problem("LEF", f"{len(closed)} of {len(inside)} reserved {name} tracks are obstructed")
        if free:
            problem("LEF", f"{len(free)} {name} tracks of the block are left open")
        opened.append(f"{name} {len(inside) - len(closed)} of {len(inside)}")
    extra_layers = sorted(set(obstructed) - set(below), key=lambda name: (not name.startswith("M"), name))
    say(f"LEF {os.path.basename(path)}: {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, origin "
        f"{' '.join(f'{value:g}' for value in macro.get('origin', ()))}, {len(pins)} pins "
        f"({len(design.signal_ports & set(pins))} signal, {edges['south']} on the south edge on {pin_layer}), "
        f"{'; '.join(supplies)}")
    say(f"LEF obstructions on {', '.join(below)} and {', '.join(extra_layers)}, reserved tracks open: "
        f"{', '.join(opened)} ({megabytes(path)})")
    return [name for name in pins]


# Read the pins of a Liberty cell with their arcs
def parse_liberty(text):
    cell = {}
    match = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cell["library"] = match.group(1) if match else None
    match = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cell["name"] = match.group(1) if match else None
    match = re.search(r"leakage_power_unit\s*:\s*\"?([0-9.]*\s*[a-zA-Z]+)", text)
    cell["leakage_unit"] = match.group(1) if match else "(no unit)"
    for key in ("area", "cell_leakage_power"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
        cell[key] = float(match.group(1)) if match else None
    cell["pg_pins"] = {match.group(1): match.group(2) for match in re.finditer(
        r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)', text)}
    cell["voltages"] = set(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,", text))
    cell["pins"] = {}
    starts = [match for match in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text, re.M)]
    for index, match in enumerate(starts):
        if match.group(1) != "pin":
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)", body, re.M)
        arcs = []
        for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            arcs.append((kind.group(1) if kind else "combinational", related.group(1).strip() if related else None))
        cell["pins"][match.group(2)] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "arcs": arcs}
    return cell


def check_liberty(design, paths):
    arcless = {}
    for corner, path in paths.items():
        view = f"Liberty {corner}"
        mode = "shift" if corner.startswith("shift_") else "func"
        text = read_text(view, path)
        if text is None:
            continue
        if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
            problem(view, f"{path} is cut short (braces do not balance)")
            continue
        cell = parse_liberty(text)
        if cell["library"] != f"{design.name}_{corner}" or cell["name"] != design.name:
            problem(view, f"library {cell['library']} cell {cell['name']}, expected {design.name}_{corner} and {design.name}")
        pins = cell["pins"]
        for name in design.supply_ports:
            kind = design.ports[name][1]
            expected = "primary_power" if kind == "POWER" else "primary_ground"
            if cell["pg_pins"].get(name) != expected or name not in cell["voltages"]:
                problem(view, f"{name} is no {expected} pin with a voltage map")
            if name in pins:
                problem(view, f"{name} is a signal pin")
        missing = set(design.signal_ports) - set(pins)
        if missing:
            problem(view, f"{len(pins)} pins for {len(design.ports)} ports, none for {short_list(missing)}")
        clocks = [name for name, pin in pins.items() if pin["clock"]]
        if not clocks:
            problem(view, "no clock pin")
        for name in clocks:
            if not pins[name]["capacitance"]:
                problem(view, f"clock pin {name} has no capacitance")
            if {"min_clock_tree_path", "max_clock_tree_path"} - {arc[0] for arc in pins[name]["arcs"]}:
                problem(view, f"clock pin {name} has no clock tree insertion delay")
        kinds = Counter()
        related = Counter()
        for name, pin in pins.items():
            if name not in design.ports:
                continue
            if name not in design.signal_ports:
                continue
            if pin["direction"] != design.ports[name][0].lower():
                problem(view, f"{name} is {pin['direction']}, the database has {design.ports[name][0].lower()}")
            if pin["capacitance"] is None:
                problem(view, f"{name} has no capacitance")
            types = {arc[0] for arc in pin["arcs"]}
            for kind, clock in pin["arcs"]:
                kinds[kind] += 1
                if name not in clocks:
                    related[clock] += 1
            if pin["direction"] == "input" and name not in clocks and ("setup_rising" in types) != ("hold_rising" in types):
                problem(view, f"input {name} has setup without hold or hold without setup")
        unclocked = set(related) - set(clocks)
        if unclocked:
            problem(view, f"arcs related to {short_list(str(clock) for clock in unclocked)}, which is no clock pin")
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if not kinds[kind]:
                problem(view, f"no {kind} arc")
        footprint = design.um(design.die.dx()) * design.um(design.die.dy())
        if cell["area"] is None or abs(cell["area"] - footprint) > 0.01:
            problem(view, f"area {cell['area']} is not the footprint {footprint:.3f} um2")
        if not cell["cell_leakage_power"] or cell["cell_leakage_power"] <= 0:
            problem(view, "no leakage")
        arcless.setdefault(mode, {})[corner] = {name for name in design.signal_ports & set(pins)
                           if not pins[name]["arcs"] and name not in clocks}
        say(f"Liberty {os.path.basename(path)}: {len(pins)} pins, clock {', '.join(clocks)} "
            f"{', '.join(str(pins[name]['capacitance']) for name in clocks)} fF, {kinds['setup_rising']} setup, "
            f"{kinds['hold_rising']} hold, {kinds['rising_edge']} clock-to-output arcs, "
            f"{len(arcless[mode][corner])} signal pins without arcs, area {cell['area']} um2, "
            f"leakage {cell['cell_leakage_power']} (unit {cell['leakage_unit']}) ({megabytes(path)})")
    for mode, views in arcless.items():
        if len(set(frozenset(names) for names in views.values())) > 1:
            problem("Liberty", f"the {mode} views differ in which pins have arcs")
        else:
            names = next(iter(views.values()))
            buses = Counter(re.sub(r"\[\d+\]$", "", name) for name in names)
            say(f"Liberty {mode} pins without arcs: " + ", ".join(f"{bus} ({count})" if count > 1 else bus
                                                                   for bus, count in sorted(buses.items())))

    # Read the files with OpenSTA
    existing = [path for path in paths.values() if os.path.isfile(path) and os.path.getsize(path)]
    if existing:
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            for path in existing:
                script.write(f"read_liberty {{{path}}}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
        os.unlink(script.name)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\b(ERROR|Error)\b", line)]
        if result.returncode != 0 or errors:
            problem("Liberty", f"OpenSTA cannot read the views: {(errors or ['exit ' + str(result.returncode)])[0]}")
        else:
            say(f"Liberty {len(existing)} files read by OpenSTA")


def check_model_report(path, mode, corner):
    view = f"model check {mode} {corner}"
    text = read_text(view, path)
    if text is None:
        return
    verdicts = re.findall(r"^check_model: (PASS|FAIL)\b.*$", text, re.M)
    if verdicts != ["PASS"]:
        problem(view, f"{path} ends without a single PASS ({', '.join(verdicts) or 'no verdict'})")
        return
    arcs = re.findall(r"^check_model: \w+ +(\w+) +(\d+) arcs, worst optimism +([-0-9.]+) ps", text, re.M)
    say(f"{view}: " + ", ".join(f"{kind} {count} arcs, worst optimism {worst} ps" for kind, count, worst in arcs))


def check_spef(design, path):
    text = read_text("SPEF", path)
    if text is None:
        return
    match = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    if not match or match.group(1) != design.name:
        problem("SPEF", f"*DESIGN is {match.group(1) if match else 'missing'}, not {design.name}")
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    ends = len(re.findall(r"^\*END\s*$", text, re.M))
    ports = re.search(r"^\*PORTS\n(.*?)\n\n", text, re.M | re.S)
    port_count = len(ports.group(1).splitlines()) if ports else 0
    if nets != design.routed_nets:
        problem("SPEF", f"{nets} nets, the database routes {design.routed_nets} signal nets")
    if ends != nets:
        problem("SPEF", f"{nets} nets but {ends} *END lines, the file is cut short")
    if port_count != len(design.signal_ports):
        problem("SPEF", f"{port_count} ports, the database has {len(design.signal_ports)} signal ports")
    capacitances = len(re.findall(r"^\*CAP$", text, re.M))
    say(f"SPEF {os.path.basename(path)}: {nets} nets of {design.signal_nets} (the others carry no wire), "
        f"{port_count} ports, {capacitances} with capacitance sections ({megabytes(path)})")


def check_netlist(design, path, view, with_supplies):
    text = read_text(view, path)
    if text is None:
        return
    match = re.search(rf"^module\s+{re.escape(design.name)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        problem(view, f"no complete module {design.name}")
        return
    body = match.group(2)
    bits = 0
    names = set()
    for direction, low, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        width = abs(int(low) - int(high)) + 1 if low else 1
        bits += width
        names.add(name)
    expected = len(design.ports) if with_supplies else len(design.signal_ports)
    if bits != expected:
        problem(view, f"{bits} port bits, the database has {expected}")
    if with_supplies and not design.supply_ports <= names:
        problem(view, f"no supply port {short_list(design.supply_ports - names)}")
    instances = len(re.findall(r"^ [A-Za-z_]\w* (?:\\\S+ |\S+) \(", body, re.M))
    logical = design.instances - design.physical_only
    if instances != logical:
        problem(view, f"{instances} instances, the database has {logical} apart from fill and taps")
    supply_pins = len(re.findall(r"\.VDD\(", body)) if with_supplies else None
    if with_supplies and not supply_pins:
        problem(view, "no instance has its supply pins connected")
    wires = len(re.findall(r"^\s*wire\b", body, re.M))
    say(f"{view} {os.path.basename(path)}: module {design.name}, {bits} port bits, {instances} instances, "
        f"{wires} wires" + (f", {supply_pins} VDD connections" if with_supplies else "") + f" ({megabytes(path)})")


def check_gds(design, path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problem("GDS", f"{path} is missing or empty")
        return
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    defined = []
    referenced = set()
    closed = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            break
        if kind == 0x06:
            defined.append(data[position + 4:position + length].rstrip(b"\0").decode(errors="replace"))
        elif kind == 0x12:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode(errors="replace"))
        elif kind == 0x04:
            closed = True
            break
        position += length
    tops = [name for name in defined if name not in referenced]
    if not closed:
        problem("GDS", f"{path} has no ENDLIB record, the file is cut short")
    if tops != [design.name]:
        problem("GDS", f"top cells {tops or 'none'}, expected {design.name}")
    # The kit ships no SRAM layout, so the macros may stay references for the chip to fill in.
    undefined = referenced - set(defined)
    if undefined - design.macros:
        problem("GDS", f"references to undefined cells {short_list(undefined - design.macros)}")
    say(f"GDS {os.path.basename(path)}: top cell {', '.join(tops) or 'none'}, {len(defined)} cells, "
        f"{len(undefined)} macro cells referenced without layout ({short_list(undefined)}) ({megabytes(path)})")


def check_sdc(path, source):
    text = read_text("SDC", path)
    if text is None:
        return
    with open(source) as handle:
        if handle.read() != text:
            problem("SDC", f"{path} differs from {source}")
    clocks = len(re.findall(r"^\s*create_clock\b", text, re.M))
    if not clocks:
        problem("SDC", f"{path} creates no clock")
    say(f"SDC {os.path.basename(path)}: copy of {source}, {len(text.splitlines())} lines, {clocks} create_clock")


def check_pin_table(design, path, lef_pins):
    text = read_text("pin table", path)
    if text is None:
        return
    rows = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")][1:]
    if any(len(row) != 8 for row in rows):
        problem("pin table", "a row without 8 columns")
        return
    names = [row[1] for row in rows]
    if set(names) != design.signal_ports or len(names) != len(design.signal_ports):
        problem("pin table", f"{len(names)} rows for {len(design.signal_ports)} signal ports")
    positions = [float(row[5]) for row in rows]
    if positions != sorted(positions):
        problem("pin table", "rows are not in west-to-east order")
    off = [row[1] for row in rows if row[4] != "south" or row[7] == "-"]
    if off:
        problem("pin table", f"{len(off)} pins off the south edge or off track: {short_list(off)}")
    if lef_pins is not None and not set(names) <= set(lef_pins):
        problem("pin table", "ports without a LEF pin")
    layers = sorted({row[3] for row in rows})
    say(f"pin table {os.path.basename(path)}: {len(rows)} signal pins on {', '.join(layers)}, "
        f"{names[0] if names else '-'} to {names[-1] if names else '-'} west to east")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    arguments = parser.parse_args(sys.argv[1:])
    if not os.path.isfile(arguments.database):
        raise SystemExit(f"check_views: FAIL no database {arguments.database}")

    design = Design(arguments.database)
    views = arguments.views
    name = design.name
    say(f"{arguments.database}: {name}, {len(design.ports)} ports ({len(design.signal_ports)} signal), "
        f"{design.instances} instances ({design.physical_only} fill and taps), {design.signal_nets} signal nets")

    pin_layer = flow_setting("pin_layer")[0]
    lef_pins = check_lef(design, f"{views}/{name}.lef", pin_layer, flow_setting("supply_layers"),
                         flow_setting("reserved_layers"))
    check_pin_table(design, f"{views}/{name}_pins.txt", lef_pins)
    labels = [f"{prefix}{corner}{suffix}" for prefix in ("", "shift_") for corner in arguments.corners.split()
              for suffix in ("", "_early")]
    check_liberty(design, {label: f"{views}/{name}_{label}.lib" for label in labels})
    for mode in ("func", "shift"):
        for corner in arguments.corners.split():
            check_model_report(f"{views}/model_check_{mode}_{corner}.txt", mode, corner)
    check_spef(design, f"{views}/{name}.spef")
    check_netlist(design, f"{views}/{name}.v", "netlist", False)
    check_netlist(design, f"{views}/{name}_pwr.v", "netlist with supplies", True)
    check_gds(design, f"{views}/{name}.gds")
    for mode in ("func", "shift"):
        check_sdc(f"{views}/{mode}.sdc", f"constraints/{mode}.sdc")

    if problems:
        say(f"FAIL {len(problems)} problems: {problems[0]}")
        sys.exit(1)
    say(f"PASS every view of {name} in {views}")


main()
