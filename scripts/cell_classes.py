#!/usr/bin/env python3
"""Standard-cell count and area of a build by class, and where each class stands on the die.

Usage: cell_classes.py BUILD_DIR LEF... [--instances FILE]

BUILD_DIR holds the synthesis netlist and the stage DEFs of one build. The LEF files give
each master's size, class and pins. --instances writes one line per classed instance: name,
class, master, synthesized master (or -) and region.
"""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = (("place", "placement"), ("cts", "clock tree stage"), ("route", "routing stage"),
          ("final", "finishing stage"))
REPAIR_PREFIXES = ("rebuffer", "fanout", "max_length", "wire", "load_slew", "max_cap", "split", "input",
                   "output", "remap", "clone")
SCAN_TWINS = {"sg13g2_dfrbpq": "sg13g2_sdfrbpq", "sg13g2_dfrbp": "sg13g2_sdfrbp"}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                masters[name]["pins"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, placed=False):
    """Components of a DEF by name, and for the placed one its die, units and hard placement blockages."""
    components = {}
    layout = {"blockages": []}
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif line.startswith("BLOCKAGES") and placed:
                    section = "BLOCKAGES"
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS" and not placed:
                    break
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                words = statement.split()
                name, master = def_name(words[1]), words[2]
                if placed:
                    where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    components[name] = (master, (int(where.group(1)), int(where.group(2)), where.group(3))
                                        if where else None)
                else:
                    components[name] = master
            elif "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                layout["blockages"].append(tuple(numbers[-4:]))
            statement = ""
    return components, layout


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                cells[match.group(2)] = match.group(1)
    return cells


def box_of(place, size, dbu):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class Regions:
    """Regions of the floorplan, found from the die, the keep-out, the SRAMs and the entry blocks."""

    NAMES = (
        ("keep-out", "keep-out at the south-west corner"),
        ("A rx", "link A lane receiver band, south of link A's entry block"),
        ("B rx", "link B lane receiver band, south of link B's entry block"),
        ("A stack", "link A SRAM stack and channels, west edge"),
        ("B stack", "link B SRAM stack and channels, east edge"),
        ("A entry", "link A entry block, between its stack and the middle"),
        ("B entry", "link B entry block, between the middle and its stack"),
        ("registers", "west edge above link A's stack (register bank)"),
        ("east", "east edge above link B's stack"),
        ("north", "north band above the entry blocks (core output logic)"),
    )

    def __init__(self, layout, macros, entries):
        dbu = layout["dbu"]
        die = [value / dbu for value in layout["die"]]
        self.keepout = [[value / dbu for value in box] for box in layout["blockages"]]
        self.middle = (die[0] + die[2]) / 2
        west = [box for box in macros if (box[0] + box[2]) / 2 < self.middle]
        east = [box for box in macros if (box[0] + box[2]) / 2 >= self.middle]
        if not west or not east or not entries["a"] or not entries["b"]:
            raise ValueError("the layout lacks an SRAM stack or an entry block on one side")
        self.west = bounds(west)
        self.east = bounds(east)
        self.entry_a = bounds(entries["a"])
        self.entry_b = bounds(entries["b"])
        self.south = min(self.entry_a[1], self.entry_b[1])
        self.north = max(self.entry_a[3], self.entry_b[3])
        self.die = die

    def of(self, x, y):
        for box in self.keepout:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return "keep-out"
        if y < self.south:
            return "A rx" if x < self.middle else "B rx"
        if x <= self.west[2] and y <= self.west[3]:
            return "A stack"
        if x >= self.east[0] and y <= self.east[3]:
            return "B stack"
        if x <= self.west[2]:
            return "registers"
        if y >= self.north:
            return "north"
        if x >= self.east[0]:
            return "east"
        return "A entry" if x < self.middle else "B entry"

    def describe(self):
        x0, y0, x1, y1 = self.die
        boxes = {
            "keep-out": self.keepout[0] if self.keepout else None,
            "A rx": (x0, y0, self.middle, self.south),
            "B rx": (self.middle, y0, x1, self.south),
            "A stack": (x0, self.south, self.west[2], self.west[3]),
            "B stack": (self.east[0], self.south, x1, self.east[3]),
            "A entry": (self.west[2], self.south, self.middle, self.north),
            "B entry": (self.middle, self.south, self.east[0], self.north),
            "registers": (x0, self.west[3], self.west[2], y1),
            "east": (self.east[0], self.east[3], x1, self.north),
            "north": (self.west[2], self.north, x1, y1),
        }
        lines = []
        for key, text in self.NAMES:
            box = boxes[key]
            where = "none" if box is None else f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um"
            lines.append(f"  {key:<10} {text}: {where}")
        return lines


