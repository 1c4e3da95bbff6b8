#!/usr/bin/env python3
# ============================================================================
# selftest.py : scripts/rebudget.py on made-up flat tables, good and broken
# ============================================================================
#
# Usage: tests/rebudget/selftest.py OUT_DIR   (tests/rebudget/run.sh)
#
# Each case writes its four flat tables into a folder of its own, runs
# scripts/rebudget.py on them as the flat timing script would, and compares
# the exit status and one line of its output with what the case expects.

import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent.parent
REBUDGET = PROJECT_DIR / "scripts" / "rebudget.py"

# The first constraint set and its port budgets, which the expected figures
# below count from
FIRST_SET = ["runs/rebudget/before", "runs/rebudget/before/vai_partition.budget.toml"]
INSTANCES = ("u_partition_sw", "u_partition_nw", "u_partition_se", "u_partition_ne")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")

# The partition's ports as the flat tables list them, and whether a port
# has timed paths in the shift mode's tables
PORTS = [
    ("clk", "input", None),
    ("result_valid", "output", True),
    ("rst_n", "input", True),
    ("scan_en", "input", None),
    ("setup_done", "output", True),
    ("setup_valid", "input", True),
    ("weight_valid", "input", True),
    ("wr_credit", "output", True),
    ("wr_valid", "input", True),
    ("result_data", "output", False),
    ("scan_in", "input", True),
    ("scan_out", "output", True),
    ("setup_data", "input", False),
    ("setup_done_slot", "output", True),
    ("weight_data", "input", False),
    ("wr_attr", "input", False),
    ("wr_data", "input", False),
    ("wr_slot", "input", False),
]

# Budgeted slack in the partition alone and the flat slack, each a pair of
# setup and hold, for every port with paths; the flat figures leave
# 200 ps of setup and 30 ps of hold over the budget
BUDGET = {"ss": (150.0, 100.0), "ff": (250.0, 60.0)}
FLAT = {"ss": (350.0, 130.0), "ff": (450.0, 90.0)}
SHIFT_SETUP = 5000.0


def tables(changes=()):
    """Rows per (mode, corner); changes are (mode, corner, instance, port, column, value)."""
    result = {}
    for mode in MODES:
        for corner in CORNERS:
            rows = {}
            for instance in INSTANCES:
                for port, direction, in_shift in PORTS:
                    timed = in_shift is not None and (mode == "func" or in_shift)
                    if timed:
                        extra = SHIFT_SETUP if mode == "shift" else 0.0
                        values = [BUDGET[corner][0] + extra, FLAT[corner][0] + extra,
                                  BUDGET[corner][1], FLAT[corner][1]]
                    else:
                        values = [None] * 4
                    rows[(instance, port)] = [direction] + values
            result[(mode, corner)] = rows
    for mode, corner, instance, port, column, value in changes:
        result[(mode, corner)][(instance, port)][column] = value
    return result


def write_tables(folder, data, broken_line=None, leave_out=None):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for (mode, corner), rows in data.items():
        if (mode, corner) == leave_out:
            continue
        lines = [f"# Made by tests/rebudget/selftest.py: mode {mode}, corner {corner}",
                 "instance         port             dir    budget_setup   flat_setup  budget_hold    flat_hold"]
        for (instance, port), (direction, *values) in rows.items():
            cells = ["-" if value is None else f"{value:.1f}" for value in values]
            lines.append(f"{instance:<16} {port:<16} {direction:<6} " + " ".join(f"{cell:>12}" for cell in cells))
        if broken_line and (mode, corner) == ("func", "ss"):
            lines.insert(5, broken_line)
        (folder / f"flat_{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")


def run(arguments):
    completed = subprocess.run([sys.executable, str(REBUDGET)] + arguments,
                               capture_output=True, text=True, cwd=PROJECT_DIR)
    return completed.returncode, completed.stdout + completed.stderr


def sdc_min(path, port):
    match = re.search(rf"-min\s+(-?\d+)\s+\[get_ports {port}\]", path.read_text())
    if not match:
        raise AssertionError(f"{path} has no -min for {port}")
    return int(match.group(1))


def sdc_max(path, port):
    match = re.search(rf"-max\s+(-?\d+)\s+\[get_ports {port}\]", path.read_text())
    if not match:
        raise AssertionError(f"{path} has no -max for {port}")
    return int(match.group(1))


