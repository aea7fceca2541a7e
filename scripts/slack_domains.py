#!/usr/bin/env python3
"""Worst setup and hold slack by clock domain, mode and corner, read from the
endpoint slacks that a sign-off run writes (timing/MODE/CORNER/sta.tsv).

    scripts/slack_domains.py RUN [--before RUN]

An endpoint's domain is the clock of its register's clock pin, read from the
same file's sink rows. SRAM endpoints take their port's clock (A: the link of
the bank's half, B: the core), output ports are counted as "outputs", the enables of clock gates as "clock
gates", and the inputs of other cells, which only a set_max_delay times (the
reset ports' ways to the bypass multiplexers), as "other".
Recovery and removal count with setup and hold. With --before, each figure is
printed beside the other run's. A missing file or an unread row fails.
"""
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
DOMAINS = ("clk_core", "clk_lnka", "clk_lnkb", "clk_reg", "outputs", "clock gates", "other")


def sram_domain(instance, pin):
    if pin.startswith("B_"):
        return "clk_core"
    if re.search(r"(u_bank_a|u_marker_a)\.u_macro$", instance):
        return "clk_lnka"
    if re.search(r"(u_bank_b|u_marker_b)\.u_macro$", instance):
        return "clk_lnkb"
    return None


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"slack_domains: FAIL, no file {path}")
    clocks = {}
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack":
                if len(fields) < 6:
                    sys.exit(f"slack_domains: FAIL, unread row {number} of {path}")
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5]))
    if not slacks:
        sys.exit(f"slack_domains: FAIL, no slack rows in {path}")
    worst = {}
    for kind, check, slack, endpoint in slacks:
        side = "setup" if kind == "max" else "hold"
        if check.startswith("output"):
            domain = "outputs"
        else:
            instance, pin = endpoint.rsplit("/", 1)
            domain = clocks.get(instance) or sram_domain(instance, pin)
            if domain is None:
                domain = "clock gates" if pin == "GATE" else "other"
        key = (domain, side)
        worst[key] = min(worst.get(key, slack), slack)
    return worst


def table(run):
    figures = {}
    for mode in MODES:
        for corner, folder in CORNERS:
            figures[(mode, corner)] = read(os.path.join(run, "timing", mode, folder, "sta.tsv"))
    return figures


def cell(worst, domain, side):
    value = worst.get((domain, side))
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--before")
    args = parser.parse_args()
    after = table(args.run)
    before = table(args.before) if args.before else None
    print("worst slack (ns) by mode, corner and domain; setup includes recovery, hold includes removal")
    header = f"{'mode':6} {'corner':8} {'domain':11} {'setup':>8} {'hold':>8}"
    if before:
        header += f" {'setup before':>13} {'hold before':>12}"
    print(header)
    for mode in MODES:
        for corner, _ in CORNERS:
            for domain in DOMAINS:
                line = f"{mode:6} {corner:8} {domain:11} {cell(after[(mode, corner)], domain, 'setup'):>8} " \
                       f"{cell(after[(mode, corner)], domain, 'hold'):>8}"
                if before:
                    line += f" {cell(before[(mode, corner)], domain, 'setup'):>13} " \
                            f"{cell(before[(mode, corner)], domain, 'hold'):>12}"
                print(line)


if __name__ == "__main__":
    main()
