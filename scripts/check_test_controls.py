#!/usr/bin/env python3
"""scan_en in the resolved SDCs: held low in func, timed in shift on every clock."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdc_ports  # noqa: E402

CONTROLS = ("scan_en",)


def check(level, func_path, shift_path):
    problems = []
    func = sdc_ports.read(func_path)
    shift = sdc_ports.read(shift_path)
    controls = [name for name in CONTROLS if name in func]
    if not controls:
        problems.append(f"{level}: no test control among the ports")
    clocks = sorted({port.clock_source for port in shift.values() if port.clock_source})
    for name in controls:
        if func[name].case != "0":
            problems.append(f"{level}: {name} is not held at 0 in func mode (case {func[name].case})")
        port = shift[name]
        if port.case is not None:
            problems.append(f"{level}: {name} is held at {port.case} in shift mode, so it is never timed")
        for clock in clocks:
            delays = port.delays.get(clock, {})
            if "max" not in delays or "min" not in delays:
                problems.append(f"{level}: {name} has no input delay on {clock} in shift mode")
        if not clocks:
            problems.append(f"{level}: no clock in shift mode")
    if "test_mode" in shift:
        print(f"{level}: test_mode held at {shift['test_mode'].case} in shift mode, not timed")
    return controls, clocks, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "FUNC_SDC", "SHIFT_SDC"))
    args = parser.parse_args()

    problems = []
    for level, func_path, shift_path in args.level:
        try:
            controls, clocks, found = check(level, func_path, shift_path)
        except (OSError, ValueError) as error:
            found = [f"{level}: {error}"]
            controls, clocks = [], []
        problems += found
        print(f"{level}: {' '.join(controls) or '-'}, shift-mode clocks {' '.join(clocks) or '-'}"
              f"{'' if not found else ', with faults'}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"TEST CONTROLS FAIL: {len(problems)} faults")
        return 1
    print("TEST CONTROLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
