#!/usr/bin/env python3
"""Usage: current_density.py TECH_LEF NET.current.csv..."""

import csv
import sys


def read_layers(path):
    layers = []
    limits = {}
    widths = {}
    kinds = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            # a layer's definition, not a via's reference to it
            if words[0] == "LAYER" and len(words) == 2 and ";" not in line and name is None:
                name = words[1]
                layers.append(name)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name is None:
                continue
            elif words[0] == "TYPE":
                kinds[name] = words[1]
            elif words[0] == "WIDTH" and name not in widths:
                widths[name] = float(words[1])
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[name] = float(words[2])
    return layers, kinds, widths, limits


def main():
    if len(sys.argv) < 3:
        print("current-density: FAIL, usage: current_density.py TECH_LEF NET.current.csv ...")
        return 1
    layers, kinds, widths, limits = read_layers(sys.argv[1])
    metals = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    cuts = {}
    for index, layer in enumerate(layers):
        if kinds.get(layer) == "CUT" and 0 < index < len(layers) - 1:
            cuts[(layers[index - 1], layers[index + 1])] = layer
    if not metals or not limits:
        print(f"current-density: FAIL, no routing layers or current limits in {sys.argv[1]}")
        return 1

    failed = False
    for path in sys.argv[2:]:
        worst = {}
        rows = 0
        try:
            with open(path) as table:
                reader = csv.reader(table)
                next(reader)
                for row in reader:
                    rows += 1
                    first, second, amperes = row[0], row[3], abs(float(row[6]))

                    # each wire at its layer's minimum width and each via as one cut, for an upper bound
                    if first == second:
                        layer = first
                        density = amperes * 1e3 / widths[layer]
                    else:
                        layer = cuts.get((first, second)) or cuts[(second, first)]
                        density = amperes * 1e3
                    if density > worst.get(layer, (0.0, 0.0))[0]:
                        worst[layer] = (density, amperes)
        except (OSError, StopIteration, IndexError, KeyError, ValueError) as error:
            print(f"current-density: FAIL, {path} could not be read: {error!r} at row {rows}")
            failed = True
            continue
        if not rows:
            print(f"current-density: FAIL, {path} has no segments")
            failed = True
            continue

        print(f"{path}: {rows} segments")
        print(f"{'layer':<10} {'current (mA)':>13} {'density':>10} {'limit':>8}  unit")
        for layer in layers:
            if layer not in worst:
                continue
            density, amperes = worst[layer]
            if layer not in limits:
                print(f"{layer:<10} {amperes * 1e3:13.4f}  no limit in the LEF")
                failed = True
                continue
            unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
            verdict = "pass" if density <= limits[layer] else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{layer:<10} {amperes * 1e3:13.4f} {density:10.4f} {limits[layer]:8.2f}  {unit}  {verdict}")

    print(f"current-density: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
