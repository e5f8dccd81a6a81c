#!/usr/bin/env python3
"""Holds each level's power at the operating point to release 1.2's: no level may rise. Levels given with
--report are printed beside them and held to nothing, but must have their figures."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "BREAKDOWN_JSON", "RELEASE_MW"),
                        required=True, help="a level's breakdown of the operating-point run and release 1.2's figure")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("NAME", "BREAKDOWN_JSON"),
                        help="a level whose operating-point figures are reported only")
    arguments = parser.parse_args()
    failed = 0
    reported = 0
    for name, path, reference in arguments.level:
        reference = float(reference)
        try:
            figures = json.load(open(path))
            power = float(figures["power_mw"])
            cells = float(figures["standard_cell_power_mw"])
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: {name}: no operating-point figure in {path} ({error})")
            failed += 1
            continue
        change = 100.0 * (power - reference) / reference
        verdict = "pass" if power <= reference else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}: {name} at the operating point {power:.2f} mW (standard cells {cells:.2f}), "
              f"release 1.2 {reference:.2f} mW ({change:+.1f}%)")
    for name, path in arguments.report:
        try:
            figures = json.load(open(path))
            power = float(figures["power_mw"])
            cells = float(figures["standard_cell_power_mw"])
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: {name}: no operating-point figure in {path} ({error})")
            failed += 1
            continue
        reported += 1
        print(f"report: {name} at the operating point {power:.2f} mW (standard cells {cells:.2f})")
    print("power at the operating point: " + ("every level at or below release 1.2" if not failed else f"{failed} failed")
          + (f", {reported} reported" if reported else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
