import argparse
import csv
import os
import re
import sys

SUPPLY_V = 0.7
LIMIT_PCT = 1.0
# M1 rails of one net repeat every 0.54 um, so a band's centre lies within 0.27 um of one of them
CENTRE_WINDOW_UM = 0.27


def reserved_bands(path, layer):
    with open(path) as lines:
        text = lines.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return [tuple(int(value) / units for value in match.groups())
            for match in re.finditer(r"- LAYER " + layer + r"\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]


def assumed_supply(log):
    with open(log) as lines:
        match = re.search(r"Supply voltage\s*:\s*([-+.\deE]+)\s*V", lines.read())
    if not match:
        raise RuntimeError(f"no supply voltage in {log}")
    return float(match.group(1))


def nodes(path):
    with open(path) as lines:
        for row in csv.DictReader(lines):
            yield float(row["X location"]), float(row["Y location"]), float(row["Voltage"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", default="build/signoff/lane")
    parser.add_argument("--def", dest="layout", help="DEF with the band blockages; default: the run's layout/final.def")
    parser.add_argument("--layer", default="M6")
    arguments = parser.parse_args()
    layout = arguments.layout or os.path.join(arguments.run, "layout", "final.def")

    bands = reserved_bands(layout, arguments.layer)
    if not bands:
        print(f"FAIL: no {arguments.layer} blockages in {layout}")
        return 1
    centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in bands)
    limit_v = SUPPLY_V * LIMIT_PCT / 100

    failed = False
    for net in ("VDD", "VSS"):
        folder = os.path.join(arguments.run, "ir")
        level = SUPPLY_V if net == "VDD" else 0.0
        supply = assumed_supply(os.path.join(folder, f"{net}.log"))
        if abs(supply - level) > 1e-6:
            print(f"FAIL: {net} solved at {supply} V, not {level} V")
            failed = True
            continue
        worst = {centre: None for centre in centres}
        for x, y, voltage in nodes(os.path.join(folder, f"{net}.voltage.csv")):
            for centre in centres:
                if abs(y - centre) <= CENTRE_WINDOW_UM:
                    drop = abs(level - voltage)
                    if worst[centre] is None or drop > worst[centre][0]:
                        worst[centre] = (drop, x, y)
        for centre, found in worst.items():
            if found is None:
                print(f"FAIL: {net} has no node within {CENTRE_WINDOW_UM} um of the band centre at y = {centre:.3f} um")
                failed = True
                continue
            drop, x, y = found
            over = drop > limit_v
            failed |= over
            print(f"{'FAIL' if over else 'pass'}: {net} band centre y = {centre:.3f} um, worst drop {1000 * drop:.2f} mV "
                  f"({100 * drop / SUPPLY_V:.3f}%) at ({x:.3f}, {y:.3f}), limit {1000 * limit_v:.1f} mV")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
