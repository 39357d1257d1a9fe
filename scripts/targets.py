#!/usr/bin/env python3
import argparse
import os
import re
import sys

UTILIZATION_PCT = 54.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 10.0
LATENCY_LIMIT_CYCLES = 12
BANKS = 8
BANK_MASTER = "gfd_bank"
SLVT_SUFFIX = "_ASAP7_75t_SL"
HOLD_PREFIX = "hold"
SOUTH_ROW = range(0, 4)
NORTH_ROW = range(4, 8)

# the target is given as a whole percent, so a figure that rounds to it meets it
UTILIZATION_BAND = 0.5


class Verdict:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"fault: {text}")

    def stop(self, reason):
        print(f"TARGET FAIL {self.name} {reason}")
        sys.exit(1)

    def finish(self, summary):
        if self.faults:
            count = len(self.faults)
            print(f"TARGET FAIL {self.name} {summary}, {count} fault{'s' if count > 1 else ''}")
            sys.exit(1)
        print(f"TARGET PASS {self.name} {summary}")


def open_block(path, design, verdict):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        verdict.stop(f"cannot read {path}")

    # odb is only found inside OpenROAD's Python, and the latency check runs without it
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        verdict.stop(f"{path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != design:
        verdict.stop(f"{path} holds {block.getName()}, not {design}")
    print(f"database {path}, design {design}")
    return block


def kind_of(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        return "spacer"
    return "cell"


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def census(block):
    dbu = block.getDbUnitsPerMicron()
    groups = {kind: {"count": 0, "area": 0.0} for kind in ("cell", "tap", "spacer", "macro")}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = groups[kind_of(master)]
        group["count"] += 1
        group["area"] += area_um2(master, dbu)
    return groups


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


# partition utilization
def check_utilization(args):
    verdict = Verdict(f"{args.design}_utilization")
    block = open_block(args.odb, args.design, verdict)

    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    print(f"core {microns(core.dx(), block):.3f} x {microns(core.dy(), block):.3f} um, {core_area:.1f} um2")
    if core_area <= 0:
        verdict.stop("the database has no core area")

    groups = census(block)
    cells, taps, macros, spacers = (groups[kind] for kind in ("cell", "tap", "macro", "spacer"))
    print(f"standard cells {cells['count']}, {cells['area']:.1f} um2")
    print(f"taps {taps['count']}, {taps['area']:.1f} um2")
    print(f"macros {macros['count']}, {macros['area']:.1f} um2")
    print(f"fillers and decaps {spacers['count']}, {spacers['area']:.1f} um2, left out")
    if cells["count"] == 0:
        verdict.stop("the database has no standard cells")

    used = cells["area"] + taps["area"] + macros["area"]
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_PCT - UTILIZATION_BAND, UTILIZATION_PCT + UTILIZATION_BAND
    print(f"utilization {utilization:.2f}% (cells, taps and macros over the core)")
    if not low <= utilization < high:
        verdict.fault(f"utilization {utilization:.2f}% does not round to {UTILIZATION_PCT:.0f}%")
    verdict.finish(f"utilization {utilization:.2f}%, target {UTILIZATION_PCT:.0f}% ({low:.1f} to {high:.1f})")


# channels between the bank columns
def check_channels(args):
    verdict = Verdict(f"{args.design}_channels")
    block = open_block(args.odb, args.design, verdict)

    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != BANK_MASTER:
            continue
        match = re.fullmatch(r"u_bank(\d+)", inst.getName())
        if match is None or int(match.group(1)) >= BANKS:
            verdict.fault(f"{inst.getName()} of {BANK_MASTER} is not one of u_bank0 to u_bank{BANKS - 1}")
            continue
        banks[int(match.group(1))] = inst
    if not banks:
        verdict.stop(f"the database has no instance of {BANK_MASTER}")

    absent = 0
    for index in range(BANKS):
        inst = banks.get(index)
        if inst is None:
            verdict.fault(f"u_bank{index} is missing")
            absent += 1
            continue
        box = inst.getBBox()
        print(f"u_bank{index} {inst.getOrient()} {inst.getPlacementStatus()} at "
              f"{microns(box.xMin(), block):.3f} {microns(box.yMin(), block):.3f} to "
              f"{microns(box.xMax(), block):.3f} {microns(box.yMax(), block):.3f}")
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            verdict.fault(f"u_bank{index} is not placed")
            absent += 1
    if absent:
        verdict.finish(f"{BANKS - absent} of {BANKS} banks placed, channels not measured")

    widest = 0.0
    for row in (SOUTH_ROW, NORTH_ROW):
        columns = sorted(row, key=lambda index: banks[index].getBBox().xMin())
        for west, east in zip(columns, columns[1:]):
            west_box, east_box = banks[west].getBBox(), banks[east].getBBox()
            facing = min(west_box.yMax(), east_box.yMax()) - max(west_box.yMin(), east_box.yMin())
            width = microns(east_box.xMin() - west_box.xMax(), block)
            print(f"channel u_bank{west} to u_bank{east}: {width:.3f} um wide, {microns(facing, block):.3f} um long")
            if facing <= 0:
                verdict.fault(f"u_bank{west} and u_bank{east} stand in one row but do not face each other")
            elif width < 0:
                verdict.fault(f"u_bank{west} and u_bank{east} overlap by {-width:.3f} um")
            elif width > CHANNEL_LIMIT_UM:
                verdict.fault(f"channel u_bank{west} to u_bank{east} is {width:.3f} um, over {CHANNEL_LIMIT_UM:.0f} um")
            widest = max(widest, width)

    # the gap between the rows is the spine, which holds the top's logic
    south_top = max(banks[index].getBBox().yMax() for index in SOUTH_ROW)
    north_bottom = min(banks[index].getBBox().yMin() for index in NORTH_ROW)
    spine = microns(north_bottom - south_top, block)
    print(f"spine between the rows: {spine:.3f} um, not a channel, so not held to {CHANNEL_LIMIT_UM:.0f} um")
    if spine <= 0:
        verdict.fault("the north row does not stand above the south row")
    verdict.finish(f"widest channel {widest:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um")


# threshold voltage flavours
def check_slvt(args):
    verdict = Verdict(f"{args.design}_slvt")
    block = open_block(args.odb, args.design, verdict)

    flavors = {}
    cells = 0
    slvt = 0
    left_out = {"tap": 0, "spacer": 0, "macro": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        if kind != "cell":
            left_out[kind] += 1
            continue
        cells += 1
        match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        flavor = match.group(1) if match else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    print(f"rule: SLVT cells have masters ending in {SLVT_SUFFIX}, counted over the standard cells of "
          f"{args.design} alone")
    print(f"left out: {left_out['tap']} taps, {left_out['spacer']} fillers and decaps, "
          f"{left_out['macro']} macros and partitions")
    if cells == 0:
        verdict.stop("the database has no standard cells")

    print(f"standard cells {cells}")
    for flavor in sorted(flavors):
        print(f"flavor {flavor} {flavors[flavor]} ({100.0 * flavors[flavor] / cells:.1f}%)")
    share = 100.0 * slvt / cells
    if share > SLVT_LIMIT_PCT:
        verdict.fault(f"SLVT share {share:.2f}% is over {SLVT_LIMIT_PCT:.0f}%")
    verdict.finish(f"{slvt} of {cells} cells are SLVT ({share:.2f}%), limit {SLVT_LIMIT_PCT:.0f}%")


# hold buffers
def check_hold(args):
    verdict = Verdict(f"{args.design}_hold_buffers")
    block = open_block(args.odb, args.design, verdict)

    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    holds = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if kind_of(master) != "cell":
            continue
        area = area_um2(master, dbu)
        cell_area += area
        if inst.getName().startswith(HOLD_PREFIX):
            holds += 1
            hold_area += area
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    print(f"rule: hold buffers are the instances named {HOLD_PREFIX}*, as repair_timing -hold names them")
    print("rule: the share is of the standard-cell area of this level, taps, fillers, decaps and macros left out")
    if cell_area <= 0:
        verdict.stop("the database has no standard cells")

    print(f"standard-cell area {cell_area:.1f} um2")
    print(f"hold buffers {holds}, {hold_area:.1f} um2")
    for name in sorted(masters):
        print(f"hold master {name} {masters[name]}")
    if holds == 0:
        print(f"no instance is named {HOLD_PREFIX}*, so hold repair has not run here or inserted nothing")
    share = 100.0 * hold_area / cell_area
    if share >= HOLD_LIMIT_PCT:
        verdict.fault(f"hold buffers take {share:.2f}% of the cell area, not under {HOLD_LIMIT_PCT:.0f}%")
    verdict.finish(f"{holds} hold buffers, {share:.2f}% of the cell area, limit below {HOLD_LIMIT_PCT:.0f}%")


# latency to each bank
def check_latency(args):
    verdict = Verdict(f"{args.design}_latency")
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdict.stop(f"cannot read {args.log} ({error.strerror})")
    print(f"bench log {args.log}")

    figures = {}
    passed = False
    for number, line in enumerate(lines, 1):
        if line.startswith("BENCH FAIL"):
            verdict.fault(f"line {number}: {line}")
        elif line.strip() == "BENCH PASS":
            passed = True
        elif line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
            if match is None:
                verdict.stop(f"line {number} is not a figure: {line!r}")
            name, value = match.group(1), int(match.group(2))
            if name in figures:
                verdict.stop(f"line {number} gives {name} a second time")
            figures[name] = value
    if not passed:
        verdict.fault("the run does not end in BENCH PASS")

    measured = []
    for name in sorted(figures):
        match = re.fullmatch(r"latency_bank(\d+)_cycles", name)
        if match and int(match.group(1)) >= BANKS:
            verdict.fault(f"{name} names a bank beyond u_bank{BANKS - 1}")
    for bank in range(BANKS):
        value = figures.get(f"latency_bank{bank}_cycles")
        if value is None:
            print(f"bank {bank}: missing")
            verdict.fault(f"latency_bank{bank}_cycles is missing")
            continue
        print(f"bank {bank}: {value} cycles")
        if value < 0:
            verdict.fault(f"bank {bank} has no measured latency")
        elif value > LATENCY_LIMIT_CYCLES:
            verdict.fault(f"bank {bank} takes {value} cycles, over {LATENCY_LIMIT_CYCLES}")
        measured.append(value)
    worst = f"worst {max(measured)} cycles" if measured else "no bank measured"
    verdict.finish(f"{worst} over {len(measured)} of {BANKS} banks, limit {LATENCY_LIMIT_CYCLES}")


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)

    utilization = checks.add_parser("utilization")
    utilization.add_argument("--odb", required=True)
    utilization.add_argument("--design", default="gfd_bank")
    utilization.set_defaults(run=check_utilization)

    channels = checks.add_parser("channels")
    channels.add_argument("--odb", required=True)
    channels.add_argument("--design", default="gfd_top")
    channels.set_defaults(run=check_channels)

    slvt = checks.add_parser("slvt")
    slvt.add_argument("--odb", required=True)
    slvt.add_argument("--design", required=True)
    slvt.set_defaults(run=check_slvt)

    hold = checks.add_parser("hold")
    hold.add_argument("--odb", required=True)
    hold.add_argument("--design", required=True)
    hold.set_defaults(run=check_hold)

    latency = checks.add_parser("latency")
    latency.add_argument("--log", required=True)
    latency.add_argument("--design", default="gfd_top")
    latency.set_defaults(run=check_latency)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
