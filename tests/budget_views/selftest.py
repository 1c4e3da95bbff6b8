#!/usr/bin/env python3
# ============================================================================
# selftest.py : scripts/budget_views.py on a made-up view, good and broken
# ============================================================================
#
# Usage: tests/budget_views/selftest.py OUT_DIR   (tests/budget_views/run.sh)
#
# Each case writes a small partition view for SS and FF, the other view
# files, four budget tables and two constraint sets into a folder of its
# own, runs scripts/budget_views.py on them and compares the exit status
# and one line of its output, and in the good cases the offset checks of
# the written view, with what the case expects.

import re
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent.parent
SCRIPT = PROJECT_DIR / "scripts" / "budget_views.py"
DESIGN = "vai_partition"

# One input check pair per pin, the scalar form that write_timing_model
# writes: (pin, hold rise, hold fall, setup rise, setup fall)
PINS = [("rst_n", 50.0, 49.0, -31.0, -24.0),
        ("wr_data[1]", 91.0, 93.0, -71.0, -67.0),
        ("wr_data[0]", 90.0, 92.0, -70.0, -66.0)]


def view(corner, time_unit="1ps", pins=PINS, drop_setup=None):
    lines = ['library("%s_%s") {' % (DESIGN, corner),
             f'  time_unit                      : "{time_unit}";',
             '  cell("%s") {' % DESIGN,
             '    pin("clk") {', '      direction : input;', '      clock : true;', '    }',
             '    pin("result_valid") {', '      direction : output;', '      timing() {',
             '        related_pin : "clk";', '        timing_type : rising_edge;',
             '        cell_rise(scalar) {', '          values("205.00000");', '        }',
             '      }', '    }']
    for name, hold_rise, hold_fall, setup_rise, setup_fall in pins:
        lines += ['    pin("%s") {' % name, '      direction : input;']
        checks = [("hold_rising", hold_rise, hold_fall)]
        if name != drop_setup:
            checks.append(("setup_rising", setup_rise, setup_fall))
        for kind, rise, fall in checks:
            lines += ['      timing() {', '        related_pin : "clk";',
                      f'        timing_type : {kind};',
                      '        rise_constraint(scalar) {', f'          values("{rise:.5f}");', '        }',
                      '        fall_constraint(scalar) {', f'          values("{fall:.5f}");', '        }',
                      '      }']
        lines.append('    }')
    lines += ['  }', '}']
    return "\n".join(lines) + "\n"


# Budget slack (setup, hold) of each port in each mode and corner; shift
# has a period 9,000 ps longer
BUDGET = {
    ("func", "ss"):  {"rst_n": (500.0, 40.0), "wr_data": (400.0, 60.0)},
    ("shift", "ss"): {"rst_n": (9520.0, 45.0), "wr_data": (9390.0, 55.0)},
    ("func", "ff"):  {"rst_n": (700.0, 30.0), "wr_data": (550.0, 48.0)},
    ("shift", "ff"): {"rst_n": (9690.0, 35.0), "wr_data": (9560.0, 44.0)},
}
# Expected offsets (setup, hold): worst over modes, shift less 9,000 ps,
# with nothing added
EXPECTED = {
    ("rst_n", "ss"): (520.0, 45.0),
    ("wr_data", "ss"): (400.0, 60.0),
    ("rst_n", "ff"): (700.0, 35.0),
    ("wr_data", "ff"): (560.0, 48.0),
}


def table(rows):
    lines = ["# made-up budget table"]
    lines.append(f"{'clk':16} input  {'-':>10} {'-':>10}")
    lines.append(f"{'result_valid':16} output {'300.0':>10} {'20.0':>10}")
    for port, (setup, hold) in rows.items():
        lines.append(f"{port:16} input  {setup:10.1f} {hold:10.1f}")
    return "\n".join(lines) + "\n"


def setup_case(folder, changes):
    views = folder / "views"
    tables = folder / "tables"
    constraints = folder / "constraints"
    for path in (views, tables, constraints):
        path.mkdir(parents=True)
    for corner in ("SS", "FF", "TT"):
        (views / f"{DESIGN}_{corner}.lib").write_text(changes.get(f"view_{corner}", view(corner)))
        (views / f"{DESIGN}_{corner}.clock").write_text("clk 150.000\n")
    (views / f"{DESIGN}.lef").write_text("VERSION 5.8 ;\nEND LIBRARY\n")
    for (mode, corner), rows in BUDGET.items():
        name = f"budget_{mode}_{corner}.txt"
        text = changes.get(name, table(rows))
        if text is not None:
            (tables / name).write_text(text)
    for mode, period in (("func", 1000), ("shift", 10000)):
        (constraints / f"{DESIGN}_{mode}.sdc").write_text(f"create_clock -name clk -period {period} [get_ports clk]\n")
    return views, tables, constraints