def main(out):
    out = Path(out).resolve()
    results = []

    def case(name, expect_status, pattern, arguments, extra=None):
        status, text = run(arguments)
        problems = []
        if (status == 0) != (expect_status == 0):
            problems.append(f"exit {status}, expected {'0' if expect_status == 0 else 'non-zero'}")
        if pattern and not re.search(pattern, text, re.MULTILINE):
            problems.append(f"no line matching '{pattern}'")
        if extra and not problems:
            try:
                extra()
            except AssertionError as error:
                problems.append(str(error))
        verdict = "PASS" if not problems else "FAIL"
        results.append(verdict)
        print(f"selftest {verdict}: {name}" + (f" ({'; '.join(problems)})" if problems else ""))
        if problems:
            print("  " + "\n  ".join(text.strip().splitlines()[-6:]))

    # check: every flat slack at or above its budget
    folder = out / "check_good"
    write_tables(folder, tables())
    case("check passes on flat slacks above their budgets", 0, r"^REBUDGET PASS", ["check", str(folder)])

    # check: one hold slack at SS below its budget, the corner a -min from
    # FF alone did not bound
    folder = out / "check_hold_ss"
    write_tables(folder, tables([("func", "ss", "u_partition_se", "wr_credit", 4, 95.0)]))
    case("check fails on a hold slack at SS below its budget", 1,
         r"^rebudget: miss func ss u_partition_se/wr_credit hold: flat 95\.0 ps below budget 100\.0 ps",
         ["check", str(folder)])

    # check: a setup slack at FF below its budget
    folder = out / "check_setup_ff"
    write_tables(folder, tables([("shift", "ff", "u_partition_nw", "scan_in", 2, 5200.0)]))
    case("check fails on a setup slack at FF below its budget", 1,
         r"^rebudget: miss shift ff u_partition_nw/scan_in setup", ["check", str(folder)])

    # check: a negative flat slack fails even where the budget is lower
    folder = out / "check_negative"
    write_tables(folder, tables([("func", "ff", "u_partition_ne", "rst_n", 3, -20.0),
                                 ("func", "ff", "u_partition_ne", "rst_n", 4, -5.0)]))
    case("check fails on a negative flat slack", 1, r"^FLAT FAIL: 1 flat port slacks negative",
         ["check", str(folder)])

    # check: an unparsed line and a missing table
    folder = out / "check_unparsed"
    write_tables(folder, tables(), broken_line="u_partition_sw   wr_slot   input   12.0 oops")
    case("check fails on an unparsed line", 1, r"^REBUDGET FAIL: .*unparsed line", ["check", str(folder)])
    folder = out / "check_missing"
    write_tables(folder, tables(), leave_out=("shift", "ff"))
    case("check fails on a missing table", 1, r"^REBUDGET FAIL: no flat table", ["check", str(folder)])

    # write: -min from the earliest top time over both corners. Output
    # wr_credit's flat hold at SS is 40 ps above the budget in every
    # instance but 10 ps above it in u_partition_se, so the top's earliest
    # time is 0 + 110 - 100 = 10 ps there, and -min is 10 - 10 = 0. At FF
    # it is 30 ps everywhere, which alone would give 20.
    folder = out / "write_corners"
    changes = [(mode, "ss", instance, "wr_credit", 4, 140.0) for mode in MODES for instance in INSTANCES]
    changes += [(mode, "ss", "u_partition_se", "wr_credit", 4, 110.0) for mode in MODES]

    # scan_in's hold leaves room for a -min of 140 ps, and rst_n's setup
    # asks for a -max of 70 ps, so no single window fits every input
    changes += [(mode, corner, instance, "scan_in", 4, BUDGET[corner][1] + 150.0)
                for mode in MODES for corner in CORNERS for instance in INSTANCES]
    changes += [(mode, corner, instance, "rst_n", 2, FLAT[corner][0] + 400.0 + (SHIFT_SETUP if mode == "shift" else 0))
                for mode in MODES for corner in CORNERS for instance in INSTANCES]
    write_tables(folder, tables(changes))
    written = out / "write_corners_out"

    def corners_bound():
        found = sdc_min(written / "vai_partition_func.sdc", "wr_credit")
        if found != 0:
            raise AssertionError(f"wr_credit -min {found} ps, expected 0 from the SS table")
        found = sdc_min(written / "vai_partition_func.sdc", "rst_n")
        if found != 20:
            raise AssertionError(f"rst_n -min {found} ps, expected 20 from the FF table")
        # -max: the top's latest time is 650 + 150 - 350 = 450 ps at SS, so
        # -max is 470; at FF 650 + 250 - 450 is also 450
        found = sdc_max(written / "vai_partition_func.sdc", "wr_credit")
        if found != 470:
            raise AssertionError(f"wr_credit -max {found} ps, expected 470")
        # Every port's window, and the '*' window that binds the rest, is a
        # [min, max] pair
        with (written / "vai_partition.budget.toml").open("rb") as file:
            entries = tomllib.load(file)["timing"]["port"]
        for entry in entries:
            for key in ("input_ns", "output_ns", "input_pct", "output_pct"):
                if key in entry and entry[key][0] > entry[key][1]:
                    raise AssertionError(f"timing.port {entry['name']} {entry['modes']} {key} = {entry[key]}")
        if not any(entry["name"] == ["*"] for entry in entries):
            raise AssertionError("the port budgets have no '*' entry")
        table = (written / "rebudget.txt").read_text()
        if not re.search(r"^wr_credit\s+output\s+func\s.*u_partition_se\s+func_ss\s*$", table, re.MULTILINE):
            raise AssertionError("rebudget.txt does not name u_partition_se at func_ss for wr_credit's hold")

    case("write takes -min from the SS table where SS binds, in valid port windows", 0, r"^rebudget: wrote .*rebudget\.txt",
         ["write", str(folder), str(written)] + FIRST_SET, corners_bound)

    # write: a -max that leaves the partition negative setup slack fails
    folder = out / "write_short"
    changes = [(mode, corner, instance, "wr_valid", 2, BUDGET[corner][0] - 400.0 + (SHIFT_SETUP if mode == "shift" else 0))
               for mode in MODES for corner in CORNERS for instance in INSTANCES]
    write_tables(folder, tables(changes))
    case("write fails where the new -max leaves the partition negative setup slack", 1,
         r"^REBUDGET FAIL: wr_valid -max \d+ ps leaves the partition -\d+(\.\d+)? ps of setup slack in func at SS",
         ["write", str(folder), str(out / "write_short_out")] + FIRST_SET)

    failed = results.count("FAIL")
    if failed or not results:
        print(f"SELFTEST FAIL: {failed} of {len(results)} rebudget cases failed")
        return 1
    print(f"SELFTEST PASS: {len(results)} rebudget cases")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: selftest.py OUT_DIR", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
