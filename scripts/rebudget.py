#!/usr/bin/env python3
# ============================================================================
# rebudget.py : partition port budgets from flat timing
# ============================================================================
#
# Usage: scripts/rebudget.py write FLAT_DIR OUT_DIR [CONSTRAINTS_DIR [CONFIGURATION]]
#        scripts/rebudget.py check FLAT_DIR

import fnmatch
import math
import re
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
INSTANCES = ("u_partition_sw", "u_partition_nw", "u_partition_se", "u_partition_ne")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")

# The top is still open to routing and repair after the flat run, and
# either can move its side of a boundary path
SETUP_MARGIN = 20
HOLD_MARGIN = 10

# A hold buffer is about twice as slow at SS as at FF, so a hold shortfall
# is left to the partition's hold repair only where the port's -max gives
# back more than this many times the shortfall
HOLD_REPAIR_FACTOR = 2


class RebudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flat tables
# ----------------------------------------------------------------------------

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
COLUMNS = "instance port dir budget_setup flat_setup budget_hold flat_hold".split()


def slack(text, where):
    if text == "-":
        return None
    try:
        return Decimal(text)
    except ArithmeticError:
        raise RebudgetError(f"{where}: '{text}' is not a slack")


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise RebudgetError(f"no flat table {path}")
    rows = {}
    order = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("#") or line.split() == COLUMNS:
            continue
        match = ROW.match(line.strip())
        if not match:
            raise RebudgetError(f"{where}: unparsed line '{line}'")
        instance, port, direction = match.group(1, 2, 3)
        if instance not in INSTANCES:
            raise RebudgetError(f"{where}: unknown instance {instance}")
        if (instance, port) in rows:
            raise RebudgetError(f"{where}: {instance}/{port} listed twice")
        values = [slack(text, where) for text in match.group(4, 5, 6, 7)]
        rows[(instance, port)] = (direction, *values)
        if port not in order:
            order.append(port)
    if not rows:
        raise RebudgetError(f"{path}: no rows")
    return rows, order


def read_tables(directory):
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            tables[(mode, corner)] = read_table(directory / f"flat_{mode}_{corner}.txt")

    # Every table must hold every port of every instance
    ports = []
    for _, order in tables.values():
        ports += [port for port in order if port not in ports]
    directions = {}
    for (mode, corner), (rows, _) in tables.items():
        for instance in INSTANCES:
            for port in ports:
                if (instance, port) not in rows:
                    raise RebudgetError(f"flat_{mode}_{corner}.txt has no row for {instance}/{port}")
                direction = rows[(instance, port)][0]
                if directions.setdefault(port, direction) != direction:
                    raise RebudgetError(f"{port} is an {direction} in flat_{mode}_{corner}.txt "
                                        f"but an {directions[port]} elsewhere")
    return tables, ports, directions


# ----------------------------------------------------------------------------
# Present constraints
# ----------------------------------------------------------------------------

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+"
                   r"\[(all_inputs -no_clocks|all_outputs|get_ports\s+\{?([\w\[\]*]+)\}?)\]\s*$")
CLOCK = re.compile(r"^create_clock\b.*-period\s+(\d+(?:\.\d+)?)\b.*\[get_ports\s+\{?(\w+)\}?\]")


