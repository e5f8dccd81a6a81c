import argparse
import hashlib
import os
import re
import sys

DEFAULT_DIGEST = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "signoff", "frozen",
                                              "release-1.1.digest"))
SHOWN = 10
BAND_ROWS = 10


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self):
        self.die = None
        self.rows = {}
        self.cells = {}

    def lines(self):
        yield "die " + self.die
        for name in sorted(self.rows):
            yield f"row {name} {self.rows[name]}"
        for name in sorted(self.cells):
            yield f"cell {name} {' '.join(self.cells[name])}"

    def digest(self):
        sha = hashlib.sha256()
        for line in self.lines():
            sha.update(line.encode() + b"\n")
        return sha.hexdigest()

    # Cells are hashed in bands of ten rows, by the row that their origin sits on, so that a failed
    # check can say where the layout differs without the file listing every cell.
    def bands(self):
        heights = sorted({int(value.split()[2]) for value in self.rows.values()})
        band_of = {y: index // BAND_ROWS for index, y in enumerate(heights)}
        members = {}
        for name in sorted(self.cells):
            cell = self.cells[name]
            key = band_of.get(int(cell[2]), "other") if len(cell) == 4 else "other"
            members.setdefault(str(key), []).append(f"{name} {' '.join(cell)}")
        bands = {}
        for key, lines in members.items():
            sha = hashlib.sha256()
            for line in lines:
                sha.update(line.encode() + b"\n")
            if key == "other":
                span = "outside the rows"
            else:
                first = int(key) * BAND_ROWS
                span = f"rows at y {heights[first]} to {heights[min(first + BAND_ROWS, len(heights)) - 1]} (DEF units)"
            bands[key] = (len(lines), sha.hexdigest(), span)
        return bands

    def rows_digest(self):
        sha = hashlib.sha256()
        for name in sorted(self.rows):
            sha.update(f"{name} {self.rows[name]}\n".encode())
        return sha.hexdigest()


# statements end with ';', except the END lines of sections
def statements(lines):
    buffer = []
    for line in lines:
        text = line.strip()
        if text.startswith("END ") and ";" not in text:
            if buffer:
                yield " ".join(buffer)
                buffer = []
            yield text
            continue
        buffer.append(text)
        if text.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if any(buffer):
        yield " ".join(buffer)


# Placement status is left out, because the router writes FIRM cells as FIXED and a rebuild may
# give a cell another status without moving it.
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?")


def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    layout = Layout()
    declared = None
    ended = False
    with source:
        in_components = False
        for statement in statements(source):
            if in_components:
                if statement.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
                name, master = match.groups()
                if name in layout.cells:
                    raise Unreadable(f"{path}: component {name} listed twice")
                place = LOCATION.search(statement)
                if place:
                    layout.cells[name] = (master, place.group(1), place.group(2), place.group(3))
                elif not re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\b", statement):
                    layout.cells[name] = (master, "unplaced")
                else:
                    raise Unreadable(f"{path}: unparsed placement of {name}: {statement[:80]}")
            elif statement.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if len(points) < 2:
                    raise Unreadable(f"{path}: unparsed {statement[:80]}")
                layout.die = " ".join(f"{x} {y}" for x, y in points)
            elif statement.startswith("ROW "):
                match = ROW.match(statement)
                if not match:
                    raise Unreadable(f"{path}: unparsed {statement[:80]}")
                name, *rest = match.groups()
                layout.rows[name] = " ".join(value or "-" for value in rest)
            elif statement.startswith("END DESIGN"):
                ended = True
                break
            elif statement.startswith("COMPONENTS"):
                match = re.match(r"COMPONENTS\s+(\d+)", statement)
                if not match:
                    raise Unreadable(f"{path}: unparsed {statement[:80]}")
                declared = int(match.group(1))
                in_components = True
    if layout.die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not layout.rows:
        raise Unreadable(f"{path}: no ROW")
    if declared is None or in_components:
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    if declared != len(layout.cells):
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and lists {len(layout.cells)}")
    return layout


class Frozen:
    def __init__(self, digest, count):
        self.digest = digest
        self.count = count
        self.die = None
        self.rows = None
        self.bands = {}


def read_digest(path):
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    levels = {}
    header = {}
    level = None
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind in ("release", "commit") and len(words) == 2:
                header[kind] = words[1]
            elif kind == "level" and len(words) == 4:
                level = Frozen(words[2], int(words[3]))
                levels[words[1]] = level
            elif level is None:
                raise Unreadable(f"{path}:{number}: {kind} before the first level")
            elif kind == "die":
                level.die = " ".join(words[1:])
            elif kind == "rows" and len(words) == 3:
                level.rows = (int(words[1]), words[2])
            elif kind == "band" and len(words) >= 4:
                level.bands[words[1]] = (int(words[2]), words[3], " ".join(words[4:]))
            else:
                raise Unreadable(f"{path}:{number}: unparsed line")
    for name, frozen in levels.items():
        if frozen.die is None or frozen.rows is None or sum(band[0] for band in frozen.bands.values()) != frozen.count:
            raise Unreadable(f"{path}: the records of {name} are incomplete")
    return header, levels


def differences(frozen, layout):
    found = []
    if frozen.die != layout.die:
        found.append(f"die area: was {frozen.die}, is {layout.die}")
    if frozen.rows != (len(layout.rows), layout.rows_digest()):
        found.append(f"rows: {len(layout.rows)} rows that differ from the release's {frozen.rows[0]}")
    bands = layout.bands()
    for key in sorted(set(frozen.bands) | set(bands), key=lambda key: (key == "other", int(key) if key.isdigit() else 0)):
        was, now = frozen.bands.get(key), bands.get(key)
        if was is not None and now is not None and was[:2] == now[:2]:
            continue
        span = (now or was)[2]
        found.append(f"cells in the {span}: {now[0] if now else 0} cells, {was[0] if was else 0} in the release, "
                     f"and some differ in master, place or orientation" if was and now and was[0] == now[0] else
                     f"cells in the {span}: {now[0] if now else 0} cells, {was[0] if was else 0} in the release")
    return found


def write(arguments):
    layouts = {}
    for item in arguments.levels:
        if "=" not in item:
            sys.exit(f"usage: LEVEL=DEF, not {item}")
        level, path = item.split("=", 1)
        layouts[level] = read_def(path)
        print(f"digest: {level} {layouts[level].digest()} ({len(layouts[level].cells)} cells)")

    with open(arguments.out, "w") as out:
        out.write(f"# generated by scripts/layout_digest.py from the routed layouts of release {arguments.release} "
                  f"(commit {arguments.commit}); do not edit\n")
        out.write(f"release {arguments.release}\n")
        out.write(f"commit {arguments.commit}\n")
        for level, layout in layouts.items():
            out.write(f"level {level} {layout.digest()} {len(layout.cells)}\n")
            out.write(f"die {layout.die}\n")
            out.write(f"rows {len(layout.rows)} {layout.rows_digest()}\n")
            for key, (count, digest, span) in layout.bands().items():
                out.write(f"band {key} {count} {digest} {span}\n")


def check(arguments):
    header, frozen = read_digest(arguments.digest)
    if arguments.level not in frozen:
        raise Unreadable(f"{arguments.digest} holds no level {arguments.level} (only {', '.join(frozen) or 'none'})")
    layout = read_def(arguments.source)
    expected = frozen[arguments.level]
    release = f"release {header.get('release', '?')} (commit {header.get('commit', '?')})"
    print(f"digest: {arguments.level} {layout.digest()} ({len(layout.cells)} cells)")
    found = differences(expected, layout)
    if not found and layout.digest() != expected.digest:
        found.append("the layout's digest differs, though no band does")
    if not found:
        print(f"pass: {arguments.source} has the base layers of {arguments.level} in {release}")
        return 0
    print(f"FAIL: {arguments.source} differs from {arguments.level} in {release} "
          f"({expected.digest}, {expected.count} cells), {len(found)} difference{'s' if len(found) > 1 else ''}:")
    for line in found[:SHOWN]:
        print(f"  {line}")
    if len(found) > SHOWN:
        print(f"  and {len(found) - SHOWN} more")
    return 1


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    checker = modes.add_parser("check")
    checker.add_argument("--level", required=True)
    checker.add_argument("--digest", default=DEFAULT_DIGEST)
    checker.add_argument("source", metavar="DEF")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "write":
            write(arguments)
            return 0
        return check(arguments)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
