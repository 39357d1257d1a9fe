#!/usr/bin/env python3
import argparse
import csv
import re
import sys

BANKS = 8
GROUPS = ("result", "probe", "eviction")
COLUMNS = ["bank"] + [f"{group}_{field}" for group in GROUPS for field in ("count", "min", "mean", "max")]

# results and back-invalidations are held to the limit, eviction messages have no bound
LIMITED = ("result", "probe")
LABELS = {"result": "result", "probe": "back-invalidation", "eviction": "eviction"}

STATS = r"(\d+) min (-|\d+) mean (-|\d+\.\d+) max (-|\d+)"
BANK_LINE = re.compile(rf"LATENCY bank (\d+) result {STATS} probe {STATS} eviction {STATS}")
UNBANKED_LINE = re.compile(rf"LATENCY unbanked result {STATS}")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)")


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        sys.exit(f"{path}: cannot read ({error.strerror})")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or len(verdicts) > 1:
        sys.exit(f"{path}: the run does not end in a single BENCH PASS ({verdicts[-1] if verdicts else 'no BENCH line'})")
    return lines


def stats(values):
    count, low, mean, high = values
    if int(count) == 0:
        return ["0", "", "", ""]
    if "-" in (low, mean, high):
        raise ValueError("figures missing for a nonzero count")
    return [count, low, mean, high]


