#!/usr/bin/env python3
# ============================================================================
# selftest.py : cases of scripts/view_derate.py
# ============================================================================
#
# A made-up model of one level with two data inputs (one of them a bus bit),
# a clock and an output. A good table must raise each input's setup and
# hold values by its own offsets and leave the clock's arcs, the output's
# arc and an input without checks (listed with no path) alone; each broken model or table must stop the script with
# DERATE FAIL.

import re
import subprocess
import sys
from pathlib import Path


SCAN_EN = """    pin("scan_en") {
      direction : input;
    }
"""


def model(name="blk", unit="1ps", setup="-100.00000", hold="140.00000", extra_pin=SCAN_EN):
    return f"""library ({name}) {{
  time_unit                      : "{unit}";
  cell ("blk") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("50.00000");
        }}
      }}
    }}
    bus("d") {{
      direction : input;
    pin("d[0]") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{hold}");
        }}
        fall_constraint(scalar) {{
          values("{hold}");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("{setup}");
        }}
      }}
    }}
    }}
    pin("v") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("10.00000");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("20.00000");
        }}
      }}
    }}
{extra_pin}    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {{
          values("300.00000");
        }}
      }}
    }}
  }}
}}
"""


TABLE = "# offsets\nd[0]  12.5  8.25\nv  1.0  2.0\nscan_en  -  -\n"


def run(folder, model_text, table_text):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in.lib").write_text(model_text)
    (folder / "table.txt").write_text(table_text)
    out = folder / "out.lib"
    result = subprocess.run([sys.executable, "scripts/view_derate.py", str(folder / "in.lib"),
                             str(folder / "table.txt"), str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def values_of(text, pin, check):
    block = re.search(r'pin\("' + re.escape(pin) + r'"\) \{(.*?)\n    \}', text, re.S)
    if not block:
        return None
    found = []
    for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", block.group(1), re.S):
        if f"timing_type : {check};" in timing:
            found += re.findall(r'values\("([^"]+)"\)', timing)
    return found


def good_output(out):
    """Faults of a folded model, empty when it is right."""
    if not out.is_file():
        return ["no output"]
    text = out.read_text()
    want = {("d[0]", "hold_rising"): ["148.25000", "148.25000"], ("d[0]", "setup_rising"): ["-87.50000"],
            ("v", "hold_rising"): ["12.00000"], ("v", "setup_rising"): ["21.00000"],
            ("clk", "min_clock_tree_path"): None, ("q", "rising_edge"): None}
    faults = []
    for (pin, check), values in want.items():
        got = values_of(text, pin, check)
        if values is not None and got != values:
            faults.append(f"{pin} {check} {got}, expected {values}")
    if '"50.00000"' not in text:
        faults.append("clock tree path changed")
    if '"300.00000"' not in text:
        faults.append("output arc changed")
    return faults


def main(root):
    root = Path(root)
    passed = failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        passed += ok
        failed += not ok

    code, text, out = run(root / "good", model(), TABLE)
    faults = good_output(out)
    report("good", code == 0 and "DERATE PASS" in text and not faults,
           f"exit {code}, {text.strip()}; {'; '.join(faults) or 'each input raised by its own offsets'}")

    broken = {
        "no-row": (model(), "d[0] 12.5 8.25\n"),
        "no-path": (model(), "d[0] 12.5 -\nv 1.0 2.0\n"),
        "negative": (model(), "d[0] -1.0 8.25\nv 1.0 2.0\n"),
        "word-value": (model(), "d[0] fast 8.25\nv 1.0 2.0\n"),
        "short-row": (model(), "d[0] 12.5\nv 1.0 2.0\n"),
        "twice": (model(), TABLE + "v 1.0 2.0\n"),
        "unknown-port": (model(), TABLE + "w 1.0 2.0\n"),
        "empty-table": (model(), "# nothing\n"),
        "bad-values": (model(setup="-100.0 ns"), TABLE),
        "ns-unit": (model(unit="1ns"), TABLE),
        "no-check": (model().replace("hold_rising", "removal_rising").replace("setup_rising", "recovery_rising"),
                     TABLE),
    }
    for name, (model_text, table_text) in broken.items():
        code, text, _ = run(root / name, model_text, table_text)
        report(name, code != 0 and "DERATE FAIL" in text, f"exit {code}, {text.strip()}")

    print(f"selftest: {passed} passed, {failed} failed")
    print("SELFTEST PASS" if not failed else "SELFTEST FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
