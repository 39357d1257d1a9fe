#!/usr/bin/env python3
"""Hold the flat figures at every bank pin to the bank's port budgets.

Usage: flat_budgets.py --budgets MODE=SDC ... --figures FILE ... --out TABLE

The budgets are the bank's hand-off constraints of each mode, and the
figures the files that flat timing writes at the bank pins, one for each
mode and corner. Setup is judged at SS against the maximum delays and hold
at FF against the minimum ones. The table gives the worst pin of every
group in every bank copy, and the last line is BUDGETS PASS or BUDGETS FAIL.
"""
import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(
    r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*\s-(min|max)\s.*\[get_ports \{([^}]+)\}\]\s*$")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


def read_budgets(path):
    budgets = {}
    for line in Path(path).read_text().splitlines():
        match = DELAY.match(line)
        if not match:
            continue
        direction, value, side, ports = match.groups()
        for port in ports.split():
            budgets.setdefault(port, {"direction": direction})[side] = float(value)
    if not budgets:
        raise ValueError(f"{path}: no port delays")
    return budgets


def read_figures(path):
    header = {}
    pins = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: no end line, so the session stopped early")
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "pin":
            if len(fields) != 8:
                raise ValueError(f"{path}: cannot read '{line}'")
            bank, port, direction, late, early = fields[1:6]
            pins.append({"bank": bank, "port": port, "direction": direction,
                         "late": None if late == "-" else float(late),
                         "early": None if early == "-" else float(early)})
        elif fields[0] in ("mode", "corner", "period_ps", "bank_uncertainty_ps", "reference"):
            header[fields[0]] = fields[1:]
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    for key in ("mode", "corner"):
        if key not in header:
            raise ValueError(f"{path}: no {key} line")
    return header["mode"][0], header["corner"][0].upper(), pins


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--budgets", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--figures", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = {}
    for item in args.budgets:
        mode, _, path = item.partition("=")
        budgets[mode] = read_budgets(path)
    figures = {}
    for path in args.figures:
        mode, corner, pins = read_figures(path)
        figures[mode, corner] = pins

    rows = []
    overruns = []
    untimed = []
    for mode in sorted(budgets):
        for check, corner, side in CHECKS:
            if (mode, corner) not in figures:
                raise ValueError(f"no figures of {mode} at {corner}")
            worst = {}
            seen = set()
            for pin in figures[mode, corner]:
                budget = budgets[mode].get(pin["port"])
                if budget is None or side not in budget:
                    continue
                seen.add((pin["bank"], pin["port"]))
                key = (pin["bank"], group_of(pin["port"]))
                figure = pin["late"] if side == "max" else pin["early"]
                if figure is None:
                    untimed.append(f"untimed {mode} {check} {pin['bank']}/{pin['port']}")
                    worst.setdefault(key, None)
                    continue
                # the latest figure may not exceed the maximum, and the earliest must reach the minimum
                margin = budget[side] - figure if side == "max" else figure - budget[side]
                entry = (margin, figure, budget[side], pin["port"], budget["direction"])
                if worst.get(key) is None or margin < worst[key][0]:
                    worst[key] = entry
            if not any(entry is not None for entry in worst.values()):
                raise ValueError(f"no bank pin has a figure in {mode} at {corner}")
            banks = sorted({pin["bank"] for pin in figures[mode, corner]})
            for bank in banks:
                for port in budgets[mode]:
                    if (bank, port) not in seen and side in budgets[mode][port]:
                        raise ValueError(f"{bank}/{port} has a budget in {mode} but no figure at {corner}")
            for (bank, group), entry in sorted(worst.items()):
                if entry is None:
                    rows.append(f"{bank:8} {group:20} {'-':7} {mode:6} {check:6} {'-':>8} {'-':>8} {'-':>8}  untimed")
                    continue
                margin, figure, limit, port, direction = entry
                rows.append(f"{bank:8} {group:20} {direction:7} {mode:6} {check:6} {figure:8.1f} {limit:8.1f} "
                            f"{margin:8.1f}  {port}")
                if margin < 0:
                    overruns.append(f"overrun {mode} {check} {bank}/{port} {figure:.1f} ps against {limit:.1f} ps "
                                    f"({-margin:.1f} ps over)")

    verdict = "BUDGETS FAIL" if overruns else "BUDGETS PASS"
    lines = ["Figures against the bank's port budgets: setup at SS against the maximum delays, hold at FF against "
             "the minimum ones, in ps from the clock at the bank's reference register. The margin is negative on "
             "an overrun.", "",
             f"{'bank':8} {'group':20} {'side':7} {'mode':6} {'check':6} {'figure':>8} {'budget':>8} {'margin':>8}  "
             "worst pin"]
    lines += rows + [""] + overruns + untimed + [verdict]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in overruns[:20]:
        print(line)
    if untimed:
        print(f"{len(untimed)} pins with a budget have no figure (listed in {args.out})")
    print(verdict)
    return 1 if overruns else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"flat_budgets.py: {error}")
