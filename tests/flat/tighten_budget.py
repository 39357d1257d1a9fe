#!/usr/bin/env python3
"""Copy a bank's hand-off constraints with the budget of one pin group cut.

Every -max input or output delay of the group's ports is set to the given
value, so that the top's flat figures at those pins overrun it.
"""
import argparse
import re
import sys

DELAY = re.compile(r"^(set_(?:input|output)_delay\s+)(-?[\d.]+)(\s.*\s-max\s.*\[get_ports \{([^}]+)\}\]\s*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--group", default="slot_block", help="pin group, the port name without its index")
    parser.add_argument("--max-ps", type=float, default=100.0, help="budget given to the group, in ps")
    args = parser.parse_args()

    with open(args.sdc) as source:
        lines = source.readlines()
    changed = 0
    for index, line in enumerate(lines):
        match = DELAY.match(line.rstrip("\n"))
        if not match:
            continue
        ports = match.group(4).split()
        if all(re.sub(r"\[\d+\]$", "", port) == args.group for port in ports):
            lines[index] = f"{match.group(1)}{args.max_ps:.4f}{match.group(3)}\n"
            changed += 1
    if not changed:
        sys.exit(f"{args.sdc}: no -max delay on the group {args.group}")

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{args.group}: {changed} maximum delays set to {args.max_ps:.1f} ps")


if __name__ == "__main__":
    main()
