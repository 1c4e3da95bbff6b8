#!/usr/bin/env python3
# ============================================================================
# budget_views.py : partition timing views that hold the top to the budget
# ============================================================================
#
# Usage: scripts/budget_views.py VIEWS_DIR TABLES_DIR OUT_DIR [CONSTRAINTS_DIR]
#
# VIEWS_DIR holds the partition's views (vai_partition_SS.lib, _FF.lib,
# _TT.lib, vai_partition.lef and the .clock files). TABLES_DIR holds the
# partition's port slack under its own constraint set, budget_MODE_CORNER.txt
# for func and shift at ss and ff, as scripts/flat_timing.tcl writes them in
# its budget session. OUT_DIR gets a copy of the views in which every input
# pin's setup and hold constraint is raised by the port's budget slack at
# that corner, so that a top timed against them meets the budget window
# (flat slack at least the budgeted slack) wherever it meets these checks.
#
# The top reads these views only in the stages that repair against the
# built clock tree; its sign-off, views and final reports read the
# partition's own. Output pins are left as they are: one clock-to-output arc
# serves both the latest and the earliest arrival, so raising it for setup
# would relax hold.

import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
DESIGN = "vai_partition"
MODES = ("func", "shift")
CORNERS = {"ss": "SS", "ff": "FF"}

# VIEWS_DIR is the budget base that flow/views.tcl writes beside the
# partition's views: every check at an ideal input transition, with the
# OCV derates folded in and the input transition limit T on every data
# input, so the offsets are the budget slacks alone. Release 1.0's views
# took both checks at an ideal transition without the derates and added a
# 40 ps setup allowance here; release 1.1's budget views took the setup
# checks at T.


class BudgetError(Exception):
    pass


def read_period(constraints_dir, mode):
    path = constraints_dir / f"{DESIGN}_{mode}.sdc"
    if not path.is_file():
        raise BudgetError(f"no constraint set {path}")
    periods = re.findall(r"^\s*create_clock\s.*-period\s+([0-9.]+)", path.read_text(), re.M)
    if len(periods) != 1:
        raise BudgetError(f"{path}: {len(periods)} clock periods, one expected")
    return Decimal(periods[0])


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"no budget table {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise BudgetError(f"{path}:{number}: unparsed line '{line}'")
        name, direction, setup, hold = fields
        values = []
        for text in (setup, hold):
            if text == "-":
                values.append(None)
                continue
            try:
                values.append(Decimal(text))
            except ArithmeticError:
                raise BudgetError(f"{path}:{number}: '{text}' is not a slack")
        rows[name] = (direction, *values)
    if not rows:
        raise BudgetError(f"{path}: no rows")
    return rows


def offsets(tables_dir, constraints_dir):
    """Setup and hold offset of each input port at each corner, in ps."""
    periods = {mode: read_period(constraints_dir, mode) for mode in MODES}
    result = {}
    for corner in CORNERS:
        tables = {mode: read_table(tables_dir / f"budget_{mode}_{corner}.txt") for mode in MODES}
        ports = set(tables["func"])
        if ports != set(tables["shift"]):
            raise BudgetError(f"func and shift tables at {corner} list other ports")
        for port in sorted(ports):
            direction = tables["func"][port][0]
            if direction != "input":
                continue
            setups = []
            holds = []
            for mode in MODES:
                _, setup, hold = tables[mode][port]
                for side, value in (("setup", setup), ("hold", hold)):
                    if value is not None and value < 0:
                        raise BudgetError(f"{port} {side} at {corner} in {mode}: the partition misses "
                                          f"its own budget ({value} ps)")
                # A longer period gives the same path more slack
                if setup is not None:
                    setups.append(setup - (periods[mode] - periods["func"]))
                if hold is not None:
                    holds.append(hold)
            setup = max(setups) if setups else None
            hold = max(holds) if holds else None
            result[(port, corner)] = (setup, hold)
    return result


PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")


