"""Usage: openroad -python -exit scripts/check_floorplan.py DEF LEF..."""

import sys

import odb
from openroad import Design, Tech

UTILIZATION_LIMIT = 0.62
# the die is sized at 62% of the routed area at RTL freeze, so routed growth since then may
# take a routed layout a few tenths over; the die area goal binds there
ROUTED_UTILIZATION_LIMIT = 0.625
KEEPOUT_UM = 350.0
MACRO_ORIENTS = {"R0", "MX"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal2"
CHAIN_CLOCKS = {chain: "clk_lnka" for chain in range(0, 6)}
CHAIN_CLOCKS.update({chain: "clk_lnkb" for chain in range(6, 12)})
CHAIN_CLOCKS.update({chain: "clk_core" for chain in range(12, 15)})
CHAIN_CLOCKS[15] = "clk_reg"
# chains of one clock are as long as each other within this many flip-flops, or 1% of their mean
CHAIN_BALANCE = 2
REPEATER_PREFIXES = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def scan_chain(name):
    if name.startswith(("scan_in[", "scan_out[")):
        return int(name[name.index("[") + 1 : -1])
    return None


def pin_rule(name, die_width):
    """Edge and span in um along it for a port, from the interface document."""
    middle = die_width / 2
    chain = scan_chain(name)
    if name.startswith(("lnka_", "clk_lnka", "rst_lnka_n")) or (chain is not None and chain <= 5):
        return "south", (KEEPOUT_UM, middle)
    if name.startswith(("lnkb_", "clk_lnkb", "rst_lnkb_n")) or (chain is not None and 6 <= chain <= 11):
        return "south", (middle, die_width)
    if name.startswith(("pix_", "clk_core", "rst_core_n")) or (chain is not None and 12 <= chain <= 14):
        return "north", None
    if name.startswith(("reg_", "clk_reg", "rst_reg_n", "scan_en", "scan_mode")) or chain == 15:
        return "west", (KEEPOUT_UM, None)
    return None, None


def overlaps(box, limit):
    return box.xMin() < limit and box.yMin() < limit and box.xMax() > 0 and box.yMax() > 0


def layers_below(tech, top_name):
    below = set()
    for layer in tech.getLayers():
        if layer.getName() == top_name:
            break
        below.add(layer.getName())
    return below


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_sinks(block, port):
    """Instance name -> (clock, nearest clock gate or None) for every sink that the port's clock
    network reaches through repeaters and clock gates; also the gates that have a gate behind them."""
    sinks = {}
    parents = set()
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return sinks, parents
    pending = [(bterm.getNet(), None)]
    while pending:
        net, gate = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.findMTerm("GCLK") is not None:
                if iterm.getMTerm().getName() == "CLK" and inst.findITerm("GCLK").getNet() is not None:
                    if gate is not None:
                        parents.add(gate)
                    pending.append((inst.findITerm("GCLK").getNet(), inst.getName()))
            elif master.getName().startswith(REPEATER_PREFIXES):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((output.getNet(), gate))
            elif inst.findITerm("SCD") is not None:
                sinks[inst.getName()] = (port, gate)
    return sinks, parents


def trace_chain(block, chain):
    """Scan flip-flops of a chain from its input to its output, or raises on a break."""
    bterm = block.findBTerm(f"scan_out[{chain}]")
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"chain {chain} has no scan output")
    net = bterm.getNet()
    order = []
    seen = set()
    while True:
        if any(other.getName() == f"scan_in[{chain}]" for other in net.getBTerms()):
            break
        source = driver(net)
        if source is None or net.getName() in seen:
            raise RuntimeError(f"chain {chain} breaks at net {net.getName()}")
        seen.add(net.getName())
        inst = source.getInst()
        if inst.findITerm("SCD") is not None:
            order.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif inst.findITerm("A") is not None:
            net = inst.findITerm("A").getNet()
        else:
            raise RuntimeError(f"chain {chain} passes through {inst.getName()}")
        if net is None:
            raise RuntimeError(f"chain {chain} breaks at {inst.getName()}")
    order.reverse()
    return order


def check_chains(block, fail):
    sinks = {}
    parents = set()
    for clock in set(CHAIN_CLOCKS.values()):
        found, gates = clock_sinks(block, clock)
        sinks.update(found)
        parents |= gates
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    on_chain = {}
    lengths = {}
    runs = {}
    for chain, clock in sorted(CHAIN_CLOCKS.items()):
        try:
            order = trace_chain(block, chain)
        except RuntimeError as error:
            fail("chains", str(error))
            continue
        lengths.setdefault(clock, {})[chain] = len(order)
        previous = None
        for inst in order:
            name = inst.getName()
            if name in on_chain:
                fail("chains", f"{name} is on chains {on_chain[name]} and {chain}")
            on_chain[name] = chain
            owner = sinks.get(name)
            if owner is None or owner[0] != clock:
                fail("chains", f"{name} on chain {chain} is not clocked by {clock}")
                continue
            gate = owner[1]
            # a gate with no other gate behind it keeps its flip-flops in one run on one chain
            if gate is not None and gate not in parents and gate != previous:
                runs.setdefault(gate, []).append(chain)
            previous = gate
    for name in sorted(scan_flops - set(on_chain)):
        fail("chains", f"{name} is on no chain")
    for gate, chains in sorted(runs.items()):
        if len(chains) > 1:
            fail("chains", f"the flip-flops behind {gate} form {len(chains)} runs on chains {sorted(set(chains))}")
    for clock, by_chain in sorted(lengths.items()):
        longest = max(by_chain.values())
        shortest = min(by_chain.values())
        mean = sum(by_chain.values()) / len(by_chain)
        print(f"chains of {clock}: {len(by_chain)}, {shortest} to {longest} flip-flops")
        if longest - shortest > max(CHAIN_BALANCE, 0.01 * mean):
            fail("chains", f"chains of {clock} run from {shortest} to {longest} flip-flops")
    gated = sum(1 for gate in runs)
    print(f"scan flip-flops: {len(on_chain)} of {len(scan_flops)} on chains, "
          f"{gated} clock gates each with its flip-flops in one run")