def checks(path):
    """(pin, timing type) -> list of constraint values of a written view."""
    found = {}
    pin = kind = None
    for line in path.read_text().splitlines():
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r'^\s*values\("([^"]*)"\)', line)
        if match and kind in ("setup_rising", "hold_rising"):
            found.setdefault((pin, kind), []).append(float(match.group(1)))
    return found


def check_offsets(out):
    errors = []
    for code, corner in (("SS", "ss"), ("FF", "ff")):
        found = checks(out / f"{DESIGN}_{code}.lib")
        for name, hold_rise, hold_fall, setup_rise, setup_fall in PINS:
            port = re.sub(r"\[\d+\]$", "", name)
            setup, hold = EXPECTED[(port, corner)]
            want = {"hold_rising": [hold_rise + hold, hold_fall + hold],
                    "setup_rising": [setup_rise + setup, setup_fall + setup]}
            for kind, values in want.items():
                got = found.get((name, kind))
                if got is None or any(abs(a - b) > 1e-6 for a, b in zip(got, values)) or len(got) != 2:
                    errors.append(f"{code} {name} {kind}: {got}, expected {values}")
        # The output arc stays as it was
        if not re.search(r'values\("205\.00000"\)', (out / f"{DESIGN}_{code}.lib").read_text()):
            errors.append(f"{code}: output arc changed")
    if (out / f"{DESIGN}_TT.lib").read_text() != view("TT"):
        errors.append("TT view changed")
    return errors


BAD_UNIT = view("SS", time_unit="1ns")
NO_BUDGET = view("SS", pins=PINS + [("wr_mask", 10.0, 10.0, 5.0, 5.0)])
ONE_SIDED = view("FF", drop_setup="rst_n")
NEGATIVE = dict(BUDGET[("func", "ff")], wr_data=(550.0, -2.0))
UNPARSED = table(BUDGET[("shift", "ss")]) + "wr_data input 12.0\n"

# name, changes, expected exit status, expected line (regular expression)
CASES = [
    ("good", {}, 0, r"^BUDGET VIEWS PASS"),
    ("missing table", {"budget_shift_ff.txt": None}, 1, r"^BUDGET VIEWS FAIL: no budget table .*budget_shift_ff"),
    ("unparsed line", {"budget_shift_ss.txt": UNPARSED}, 1, r"^BUDGET VIEWS FAIL: .*unparsed line"),
    ("negative budget", {"budget_func_ff.txt": table(NEGATIVE)}, 1,
     r"^BUDGET VIEWS FAIL: wr_data hold at ff in func: the partition misses its own budget"),
    ("unit", {"view_SS": BAD_UNIT}, 1, r"^BUDGET VIEWS FAIL: .*time unit is not 1ps"),
    ("pin without budget", {"view_SS": NO_BUDGET}, 1, r"^BUDGET VIEWS FAIL: .*input wr_mask has a hold_rising check and no budget"),
    ("one-sided pin", {"view_FF": ONE_SIDED}, 1, r"^BUDGET VIEWS FAIL: .*only one of setup and hold: \['rst_n'\]"),
]


def main(arguments):
    if len(arguments) != 1:
        print("usage: selftest.py OUT_DIR", file=sys.stderr)
        return 2
    root = Path(arguments[0])
    failed = 0
    for name, changes, status, line in CASES:
        folder = root / name.replace(" ", "_")
        views, tables, constraints = setup_case(folder, changes)
        out = folder / "out"
        run = subprocess.run([sys.executable, str(SCRIPT), str(views), str(tables), str(out), str(constraints)],
                             capture_output=True, text=True)
        text = run.stdout + run.stderr
        problems = []
        if run.returncode != status:
            problems.append(f"exit status {run.returncode}, expected {status}")
        if not re.search(line, text, re.M):
            problems.append(f"no line matching '{line}'")
        if status == 0 and run.returncode == 0:
            problems += check_offsets(out)
        if problems:
            failed += 1
            print(f"selftest: {name}: FAIL: {'; '.join(problems)}")
            print("\n".join("    " + row for row in text.splitlines()[-5:]))
        else:
            print(f"selftest: {name}: pass")
    if failed:
        print(f"BUDGET VIEWS SELFTEST FAIL: {failed} of {len(CASES)} cases")
        return 1
    print(f"BUDGET VIEWS SELFTEST PASS: {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
