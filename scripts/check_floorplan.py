"""Hold a placed bank database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --odb build/gfd_bank/6_place.odb \
        --settings flow/gfd_bank/settings.tcl
"""
import argparse
import re
import sys

import odb

TOP_LAYER = "M6"
PIN_EDGE = "north"
M4_PITCH_UM = 0.048
PASS_THROUGH = ("BUF", "INV", "HB")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, summary):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     ... and {len(faults) - 10} more")
        else:
            print(f"PASS {name}: {summary}")


def microns(value, dbu):
    return value / dbu


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise SystemExit(f"check_floorplan: layer {name} is not in the technology")
    return layer.getRoutingLevel()


def check_utilization(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    utilization = 100.0 * used / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    faults = []
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {utilization:.1f}% is more than {tolerance:.1f} points from {target:.1f}%")
    report.result("utilization", faults,
                  f"{utilization:.1f}% of {core_area:.0f} um2 (target {target:.0f}% +/- {tolerance:.0f})")


def check_outline(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = microns(die.dx(), dbu), microns(die.dy(), dbu)
    aspect = max(width / height, height / width)
    limit = float(settings["max_aspect"])
    ways = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == settings["way_master"])
    faults = []
    if aspect > limit:
        faults.append(f"aspect {aspect:.2f} is over {limit:.2f}")
    report.result("outline", faults, f"{width:.2f} x {height:.2f} um, aspect {aspect:.2f}, {ways} ways")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["macro_halo"]) * dbu)
    zones = []
    for macro in macros_of(block):
        box = macro.getBBox()
        zones.append((macro.getName(), box.xMin() - halo, box.yMin() - halo,
                      box.xMax() + halo, box.yMax() + halo))
    faults = []
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cells += 1
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                faults.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies within "
                              f"{settings['macro_halo']} um of {name}")
    report.result("keep-outs", faults,
                  f"{cells - len(faults)} of {cells} cells clear of {len(zones)} macros by {settings['macro_halo']} um")


def macro_pin_edge(macro):
    box = macro.getBBox()
    pins = [iterm.getBBox() for iterm in macro.getITerms()
            if iterm.getMTerm().getSigType() == "SIGNAL"]
    if not pins:
        return None, 0
    distance = {
        "west": max(pin.xMin() - box.xMin() for pin in pins),
        "east": max(box.xMax() - pin.xMax() for pin in pins),
        "south": max(pin.yMin() - box.yMin() for pin in pins),
        "north": max(box.yMax() - pin.yMax() for pin in pins),
    }
    edge = min(distance, key=distance.get)
    return edge, len(pins)


def free_space(block, macro, edge, macros):
    """Distance from a macro edge to the next macro or the core edge, across its span."""
    core = block.getCoreArea()
    box = macro.getBBox()
    if edge == "west":
        limit, neighbour = box.xMin() - core.xMin(), None
    elif edge == "east":
        limit, neighbour = core.xMax() - box.xMax(), None
    elif edge == "south":
        limit, neighbour = box.yMin() - core.yMin(), None
    else:
        limit, neighbour = core.yMax() - box.yMax(), None
    for other in macros:
        if other is macro:
            continue
        ob = other.getBBox()
        if edge in ("west", "east"):
            if ob.yMax() <= box.yMin() or ob.yMin() >= box.yMax():
                continue
            gap = box.xMin() - ob.xMax() if edge == "west" else ob.xMin() - box.xMax()
        else:
            if ob.xMax() <= box.xMin() or ob.xMin() >= box.xMax():
                continue
            gap = box.yMin() - ob.yMax() if edge == "south" else ob.yMin() - box.yMax()
        if 0 <= gap < limit:
            limit, neighbour = gap, other
    return limit, neighbour