def read_sdc(path, ports, directions):
    if not path.is_file():
        raise RebudgetError(f"no constraints file {path}")
    lines = path.read_text().splitlines()
    clocks = set()
    period = None
    every = {}
    named = {}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        match = CLOCK.match(line)
        if match:
            period = period or Decimal(match.group(1))
            clocks.add(match.group(2))
        if not re.match(r"^\s*set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line.strip())
        if not match:
            raise RebudgetError(f"{where}: unparsed port delay '{line}'")
        direction, side, value, _, port = match.groups()
        value = Decimal(value)
        if port is not None:
            port = re.sub(r"\[\*\]$", "", port)
        if port is None:
            every[(direction, side)] = value
        elif port not in directions:
            raise RebudgetError(f"{where}: port {port} is not in the flat tables")
        elif directions[port] != direction:
            raise RebudgetError(f"{where}: {port} is an {directions[port]}, not an {direction}")
        else:
            named[(port, side)] = value
    if not clocks:
        raise RebudgetError(f"{path}: no create_clock on a port")

    budget = {}
    for port in ports:
        if port in clocks:
            continue
        for side in ("max", "min"):
            value = named.get((port, side), every.get((directions[port], side)))
            if value is None:
                raise RebudgetError(f"{path}: port {port} of the flat tables has no -{side} delay")
            budget[(port, side)] = value
    return lines, period, budget


# ----------------------------------------------------------------------------
# Present sign-off port budgets
# ----------------------------------------------------------------------------

def read_port_entries(path):
    """The [[timing.port]] entries of a configuration and its includes, in order."""
    if not path.is_file():
        raise RebudgetError(f"no sign-off configuration {path}")
    try:
        with path.open("rb") as file:
            configuration = tomllib.load(file, parse_float=Decimal)
    except tomllib.TOMLDecodeError as error:
        raise RebudgetError(f"{path}: {error}")
    entries = []
    includes = configuration.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += read_port_entries(PROJECT_DIR / include)
    return entries + configuration.get("timing", {}).get("port", [])


def entry_unit(entry, where):
    units = {key.split("_")[1] for key in entry if key.startswith(("input_", "output_"))}
    if len(units) != 1:
        raise RebudgetError(f"{where}: timing.port {entry.get('name')} mixes or lacks input/output units")
    return units.pop()


def entry_ps(entry, direction, unit, period):
    """An entry's (min, max) window of one direction, in ps."""
    key = f"{direction}_{unit}"
    if key not in entry:
        raise RebudgetError(f"timing.port {entry.get('name')} has no {key}")
    low, high = entry[key]
    if unit == "ns":
        return Decimal(low) * 1000, Decimal(high) * 1000
    return Decimal(low) * period / 100, Decimal(high) * period / 100


def present_port_budgets(path, periods):
    """Per mode: the '*' entry, its unit, and every entry of the mode in order."""
    entries = read_port_entries(path)
    present = {}
    for mode in MODES:
        here = [entry for entry in entries if mode in entry.get("modes", MODES)]
        every = [entry for entry in here if entry.get("name") == ["*"]]
        if len(every) != 1:
            raise RebudgetError(f"{path}: {len(every)} timing.port entries named '*' in mode {mode}, not one")
        every = every[0]
        for key in ("driver", "load_ff"):
            if key not in every:
                raise RebudgetError(f"{path}: the '*' timing.port of mode {mode} has no {key}")
        unit = entry_unit(every, f"{path} mode {mode}")
        if unit == "pct" and periods[mode] is None:
            raise RebudgetError(f"mode {mode} budgets in percent, but its SDC has no clock period")
        present[mode] = {"every": every, "unit": unit, "entries": here}
    return present


def binding_entry(present, port):
    for entry in present["entries"]:
        for pattern in entry.get("name", []):
            if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(port, re.sub(r"\[\*\]$", "", pattern)):
                return entry
    raise RebudgetError(f"no timing.port entry matches {port}")


# ----------------------------------------------------------------------------
# New budgets
# ----------------------------------------------------------------------------

def external_times(tables, present, port):
    """Worst top-side time at a port: latest for setup in each mode, earliest for hold.

    One constraint set serves the partition at SS and at FF, so each bound
    is the worst over both corners: a corner's top-side delay does not scale
    with the partition's own (the flat run's hold at SS lay up to 22 ps
    below a -min taken from FF alone)."""
    latest = {}
    earliest = None
    for mode in MODES:
        # A top path from a top port starts at that mode's input delay, so
        # the latest time holds only for the period it was timed at
        latest[mode] = None
        for corner in CORNERS:
            rows, _ = tables[(mode, corner)]
            for instance in INSTANCES:
                _, budget_setup, flat_setup, _, _ = rows[(instance, port)]
                if budget_setup is None or flat_setup is None:
                    continue
                time = present[mode][(port, "max")] + budget_setup - flat_setup
                if latest[mode] is None or time > latest[mode][0]:
                    latest[mode] = (time, flat_setup, instance, f"{mode}_{corner}")

        # Hold does not depend on the period, so both modes bound -min
        for corner in CORNERS:
            rows, _ = tables[(mode, corner)]
            for instance in INSTANCES:
                _, _, _, budget_hold, flat_hold = rows[(instance, port)]
                if budget_hold is None or flat_hold is None:
                    continue
                time = present[mode][(port, "min")] + flat_hold - budget_hold
                if earliest is None or time < earliest[0]:
                    earliest = (time, flat_hold, instance, f"{mode}_{corner}")
    return latest, earliest


def is_measured(entry):
    return entry["earliest"] is not None or any(entry["latest"].values())


def rebudget(tables, ports, directions, present):
    budgets = []
    shortfalls = []
    repairs = []
    for port in ports:
        if (port, "max") not in present["func"]:
            continue
        latest, earliest = external_times(tables, present, port)
        entry = {"port": port, "direction": directions[port], "latest": latest, "earliest": earliest}
        hold_short = []
        released = []
        for mode in MODES:
            old_max = present[mode][(port, "max")]
            old_min = present[mode][(port, "min")]
            new_max = old_max if latest[mode] is None else Decimal(math.ceil(latest[mode][0]) + SETUP_MARGIN)
            new_min = old_min if earliest is None else Decimal(math.floor(earliest[0]) - HOLD_MARGIN)
            entry[mode] = (old_max, old_min, new_max, new_min)

            # The partition's own share under the new budget, from its slack
            # alone, at each corner
            timed = False
            for corner in CORNERS:
                rows, _ = tables[(mode, corner)]
                budget_setup = rows[(INSTANCES[0], port)][1]
                budget_hold = rows[(INSTANCES[0], port)][3]
                timed = timed or budget_setup is not None
                if budget_setup is not None and budget_setup - (new_max - old_max) < 0:
                    shortfalls.append(f"{port} -max {new_max} ps leaves the partition "
                                      f"{budget_setup - (new_max - old_max)} ps of setup slack "
                                      f"in {mode} at {corner.upper()}")
                if budget_hold is not None and budget_hold + (new_min - old_min) < 0:
                    hold_short.append((mode, corner, new_min, budget_hold + (new_min - old_min)))
            if timed:
                released.append(old_max - new_max)

        # Hold delay added at the port costs setup in every mode that times
        # the port, so the smallest release of -max among them pays for it
        released = min(released) if released else Decimal(0)
        for mode, corner, new_min, hold in hold_short:
            item = (f"{port} -min {new_min} ps leaves the partition {hold} ps of hold slack "
                    f"in {mode} at {corner.upper()}, with -max relaxed by {released} ps")
            if released > HOLD_REPAIR_FACTOR * -hold:
                repairs.append(item)
            else:
                shortfalls.append(item)
        budgets.append(entry)
    return budgets, shortfalls, repairs


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def number(value):
    return str(int(value)) if value == value.to_integral_value() else str(value)


def delay_lines(entries, mode, width):
    lines = []
    for entry in entries:
        command = "set_input_delay " if entry["direction"] == "input" else "set_output_delay"
        _, _, new_max, new_min = entry[mode]
        for side, value in (("max", new_max), ("min", new_min)):
            lines.append(f"{command} {{*}}$outside -{side} {number(value):>{width}} "
                         f"[get_ports {entry['port']}]")
    return lines


def write_sdc(path, source, lines, budgets, mode, flat_dir):
    if lines and lines[0].startswith("# Generated by"):
        lines = lines[1:]
    start = next((index for index, line in enumerate(lines)
                  if re.match(r"^set outside \[at_mean_arrival \w+\]", line)), None)
    if start is None:
        raise RebudgetError(f"{source}: no 'set outside [at_mean_arrival ...]' line")

    # The budget comment above 'set outside' is replaced with the new one
    first = start
    while first > 0 and lines[first - 1].startswith("#") and not lines[first - 1].startswith("# ---"):
        first -= 1

    # Port delays, labels and blank lines of the budget section give way to
    # the new block, and any later section stays as it is
    kept = []
    for index, line in enumerate(lines[start + 1:], start + 1):
        if line.startswith("# ---") or line.startswith("# ==="):
            kept += lines[index:]
            break
        if line.strip() and not line.startswith("#") and not re.match(r"^\s*set_(input|output)_delay\b", line):
            kept.append(line)

    width = max(len(number(value)) for entry in budgets for value in entry[mode][2:])
    measured = [entry for entry in budgets if is_measured(entry)]
    unmeasured = [entry for entry in budgets if not is_measured(entry)]
    block = [
        "# Each port takes the top's worst arrival (inputs) or required time",
        "# (outputs) over the four instances in the flat run, rounded outward.",
        "# -max comes from this mode and -min from both modes, each at SS and FF,",
        f"# with {SETUP_MARGIN} ps added to -max and {HOLD_MARGIN} ps taken from -min for the top's",
        "# later changes",
        lines[start],
    ]
    for label, direction in (("Inputs", "input"), ("Outputs", "output")):
        group = [entry for entry in measured if entry["direction"] == direction]
        if group:
            block += ["", f"# {label}"] + delay_lines(group, mode, width)
    if unmeasured:
        block += ["", "# No flat path reaches these ports, so they keep the first budget"]
        block += delay_lines(unmeasured, mode, width)

    header = f"# Generated by scripts/rebudget.py from {source.name} and the flat tables in {flat_dir}"
    text = [header] + lines[:first] + block + ([""] + kept if kept else [])
    path.write_text("\n".join(text) + "\n")


def write_table(path, budgets, shortfalls, repairs, flat_dir):
    def source(found):
        if found is None:
            return ["-", "-", "-", "-"]
        time, figure, instance, table = found
        return [str(time), str(figure), instance, table]

    header = ["port", "dir", "mode", "old_max", "old_min", "new_max", "new_min",
              "top_latest", "flat_setup", "instance", "table",
              "top_earliest", "flat_hold", "instance", "table"]
    rows = []
    for entry in budgets:
        for mode in MODES:
            rows.append([entry["port"], entry["direction"], mode] + [number(value) for value in entry[mode]]
                        + source(entry["latest"][mode]) + source(entry["earliest"]))
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    text = [f"# Generated by scripts/rebudget.py from the flat tables in {flat_dir}",
            f"# Times in ps, margin {SETUP_MARGIN} ps setup and {HOLD_MARGIN} ps hold"]
    for row in [header] + rows:
        cells = [cell.ljust(widths[column]) if column < 3 or column in (9, 10, 13, 14)
                 else cell.rjust(widths[column]) for column, cell in enumerate(row)]
        text.append("  ".join(cells).rstrip())
    text += [f"# Negative budgeted slack: {shortfall}" for shortfall in shortfalls]
    text += [f"# Partition hold repair: {repair}" for repair in repairs]
    path.write_text("\n".join(text) + "\n")


def toml_number(value):
    text = format(value.normalize(), "f")
    text = "0" if text == "-0" else text
    return text if "." in text else text + ".0"


def port_entry(names, mode, windows, unit, every):
    fields = [("name", "[" + ", ".join(f'"{name}"' for name in names) + "]"),
              ("modes", f'["{mode}"]')]
    for direction in ("input", "output"):
        if direction in windows:
            low, high = windows[direction]
            fields.append((f"{direction}_{unit}", f"[{toml_number(low)}, {toml_number(high)}]"))
    fields += [("driver", f'"{every["driver"]}"'), ("load_ff", toml_number(Decimal(every["load_ff"])))]
    width = max(len(key) for key, _ in fields)
    return ["[[timing.port]]"] + [f"{key:<{width}} = {value}" for key, value in fields]


def write_port_budgets(path, budgets, present, periods, flat_dir, configuration):
    def from_ps(value, mode):
        if present[mode]["unit"] == "ns":
            return value / 1000
        return value * 100 / periods[mode]

    configuration = configuration.resolve()
    shown = configuration.relative_to(PROJECT_DIR) if configuration.is_relative_to(PROJECT_DIR) else configuration
    text = [f"# Generated by scripts/rebudget.py from the flat tables in {flat_dir} "
            f"and {shown}"]
    for mode in MODES:
        unit = present[mode]["unit"]
        every = present[mode]["every"]

        # Each port's own window in ps, from the new SDC or, without flat
        # figures, from the entry that binds it now
        windows = []
        for entry in budgets:
            direction = entry["direction"]
            if is_measured(entry):
                _, _, new_max, new_min = entry[mode]
            else:
                new_min, new_max = entry_ps(binding_entry(present[mode], entry["port"]),
                                            direction, unit, periods[mode])
            windows.append((entry["port"], direction, new_min, new_max))

        # Ports without an entry of their own keep the present '*' window
        every_window = {}
        for direction in ("input", "output"):
            key = f"{direction}_{unit}"
            if key in every:
                every_window[direction] = tuple(Decimal(value) for value in every[key])
        label = f"Mode {mode}"
        if unit == "pct":
            label += f", in percent of the {number(periods[mode] / 1000)} ns period"
        text += ["", "# " + "-" * 76, f"# {label}", "# " + "-" * 76]
        for port, direction, low, high in windows:
            own = {direction: (from_ps(low, mode), from_ps(high, mode))}
            text += [""] + port_entry([port], mode, own, unit, every)

        # Sign-off binds a port to the first entry that matches it, so a
        # '*' entry ahead of the named ones would hide them
        text += ["", "# Every other port"] + port_entry(["*"], mode, every_window, unit, every)
    path.write_text("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def write(flat_dir, out_dir, constraints_dir, configuration):
    tables, ports, directions = read_tables(flat_dir)
    present = {}
    periods = {}
    sources = {}
    for mode in MODES:
        source = constraints_dir / f"vai_partition_{mode}.sdc"
        lines, periods[mode], present[mode] = read_sdc(source, ports, directions)
        sources[mode] = (source, lines)
    port_budgets = present_port_budgets(configuration, periods)

    budgets, shortfalls, repairs = rebudget(tables, ports, directions, present)

    out_dir.mkdir(parents=True, exist_ok=True)
    outputs = []
    for mode in MODES:
        source, lines = sources[mode]
        outputs.append(out_dir / f"vai_partition_{mode}.sdc")
        write_sdc(outputs[-1], source, lines, budgets, mode, flat_dir)
    outputs.append(out_dir / "vai_partition.budget.toml")
    write_port_budgets(outputs[-1], budgets, port_budgets, periods, flat_dir, configuration)
    outputs.append(out_dir / "rebudget.txt")
    write_table(outputs[-1], budgets, shortfalls, repairs, flat_dir)

    for output in outputs:
        if not output.is_file() or output.stat().st_size == 0:
            raise RebudgetError(f"{output} was not written")
        print(f"rebudget: wrote {output}")

    # Every file is written first, so that the table can be read after a failure
    for repair in repairs:
        print(f"rebudget: left to the partition's hold repair: {repair}")
    for shortfall in shortfalls:
        print(f"REBUDGET FAIL: {shortfall}")
    return 1 if shortfalls else 0


def check(flat_dir):
    tables, ports, _ = read_tables(flat_dir)
    misses = []
    negative = []
    for (mode, corner), (rows, _) in tables.items():
        for instance in INSTANCES:
            for port in ports:
                _, budget_setup, flat_setup, budget_hold, flat_hold = rows[(instance, port)]
                for side, budget, flat in (("setup", budget_setup, flat_setup), ("hold", budget_hold, flat_hold)):
                    if flat is None:
                        continue
                    where = f"{mode} {corner} {instance}/{port} {side}"
                    if budget is not None and flat < budget:
                        misses.append(f"{where}: flat {flat} ps below budget {budget} ps")
                    if flat < 0:
                        negative.append(f"{where}: flat {flat} ps")

    for line in misses:
        print(f"rebudget: miss {line}")
    for line in negative:
        print(f"rebudget: negative {line}")
    if misses:
        print(f"REBUDGET FAIL: {len(misses)} flat port slacks below their budget, tables in {flat_dir}")
    else:
        print(f"REBUDGET PASS: every flat port slack meets its budget in all four instances, "
              f"func and shift at SS and FF, tables in {flat_dir}")

    # Meeting the budget is no pass while the flat path itself fails
    if negative:
        print(f"FLAT FAIL: {len(negative)} flat port slacks negative, tables in {flat_dir}")
    return 1 if misses or negative else 0


def main(arguments):
    if len(arguments) in (3, 4, 5) and arguments[0] == "write":
        constraints_dir = Path(arguments[3]) if len(arguments) >= 4 else PROJECT_DIR / "constraints"
        configuration = Path(arguments[4]) if len(arguments) == 5 else PROJECT_DIR / "signoff/vai_partition.toml"
        return write(Path(arguments[1]), Path(arguments[2]), constraints_dir, configuration)
    if len(arguments) == 2 and arguments[0] == "check":
        return check(Path(arguments[1]))
    print("usage: rebudget.py write FLAT_DIR OUT_DIR [CONSTRAINTS_DIR [CONFIGURATION]] | check FLAT_DIR",
          file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (RebudgetError, OSError) as error:
        print(f"REBUDGET FAIL: {error}")
        sys.exit(1)