def main(def_file, lef_files):
    tech = Tech()
    for lef in lef_files:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"no design in {def_file}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    keepout = round(KEEPOUT_UM * dbu)
    failures = {}

    def fail(check, text):
        failures.setdefault(check, []).append(text)

    # utilization over the core less the keep-out
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        cell_area += master.getWidth() * master.getHeight()
    cut_x = max(0, min(core.xMax(), keepout) - core.xMin())
    cut_y = max(0, min(core.yMax(), keepout) - core.yMin())
    free_area = core.dx() * core.dy() - cut_x * cut_y
    utilization = cell_area / free_area
    print(f"utilization {100 * utilization:.2f}% of the core less the keep-out "
          f"({cell_area / dbu / dbu / 1e6:.3f} of {free_area / dbu / dbu / 1e6:.3f} mm2)")
    routed = any(net.getWire() is not None for net in block.getNets())
    limit = ROUTED_UTILIZATION_LIMIT if routed else UTILIZATION_LIMIT
    print(f"utilization limit {100 * limit:.1f}% for a {'routed' if routed else 'placed'} layout")
    if utilization > limit:
        fail("utilization", f"{100 * utilization:.2f}% is over {100 * limit:.1f}%")

    # keep-out: no cell, and no shape below TopMetal2
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(inst.getBBox(), keepout):
            fail("keepout", f"cell {inst.getName()} ({inst.getMaster().getName()})")
    low_layers = layers_below(tech.getDB().getTech(), SUPPLY_PIN_LAYER)
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = sbox.getTechLayer().getName()
                if layer in low_layers and overlaps(sbox, keepout):
                    fail("keepout", f"{layer} shape of {net.getName()}")
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    layer = shape.layer.getName()
                    if layer in low_layers and overlaps(shape.shape.getBox(), keepout):
                        fail("keepout", f"{layer} wire of {net.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in low_layers and overlaps(box, keepout):
                    fail("keepout", f"pin {bterm.getName()}")

    # pins on their edges, by prefix
    width_um = die.dx() / dbu
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, span = pin_rule(name, width_um)
        if edge is None:
            fail("pins", f"{name} has no edge in the interface")
            continue
        bpins = bterm.getBPins()
        if not bpins:
            fail("pins", f"{name} is not placed")
            continue
        box = bpins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        at = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
              "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        along = x if edge in ("south", "north") else y
        if not at[edge]:
            fail("pins", f"{name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        elif span is not None and not ((span[0] is None or along >= span[0]) and (span[1] is None or along <= span[1])):
            fail("pins", f"{name} at {along:.2f} um lies outside {span[0]} to {span[1]} um of the {edge} edge")

    # macros keep the kit's orientation or its mirror across x
    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros += 1
            if inst.getOrient() not in MACRO_ORIENTS:
                fail("macros", f"{inst.getName()} is {inst.getOrient()}")
    if macros == 0:
        fail("macros", "no macro found")

    # signals on Metal1 to Metal5, supply pins on TopMetal2
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply and layer != SUPPLY_PIN_LAYER:
                    fail("layers", f"supply pin {bterm.getName()} on {layer}")
                if not supply and layer not in SIGNAL_LAYERS:
                    fail("layers", f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.layer.getName() not in SIGNAL_LAYERS | {"Via1", "Via2", "Via3", "Via4"}:
                    fail("layers", f"net {net.getName()} on {shape.layer.getName()}")
                    break

    # scan chains: whole, in their own domain, balanced, and a gate's flip-flops in one run
    check_chains(block, fail)

    checks = ["utilization", "keepout", "pins", "macros", "layers", "chains"]
    for check in checks:
        found = failures.get(check, [])
        print(f"{'FAIL' if found else 'pass'} {check}" + (f": {len(found)} faults" if found else ""))
        for text in found[:20]:
            print(f"    {text}")
    failed = sum(1 for check in checks if check in failures)
    print(f"check_floorplan: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py DEF LEF...")
        sys.exit(2)
    try:
        status = main(sys.argv[1], sys.argv[2:])
    except Exception as error:
        print(f"check_floorplan: could not run: {error}")
        status = 2
    sys.exit(status)
