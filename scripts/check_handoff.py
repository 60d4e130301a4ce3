#!/usr/bin/env python3
"""Hand-off view check"""

import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clock_to_output(lib_file):
    """First-entry rise delay of every output's rising-edge arc, by pin"""
    delays = {}
    text = lib_file.read_text()
    for block in re.split(r"\n\s*pin\(", text)[1:]:
        name = re.match(r'"?([^")]+)"?\)', block).group(1)
        if "direction : output" not in block or "timing_type : rising_edge" not in block:
            continue
        table = re.search(r'cell_rise\([^)]*\)\s*\{[^}]*?values\("([-0-9.eE]+)', block)
        if table:
            delays[name] = float(table.group(1))
    return delays


def main():
    folder, design, def_file = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_func.sdc", f"{design}_shift.sdc"]
    expected += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += sys.argv[4:]

    # List the views
    for name in expected:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        print(f"check_handoff: {path} {path.stat().st_size} bytes")

    # Compare the abstract's size with the die
    lef = (folder / f"{design}.lef").read_text()
    with open(def_file, errors="replace") as file:
        head = file.read(100000)
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not (size and units and die):
        fail(f"no SIZE in the LEF or no DIEAREA in {def_file}")
    scale = int(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    lef_size = (float(size.group(1)), float(size.group(2)))
    if any(abs(a - b) > 0.5 / scale for a, b in zip(lef_size, die_size)):
        fail(f"LEF size {lef_size[0]} x {lef_size[1]} um differs from the die, {die_size[0]} x {die_size[1]} um")
    print(f"PASS LEF size {lef_size[0]} x {lef_size[1]} um equals the die")

    # Compare clock-to-output across corners
    # Views written in one session with several corners give every corner
    # the slow delay, so each corner must be faster than the one before.
    delays = {corner: clock_to_output(folder / f"{design}_{corner}.lib") for corner in CORNERS}
    common = sorted(set.intersection(*(set(table) for table in delays.values())))
    if not common:
        fail(f"no output with a clock-to-output arc in all three views of {design}")
    slower = [pin for pin in common if not delays["slow"][pin] > delays["typical"][pin] > delays["fast"][pin]]
    pin = common[0]
    figures = ", ".join(f"{corner} {delays[corner][pin]:.1f} ps" for corner in CORNERS)
    if slower:
        fail(f"{len(slower)} of {len(common)} outputs are not faster at each faster corner, first {slower[0]}")
    print(f"PASS clock-to-output of {len(common)} outputs falls from slow to fast, {pin} at the least load: {figures}")


if __name__ == "__main__":
    main()
