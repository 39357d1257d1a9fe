import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TARGETS = os.path.join(ROOT, "scripts", "targets.py")
EDIT = os.path.join(ROOT, "tests", "targets", "edit_odb.py")
OPENROAD = os.environ.get("OPENROAD", "openroad")
BANK_ODB = os.environ.get("NEGATIVE_BANK_ODB", os.path.join(ROOT, "build", "gfd_bank", "6_place.odb"))
TOP_ODB = os.environ.get("NEGATIVE_TOP_ODB", os.path.join(ROOT, "build", "gfd_top", "3_banks.odb"))
WORK = os.environ.get("NEGATIVE_WORK", os.path.join(ROOT, "build", "targets", "negative"))
VERDICT = re.compile(r"^TARGET (PASS|FAIL) (\S+)", re.MULTILINE)


def openroad(script, *arguments):
    command = [OPENROAD, "-no_init", "-no_splash", "-threads", "1", "-python", "-exit", script, *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def verdict(result, name):
    print(result.stdout)
    print(result.stderr, file=sys.stderr)
    found = VERDICT.findall(result.stdout)
    assert len(found) == 1, f"expected one verdict line, found {found}"
    outcome, checked = found[0]
    assert checked == name
    assert (outcome == "PASS") == (result.returncode == 0)
    return outcome


def check(kind, odb_path, design):
    return openroad(TARGETS, kind, "--odb", odb_path, "--design", design)


@pytest.fixture(scope="module")
def edited():
    os.makedirs(WORK, exist_ok=True)
    made = {}

    def build(source, label, *edit):
        if label not in made:
            assert os.path.isfile(source), f"{source} is missing; build it first"
            path = os.path.join(WORK, f"{label}.odb")
            result = openroad(EDIT, "--odb", source, "--out", path, *edit)
            assert result.returncode == 0, result.stdout + result.stderr
            made[label] = path
        return made[label]

    yield build

    # a routed bank's copies take about 100 MB each
    for path in made.values():
        os.remove(path)


def figure(result, pattern):
    match = re.search(pattern, result.stdout)
    assert match, f"no {pattern!r} in the output"
    return float(match.group(1))


# utilization
@pytest.mark.parametrize("pct, outcome", [(54.2, "PASS"), (54.6, "FAIL"), (53.3, "FAIL")])
def test_utilization(edited, pct, outcome):
    path = edited(BANK_ODB, f"utilization_{pct}", "utilization", "--pct", str(pct))
    result = check("utilization", path, "gfd_bank")
    assert verdict(result, "gfd_bank_utilization") == outcome
    assert figure(result, r"utilization ([\d.]+)% \(") == pytest.approx(pct, abs=0.05)


def test_utilization_missing_database():
    result = check("utilization", os.path.join(WORK, "missing.odb"), "gfd_bank")
    assert verdict(result, "gfd_bank_utilization") == "FAIL"
    assert "cannot read" in result.stdout


# channels
@pytest.mark.parametrize("width, outcome", [(11.9, "PASS"), (12.2, "FAIL")])
def test_channels(edited, width, outcome):
    path = edited(TOP_ODB, f"channel_{width}", "channel", "--west", "5", "--east", "6", "--width-um", str(width))
    result = check("channels", path, "gfd_top")
    assert verdict(result, "gfd_top_channels") == outcome
    assert figure(result, r"channel u_bank5 to u_bank6: ([\d.]+) um") == pytest.approx(width, abs=0.001)


def test_channels_missing_bank(edited):
    path = edited(TOP_ODB, "drop_bank7", "drop-bank", "--bank", "7")
    result = check("channels", path, "gfd_top")
    assert verdict(result, "gfd_top_channels") == "FAIL"
    assert "u_bank7 is missing" in result.stdout


def test_channels_wrong_design():
    result = check("channels", BANK_ODB, "gfd_top")
    assert verdict(result, "gfd_top_channels") == "FAIL"
    assert "holds gfd_bank, not gfd_top" in result.stdout


# slvt share
@pytest.mark.parametrize("pct, outcome", [(24.5, "PASS"), (26.0, "FAIL")])
def test_slvt(edited, pct, outcome):
    path = edited(BANK_ODB, f"slvt_{pct}", "slvt", "--pct", str(pct))
    result = check("slvt", path, "gfd_bank")
    assert verdict(result, "gfd_bank_slvt") == outcome
    assert figure(result, r"are SLVT \(([\d.]+)%\)") == pytest.approx(pct, abs=0.05)


def test_slvt_no_cells(edited):
    path = edited(BANK_ODB, "empty", "empty")
    result = check("slvt", path, "gfd_bank")
    assert verdict(result, "gfd_bank_slvt") == "FAIL"
    assert "no standard cells" in result.stdout


# hold-buffer share
@pytest.mark.parametrize("pct, outcome", [(9.5, "PASS"), (10.5, "FAIL")])
def test_hold(edited, pct, outcome):
    path = edited(BANK_ODB, f"hold_{pct}", "hold", "--pct", str(pct))
    result = check("hold", path, "gfd_bank")
    assert verdict(result, "gfd_bank_hold_buffers") == outcome
    assert figure(result, r"hold buffers, ([\d.]+)% of the cell area") == pytest.approx(pct, abs=0.05)


# latency
BENCH_PASS = ["FIGURE latency_cycles 12"] + [f"FIGURE latency_bank{bank}_cycles {11 + bank % 2}" for bank in range(8)] \
    + ["BENCH PASS", "- tb/gfd_tb.sv:268: Verilog $finish", "", "SIGNOFF clock clk 1.000000 7639"]


def latency(tmp_path, lines):
    log = tmp_path / "run.test=latency.log"
    log.write_text("\n".join(lines) + "\n")
    return subprocess.run([sys.executable, TARGETS, "latency", "--log", str(log)], capture_output=True, text=True,
                          timeout=60)


def replace(lines, old, new):
    assert old in lines
    if new is None:
        return [line for line in lines if line != old]
    return [new if line == old else line for line in lines]


def test_latency_pass(tmp_path):
    result = latency(tmp_path, BENCH_PASS)
    assert verdict(result, "gfd_top_latency") == "PASS"
    assert "worst 12 cycles over 8 of 8 banks" in result.stdout


@pytest.mark.parametrize("lines, reason", [
    (replace(BENCH_PASS, "FIGURE latency_bank5_cycles 12", "FIGURE latency_bank5_cycles 13"),
     "bank 5 takes 13 cycles"),
    (replace(BENCH_PASS, "FIGURE latency_bank3_cycles 12", None), "latency_bank3_cycles is missing"),
    (replace(BENCH_PASS, "FIGURE latency_bank6_cycles 11", "FIGURE latency_bank6_cycles -1"),
     "bank 6 has no measured latency"),
    (replace(BENCH_PASS, "FIGURE latency_bank2_cycles 11", "FIGURE latency_bank2_cycles eleven"),
     "is not a figure"),
    (BENCH_PASS + ["FIGURE latency_bank2_cycles 11"], "a second time"),
    (BENCH_PASS + ["FIGURE latency_bank8_cycles 11"], "beyond u_bank7"),
    (replace(BENCH_PASS, "BENCH PASS", "BENCH FAIL: 1 errors in test latency"), "BENCH FAIL"),
    ([], "latency_bank0_cycles is missing"),
], ids=["bank_at_13", "bank_missing", "not_measured", "unparsed", "duplicate", "ninth_bank", "bench_fail", "empty"])
def test_latency_fail(tmp_path, lines, reason):
    result = latency(tmp_path, lines)
    assert verdict(result, "gfd_top_latency") == "FAIL"
    assert reason in result.stdout


def test_latency_missing_log(tmp_path):
    result = subprocess.run([sys.executable, TARGETS, "latency", "--log", str(tmp_path / "none.log")],
                            capture_output=True, text=True, timeout=60)
    assert verdict(result, "gfd_top_latency") == "FAIL"
    assert "cannot read" in result.stdout
