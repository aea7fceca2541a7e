#!/usr/bin/env python3
import hashlib
import json
import re
import sys
from pathlib import Path

USAGE = """usage: check_views.py source RUN DEF
       check_views.py views DIR DEF"""
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal2"
SPARE_NAME = re.compile(r"spare_(lnka|lnkb|core|reg)_\d+_(flop_[01]|nand2_[01]|nor2_[01]|inv_[01]|aoi21|oai21|mux2|xor2"
                        r"|buf4|tielo_[012]|tiehi)$")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Failure(Exception):
    pass


def rect(x1, y1, x2, y2):
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def read_def(path):
    """Design name, die, ports {name: (direction, use, {(layer, rect)})} and layer blockages."""
    design = None
    units = 1000.0
    die = None
    ports = {}
    blockages = []
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", stripped)]
                    die = rect(*numbers[:4])
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("BLOCKAGES "):
                    section = "blockages"
                elif stripped.startswith(("SPECIALNETS ", "NETS ")):
                    break
                continue
            if stripped in ("END PINS", "END BLOCKAGES"):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "pins":
                read_def_pin(statement, units, ports)
            else:
                found = re.match(r"\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if found:
                    blockages.append((found.group(1), rect(*(float(v) / units for v in found.groups()[1:]))))
            statement = ""
    if design is None or die is None or not ports:
        raise Failure(f"{path}: no design name, die area or pins")
    return design, die, ports, blockages


def read_def_pin(statement, units, ports):
    name = re.match(r"\s*- (\S+)", statement).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", statement).group(1)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = set()
    for port in statement.split("+ PORT")[1:] or [statement]:
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not layers or not placed:
            raise Failure(f"pin {name}: unplaced or without shapes in the DEF")
        origin_x, origin_y = float(placed.group(1)), float(placed.group(2))
        turn = ORIENTATIONS[placed.group(3)]
        for layer, *corners in layers:
            x1, y1, x2, y2 = (float(value) for value in corners)
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.add((layer, rect((ax + origin_x) / units, (ay + origin_y) / units,
                                    (bx + origin_x) / units, (by + origin_y) / units)))
    ports[name] = (direction, use.group(1) if use else "SIGNAL", shapes)


def read_lef(path):
    """Macro name, size, pins {name: (direction, {(layer, rect)})} and obstructions {layer: [rect]}."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = [None, set()]
            elif keyword == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                shape = rect(*(float(value) for value in words[1:5]))
                if pin:
                    pins[pin][1].add((layer, shape))
                elif in_obstructions:
                    obstructions.setdefault(layer, []).append(shape)
    if macro is None or size is None:
        raise Failure(f"{path}: no MACRO with a SIZE")
    return macro, size, {name: tuple(value) for name, value in pins.items()}, obstructions


def def_spares(path):
    """Names of the spare cells among the DEF's components."""
    names = set()
    section = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = True
            elif stripped == "END COMPONENTS":
                break
            elif section and stripped.startswith("- "):
                name = stripped.split()[1]
                if SPARE_NAME.match(name):
                    names.add(name)
    return names


def check_spares(path, def_path, faults):
    listed = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and SPARE_NAME.match(words[0]):
                listed.add(words[0])
    placed = def_spares(def_path)
    if not listed:
        faults.append(f"{path}: names no spare cell")
    if listed != placed:
        missing = sorted(placed - listed)
        extra = sorted(listed - placed)
        faults.append(f"{path}: {len(listed)} spare cells, {def_path} holds {len(placed)}"
                      f"{', without ' + missing[0] if missing else ''}{', with ' + extra[0] if extra else ''}")
    return len(listed)


def edges(shapes, die):
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= die[0]:
            sides.add("west")
        if x2 >= die[2]:
            sides.add("east")
        if y1 <= die[1]:
            sides.add("south")
        if y2 >= die[3]:
            sides.add("north")
    return "/".join(sorted(sides)) or "inside"


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_lef(path, design, die, ports, blockages, faults):
    macro, size, pins, obstructions = read_lef(path)
    if macro != design:
        faults.append(f"{path}: macro {macro}, the layout is {design}")
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"{path}: size {size[0]} x {size[1]}, the die is {die[2] - die[0]} x {die[3] - die[1]}")
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{path}: pin {name} missing ({ports[name][0]}, {edges(ports[name][2], die)} edge in the DEF)")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{path}: pin {name} is not in the layout")
    for name in sorted(set(pins) & set(ports)):
        direction, shapes = pins[name]
        layout_direction, _, layout_shapes = ports[name]
        if direction != layout_direction:
            faults.append(f"{path}: pin {name} is {direction}, the layout has {layout_direction}")
        if shapes != layout_shapes:
            lef_layers = sorted({layer for layer, _ in shapes})
            def_layers = sorted({layer for layer, _ in layout_shapes})
            example = sorted(shapes ^ layout_shapes)[0]
            faults.append(f"{path}: pin {name} on {lef_layers} at the {edges(shapes, die)} edge, the layout has "
                          f"{def_layers} at the {edges(layout_shapes, die)} edge ({len(shapes ^ layout_shapes)} "
                          f"shapes differ, such as {example[0]} {example[1]})")

    for layer in SIGNAL_LAYERS:
        if not any(covers(shape, die) for shape in obstructions.get(layer, [])):
            faults.append(f"{path}: {layer} is not obstructed over the whole block")
    for layer, shape in blockages:
        if not any(covers(obstruction, shape) for obstruction in obstructions.get(layer, [])):
            faults.append(f"{path}: keep-out blockage on {layer} at {shape} has no obstruction")
    supply_shapes = [shape for name, (_, use, shapes) in ports.items() if use in ("POWER", "GROUND")
                     for layer, shape in shapes if layer == SUPPLY_LAYER]
    if not supply_shapes:
        faults.append(f"{path}: no supply pin on {SUPPLY_LAYER} in the layout")
    for shape in obstructions.get(SUPPLY_LAYER, []):
        if any(shape[0] < pin[2] and pin[0] < shape[2] and shape[1] < pin[3] and pin[1] < shape[3]
               for pin in supply_shapes):
            faults.append(f"{path}: an obstruction on {SUPPLY_LAYER} at {shape} covers supply pins")
            break
    return len(pins)


