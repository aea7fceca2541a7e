"""Usage: frame_crc_cut.py NETLIST CUT"""

import re
import sys

UNIT = "u_frame_crc."
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_PINS = {"SCD", "SCE"}
CONSTANTS = {"1'b0", "1'b1"}
REGISTERS = {"running": 48, "crc": 48, "frames": 16}

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
plain_name = re.compile(r"[A-Za-z_]\w*$")

# registers outside the unit that drive its ports in the RTL
PORT_REGISTERS = {
    "u_gearbox.beat_valid": "beat_valid",
    "u_gearbox.beat_sof": "beat_sof",
    "u_gearbox.beat_eof": "beat_eof",
    "u_core_channel.ctl[1]": "format",
    "u_core_channel.clear": "clear",
}


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    for kind, name, pin_text in instance_pattern.findall(body):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in pin_pattern.findall(pin_text)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, drivers


def is_sequential(kind, pins):
    return kind.startswith("RM_") or bool({"CLK", "GATE", "GATE_N"} & pins.keys())


def register_of(name):
    return name.split("$")[0]


def register_kind(register):
    if re.match(r"running\[[0-2]\]\[\d+\]$", register):
        return "running"
    if re.match(r"crc_[rgb]\[\d+\]$", register):
        return "crc"
    if re.match(r"u_frames\.value\[\d+\]$", register):
        return "frames"
    return None


def through_buffers(cells, drivers, net, passing):
    """Follows a net back through cells of the given kinds; gives the net reached and the inversions."""
    inversions = 0
    while net in drivers:
        kind, pins = cells[drivers[net][0]]
        if not re.match(passing, kind):
            break
        inversions += kind.startswith("sg13g2_inv")
        net = pins["A"]
    return net, inversions % 2


def cut(cells, drivers):
    problems = []
    flops = [name for name, (kind, pins) in cells.items() if name.startswith(UNIT) and is_sequential(kind, pins)]

    # registers of the unit
    counts = dict.fromkeys(REGISTERS, 0)
    for name in flops:
        kind = register_kind(register_of(name)[len(UNIT):])
        if kind is None:
            problems.append(f"{name} is not a register of the unit's RTL")
        else:
            counts[kind] += 1
    if counts != REGISTERS:
        problems.append(f"registers {counts}, expected {REGISTERS}")

    # data cones, cut at registers
    gates = set()
    leaves = set()
    stack = [cells[name][1].get("D", "") for name in flops]
    while stack:
        net = stack.pop()
        if net in CONSTANTS:
            continue
        driver = drivers.get(net)
        if driver is None or is_sequential(*cells[driver[0]]):
            leaves.add(net)
            continue
        if driver[0] in gates:
            continue
        gates.add(driver[0])
        kind, pins = cells[driver[0]]
        stack += [value for pin, value in pins.items() if pin not in OUTPUT_PINS]

    # leaves become ports
    ports = {}
    for net in sorted(leaves):
        driver = drivers.get(net)
        if driver is None:
            problems.append(f"leaf {net} has no driver")
            continue
        name, pin = driver
        if name in flops:
            continue
        register = register_of(name)
        beat = re.match(r"u_gearbox\.beat_data\[(\d+)\]$", register)
        if pin != "Q":
            problems.append(f"leaf {net} is pin {pin} of {name}")
        elif beat:
            ports[net] = f"beat_data[{beat.group(1)}]"
        elif register in PORT_REGISTERS:
            ports[net] = PORT_REGISTERS[register]
        else:
            problems.append(f"leaf {net} comes from {name}, which drives no port of the unit")

    # clock, reset and scan pins
    clocks = set()
    resets = set()
    for name in flops:
        pins = cells[name][1]
        if "CLK" not in pins or "RESET_B" not in pins:
            problems.append(f"{name} lacks a clock or an asynchronous reset")
            continue
        clocks.add(through_buffers(cells, drivers, pins["CLK"], r"sg13g2_(buf|dlygate|inv)"))
        resets.add(through_buffers(cells, drivers, pins["RESET_B"], r"sg13g2_(buf|dlygate)"))
        if "SCE" in pins and through_buffers(cells, drivers, pins["SCE"], r"sg13g2_(buf|dlygate)")[0] != "scan_en":
            problems.append(f"scan enable of {name} does not come from scan_en")
        ports[pins["CLK"]] = "clk"
        ports[pins["RESET_B"]] = "rst_n"
    if clocks != {("clk_core", 0)}:
        problems.append(f"clock roots {sorted(clocks)}, expected clk_core without inversion")
    if len(resets) != 1:
        problems.append(f"reset roots {sorted(resets)}, expected one")
    for net, port in ports.items():
        if net in drivers and drivers[net][0] in gates:
            problems.append(f"net {net} of port {port} is driven inside the cut")

    # outputs
    outputs = {}
    for name in flops:
        register = register_of(name)[len(UNIT):]
        result = re.match(r"(crc_[rgb])\[(\d+)\]$", register)
        frames = re.match(r"u_frames\.value\[(\d+)\]$", register)
        net = cells[name][1].get("Q")
        if not net:
            problems.append(f"{name} has no Q")
        elif result:
            outputs[net] = f"{result.group(1)}[{result.group(2)}]"
        elif frames:
            outputs[net] = f"frames[{frames.group(1)}]"
    if len(set(outputs.values())) != 64:
        problems.append(f"{len(set(outputs.values()))} output bits, expected 64")

    return flops, gates, leaves, ports, outputs, resets, problems