def classify(name, master, lef, synth, first_stage):
    """Class of one instance: rules apply in this order, so each instance gets exactly one."""
    kind = lef["class"]
    pins = lef["pins"]
    if name.startswith("spare_"):
        return "spare cells"
    if kind == "CORE ANTENNACELL":
        return "antenna diodes"
    if kind in ("CORE WELLTAP", "ENDCAP", "CORE ENDCAP"):
        return "taps"
    if master.startswith("sg13g2_tiehi"):
        return "tie-high, entry reset pins" if name.startswith("entry_tie_") else "tie-high"
    if master.startswith("sg13g2_tielo"):
        return "tie-low"
    if re.match(r"reset_tree_.*_pad_\d+$", name) or name.startswith("reset_pin_pad_"):
        return "reset tree pads"
    if name.startswith(("reset_tree_", "reset_port_")):
        return "reset trees"
    if name.startswith("scan_en_tree_"):
        return "scan enable tree"
    if name.startswith("scan_out_gate_"):
        return "scan output gates"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock trees"
    if name.startswith("clock_trim_"):
        return "clock trim buffers"
    # the clock tree stage names an SRAM port's lead buffers after the macro, port and stage
    if first_stage == "cts" and re.search(r"_[AB]_delay_\d+_\d+$", name):
        return "SRAM clock lead buffers"
    # and the buffer at each SRAM clock pin after the macro and pin, with a number of the tool's
    if first_stage == "cts" and re.search(r"_[AB]_CLK_buffer\d*$", name):
        return "SRAM clock pin buffers"
    if re.match(r"hold\d+$", name) or master.startswith("sg13g2_dlygate"):
        return f"hold and delay, {dict(STAGES).get(first_stage, 'synthesis')}"
    if name in synth:
        if "GCLK" in pins:
            return "clock gates"
        # LEF carries no function, so a master is sequential by its clock or latch enable pin
        if pins & {"CLK", "GATE", "GATE_N"}:
            return "registers"
        if master.startswith("sg13g2_buf_"):
            return "synthesis buffers"
        if master.startswith("sg13g2_inv_"):
            return "synthesis inverters"
        return "logic"
    match = re.match(r"(%s)\d+$" % "|".join(REPAIR_PREFIXES), name)
    if match and first_stage:
        return f"repair, {dict(STAGES)[first_stage]}: {match.group(1)}"
    return None


ORDER = ["registers", "clock gates", "logic", "synthesis buffers", "synthesis inverters"]
ORDER += [f"repair, {stage}: {prefix}" for _, stage in STAGES for prefix in REPAIR_PREFIXES]
ORDER += [f"hold and delay, {stage}" for stage in ["synthesis"] + [stage for _, stage in STAGES]]
ORDER += ["reset tree pads", "clock trees", "SRAM clock pin buffers", "SRAM clock lead buffers",
          "clock trim buffers",
          "reset trees", "scan enable tree", "scan output gates", "tie-high, entry reset pins",
          "tie-high", "tie-low", "antenna diodes", "taps", "spare cells"]
ALWAYS = {"registers", "clock gates", "logic", "synthesis buffers", "synthesis inverters",
          "reset tree pads", "clock trees", "SRAM clock pin buffers", "SRAM clock lead buffers",
          "clock trim buffers",
          "reset trees", "scan enable tree", "scan output gates", "tie-high, entry reset pins",
          "tie-high", "tie-low", "antenna diodes", "taps", "spare cells"}


def group_of(label):
    if label in ("registers", "clock gates", "logic", "synthesis buffers", "synthesis inverters"):
        return "synthesis"
    if label.startswith("repair"):
        return "repair"
    if label.startswith("hold"):
        return "hold and delay"
    if label in ("reset tree pads", "clock trees", "SRAM clock pin buffers", "SRAM clock lead buffers",
          "clock trim buffers",
                 "reset trees", "scan enable tree", "scan output gates"):
        return "trees and scan"
    return "ties, diodes, taps, spares"


def resized_from(master, synth_master):
    """The master that a synthesized cell would have at its synthesized drive, or None if unchanged."""
    base, _, drive = master.rpartition("_")
    synth_base, _, synth_drive = synth_master.rpartition("_")
    synth_base = SCAN_TWINS.get(synth_base, synth_base)
    if base != synth_base or drive == synth_drive:
        return None
    return f"{synth_base}_{synth_drive}"