def name_check(path, text_names, design_found, design, wanted, faults, what="port"):
    if not design_found:
        faults.append(f"{path}: does not name the block {design}")
    missing = sorted(set(wanted) - set(text_names))
    if missing:
        faults.append(f"{path}: {len(missing)} {what}s missing, such as {', '.join(missing[:3])}")


def compare_directions(path, found, ports, faults):
    wrong = sorted(name for name, direction in found.items() if name in ports and direction != ports[name][0])
    if wrong:
        faults.append(f"{path}: {len(wrong)} ports with another direction than in the layout, such as {wrong[0]}")


def check_liberty(path, design, ports, faults):
    text = Path(path).read_text()
    design_found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(design), text) is not None
    found = {name: direction.upper() for name, direction in
             re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text)}
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+?)"?\s*\)', text))
    name_check(path, list(found) + list(supplies), design_found, design, list(ports), faults)
    compare_directions(path, found, ports, faults)


def verilog_ports(text, design):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)(?:^\s*(?:wire|\w+\s+\S+\s*\())" % re.escape(design),
                       text, re.S | re.M)
    if header is None:
        return None
    found = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              header.group(2)):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    found[f"{name}[{bit}]"] = direction.upper()
            else:
                found[name] = direction.upper()
    return found


def check_verilog(path, design, ports, faults, supplies):
    found = verilog_ports(Path(path).read_text(), design)
    if found is None:
        faults.append(f"{path}: no module {design}")
        return
    wanted = [name for name, (_, use, _) in ports.items() if supplies or use not in ("POWER", "GROUND")]
    name_check(path, found, True, design, wanted, faults)
    compare_directions(path, found, ports, faults)


def check_spef(path, design, ports, faults):
    names = {}
    found = {}
    design_found = False
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design_found = words[1].strip('"') == design
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                found[names.get(words[0], words[0])] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}.get(words[1])
    signals = [name for name, (_, use, _) in ports.items() if use not in ("POWER", "GROUND")]
    name_check(path, found, design_found, design, signals, faults)
    compare_directions(path, found, ports, faults)


def sdc_ports(text):
    found = set()
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        found.update(group.strip("{}").split())
    return found


def check_sdc(path, design, ports, faults):
    text = Path(path).read_text()
    if re.search(r"^\s*(source|at_mean_arrival)\b", text, re.M):
        faults.append(f"{path}: still sources a file or calls a helper")
    clocks = re.findall(r"^create_clock\b", text, re.M)
    if not clocks:
        faults.append(f"{path}: defines no clock")
    if len(re.findall(r"^set_propagated_clock\b", text, re.M)) < len(clocks):
        faults.append(f"{path}: not every clock is propagated")
    signals = [name for name, (_, use, _) in ports.items() if use not in ("POWER", "GROUND")]
    name_check(path, sdc_ports(text), re.search(r"^current_design\s+%s\s*$" % design, text, re.M),
               design, signals, faults)


def check_gds(path, design, ports, faults):
    data = Path(path).read_bytes()
    strings = set()
    structures = set()
    for found in re.finditer(rb"(?s)(..)(\x19\x06|\x06\x06)", data):
        length = int.from_bytes(found.group(1), "big")
        if 4 < length < 512:
            value = data[found.end():found.start() + length].rstrip(b"\0").decode("latin-1")
            (strings if found.group(2) == b"\x19\x06" else structures).add(value)
    name_check(path, strings, design in structures, design, list(ports), faults, "pin label")


def check_clock_names(path, design, clocks, faults):
    text = Path(path).read_text()
    missing = [clock for clock in clocks if not re.search(r"\b%s\b" % re.escape(clock), text)]
    if missing:
        faults.append(f"{path}: clocks missing: {', '.join(missing)}")


