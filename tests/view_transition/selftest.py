#!/usr/bin/env python3
# ============================================================================
# selftest.py : cases of scripts/view_transition.py
# ============================================================================
#
# Two made-up models of one level differ only in their check values, as
# write_timing_model gives them at an ideal input transition and at T. A
# good pair must give setup values from the second, hold values and arcs
# from the first, and max_transition on the data inputs only; each broken
# pair must stop the script with VIEW FAIL.

import re
import subprocess
import sys
from pathlib import Path

T_PS = "250"


def model(name, setup, hold, arc, extra=""):
    return f"""library ({name}) {{
  time_unit                      : "1ps";
{extra}  cell ("blk") {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 10.0;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("{arc}");
        }}
      }}
    }}
    bus("d") {{
      direction : input;
    pin("d[0]") {{
      direction : input;
      capacitance : 1.0;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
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
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {{
          values("{arc}");
        }}
      }}
    }}
  }}
}}
"""


IDEAL = dict(setup="-100.00000", hold="140.00000", arc="300.00000")
LIMIT = dict(setup="-80.00000", hold="120.00000", arc="300.00000")


def run(folder, ideal_text, limit_text, limit_ps=T_PS):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ideal.lib").write_text(ideal_text)
    (folder / "limit.lib").write_text(limit_text)
    out = folder / "out.lib"
    result = subprocess.run([sys.executable, "scripts/view_transition.py", str(folder / "ideal.lib"),
                             str(folder / "limit.lib"), str(out), limit_ps],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def good_output(out):
    """Faults of a merged model, empty when it is right."""
    if not out.is_file():
        return ["no output"]
    text = out.read_text()
    faults = []
    setup = re.search(r"setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"([^\"]+)\"\)", text)
    hold = re.search(r"hold_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"([^\"]+)\"\)", text)
    if not setup or setup.group(1) != LIMIT["setup"]:
        faults.append(f"setup {setup.group(1) if setup else None}, not the limit model's")
    if not hold or hold.group(1) != IDEAL["hold"]:
        faults.append(f"hold {hold.group(1) if hold else None}, not the ideal model's")
    blocks = {name: body for name, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S)}
    if f"max_transition : {T_PS};" not in blocks.get("d[0]", ""):
        faults.append("no max_transition on d[0]")
    for name in ("clk", "q"):
        if "max_transition" in blocks.get(name, ""):
            faults.append(f"max_transition on {name}")
    lines = len(re.findall(r"^\s*max_transition :", text, re.M))
    if lines != 1:
        faults.append(f"{lines} max_transition lines")
    return faults


def main(root):
    root = Path(root)
    passed = failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        passed += ok
        failed += not ok

    code, text, out = run(root / "good", model("blk_ideal", **IDEAL), model("blk_limit", **LIMIT))
    faults = good_output(out)
    report("good", code == 0 and "VIEW PASS" in text and not faults,
           f"exit {code}, {text.strip()}; {'; '.join(faults) or 'setup from T, hold ideal, one max_transition'}")

    # The ideal model given twice: every check from it, and the limits
    folder = root / "same"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ideal.lib").write_text(model("blk_ideal", **IDEAL))
    result = subprocess.run([sys.executable, "scripts/view_transition.py", str(folder / "ideal.lib"),
                             str(folder / "ideal.lib"), str(folder / "out.lib"), T_PS],
                            capture_output=True, text=True)
    text = (folder / "out.lib").read_text() if (folder / "out.lib").is_file() else ""
    setup = re.search(r"setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"([^\"]+)\"\)", text)
    ok = (result.returncode == 0 and setup is not None and setup.group(1) == IDEAL["setup"]
          and f"max_transition : {T_PS};" in text and "every check and arc" in text)
    report("same-model", ok, f"exit {result.returncode}, setup {setup.group(1) if setup else None}, "
           f"{'limits and header present' if ok else 'wrong output'}")

    broken = {
        "other-pin": (model("a", **IDEAL), model("b", **LIMIT).replace('pin("d[0]")', 'pin("d[1]")')),
        "other-check": (model("a", **IDEAL), model("b", **LIMIT).replace("hold_rising", "removal_rising")),
        "other-arc-line": (model("a", **IDEAL), model("b", **LIMIT).replace("capacitance : 1.0", "capacitance : 2.0")),
        "bad-values": (model("a", **IDEAL), model("b", **dict(LIMIT, setup="-80.0 ns"))),
        "no-setup": (model("a", **IDEAL).replace("setup_rising", "hold_falling"),
                     model("b", **LIMIT).replace("setup_rising", "hold_falling")),
        "ns-unit": (model("a", **IDEAL).replace('"1ps"', '"1ns"'), model("b", **LIMIT).replace('"1ps"', '"1ns"')),
        "limited-already": (model("a", **IDEAL, extra="  max_transition : 320;\n"),
                            model("b", **LIMIT, extra="  max_transition : 320;\n")),
        "short-model": (model("a", **IDEAL), model("b", **LIMIT)[:400]),
    }
    for name, (ideal_text, limit_text) in broken.items():
        code, text, _ = run(root / name, ideal_text, limit_text)
        report(name, code != 0 and "VIEW FAIL" in text, f"exit {code}, {text.strip()}")

    for name, value in (("zero-limit", "0"), ("word-limit", "fast")):
        code, text, _ = run(root / name, model("a", **IDEAL), model("b", **LIMIT), value)
        report(name, code != 0 and "VIEW FAIL" in text, f"exit {code}, {text.strip()}")

    print(f"selftest: {passed} passed, {failed} failed")
    print("SELFTEST PASS" if not failed else "SELFTEST FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