def shift_values(text, offset, where):
    numbers = [part.strip() for part in text.split(",")]
    try:
        shifted = [Decimal(number) + offset for number in numbers]
    except ArithmeticError:
        raise BudgetError(f"{where}: unparsed values '{text}'")
    return ",".join(f"{value:.5f}" for value in shifted)


def write_view(source, target, corner, table):
    lines = source.read_text().splitlines(keepends=True)
    if not any(re.match(r'^\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        raise BudgetError(f"{source}: time unit is not 1ps")
    out = [f"/* Generated by scripts/budget_views.py from {source.name}: input setup and hold\n",
           f"   constraints raised by the port budget slack at {corner} */\n"]
    pin = None
    direction = None
    timing_type = None
    edited = {}
    for number, line in enumerate(lines, 1):
        where = f"{source}:{number}"
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            direction = None
            timing_type = None
        match = DIRECTION.match(line)
        if match and pin is not None:
            direction = match.group(1)
        if TIMING.match(line):
            timing_type = None
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = VALUES.match(line)
        if match and pin is not None and direction == "input" and timing_type in ("setup_rising", "hold_rising"):
            port = re.sub(r"\[\d+\]$", "", pin)
            if (port, corner) not in table:
                raise BudgetError(f"{where}: input {pin} has a {timing_type} check and no budget")
            setup, hold = table[(port, corner)]
            offset = setup if timing_type == "setup_rising" else hold
            if offset is None:
                raise BudgetError(f"{where}: input {pin} has a {timing_type} check and no budgeted path")
            line = match.group(1) + shift_values(match.group(2), offset, where) + match.group(3)
            edited.setdefault(pin, set()).add(timing_type)
        out.append(line)
    if not edited:
        raise BudgetError(f"{source}: no input check found")
    incomplete = sorted(pin for pin, types in edited.items() if types != {"setup_rising", "hold_rising"})
    if incomplete:
        raise BudgetError(f"{source}: inputs with only one of setup and hold: {incomplete[:5]}")
    target.write_text("".join(out))
    return len(edited)


def main(arguments):
    if len(arguments) not in (3, 4):
        print("usage: budget_views.py VIEWS_DIR TABLES_DIR OUT_DIR [CONSTRAINTS_DIR]", file=sys.stderr)
        return 2
    views_dir, tables_dir, out_dir = (Path(argument) for argument in arguments[:3])
    constraints_dir = Path(arguments[3]) if len(arguments) == 4 else PROJECT_DIR / "constraints"
    table = offsets(tables_dir, constraints_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # The typical view, the abstract and the clock arrivals are the
    # partition's own
    for name in (f"{DESIGN}_TT.lib", f"{DESIGN}.lef", f"{DESIGN}_SS.clock", f"{DESIGN}_FF.clock",
                 f"{DESIGN}_TT.clock"):
        if not (views_dir / name).is_file():
            raise BudgetError(f"no view {views_dir / name}")
        shutil.copyfile(views_dir / name, out_dir / name)

    report = [f"# Generated by scripts/budget_views.py from the budget tables in {tables_dir}",
              f"# Offsets in ps: worst budget slack over func and shift (shift less its longer period)",
              f"{'port':16} {'corner':6} {'setup':>8} {'hold':>8}"]
    for (port, corner), (setup, hold) in sorted(table.items()):
        report.append(f"{port:16} {corner:6} {str(setup if setup is not None else '-'):>8} "
                      f"{str(hold if hold is not None else '-'):>8}")
    for corner, code in CORNERS.items():
        source = views_dir / f"{DESIGN}_{code}.lib"
        if not source.is_file():
            raise BudgetError(f"no view {source}")
        count = write_view(source, out_dir / source.name, corner, table)
        print(f"budget_views: {out_dir / source.name}, {count} input pins offset")
    (out_dir / "budget_offsets.txt").write_text("\n".join(report) + "\n")
    print(f"BUDGET VIEWS PASS: {out_dir}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (BudgetError, OSError) as error:
        print(f"BUDGET VIEWS FAIL: {error}")
        sys.exit(1)
