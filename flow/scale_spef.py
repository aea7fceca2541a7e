#!/usr/bin/env python3
"""Copy a SPEF file with every ground and coupling capacitance scaled by one factor."""
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    values = 0
    with open(source) as spef_in, open(target, "w") as spef_out:
        for line in spef_in:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                values += 1
            spef_out.write(line)
    if nets == 0 or values == 0:
        sys.exit(f"{source}: no nets or capacitances found")
    print(f"{target}: {nets} nets, {values} capacitances times {factor}")


if __name__ == "__main__":
    main()
