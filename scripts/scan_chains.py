"""Usage: scan_chains.py NETLIST PLUSARGS"""

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CHAINS = 16

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    drivers = {}
    scan_flops = 0
    for cell, name, pins in instance_pattern.findall(body):
        connections = dict(pin_pattern.findall(pins))
        if "SCD" in connections:
            scan_flops += 1
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, connections)
    return drivers, scan_flops


def trace(drivers, chain):
    """Walks from scan_out[chain] to its input; gives the flip-flop count and the net reached."""
    net = f"scan_out[{chain}]"
    flops = 0
    inverted = False
    seen = set()
    while net in drivers:
        if net in seen:
            raise RuntimeError(f"chain {chain} closes on itself at {net}")
        seen.add(net)
        cell, name, pins = drivers[net]
        if "SCD" in pins:
            if pins.get("Q") != net:
                raise RuntimeError(f"chain {chain} leaves {name} by its inverted output")
            flops += 1
            net = pins["SCD"]
        elif name.startswith("scan_out_gate_") and "A" in pins:
            net = pins["A"]
        elif set(pins) - OUTPUT_PINS == {"A"}:
            inverted ^= "inv" in cell
            net = pins["A"]
        else:
            raise RuntimeError(f"chain {chain} passes through {cell} {name}")
    return flops, inverted, net


def main(netlist, plusargs):
    drivers, scan_flops = read_netlist(netlist)
    total = 0
    faults = 0
    lines = []
    for chain in range(CHAINS):
        flops, inverted, start = trace(drivers, chain)
        total += flops
        expected = f"scan_in[{chain}]"
        if start != expected or inverted or flops == 0:
            print(f"chain {chain}: starts at {start}, {flops} flip-flops"
                  f"{', inverted' if inverted else ''}; expected {expected}")
            faults += 1
        lines.append(f"+length_{chain}={flops}")
    print(f"{total} of {scan_flops} scan flip-flops on {CHAINS} chains")
    if total != scan_flops:
        faults += 1
    with open(plusargs, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    try:
        status = main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"scan_chains: could not run: {error}")
        status = 2
    sys.exit(status)
