#!/usr/bin/env python3
# The views check against a model with one clock-to-output arc 10 ps too fast, which it must fail
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def faster(text, port, picoseconds):
    pin = re.search(rf'pin\("{re.escape(port)}"\) \{{.*?timing_type : rising_edge;(.*?)\n      \}}', text, re.S)
    if not pin:
        sys.exit(f"no clock-to-output arc on {port}")
    changed = 0

    def shift(match):
        nonlocal changed
        numbers = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - picoseconds:.3f}", match.group(2))
        changed += 1
        return match.group(1) + numbers

    arc = re.sub(r"(cell_(?:rise|fall)\(delay\) \{\s*values\()(.*?\));", lambda match: shift(match) + ";",
                 pin.group(1), flags=re.S)
    if changed != 2:
        sys.exit(f"{port}: {changed} delay tables found, not a rise and a fall")
    return text[:pin.start(1)] + arc + text[pin.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=ROOT / "build/flow/views", type=Path)
    parser.add_argument("--odb", default=ROOT / "build/flow/6_final.odb", type=Path)
    parser.add_argument("--work", default=ROOT / "build/views_check_faster_arc", type=Path)
    parser.add_argument("--process", default="SS")
    parser.add_argument("--port", default="coord_data[12]")
    parser.add_argument("--picoseconds", default=10.0, type=float)
    options = parser.parse_args()

    # Copy of the views with the one arc changed
    source = options.views.resolve()
    views = options.work.resolve() / "views"
    if views.exists():
        shutil.rmtree(views)
    views.mkdir(parents=True)
    for path in source.iterdir():
        if path.suffix == ".lib":
            shutil.copy(path, views / path.name)
        else:
            (views / path.name).symlink_to(path)
    model = views / f"ramie_ois_{options.process}.lib"
    model.write_text(faster(model.read_text(), options.port, options.picoseconds))
    print(f"{model}: latest clock-to-output of {options.port} {options.picoseconds:g} ps faster")

    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_views.py"), "--views", str(views),
                             "--odb", str(options.odb), "--work", str(options.work / "check")])
    if result.returncode == 0:
        print("FAIL: the views check passed a model with a fast arc")
        return 1
    print("pass: the views check failed on the fast arc, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
