import argparse
import re
import sys

LANES = 8
CODES = 50
CODE_BITS = 7 * CODES
CHAINS = 35
HEADER = re.compile(r"^scanfunc seed=(\d+) scan_in=(zero|random) scan_seed=(\d+) (.*)$")
HEX = re.compile(r"^[0-9a-f]+$")


class Invalid(Exception):
    pass


def field(text, bits, what):
    if len(text) != (bits + 3) // 4:
        raise Invalid(f"{what} has {len(text)} digits, not {(bits + 3) // 4}")
    if not HEX.match(text):
        raise Invalid(f"{what} is not fully known: {text[:24]}...")
    value = int(text, 16)
    if value >> bits:
        raise Invalid(f"{what} is wider than {bits} bits")
    return value


# One log: its header, and per cycle the eight lanes' codes, scan_in and scan_out. Codes must be
# known; scan_out is kept as text, since unknown bits there are allowed.
def read(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Invalid(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Invalid(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header:
        raise Invalid(f"{path}: no header line")
    end = re.match(r"^end (\d+) configured (\d+)$", lines[-1]) if len(lines) > 1 else None
    if not end:
        raise Invalid(f"{path}: no end line, the log is cut short")
    cycles = []
    for number, line in enumerate(lines[1:-1], start=2):
        parts = line.split()
        if len(parts) != 1 + LANES + 2:
            raise Invalid(f"{path}:{number}: {len(parts)} fields, not {1 + LANES + 2}")
        if parts[0] != str(len(cycles) + 1):
            raise Invalid(f"{path}:{number}: cycle {parts[0]}, expected {len(cycles) + 1}")
        try:
            codes = [field(parts[1 + lane], CODE_BITS, f"lane {lane} codes") for lane in range(LANES)]
            scan_in = field(parts[1 + LANES], CHAINS, "scan_in")
        except Invalid as error:
            raise Invalid(f"{path}:{number}: {error}")
        cycles.append((codes, scan_in, parts[2 + LANES]))
    if int(end.group(1)) != len(cycles):
        raise Invalid(f"{path}: the end line counts {end.group(1)} cycles, the log holds {len(cycles)}")
    configured = int(end.group(2))
    if not 0 < configured < len(cycles):
        raise Invalid(f"{path}: configured in cycle {configured}, outside the log")
    return {"seed": header.group(1), "mode": header.group(2), "rest": header.group(4), "cycles": cycles,
            "configured": configured}


def code_of(value, index):
    return (value >> (7 * index)) & 0x7F


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("zero", help="codes of the run with every scan input at 0")
    parser.add_argument("random", help="codes of the run with random scan inputs")
    parser.add_argument("--min-cycles", type=int, default=1000)
    parser.add_argument("--min-changes", type=int, default=500,
                        help="cycles after configuration in which each lane's codes must change")
    args = parser.parse_args()

    try:
        zero = read(args.zero)
        random = read(args.random)
        if zero["mode"] != "zero" or random["mode"] != "random":
            raise Invalid(f"the logs are of scan_in {zero['mode']} and {random['mode']}, not zero and random")
        if zero["seed"] != random["seed"] or zero["rest"] != random["rest"] or zero["configured"] != random["configured"]:
            raise Invalid("the two runs differ in seed, clocks or configuration")
        if len(zero["cycles"]) != len(random["cycles"]):
            raise Invalid(f"{len(zero['cycles'])} cycles against {len(random['cycles'])}")
        if len(zero["cycles"]) < args.min_cycles:
            raise Invalid(f"{len(zero['cycles'])} cycles, fewer than {args.min_cycles}")
        if any(scan_in for _, scan_in, _ in zero["cycles"]):
            raise Invalid("scan_in is not 0 throughout the zero run")
        scan_in_changes = sum(1 for before, after in zip(random["cycles"], random["cycles"][1:]) if before[1] != after[1])
        scan_in_bits = 0
        for _, scan_in, _ in random["cycles"]:
            scan_in_bits |= scan_in
        if scan_in_changes < len(random["cycles"]) // 2 or scan_in_bits != (1 << CHAINS) - 1:
            raise Invalid(f"scan_in of the random run changed in {scan_in_changes} cycles and "
                          f"{bin(scan_in_bits).count('1')} of {CHAINS} bits were ever 1")
    except Invalid as error:
        print(f"FAIL invalid input: {error}")
        sys.exit(2)

    # activity of the codes in the zero run, and after configuration
    configured = zero["configured"]
    changes = [0] * LANES
    later = [0] * LANES
    toggles = [0] * LANES
    moved = [0] * LANES
    for cycle, (before, after) in enumerate(zip(zero["cycles"], zero["cycles"][1:]), start=2):
        for lane in range(LANES):
            difference = before[0][lane] ^ after[0][lane]
            if difference:
                changes[lane] += 1
                later[lane] += cycle > configured
                toggles[lane] += bin(difference).count("1")
                moved[lane] |= difference
    cycles = len(zero["cycles"])
    for lane in range(LANES):
        print(f"lane {lane}: codes changed in {changes[lane]} of {cycles} cycles ({later[lane]} of {cycles - configured} "
              f"after configuration), {toggles[lane]} bit toggles, {bin(moved[lane]).count('1')} of {CODE_BITS} bits toggled")
    quiet = [lane for lane in range(LANES) if later[lane] < args.min_changes]
    if quiet:
        print(f"FAIL invalid input: the codes of lanes {quiet} changed in fewer than {args.min_changes} cycles "
              f"after configuration")
        sys.exit(2)

    # the codes, cycle by cycle
    differing = [0] * LANES
    first = None
    for cycle, (left, right) in enumerate(zip(zero["cycles"], random["cycles"]), start=1):
        for lane in range(LANES):
            if left[0][lane] != right[0][lane]:
                differing[lane] += 1
                if first is None:
                    code = next(index for index in range(CODES)
                                if code_of(left[0][lane], index) != code_of(right[0][lane], index))
                    first = (cycle, lane, code, code_of(left[0][lane], code), code_of(right[0][lane], code))
    scan_out = sum(1 for left, right in zip(zero["cycles"], random["cycles"]) if left[2] != right[2])
    unknown = sum(1 for _, _, text in zero["cycles"] if not HEX.match(text))
    compared = cycles * LANES * CODE_BITS
    print(f"scan_in: 0 throughout one run, changed in {scan_in_changes} cycles of the other; scan_out differs in {scan_out} cycles "
          f"and has unknown bits in {unknown} cycles of the zero run (not compared)")
    print(f"compared: {cycles} cycles, {compared} code bits; {sum(toggles)} code-bit toggles, "
          f"{sum(bin(value).count('1') for value in moved)} of {LANES * CODE_BITS} code bits toggled")

    if first is not None:
        cycle, lane, code, left, right = first
        for lane_index in range(LANES):
            if differing[lane_index]:
                print(f"lane {lane_index}: codes differ in {differing[lane_index]} cycles")
        print(f"FAIL codes differ: first in cycle {cycle}, lane {lane} code {code}: {left} with scan_in 0, "
              f"{right} with random scan_in; lanes {[index for index in range(LANES) if differing[index]]}")
        sys.exit(1)
    print(f"PASS codes equal with random and zero scan inputs: {cycles} cycles, {compared} code bits")


if __name__ == "__main__":
    main()
