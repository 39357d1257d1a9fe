#!/usr/bin/env python3
"""Copy a SPEF with extra ground capacitance on the clock net of its first SRAM.

The net is the first one whose connections include the clock pin of a
fakeram macro, so the added load slows that leaf of the tree and the SRAMs
and flops on it arrive late.
"""
import argparse
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--add-ff", type=float, default=1000.0, help="capacitance added to the net, in fF")
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = source.readlines()

    scale = None
    names = {}
    for line in lines:
        if line.startswith("*C_UNIT"):
            _, number, unit = line.split()
            scale = float(number) * UNITS[unit.upper()]
        elif line.startswith("*D_NET"):
            break
        else:
            match = re.match(r"^(\*\d+) (\S+)$", line.strip())
            if match:
                names[match.group(1)] = match.group(2)
    if scale is None:
        sys.exit(f"{args.spef}: no *C_UNIT line")
    added = args.add_ff * 1e-15 / scale

    # first net that reaches a macro's clock pin
    header = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            header = index
        elif header is not None and re.match(r"^\*I \S+:clk I \*D fakeram", line):
            break
    else:
        sys.exit(f"{args.spef}: no net reaches a fakeram clock pin")

    _, net, total = lines[header].split()
    lines[header] = f"*D_NET {net} {float(total) + added:.9g}\n"
    index = header
    while not lines[index].startswith("*CAP"):
        index += 1
    fields = lines[index + 1].split()
    if len(fields) != 3:
        sys.exit(f"{args.spef}: first capacitance of {net} is a coupling entry")
    lines[index + 1] = f"{fields[0]} {fields[1]} {float(fields[2]) + added:.9g}\n"

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{names.get(net, net)}: {float(total) / 1e-15 * scale:.1f} fF raised by {args.add_ff:.1f} fF")


if __name__ == "__main__":
    main()
