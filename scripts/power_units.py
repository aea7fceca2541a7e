#!/usr/bin/env python3
"""Power of the sign-off power check's instance table, by unit and by group, as reStructuredText."""
import argparse
import collections
import csv
import json
import re
import sys

UNITS = [
    (r"u_link_([ab])\.u_rx\.g_lane\[(\d)\]", lambda m: f"link {m[1].upper()} lane {m[2]} receiver"),
    (r"u_link_([ab])\.u_rx\.u_align", lambda m: f"link {m[1].upper()} aligner"),
    (r"u_link_([ab])\.u_rx\.u_unpack", lambda m: f"link {m[1].upper()} unpacker"),
    (r"u_link_([ab])\.u_write", lambda m: f"link {m[1].upper()} buffer writer"),
    (r"u_link_([ab])\.", lambda m: f"link {m[1].upper()} control and status"),
    (r"u_read\.", lambda m: "buffer reader"),
    (r"(g_data\[\d\]\.u_bank_[ab]|u_marker_[ab])\.", lambda m: "SRAMs"),
    (r"u_word_fifo\.", lambda m: "reinterleaver, word FIFO"),
    (r"u_gearbox\.", lambda m: "reinterleaver, gearbox"),
    (r"u_output\.", lambda m: "output stage"),
    (r"u_frame_crc\.", lambda m: "frame CRC"),
    (r"(u_reg_bank|u_reg_rst_sync)\.", lambda m: "register bank"),
    (r"(u_core_channel|u_core_rst_sync|u_realign_count|u_mismatch_count)\.", lambda m: "core control and status"),
    (r"spare_(lnka|lnkb|core|reg)_\d+_", lambda m: "spare cells"),
]
ADDED = [
    (r"^(reset_tree_|reset_port_|reset_pin_pad|eco1_reset_leaf)", "reset trees"),
    (r"^scan_(en_tree|out_gate)", "scan enable tree and outputs"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label(match)
    return None


def summarize(run, cells_table):
    """Sums a run's power check by unit and group; returns the units, the totals and the sinks."""
    instances = f"{run}/power/instances.tsv"
    clocks = f"{run}/power/clocks.log"
    report = json.load(open(f"{run}/report.json"))
    check_total = report["checks"]["power"]["figures"]["power_mw"]["value"]

    groups = {}
    sinks = {}
    for line in open(clocks):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2]] = fields[1]
        elif len(fields) == 4 and fields[0] == "CLOCK":
            sinks[fields[1]] = int(fields[3])
    if not groups:
        sys.exit("no GROUP lines in " + clocks)

    domain = {}
    source = {}
    for line in open(cells_table):
        # the database escapes the brackets of flattened names, the power table does not
        kind, name, other = line.replace("\\", "").rstrip("\n").split("\t")
        if kind == "added":
            source[name] = other
        else:
            domain[name] = kind

    table = collections.defaultdict(lambda: collections.Counter())
    totals = collections.Counter()
    count = 0
    for row in csv.DictReader(open(instances), delimiter="\t"):
        name = row["instance"]
        if row["cell"].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        # the table's names lose the flattened netlist's escapes, the power groups keep them
        flat = re.sub(r"[\[\].]", "_", name)
        group = groups.get(name) or groups.get(flat)
        if row["cell"].startswith("RM_IHPSG13"):
            group = "macro"
        elif group is None:
            group = "combinational"
        if group == "clock":
            key = domain.get(name)
            if key is None:
                sys.exit(f"clock cell {name} has no domain in {cells_table}")
            unit = f"clock network, {key}"
        else:
            unit = unit_of(name)
            if unit is None:
                for pattern, label in ADDED:
                    if re.match(pattern, name):
                        unit = label
                        break
            if unit is None:
                start = source.get(name)
                if start is None:
                    sys.exit(f"{name} belongs to no unit and has no source in {cells_table}")
                if start == "tie":
                    unit = "tie-off buffers"
                elif start.startswith("port:scan_"):
                    unit = "scan enable tree and outputs"
                elif start.startswith("port:"):
                    unit = "port buffers"
                else:
                    unit = unit_of(start) or "port buffers"
        watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        entry = table[unit]
        entry["cells"] += 1
        for key, value in zip(("internal", "switching", "leakage", "total"), watts):
            entry[key] += value * 1e3
        entry[group] += watts[3] * 1e3
        totals[group] += watts[3] * 1e3
        totals["total"] += watts[3] * 1e3
        for key, value in zip(("internal", "switching", "leakage"), watts):
            totals[key] += value * 1e3
        count += 1

    if abs(totals["total"] - check_total) > 0.05:
        sys.exit(f"{run}: instances sum to {totals['total']:.2f} mW against the check's {check_total:.2f} mW")
    return table, totals, sinks, count, check_total


def rows(header, lines):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + lines:
        print("   * - " + "\n     - ".join(line))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run that holds the power check")
    parser.add_argument("cells", help="table of scripts/power_cells.tcl on the same layout")
    parser.add_argument("--before", nargs=2, metavar=("RUN", "CELLS"),
                        help="an earlier run and its cell table, to print the change by unit and group")
    args = parser.parse_args()
    table, totals, sinks, count, check_total = summarize(args.run, args.cells)

    if args.before:
        old_table, old_totals, _, _, old_total = summarize(*args.before)
        units = sorted(set(table) | set(old_table), key=lambda unit: -max(table[unit]["total"], old_table[unit]["total"]))
        lines = []
        for unit in units:
            old, new = old_table[unit]["total"], table[unit]["total"]
            lines.append([unit, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"])
        rows(["Unit", "Before (mW)", "After (mW)", "Change"], lines)
        lines = [[key, f"{old_totals[key]:.2f}", f"{totals[key]:.2f}", f"{totals[key] - old_totals[key]:+.2f}"]
                 for key in ("clock", "sequential", "combinational", "macro", "internal", "switching", "total")]
        rows(["Group", "Before (mW)", "After (mW)", "Change"], lines)
        print(f"{old_total:.2f} mW before, {check_total:.2f} mW after, in the power checks")
        return

    header = ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Sequential", "Combinational", "Macro"]
    lines = []
    for unit, entry in sorted(table.items(), key=lambda item: -item[1]["total"]):
        cells = [unit, f"{entry['cells']:,}"]
        cells += [f"{entry[key]:.2f}" for key in ("internal", "switching")]
        cells += [f"{entry['leakage'] * 1e3:.1f} uW", f"{entry['total']:.2f}"]
        cells += [f"{entry[key]:.2f}" if entry[key] else "" for key in ("sequential", "combinational", "macro")]
        lines.append(cells)
    rows(header, lines)
    lines = [[key, f"{totals[key]:.2f}"] for key in ("clock", "sequential", "combinational", "macro", "internal", "switching")]
    lines.append(["leakage", f"{totals['leakage'] * 1e3:.1f} uW"])
    lines.append(["total", f"{totals['total']:.2f}"])
    rows(["Group", "mW"], lines)
    for clock, number in sorted(sinks.items()):
        print(f"{clock}: {number} sinks")
    print(f"{count} instances, {check_total:.2f} mW in the power check")


if __name__ == "__main__":
    main()
