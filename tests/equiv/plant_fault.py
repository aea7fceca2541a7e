"""Usage: plant_fault.py CUT FAULTY REGISTER..."""

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y"}

instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main(source, target, *registers):
    with open(source) as netlist:
        text = netlist.read()
    cells = {}
    drivers = {}
    for match in instance_pattern.finditer(text):
        pins = dict(pin_pattern.findall(match.group(3)))
        cells[match.group(2)] = (match.group(1), pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = match.group(2)

    # registers that read each gate
    readers = {}
    for name, (kind, pins, _) in cells.items():
        if "CLK" not in pins:
            continue
        register = name.lstrip("\\").split("$")[0]
        stack = [pins["D"]]
        seen = set()
        while stack:
            gate = drivers.get(stack.pop())
            if gate is None or gate in seen or "CLK" in cells[gate][1]:
                continue
            seen.add(gate)
            readers.setdefault(gate, set()).add(register)
            stack += [net for pin, net in cells[gate][1].items() if pin not in OUTPUT_PINS]
    missing = set(registers) - set().union(*readers.values())
    if missing:
        print(f"plant_fault: FAIL, no register {' '.join(sorted(missing))} in {source}")
        return 1

    candidates = sorted(gate for gate, read in readers.items()
                        if re.match(r"sg13g2_xor2_\d+$", cells[gate][0]) and read <= set(registers))
    if not candidates:
        print(f"plant_fault: FAIL, no XOR cell read only by {' '.join(registers)}")
        return 1

    # the XNOR of the library drives Y where the XOR drives X
    gate = candidates[0]
    kind, _, match = cells[gate]
    instance = match.group(0)
    faulty = instance.replace(kind, kind.replace("xor2", "xnor2"), 1).replace(".X(", ".Y(", 1)
    with open(target, "w") as out:
        out.write(text[:match.start()] + faulty + text[match.end():])
    instance_name = gate.lstrip("\\")
    print(f"plant_fault: {instance_name} {kind} turned into an XNOR, one of {len(candidates)} XOR cells "
          f"read only by {' '.join(sorted(readers[gate]))}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    try:
        status = main(*sys.argv[1:])
    except Exception as error:
        print(f"plant_fault: FAIL, could not run: {error!r}")
        status = 2
    sys.exit(status)