def check_views(folder, def_path):
    design, die, ports, blockages = read_def(def_path)
    folder = Path(folder)
    expected = [f"{design}.odb", f"{design}.def", f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pg.v"]
    expected += [f"{design}_{corner}.lib" for corner in CORNERS]
    expected += [f"{design}_{corner}.spef" for corner in CORNERS]
    expected += [f"{design}_{mode}.sdc" for mode in MODES]
    expected.append(f"{design}_spares.txt")
    faults = []
    for name in expected:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path}: missing or empty")
    tables = sorted((folder / "insertion").glob("*.txt"))
    if not tables:
        faults.append(f"{folder / 'insertion'}: no insertion tables")
    if faults:
        return design, ports, faults

    view_design, _, view_ports, _ = read_def(folder / f"{design}.def")
    if view_design != design or view_ports != ports:
        faults.append(f"{folder / (design + '.def')}: another design or other pins than {def_path}")
    with open(folder / f"{design}.odb", "rb") as database:
        if design.encode() not in database.read(1 << 20):
            faults.append(f"{folder / (design + '.odb')}: does not name the block {design}")
    check_gds(folder / f"{design}.gds", design, ports, faults)
    lef_pins = check_lef(folder / f"{design}.lef", design, die, ports, blockages, faults)
    check_verilog(folder / f"{design}.v", design, ports, faults, supplies=False)
    check_verilog(folder / f"{design}.pg.v", design, ports, faults, supplies=True)
    for corner in CORNERS:
        check_liberty(folder / f"{design}_{corner}.lib", design, ports, faults)
        check_spef(folder / f"{design}_{corner}.spef", design, ports, faults)
    clocks = set()
    for mode in MODES:
        path = folder / f"{design}_{mode}.sdc"
        check_sdc(path, design, ports, faults)
        clocks.update(re.findall(r"^create_clock\s.*\[get_ports \{?([^}\]\s]+)", path.read_text(), re.M))
    for mode in MODES:
        for corner in ("slow", "fast"):
            if not any(mode in table.stem and corner in table.stem for table in tables):
                faults.append(f"{folder / 'insertion'}: no table of the {mode} mode at the {corner} corner")
    for table in tables:
        check_clock_names(table, design, sorted(clocks), faults)
    spares = check_spares(folder / f"{design}_spares.txt", def_path, faults)
    print(f"views: {len(expected) + len(tables)} files, {len(ports)} ports of {design} from {def_path}, "
          f"{lef_pins} LEF pins, clocks {' '.join(sorted(clocks))}, {spares} spare cells")
    return design, ports, faults


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_source(run, def_path):
    """The run must have read this DEF, by its recorded hash, and hold a SPEF of this design per corner."""
    design = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    faults = []
    run = Path(run)
    report = run / "report.json"
    try:
        record = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        return design, [f"{report}: not readable ({error})"]
    if record.get("top") != design:
        faults.append(f"{report}: top {record.get('top')}, the layout is {design}")
    inputs = record.get("inputs", {})
    recorded = [name for name in inputs if name.endswith(".def")]
    digest = sha256(def_path)
    if not recorded:
        faults.append(f"{report}: no DEF among the recorded inputs")
    elif digest not in [inputs[name] for name in recorded]:
        faults.append(f"{report}: the run read {recorded[0]} with sha256 {inputs[recorded[0]][:12]}, "
                      f"{def_path} is now {digest[:12]}")
    for corner in CORNERS:
        path = run / "parasitics" / f"{corner}.spef"
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path}: missing or empty")
            continue
        with open(path) as text:
            header = text.read(4096)
        found = re.search(r'^\*DESIGN\s+"([^"]+)"', header, re.M)
        if not found or found.group(1) != design:
            faults.append(f"{path}: design {found.group(1) if found else 'not named'}, the layout is {design}")
    if not faults:
        print(f"source: {run} (verdict {record.get('verdict')}) read {def_path}, sha256 {digest[:12]}")
    gds_path = Path(def_path).with_suffix(".gds")
    recorded_gds = inputs.get(str(gds_path))
    if recorded_gds and gds_path.is_file() and sha256(gds_path) != recorded_gds:
        # the GDS carries its date of writing, so a rewrite from the same DEF differs too
        print(f"note: {gds_path} differs from the file that the run read, sha256 {recorded_gds[:12]}")
    return design, faults


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("source", "views"):
        print(USAGE)
        return 2
    mode, target, def_path = sys.argv[1:]
    try:
        if mode == "source":
            _, faults = check_source(target, def_path)
        else:
            _, _, faults = check_views(target, def_path)
    except (OSError, Failure, ValueError, KeyError, AttributeError) as error:
        faults = [f"{type(error).__name__}: {error}"]
    for fault in faults:
        print(fault)
    print(f"{'views' if mode == 'views' else 'views source'}: {'FAIL, %d faults' % len(faults) if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
