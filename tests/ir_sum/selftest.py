#!/usr/bin/env python3
# ============================================================================
# selftest.py : cases of scripts/ir_sum.py
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

COPIES = ("u_partition_sw", "u_partition_se", "u_partition_nw", "u_partition_ne")
FED_NOTE = "static, with ideal supplies: VDD at the 430 points of power.sources; VSS at the 430 points of power.sources"
PIN_NOTE = "static, with ideal supplies: VDD over its 30 pin shapes on M6; VSS over its 30 pin shapes on M6"


def item(rail, pct, limit, status="pass"):
    return {"name": f"drop/{rail}", "status": status,
            "text": f"{pct} % (at most {limit}), {pct * 7:.2f} mV at cell_{rail} (10.0, 20.0)"}


def report(folder, vdd, vss, limit, note=FED_NOTE, text=None):
    folder.mkdir(parents=True, exist_ok=True)
    items = [item("VDD", vdd, limit), item("VSS", vss, limit)]
    if text is not None:
        items[1]["text"] = text
    status = "pass" if max(vdd, vss) <= limit else "fail"
    (folder / "report.json").write_text(json.dumps(
        {"checks": {"ir": {"status": status, "items": items, "notes": [note]}}}))
    return folder / "report.json"


def voltages(folder, rail, drops_pct, skip=None):
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    rows = ["Instance,Terminal,Layer,X location,Y location,Voltage",
            f"FILLER_1,{rail},M1,1.0,1.0,{0.6999 if rail == 'VDD' else 0.0001}"]
    for copy, pct in zip(COPIES, drops_pct):
        if copy == skip:
            continue
        volts = 0.7 * (1 - pct / 100) if rail == "VDD" else 0.7 * pct / 100
        rows.append(f"{copy},{rail},M1,100.0,30.0,{volts:.6f}")
    (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")


def case(root, name, *, top=(2.1, 2.0), pins=(2.1, 2.0), fed=(0.6, 0.7), skip=None,
         fed_note=FED_NOTE, fed_text=None, liberty="  nom_voltage : 0.70;\n"):
    folder = root / name
    top_dir = folder / "top"
    report(top_dir, top[0], top[1], 2.25, note=FED_NOTE.replace("430", "304"))
    voltages(top_dir, "VDD", [pins[0]] + [1.0] * 3, skip)
    voltages(top_dir, "VSS", [1.0, pins[1], 1.0, 1.0], skip)
    fed_report = report(folder / "fed", fed[0], fed[1], 0.75, note=fed_note, text=fed_text)
    (folder / "view.lib").write_text(liberty)
    (folder / "limits.toml").write_text("[limits]\nir_drop_pct = 0.75\n")
    command = [sys.executable, "scripts/ir_sum.py", "--top", str(top_dir), "--fed", str(fed_report),
               "--liberty", str(folder / "view.lib"), "--limits", str(folder / "limits.toml"),
               "--out", str(folder / "ir_sum.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    root = Path(sys.argv[1])
    cases = [
        ("good", {}, 0, "IRSUM PASS"),
        ("share_over", {"fed": (0.6, 0.8)}, 0, "above its 0.75% share: VSS 0.800%"),
        ("sum_over", {"fed": (0.95, 0.7)}, 1, "IRSUM FAIL: VDD above 3.0%"),
        ("copy_missing", {"skip": "u_partition_ne"}, 1, "no supply pin of u_partition_ne"),
        ("fed_at_pins", {"fed_note": PIN_NOTE}, 1, "not fed at its power.sources"),
        ("garbled_item", {"fed_text": "0.7 percent, somewhere"}, 1, "unparsed item drop/VSS"),
        ("pin_above_worst", {"pins": (2.3, 2.0)}, 1, "above the top's worst"),
        ("no_supply", {"liberty": "library (x) {}\n"}, 1, "no nom_voltage"),
    ]
    failures = 0
    for name, options, expect_code, expect_text in cases:
        code, output = case(root, name, **options)
        ok = code == expect_code and expect_text in output
        print(f"{'ok  ' if ok else 'MISS'} {name}: exit {code}, expected {expect_code} with '{expect_text}'")
        if not ok:
            print(output)
            failures += 1
    if failures:
        print(f"IR_SUM SELFTEST FAIL: {failures} of {len(cases)} cases")
        return 1
    print(f"IR_SUM SELFTEST PASS: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