def write_rst(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(*([header] + rows))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def span(row, group):
    if row[f"{group}_count"] in ("", "0"):
        return "none"
    return f"{row[f'{group}_min']} / {row[f'{group}_mean']} / {row[f'{group}_max']}"


# latency run log to table
def latency_table(args):
    rows = {}
    for number, line in enumerate(read_log(args.log), 1):
        if not line.startswith("LATENCY "):
            continue
        bank_match = BANK_LINE.fullmatch(line.strip())
        unbanked_match = UNBANKED_LINE.fullmatch(line.strip())
        try:
            if bank_match:
                name = bank_match.group(1)
                values = bank_match.groups()[1:]
                cells = stats(values[0:4]) + stats(values[4:8]) + stats(values[8:12])
            elif unbanked_match:
                name = "none"
                cells = stats(unbanked_match.groups()) + [""] * 8
            else:
                raise ValueError("unknown layout")
        except ValueError as error:
            sys.exit(f"{args.log}: line {number} cannot be read ({error}): {line}")
        if name in rows:
            sys.exit(f"{args.log}: line {number} gives bank {name} a second time")
        rows[name] = [name] + cells
    if not rows:
        sys.exit(f"{args.log}: no LATENCY line")

    order = sorted((name for name in rows if name != "none"), key=int) + [name for name in rows if name == "none"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for name in order:
            writer.writerow(rows[name])

    if args.rst:
        records = [dict(zip(COLUMNS, rows[name])) for name in order]
        header = ["Bank", "Results", "Result (min / mean / max)", "Back-invalidations",
                  "Back-invalidation (min / mean / max)", "Evictions", "Eviction (min / mean / max)"]
        body = [[record["bank"] if record["bank"] != "none" else "no bank",
                 record["result_count"], span(record, "result"),
                 record["probe_count"] or "", span(record, "probe") if record["probe_count"] else "",
                 record["eviction_count"] or "", span(record, "eviction") if record["eviction_count"] else ""]
                for record in records]
        write_rst(args.rst, [
            f"Latency of each bank in the latency run (``{args.run}``, ``{args.command}``).",
            "Each request is sent alone, so none meets contention. Latency is counted in clock cycles from the",
            "fabric port register (cycle 0) to the result or invalidation port register. Results and",
            "back-invalidations are held to 12 cycles, and eviction messages have no bound. The last row holds",
            "the requests that reach no bank (codes 2 to 5).",
            "",
        ] + rst_table(header, body))
    print(f"latency table: {len(rows)} rows from {args.log} in {args.csv}")


# latency table against the limit
def latency_check(args):
    faults = []
    try:
        with open(args.csv, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                sys.exit(f"latency check: FAIL, {args.csv} has columns {reader.fieldnames}, not {COLUMNS}")
            records = list(reader)
    except OSError as error:
        sys.exit(f"latency check: FAIL, cannot read {args.csv} ({error.strerror})")

    banks = {}
    for record in records:
        name = record["bank"]
        if name == "none":
            continue
        if not name.isdigit() or int(name) >= BANKS:
            faults.append(f"row {name} names no bank of u_bank0 to u_bank{BANKS - 1}")
        elif name in banks:
            faults.append(f"bank {name} has two rows")
        else:
            banks[name] = record

    worst = -1
    for bank in range(BANKS):
        record = banks.get(str(bank))
        if record is None:
            faults.append(f"bank {bank} is missing from the table")
            continue
        for group in LIMITED:
            try:
                count = int(record[f"{group}_count"] or 0)
                high = int(record[f"{group}_max"] or -1)
            except ValueError:
                faults.append(f"bank {bank} {LABELS[group]} row cannot be read")
                continue
            if count == 0 or high < 0:
                faults.append(f"bank {bank} has no {LABELS[group]} latency")
                continue
            worst = max(worst, high)
            if high > args.limit:
                faults.append(f"bank {bank} {LABELS[group]} takes {high} cycles, over {args.limit}")
        print(f"bank {bank}: result {span(record, 'result')}, back-invalidation {span(record, 'probe')}, "
              f"eviction {span(record, 'eviction')}")

    for fault in faults:
        print(f"fault: {fault}")
    summary = f"worst {worst} cycles over {len(banks)} of {BANKS} banks, limit {args.limit}"
    if faults:
        print(f"latency check: FAIL, {summary}, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        sys.exit(1)
    print(f"latency check: pass, {summary}")


# throughput runs to table
def throughput_table(args):
    rows = []
    for entry in args.run:
        try:
            name, plusargs, figure, target, path = entry.split("|")
        except ValueError:
            sys.exit(f"--run {entry!r} is not NAME|PLUSARGS|FIGURE|TARGET|LOG")
        figures = {}
        for number, line in enumerate(read_log(path), 1):
            if line.startswith("FIGURE "):
                match = FIGURE_LINE.fullmatch(line.strip())
                if match is None:
                    sys.exit(f"{path}: line {number} is not a figure: {line}")
                figures[match.group(1)] = match.group(2)
        if figure not in figures:
            sys.exit(f"{path}: no FIGURE {figure}")
        rows.append([name, plusargs, figures[figure], target])
        print(f"{name}: {figures[figure]} requests per 1000 cycles")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "plusargs", "requests_per_kcycle", "target"])
        writer.writerows(rows)
    if args.rst:
        header = ["Run", "Plusargs", "Requests per 1000 cycles", "Target"]
        body = [[name, f"``{plusargs}``", value, f"at least {target}" if target else "none"]
                for name, plusargs, value, target in rows]
        write_rst(args.rst, [f"Throughput from the bench runs, made by ``{args.command}``.", ""] + rst_table(header, body))
    print(f"throughput table: {len(rows)} runs in {args.csv}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    table = steps.add_parser("latency-table")
    table.add_argument("--log", required=True)
    table.add_argument("--csv", required=True)
    table.add_argument("--rst")
    table.add_argument("--run", default="")
    table.add_argument("--command", default="")
    table.set_defaults(run_step=latency_table)

    check = steps.add_parser("latency-check")
    check.add_argument("--csv", required=True)
    check.add_argument("--limit", type=int, required=True)
    check.set_defaults(run_step=latency_check)

    throughput = steps.add_parser("throughput-table")
    throughput.add_argument("--run", action="append", required=True)
    throughput.add_argument("--csv", required=True)
    throughput.add_argument("--rst")
    throughput.add_argument("--command", default="")
    throughput.set_defaults(run_step=throughput_table)

    args = parser.parse_args()
    args.run_step(args)


if __name__ == "__main__":
    main()