def write_cut(path, cells, flops, gates, ports, outputs):
    def net_name(net):
        if net in ports:
            return ports[net]
        if net in outputs:
            return outputs[net]
        if net in CONSTANTS or plain_name.match(net):
            return net
        return "\\" + net + " "

    # the scan pins are tied off, which is the functional mode of every other proof
    kept = [name for name in cells if name in gates or name in flops]
    wires = set()
    for name in kept:
        for pin, net in cells[name][1].items():
            if net and pin not in SCAN_PINS and net not in ports and net not in outputs and net not in CONSTANTS:
                wires.add(net)

    with open(path, "w") as out:
        out.write("module edprx_frame_crc (clk, rst_n, format, clear, beat_valid, beat_data, beat_sof, beat_eof,\n"
                  "    crc_r, crc_g, crc_b, frames);\n")
        for port in ("clk", "rst_n", "format", "clear", "beat_valid"):
            out.write(f"  input {port};\n")
        out.write("  input [239:0] beat_data;\n  input beat_sof;\n  input beat_eof;\n")
        for port in ("crc_r", "crc_g", "crc_b", "frames"):
            out.write(f"  output [15:0] {port};\n")
        for net in sorted(wires):
            out.write(f"  wire {net_name(net)};\n")

        for name in kept:
            kind, pins = cells[name]
            instance = name[len(UNIT):] if name in flops else name
            connections = ", ".join(f".{pin}(1'b0)" if pin in SCAN_PINS else f".{pin}({net_name(net)})"
                                    for pin, net in pins.items() if net)
            out.write(f"  {kind} \\{instance}  ({connections});\n")
        out.write("endmodule\n")


def main(source, target):
    cells, drivers = read_netlist(source)
    flops, gates, leaves, ports, outputs, resets, problems = cut(cells, drivers)
    if problems:
        for problem in problems:
            print(f"frame_crc_cut: {problem}")
        print(f"frame_crc_cut: FAIL, the frame CRC unit of {source} does not cut cleanly")
        return 1

    write_cut(target, cells, flops, gates, ports, outputs)
    scan = sum("SCE" in cells[name][1] for name in flops)
    reset = next(iter(resets))[0]
    reset_driver = f"{cells[drivers[reset][0]][0]} {drivers[reset][0]}" if reset in drivers else "a port"
    print(f"frame_crc_cut: {len(flops)} registers ({scan} scan), {len(gates)} gates, {len(leaves)} leaves, "
          f"reset {reset} from {reset_driver}, written to {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    try:
        status = main(*sys.argv[1:])
    except Exception as error:
        print(f"frame_crc_cut: FAIL, could not run: {error!r}")
        status = 2
    sys.exit(status)
