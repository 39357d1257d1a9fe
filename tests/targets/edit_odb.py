import argparse
import math
import os
import re
import sys

import odb

FILLER_BUFFER = "BUFx2_ASAP7_75t_R"
FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")


def is_cell(master):
    name = master.getName()
    return (not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER")
            and not name.startswith(("TAPCELL", "FILLER", "DECAP")))


def area(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def unique_name(block, prefix, start):
    index = start
    while block.findInst(f"{prefix}{index}") is not None:
        index += 1
    return index


def add_cells(block, master, prefix, count):
    index = unique_name(block, prefix, 0)
    for _ in range(count):
        index = unique_name(block, prefix, index)
        odb.dbInst_create(block, master, f"{prefix}{index}")


# utilization, by extra buffers or fewer cells
def set_utilization(db, block, args):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / (dbu * dbu)
    used = sum(area(inst.getMaster(), dbu) for inst in block.getInsts()
               if is_cell(inst.getMaster()) or inst.getMaster().isBlock()
               or inst.getMaster().getType() == "CORE_WELLTAP")
    wanted = args.pct / 100.0 * core_area
    buffer = db.findMaster(FILLER_BUFFER)
    if wanted > used:
        add_cells(block, buffer, "utilization_extra", math.ceil((wanted - used) / area(buffer, dbu)))
        return
    for inst in list(block.getInsts()):
        if used <= wanted:
            break
        if is_cell(inst.getMaster()):
            used -= area(inst.getMaster(), dbu)
            odb.dbInst_destroy(inst)


# slvt share, by swapping flavours
def set_slvt(db, block, args):
    cells = [inst for inst in block.getInsts() if is_cell(inst.getMaster())]
    wanted = math.ceil(args.pct / 100.0 * len(cells))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        match = FLAVOR.match(inst.getMaster().getName())
        if match is None:
            continue
        if slvt < wanted and match.group(2) != "SL":
            other = db.findMaster(f"{match.group(1)}_ASAP7_75t_SL")
            step = 1
        elif slvt > wanted and match.group(2) == "SL":
            other = db.findMaster(f"{match.group(1)}_ASAP7_75t_R")
            step = -1
        else:
            continue
        if other is not None and inst.swapMaster(other):
            slvt += step
        if slvt == wanted:
            break


# hold share, by adding hold-named buffers or renaming some
def set_hold(db, block, args):
    dbu = block.getDbUnitsPerMicron()
    cells = [inst for inst in block.getInsts() if is_cell(inst.getMaster())]
    cell_area = sum(area(inst.getMaster(), dbu) for inst in cells)
    holds = [inst for inst in cells if inst.getName().startswith("hold")]
    hold_area = sum(area(inst.getMaster(), dbu) for inst in holds)
    share = args.pct / 100.0
    buffer = db.findMaster(FILLER_BUFFER)
    if hold_area < share * cell_area:
        count = math.ceil((share * cell_area - hold_area) / (area(buffer, dbu) * (1 - share)))
        add_cells(block, buffer, "hold", count)
        return
    for inst in holds:
        if hold_area < share * cell_area:
            break
        hold_area -= area(inst.getMaster(), dbu)
        inst.rename(f"repair_{inst.getName()}")


# channel width, by moving the east bank of a pair
def set_channel(db, block, args):
    west = block.findInst(f"u_bank{args.west}")
    east = block.findInst(f"u_bank{args.east}")
    dbu = block.getDbUnitsPerMicron()
    shift = round(args.width_um * dbu) - (east.getBBox().xMin() - west.getBBox().xMax())
    x, y = east.getLocation()
    status = east.getPlacementStatus()
    east.setPlacementStatus("PLACED")
    east.setLocation(x + shift, y)
    east.setPlacementStatus(status)


def drop_bank(db, block, args):
    odb.dbInst_destroy(block.findInst(f"u_bank{args.bank}"))


def empty(db, block, args):
    for inst in list(block.getInsts()):
        odb.dbInst_destroy(inst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    edits = parser.add_subparsers(dest="edit", required=True)
    for name, run in (("utilization", set_utilization), ("slvt", set_slvt), ("hold", set_hold)):
        edit = edits.add_parser(name)
        edit.add_argument("--pct", type=float, required=True)
        edit.set_defaults(run=run)
    channel = edits.add_parser("channel")
    channel.add_argument("--west", type=int, required=True)
    channel.add_argument("--east", type=int, required=True)
    channel.add_argument("--width-um", type=float, required=True)
    channel.set_defaults(run=set_channel)
    bank = edits.add_parser("drop-bank")
    bank.add_argument("--bank", type=int, required=True)
    bank.set_defaults(run=drop_bank)
    edits.add_parser("empty").set_defaults(run=empty)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None:
        sys.exit(f"edit_odb: cannot read {args.odb}")
    block = db.getChip().getBlock()
    args.run(db, block, args)
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
