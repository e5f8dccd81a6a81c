import argparse
import re
import sys

WINDOW = re.compile(r"^window from_ns ([0-9.]+) to_ns ([0-9.]+)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def window_from_log(path):
    found = None
    for line in open(path):
        match = WINDOW.match(line)
        if match:
            found = (float(match.group(1)), float(match.group(2)))
    if found is None:
        sys.exit(f"vcd_activity: no window line in {path}")
    return found


class Signal:
    def __init__(self, names, width):
        self.names = names
        self.width = width
        self.value = "x" * width
        self.since = [0] * width
        self.high = [0] * width
        self.toggles = [0] * width


def bit_names(name, width, bounds):
    if width == 1 and not bounds:
        return [name]
    single = re.match(r"\[(-?\d+)\]$", bounds or "")
    if width == 1 and single:
        return [f"{name}[{single.group(1)}]"]
    match = re.match(r"\[(-?\d+):(-?\d+)\]", bounds or "")
    if match:
        msb, lsb = int(match.group(1)), int(match.group(2))
    else:
        msb, lsb = width - 1, 0
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_header(stream, scope):
    signals = {}
    path = []
    unit = None
    wanted = scope.split(".")
    text = ""
    for line in stream:
        text += line
        if "$end" not in line:
            continue
        tokens = text.split()
        text = ""
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "$timescale":
            match = re.match(r"(\d+)\s*([a-z]+)", " ".join(tokens[1:-1]))
            unit = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$scope":
            path.append(tokens[2])
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var" and path == wanted:
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            bounds = tokens[5] if len(tokens) > 6 else ""
            if name.startswith("\\"):
                name = name[1:]
            names = bit_names(name, width, bounds)
            if code in signals:
                for index, bit in enumerate(names):
                    signals[code].names[index].append(bit)
            else:
                signals[code] = Signal([[n] for n in names], width)
        elif keyword == "$enddefinitions":
            break
    if unit is None:
        sys.exit("vcd_activity: no $timescale")
    return signals, unit


def commit(signal, value, now):
    old = signal.value
    for index in range(signal.width):
        before, after = old[index], value[index]
        if before == after:
            continue
        if before == "1":
            signal.high[index] += now - signal.since[index]
        if before in "01" and after in "01":
            signal.toggles[index] += 1
        signal.since[index] = now
    signal.value = value


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xz" else "0"
    return pad * (width - len(value)) + value


def scan(stream, signals, start, stop):
    pending = {}
    now = None
    for line in stream:
        head = line[0] if line else ""
        if head == "#":
            time = int(line[1:])
            if now is not None:
                for code, value in pending.items():
                    commit(signals[code], value, max(now, start))
                pending.clear()
            if time > stop:
                now = stop
                break
            now = time
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in signals:
                pending[code] = head.lower()
        elif head in "bB":
            value, code = line[1:].split()
            signal = signals.get(code)
            if signal is not None:
                pending[code] = widen(value.lower(), signal.width)
    else:
        for code, value in pending.items():
            commit(signals[code], value, max(now, start))
        if now is None or now < stop:
            sys.exit(f"vcd_activity: the dump ends at {now}, before the window's end {stop}")
        now = stop
    return now


def main():
    parser = argparse.ArgumentParser(description="net activity of one scope of a VCD over the run's window, as Tcl")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted scope, e.g. lane_power_tb.dut")
    parser.add_argument("--log", required=True, help="simulation log with the 'window from_ns .. to_ns ..' line")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS, checked against the dump")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    from_ns, to_ns = window_from_log(arguments.log)
    with open(arguments.vcd) as stream:
        signals, unit = read_header(stream, arguments.scope)
        if not signals:
            sys.exit(f"vcd_activity: no signal in scope {arguments.scope}")
        start = round(from_ns * 1e-9 / unit)
        stop = round(to_ns * 1e-9 / unit)
        scan(stream, signals, start, stop)
    seconds = (stop - start) * unit
    if seconds <= 0:
        sys.exit("vcd_activity: empty window")

    rows = {}
    unknown = 0
    for signal in signals.values():
        for index in range(signal.width):
            high = signal.high[index]
            if signal.value[index] == "1":
                high += stop - max(signal.since[index], start)
            known = signal.value[index] in "01" or signal.toggles[index] > 0
            if not known:
                unknown += len(signal.names[index])
                continue
            density = signal.toggles[index] / (seconds * 1e9)
            duty = min(1.0, high / (stop - start))
            for name in signal.names[index]:
                rows[name] = (density, duty)

    for clock in arguments.clock:
        name, period = clock.split("=")
        if name not in rows:
            sys.exit(f"vcd_activity: clock {name} is not in the dump")
        expected = 2.0 / float(period)
        if abs(rows[name][0] / expected - 1.0) > 0.01:
            sys.exit(f"vcd_activity: clock {name} toggles {rows[name][0]:.4g} times a ns, expected {expected:.4g}")

    with open(arguments.out, "w") as out:
        out.write(f"# transitions a ns and share of time high, {arguments.scope} from {from_ns:.3f} to {to_ns:.3f} ns\n")
        out.write("# written by tests/power/vcd_activity.py\n")
        for name in sorted(rows):
            density, duty = rows[name]
            out.write(f"activity {{{name}}} {density:.6g} {duty:.6g}\n")
    print(f"activity: {len(rows)} net bits over {seconds * 1e9:.1f} ns, {unknown} never known")


if __name__ == "__main__":
    main()