def main(argv):
    instances_file = None
    if "--instances" in argv:
        index = argv.index("--instances")
        instances_file = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 2:
        print(__doc__.strip())
        return 1
    build = Path(argv[0])
    lef_paths = argv[1:]
    needed = [build / "synth.v"] + [build / f"{stage}.def" for stage, _ in STAGES] + [Path(p) for p in lef_paths]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        for path in missing:
            print(f"cell classes: FAIL, missing {path}")
        return 1

    lef = read_lef(lef_paths)
    synth = read_netlist(build / "synth.v")
    earlier = {stage: set(read_def(build / f"{stage}.def")[0]) for stage, _ in STAGES[:-1]}
    final, layout = read_def(build / "final.def", placed=True)
    dbu = layout["dbu"]

    unknown = sorted({master for master, _ in final.values() if master not in lef})
    if unknown:
        print(f"cell classes: FAIL, masters not in the LEF files: {' '.join(unknown)}")
        return 1

    macros = []
    entries = {"a": [], "b": []}
    for name, (master, place) in final.items():
        if place is None:
            continue
        if lef[master]["class"] == "BLOCK":
            macros.append(box_of(place, lef[master]["size"], dbu))
        for link in entries:
            if name.startswith(f"u_link_{link}.u_rx.u_align.g_entry[") and name in synth:
                entries[link].append(box_of(place, lef[master]["size"], dbu))
    regions = Regions(layout, macros, entries)

    count = Counter()
    area = Counter()
    by_region = defaultdict(Counter)
    resized = Counter()
    resized_area = Counter()
    removed = Counter()
    macro_count = 0
    macro_area = 0.0
    unclassed = []
    unplaced = []
    rows = []
    for name, (master, place) in final.items():
        kind = lef[master]["class"]
        if kind == "CORE SPACER" and master.startswith("sg13g2_fill"):
            continue
        width, height = lef[master]["size"]
        if kind == "BLOCK":
            macro_count += 1
            macro_area += width * height
            continue
        first = next((stage for stage, _ in STAGES[:-1] if name in earlier[stage]), "final")
        if name in synth:
            first = None
        label = classify(name, master, lef[master], synth, first)
        if label is None:
            unclassed.append(f"{name} ({master})")
            continue
        if place is None:
            unplaced.append(name)
            continue
        box = box_of(place, (width, height), dbu)
        region = regions.of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        count[label] += 1
        area[label] += width * height
        by_region[label][region] += width * height
        synth_master = synth.get(name, "-")
        if name in synth:
            before = resized_from(master, synth_master)
            if before is not None and before in lef:
                resized[label] += 1
                before_width, before_height = lef[before]["size"]
                resized_area[label] += width * height - before_width * before_height
        rows.append((name, label, master, synth_master, region))
    for name, master in synth.items():
        if name not in final and not master.startswith("RM_"):
            removed[master] += 1

    if unclassed or unplaced:
        for text in unclassed[:20]:
            print(f"unclassed: {text}")
        for name in unplaced[:20]:
            print(f"not placed: {name}")
        print(f"cell classes: FAIL, {len(unclassed)} instances unclassed, {len(unplaced)} not placed")
        return 1

    total_count = sum(count.values())
    total_area = sum(area.values())
    labels = [label for label in ORDER if count[label] or label in ALWAYS]
    keys = [key for key, _ in Regions.NAMES]

    print(f"cell classes of {build}: {total_count} standard cells, {total_area:,.1f} um2, fill left out")
    print(f"SRAMs: {macro_count}, {macro_area:,.1f} um2")
    print()
    print(f"{'class':<42} {'cells':>7} {'area (um2)':>12} {'share':>7}  stands in")
    for label in labels:
        share = 100 * area[label] / total_area
        where = ""
        if area[label]:
            ranked = sorted(by_region[label].items(), key=lambda item: -item[1])
            where = ", ".join(f"{key} {100 * value / area[label]:.0f}%" for key, value in ranked[:2]
                              if value >= 0.1 * area[label])
        print(f"{label:<42} {count[label]:>7} {area[label]:>12,.1f} {share:>6.2f}%  {where}")
    print(f"{'total':<42} {total_count:>7} {total_area:>12,.1f} {100.0:>6.2f}%")
    print()

    groups = defaultdict(lambda: [0, 0.0])
    for label in labels:
        groups[group_of(label)][0] += count[label]
        groups[group_of(label)][1] += area[label]
    print(f"{'group':<42} {'cells':>7} {'area (um2)':>12} {'share':>7}")
    for group, (cells, group_area) in groups.items():
        print(f"{group:<42} {cells:>7} {group_area:>12,.1f} {100 * group_area / total_area:>6.2f}%")
    print()

    print("area share by region (% of each class's area)")
    print(f"{'class':<42}" + "".join(f" {key:>9}" for key in keys))
    for label in labels:
        if not area[label]:
            continue
        print(f"{label:<42}" + "".join(f" {100 * by_region[label][key] / area[label]:>9.1f}" for key in keys))
    all_regions = Counter()
    for label in labels:
        all_regions.update(by_region[label])
    print(f"{'all classes, um2':<42}" + "".join(f" {all_regions[key]:>9.0f}" for key in keys))
    print()
    print("regions")
    for line in regions.describe():
        print(line)
    print()

    print("synthesized cells resized since synthesis (area above the synthesized drive)")
    for label in labels:
        if resized[label]:
            print(f"  {label:<40} {resized[label]:>7} {resized_area[label]:>12,.1f} um2")
    print(f"  {'total':<40} {sum(resized.values()):>7} {sum(resized_area.values()):>12,.1f} um2")
    print()
    print("synthesized cells no longer in the layout, by master")
    print("  " + ", ".join(f"{master} {number}" for master, number in removed.most_common()))
    print()
    tap_masters = [name for name, master in lef.items() if master["class"] in ("CORE WELLTAP", "ENDCAP", "CORE ENDCAP")]
    print(f"taps: {count['taps']} placed; well tap and end cap masters in the LEF files: {' '.join(tap_masters) or 'none'}")

    if instances_file:
        with open(instances_file, "w") as out:
            for row in rows:
                out.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
