#!/usr/bin/env python3
# ============================================================================
# break_reset.py : netlist copy with one output flop's reset cut
# ============================================================================

import json
import re
import sys


def main():
    source, target, top, port = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

    design = json.load(open(source))
    module = design["modules"][top]
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
    if not match or match.group(1) not in module["ports"]:
        sys.exit(f"break_reset: {top} has no port {port}")
    port_bit = module["ports"][match.group(1)]["bits"][int(match.group(2) or 0)]
    reset_bits = module["ports"].get("rst_n", {}).get("bits")
    if not reset_bits:
        sys.exit(f"break_reset: {top} has no rst_n port")

    # Drivers and loads of every net bit
    cells = module["cells"]
    driver = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))

    def is_flop(cell):
        return re.match(r"S?DF", cell["type"]) is not None

    def is_macro(cell):
        return "_ASAP7_" not in cell["type"]

    # Reset tree: buffers, hold buffers, inverters and the reset pipeline flops,
    # each net bit with its level outside reset
    inactive = {reset_bits[0]: "1"}
    queue = [reset_bits[0]]
    while queue:
        bit = queue.pop()
        for name, pin in loads.get(bit, []):
            cell = cells[name]
            kind = cell["type"]
            if kind.startswith(("BUF", "HB")):
                flip = False
            elif kind.startswith("INV") or (is_flop(cell) and pin == "D"):
                flip = True
            else:
                continue
            for output in ("Y", "QN"):
                for out_bit in cell["connections"].get(output, []):
                    if isinstance(out_bit, int) and out_bit not in inactive:
                        level = inactive[bit]
                        inactive[out_bit] = {"1": "0", "0": "1"}[level] if flip else level
                        queue.append(out_bit)

    # Flop nearest the port
    victim = None
    seen = set()
    queue = [port_bit]
    while queue and victim is None:
        bit = queue.pop(0)
        if bit in seen or bit not in driver:
            continue
        seen.add(bit)
        name, _ = driver[bit]
        cell = cells[name]
        if is_flop(cell):
            victim = name
        elif not is_macro(cell):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    queue.extend(b for b in bits if isinstance(b, int))
    if victim is None:
        sys.exit(f"break_reset: no flop drives {port}")

    # Every reset input in the flop's data cone is tied to its level outside
    # reset, so the flop loads as in operation from its unknown start
    cut = []
    seen = set()
    queue = [b for b in cells[victim]["connections"]["D"] if isinstance(b, int)]
    while queue:
        bit = queue.pop()
        if bit in seen or bit in inactive or bit not in driver:
            continue
        seen.add(bit)
        name, _ = driver[bit]
        cell = cells[name]
        if is_flop(cell) or is_macro(cell):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for index, input_bit in enumerate(bits):
                if input_bit in inactive:
                    bits[index] = inactive[input_bit]
                    cut.append(f"{name}.{pin}")
                elif isinstance(input_bit, int):
                    queue.append(input_bit)
    if not cut:
        sys.exit(f"break_reset: the data cone of {victim} has no reset input")

    json.dump(design, open(target, "w"))
    print(f"break_reset: {victim} drives {port}, reset cut at {', '.join(cut)}")


if __name__ == "__main__":
    main()