def check_macros(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = float(settings["macro_halo"])
    per_pin = float(settings["channel_per_pin"])
    macros = macros_of(block)
    faults = []
    edges = {macro.getName(): macro_pin_edge(macro) for macro in macros}
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {macro.getPlacementStatus()}, not fixed")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            faults.append(f"{name} lies outside the core")
        # the row may stand up to one M4 pitch above the core edge, to put the pins on tracks
        if not 0 <= box.yMin() - core.yMin() <= round(M4_PITCH_UM * dbu):
            faults.append(f"{name} does not stand on the south edge of the core")
        edge, pins = edges[name]
        if edge is None:
            faults.append(f"{name} has no signal pins")
            continue
        if edge not in ("west", "east"):
            faults.append(f"{name} has its pins on the {edge} edge, not facing a channel")
            continue
        space, neighbour = free_space(block, macro, edge, macros)
        needed = 2 * halo + pins * per_pin
        if neighbour is not None:
            other_edge, other_pins = edges[neighbour.getName()]
            facing = {"west": "east", "east": "west"}[edge]
            if other_edge == facing:
                needed = 2 * halo + (pins + other_pins) * per_pin
        if microns(space, dbu) + 0.06 < needed:
            what = neighbour.getName() if neighbour is not None else "the core edge"
            faults.append(f"{name} ({macro.getOrient()}) faces {what} on its {edge} pin edge across "
                          f"{microns(space, dbu):.2f} um, {needed:.2f} um needed for its pins")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                faults.append(f"{first.getName()} overlaps {second.getName()}")
    summary = ", ".join(f"{m.getName().split('.')[0]} {m.getOrient()} pins {edges[m.getName()][0]}"
                        for m in macros)
    report.result("macro orientation", faults, summary)


def check_pins(block, settings, report):
    die = block.getDieArea()
    layers = settings["pin_layers"] if isinstance(settings["pin_layers"], list) else [settings["pin_layers"]]
    faults = []
    signals = 0
    for bterm in block.getBTerms():
        kind = bterm.getSigType()
        pins = bterm.getBPins()
        if not pins:
            faults.append(f"{bterm.getName()} has no pin shape")
            continue
        for bpin in pins:
            if bpin.getPlacementStatus() == "NONE":
                faults.append(f"{bterm.getName()} is not placed")
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if kind in ("POWER", "GROUND"):
                    if layer != TOP_LAYER:
                        faults.append(f"supply pin {bterm.getName()} on {layer}, not {TOP_LAYER}")
                    continue
                if layer not in layers:
                    faults.append(f"{bterm.getName()} on {layer}, not on {' or '.join(layers)}")
                if box.yMax() != die.yMax():
                    faults.append(f"{bterm.getName()} at y {box.yMax()} is off the {PIN_EDGE} edge")
        if kind not in ("POWER", "GROUND"):
            signals += 1
    report.result("pin sides", faults,
                  f"{signals} signal pins on the {PIN_EDGE} edge on {' and '.join(layers)}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_of(inst, exclude=()):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() not in exclude and iterm.getNet() is not None:
            return iterm
    return None


def root_port(net, through_gates):
    """Trace a net back through buffers, inverters and (for clocks) clock gates to a port."""
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith(PASS_THROUGH):
            source = input_of(driver.getInst())
        elif through_gates and master.startswith("ICG"):
            source = driver.getInst().findITerm("CLK")
        else:
            return None
        net = source.getNet() if source is not None else None
    return None


def chain_targets(net):
    """Scan inputs, output gates and scan-out ports that a net reaches through buffers."""
    targets = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                targets.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                targets.append(("flop", inst))
            elif master.startswith(PASS_THROUGH):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        pending.append(out.getNet())
            elif master.startswith("AND2"):
                targets.append(("gate", (inst, pin)))
    return targets


def gated_by_mode(gate, pin):
    other = gate.findITerm("B" if pin == "A" else "A").getNet()
    return other is not None and root_port(other, False) == "scan_mode"


def check_scan(block, settings, report):
    chains = int(settings["scan_chains"])
    faults = []
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    for name in plain:
        faults.append(f"{name} is not a scan flop")
    for flop in flops:
        enable = flop.findITerm("SE").getNet()
        if enable is None or root_port(enable, False) != "scan_en":
            faults.append(f"{flop.getName()}/SE is not driven from scan_en")
    membership = {}
    lengths = []
    clocks = []
    for chain in range(chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        length = 0
        roots = set()
        ended = False
        while net is not None:
            targets = chain_targets(net)
            flops_next = [t for t in targets if t[0] == "flop"]
            gates = [t for t in targets if t[0] == "gate" and gated_by_mode(*t[1])]
            if len(flops_next) == 1 and not gates:
                flop = flops_next[0][1]
                if flop.getName() in membership:
                    faults.append(f"{flop.getName()} is on chains {membership[flop.getName()]} and {chain}")
                    break
                membership[flop.getName()] = chain
                length += 1
                clock = flop.findITerm("CLK").getNet()
                roots.add(root_port(clock, True) if clock is not None else None)
                net = flop.findITerm("QN").getNet()
                continue
            if len(gates) == 1 and not flops_next:
                gate, pin = gates[0][1]
                ports = [t[1] for t in chain_targets(gate.findITerm("Y").getNet()) if t[0] == "port"]
                if ports != [scan_out.getName()]:
                    faults.append(f"chain {chain} ends at {ports}, not {scan_out.getName()}")
                ended = True
                break
            faults.append(f"chain {chain} forks or stops after {length} flops "
                          f"({len(flops_next)} scan inputs, {len(gates)} gates reached)")
            break
        if not ended:
            faults.append(f"chain {chain} does not reach {scan_out.getName()}")
        if roots != {"clk"}:
            faults.append(f"chain {chain} is clocked from {sorted(str(r) for r in roots)}, not clk alone")
        lengths.append(length)
        clocks.append(",".join(sorted(str(r) for r in roots)))
    missing = [flop.getName() for flop in flops if flop.getName() not in membership]
    for name in missing:
        faults.append(f"{name} is on no chain")
    extra = [b.getName() for b in block.getBTerms() if re.match(r"scan_in\[(\d+)\]", b.getName())
             and int(re.match(r"scan_in\[(\d+)\]", b.getName()).group(1)) >= chains]
    for name in extra:
        faults.append(f"port {name} is beyond the {chains} chains of the settings")
    report.result("scan chains", faults,
                  f"{chains} chains of {lengths} flops, {len(flops)} scan flops, clocked by {clocks}")


def check_layers(block, tech, settings, report):
    top = layer_level(tech, TOP_LAYER)
    faults = []
    if layer_level(tech, settings["max_routing_layer"]) > top:
        faults.append(f"max_routing_layer {settings['max_routing_layer']} is above {TOP_LAYER}")
    stored = block.getMaxRoutingLayer()
    if stored > top:
        faults.append(f"the database routes signals up to level {stored}, above {TOP_LAYER}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getRoutingLevel() > top:
                    faults.append(f"{net.getName()} has a supply shape on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    faults.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    faults.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    report.result("routing layers", faults,
                  f"signals up to {settings['max_routing_layer']}, nothing above {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("utilization_target", "utilization_tolerance", "max_aspect", "way_master", "macro_halo",
                "channel_per_pin", "pin_layers", "max_routing_layer", "scan_chains"):
        if key not in settings:
            raise SystemExit(f"check_floorplan: {args.settings} does not set {key}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()

    report = Report()
    check_outline(block, settings, report)
    check_utilization(block, settings, report)
    check_keepouts(block, settings, report)
    check_macros(block, settings, report)
    check_pins(block, settings, report)
    check_scan(block, settings, report)
    check_layers(block, tech, settings, report)
    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed on {args.odb}")
        sys.exit(1)
    print(f"check_floorplan: all checks passed on {args.odb}")


if __name__ == "__main__":
    main()
