#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/fourstate/gfd_fourstate_tb.sv"
MEMORIES = [ROOT / "tests/cases/fourstate_fakeram_256x64.sv", ROOT / "tests/cases/fourstate_fakeram_256x128.sv"]
PASS = "FOURSTATE PASS"

# Icarus notes that it cannot narrow the sensitivity of always_comb to a
# constant select, and that it skips some of the kit's timing paths; neither
# changes a zero-delay run
NOISE = re.compile(r"sorry: constant selects in always_\* processes|sorry: ifnone with an edge-sensitive path"
                   r"|warning: System task \(\$error\) cannot be synthesized")


class CheckFailure(Exception):
    pass


def clock_gate_model():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckFailure("FLOW_HOME is not set")
    found = sorted((Path(home) / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not found:
        raise CheckFailure("the kit's sequential cell models are missing")
    if "module ICGx1_ASAP7_75t_R" not in found[-1].read_text():
        raise CheckFailure(f"{found[-1]} has no ICGx1_ASAP7_75t_R")
    return found[-1]


def sources(design, replacements):
    files = []
    used = set()
    for name in json.loads(design.read_text())["files"]:
        path = ROOT / name
        if name in replacements:
            path = Path(replacements[name]).resolve()
            used.add(name)
        if not path.is_file():
            raise CheckFailure(f"source {path} does not exist")
        files.append(path)
    unused = set(replacements) - used
    if unused:
        raise CheckFailure(f"--replace names files that the design does not list: {', '.join(sorted(unused))}")
    return files


def run(command, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckFailure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{command[0]} did not finish in {timeout} s (log {log})")
    return result.returncode, time.monotonic() - started


# Icarus 13 returns a wrong count for $countones of a concatenation; an
# assertion built on one then fails at random, so its reports are set aside
# while the defect shows in a probe of the same form
COUNT_PROBE = """module count_probe;
  logic first = 1'b0;
  logic second = 1'b0;
  initial begin
    #1 $display("COUNT %0d", $countones({first, second}));
  end
endmodule
"""


def icarus_miscounts(folder, timeout):
    source = folder / "count_probe.sv"
    source.write_text(COUNT_PROBE)
    binary = folder / "count_probe.vvp"
    code, _ = run(["iverilog", "-g2012", "-o", str(binary), str(source)], folder / "count_probe.log", timeout)
    if code != 0:
        raise CheckFailure(f"Icarus cannot compile {source}")
    code, _ = run(["vvp", "-n", str(binary)], folder / "count_probe.log", timeout)
    text = (folder / "count_probe.log").read_text()
    return code == 0 and "COUNT 0" not in text


def counts_a_concatenation(path, line):
    lines = Path(path).read_text(errors="replace").splitlines()
    for start in range(line - 1, max(line - 8, 0) - 1, -1):
        if re.search(r"\bassert\b", lines[start]):
            return re.search(r"\$countones\s*\(\s*\{", " ".join(lines[start:line])) is not None
    return False


def assertion_reports(lines):
    reports = {}
    for line in lines:
        match = re.match(r"(ERROR|FATAL): (\S+?):(\d+): ?(.*)", line)
        if match:
            reports.setdefault((match.group(2), int(match.group(3)), match.group(4)), []).append(line)
        elif re.search(r"assertion failed", line, re.I):
            reports.setdefault((None, 0, line.strip()), []).append(line)
    return reports


# findings grouped by their text, in order of first appearance
def summary(findings):
    groups = {}
    for line in findings:
        match = re.match(r"FOURSTATE ERROR at clk cycle (\d+) \([^)]*\): (.*)", line)
        if match:
            groups.setdefault(match.group(2), []).append(int(match.group(1)))
        else:
            groups.setdefault(line, []).append(-1)
    return list(groups.items())


def main():
    parser = argparse.ArgumentParser(description="four-state run of gfd_top in Icarus Verilog")
    parser.add_argument("--design", default=str(ROOT / "designs/gfd_top.json"))
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--memory", action="append", default=[], help="memory model in place of the project's")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    result_file = folder / "result.txt"
    if result_file.exists():
        result_file.unlink()
    try:
        replacements = dict(item.split("=", 1) for item in args.replace)
        files = sources(Path(args.design), replacements)
        memories = [Path(path).resolve() for path in args.memory] or MEMORIES
        for path in memories + [BENCH]:
            if not path.is_file():
                raise CheckFailure(f"{path} does not exist")
        files += memories + [clock_gate_model(), BENCH]
        for name, copy in replacements.items():
            print(f"fourstate: {copy} in place of {name}")

        # compile
        binary = folder / "fourstate.vvp"
        code, build_time = run(["iverilog", "-g2012", "-s", "gfd_fourstate_tb", "-o", str(binary)]
                               + [os.path.relpath(path, ROOT) for path in files], folder / "iverilog.log", args.timeout)
        messages = [line for line in (folder / "iverilog.log").read_text(errors="replace").splitlines()
                    if line.strip() and not NOISE.search(line)]
        errors = [line for line in messages if re.search(r": error:|syntax error|: sorry:|I give up", line)]
        if code != 0:
            listing = "\n".join(errors or messages[-10:])
            raise CheckFailure(f"Icarus cannot compile the sources (log {folder / 'iverilog.log'}):\n{listing}")

        # run
        code, run_time = run(["vvp", "-n", str(binary)], folder / "vvp.log", args.timeout)
        lines = (folder / "vvp.log").read_text(errors="replace").splitlines()
        results = [line for line in lines if line.startswith(("FOURSTATE PASS", "FOURSTATE FAIL"))]
        findings = [line for line in lines if line.startswith("FOURSTATE ERROR")]
        for text, cycles in summary(findings):
            span = f"clk cycle {cycles[0]}" if len(cycles) == 1 else f"{len(cycles)} times, clk cycles {cycles[0]} to {cycles[-1]}"
            print(f"fourstate: {text} ({span})")
        if code != 0:
            raise CheckFailure(f"vvp exited with {code} (log {folder / 'vvp.log'})")

        # assertions of the RTL
        reports = assertion_reports(lines)
        failed = []
        miscounts = None
        for (path, line, message), occurrences in reports.items():
            where = f"{path}:{line}" if path else "the run"
            if path and Path(ROOT / path).is_file() and counts_a_concatenation(ROOT / path, line):
                if miscounts is None:
                    miscounts = icarus_miscounts(folder, args.timeout)
                if miscounts:
                    print(f"fourstate: {len(occurrences)} reports of {where} ({message}) set aside, since Icarus "
                          f"miscounts $countones of a concatenation")
                    continue
            print(f"fourstate: assertion at {where} failed {len(occurrences)} times: {message}")
            failed.append(where)
        if len(results) != 1 or not results[0].startswith(PASS) or findings or failed:
            last = results[-1] if results else (lines[-1] if lines else "no output")
            if failed and results and results[0].startswith(PASS):
                last = f"{len(failed)} assertions of the RTL failed"
            raise CheckFailure(f"{last.removeprefix('FOURSTATE FAIL: ')} (log {folder / 'vvp.log'})")
        print(f"{results[0]}; build {build_time:.1f} s, run {run_time:.1f} s")
        result_file.write_text(results[0] + "\n")
        return 0
    except CheckFailure as problem:
        sys.stdout.flush()
        print(f"FOURSTATE FAIL: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
