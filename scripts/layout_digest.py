import argparse
import bisect
import hashlib
import os
import re
import sys

DEFAULT_DIGEST = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "signoff", "frozen",
                                              "release-2.0.digest"))
SHOWN = 10
BAND_ROWS = 10
SEGMENT_ATTRIBUTES = ("SHAPE", "STYLE", "MASK")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unreadable(Exception):
    pass


def sha(lines):
    value = hashlib.sha256()
    for line in lines:
        value.update(line.encode() + b"\n")
    return value.hexdigest()


def number(token, path, what):
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"{path}: unparsed {what}: {token!r} is not a number")


class Layout:
    def __init__(self):
        self.die = None
        self.rows = {}
        self.cells = {}
        self.vias = {}
        self.nets = {}
        self.specials = {}
        self.wires = []
        self.special_wires = []

    def heights(self):
        return sorted({int(value.split()[2]) for value in self.rows.values()})

    def span(self, key, heights):
        first = int(key) * BAND_ROWS
        return f"rows at y {heights[first]} to {heights[min(first + BAND_ROWS, len(heights)) - 1]} (DEF units)"

    # cells by the row their origin sits on, as in release 1.1's digest
    def bands(self):
        heights = self.heights()
        band_of = {y: index // BAND_ROWS for index, y in enumerate(heights)}
        members = {}
        for name in sorted(self.cells):
            cell = self.cells[name]
            key = band_of.get(int(cell[2]), "other") if len(cell) == 4 else "other"
            members.setdefault(str(key), []).append(f"{name} {' '.join(cell)}")
        bands = {}
        for key in sorted(members, key=band_order):
            span = "outside the rows" if key == "other" else self.span(key, heights)
            bands[key] = (len(members[key]), sha(members[key]), span)
        return bands

    # A wire segment or via goes to the band of the row at or below its first point, and anything
    # below the first row to band 0, so that the wiring needs no band of its own outside the rows.
    def wire_bands(self, wires):
        heights = self.heights()
        members = {}
        for y, line in wires:
            index = max(bisect.bisect_right(heights, y) - 1, 0)
            members.setdefault(str(index // BAND_ROWS), []).append(line)
        bands = {}
        for key in sorted(members, key=band_order):
            lines = sorted(members[key])
            bands[key] = (len(lines), sha(lines), self.span(key, heights))
        return bands

    def rows_digest(self):
        return sha(f"{name} {self.rows[name]}" for name in sorted(self.rows))

    def vias_digest(self):
        return sha(f"{name} {self.vias[name]}" for name in sorted(self.vias))

    def nets_digest(self):
        return sha([f"net {name} {self.nets[name]}" for name in sorted(self.nets)] +
                   [f"special {name} {self.specials[name]}" for name in sorted(self.specials)])

    def records(self):
        records = [f"die {self.die}", f"rows {len(self.rows)} {self.rows_digest()}"]
        for key, (count, digest, span) in self.bands().items():
            records.append(f"band {key} {count} {digest} {span}")
        records.append(f"vias {len(self.vias)} {self.vias_digest()}")
        records.append(f"nets {len(self.nets)} {len(self.specials)} {self.nets_digest()}")
        for key, (count, digest, span) in self.wire_bands(self.wires).items():
            records.append(f"wires {key} {count} {digest} {span}")
        for key, (count, digest, span) in self.wire_bands(self.special_wires).items():
            records.append(f"special {key} {count} {digest} {span}")
        return records


def band_order(key):
    return (key == "other", int(key) if key.isdigit() else 0)


# statements end with ';', except the END lines of sections
def statements(lines):
    buffer = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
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
# give a cell another status without moving it. The wiring's status (ROUTED, FIXED) likewise.
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?")


def read_component(layout, statement, path):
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


# One statement of NETS or SPECIALNETS. The wiring becomes one line per segment, its '*' coordinates
# written out and a plain two-point wire put in one direction, so that the order of the segments and
# of a wire's ends does not change the digest. Everything else in the statement is kept as written
# in the net's own line.
def read_net(statement, path, special):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"{path}: unparsed net: {statement[:80]}")
    name = tokens[1]
    end = len(tokens) - 1
    position = 2
    connections = []
    while position < end and tokens[position] in ("(", "MUSTJOIN"):
        start = position
        if tokens[position] == "MUSTJOIN":
            position += 1
        try:
            close = tokens.index(")", position)
        except ValueError:
            raise Unreadable(f"{path}: unparsed connection of net {name}")
        if close > end:
            raise Unreadable(f"{path}: unparsed connection of net {name}")
        connections.append(" ".join(tokens[start:close + 1]))
        position = close + 1
    attributes = []
    wires = []

    def fail(what):
        raise Unreadable(f"{path}: unparsed {what} in net {name} near: "
                         f"{' '.join(tokens[max(position - 6, 0):position + 6])[:120]}")

    def segment():
        nonlocal position
        layer = tokens[position]
        position += 1
        words = [layer]
        if special:
            if position >= end or not tokens[position].isdigit():
                fail("wire width")
            words.append(tokens[position])
            position += 1
        while position + 2 < end and tokens[position] == "+" and tokens[position + 1] in SEGMENT_ATTRIBUTES:
            words.append(f"+{tokens[position + 1]} {tokens[position + 2]}")
            position += 3
        points = []
        items = []
        previous = None
        while position < end and tokens[position] not in ("NEW", "+"):
            token = tokens[position]
            if token == "(":
                close = position + 3 if tokens[position + 3:position + 4] == [")"] else position + 4
                if close > end or tokens[close] != ")":
                    fail("point")
                values = tokens[position + 1:close]
                if previous is None and "*" in values[:2]:
                    fail("point")
                x = previous[0] if values[0] == "*" else number(values[0], path, "point")
                y = previous[1] if values[1] == "*" else number(values[1], path, "point")
                point = (x, y) + ((number(values[2], path, "extension"),) if len(values) == 3 else ())
                previous = point
                points.append(point)
                items.append(point)
                position = close + 1
            elif token in ("RECT", "VIRTUAL"):
                count = 4 if token == "RECT" else 2
                close = position + count + 2
                if close > end or tokens[position + 1] != "(" or tokens[close] != ")":
                    fail(token)
                values = [number(value, path, token) for value in tokens[position + 2:close]]
                items.append(f"{token} {','.join(map(str, values))}")
                position = close + 1
            elif token == "MASK":
                items.append(f"MASK {tokens[position + 1]}")
                position += 2
            elif token == "DO":
                if position + 6 >= end or tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                    fail("via array")
                items.append(" ".join(tokens[position:position + 7]))
                position += 7
            elif token in ("TAPER", "STYLE", "TAPERRULE") and not points:
                width = 1 if token == "TAPER" else 2
                words.append(" ".join(tokens[position:position + width]))
                position += width
            else:
                items.append(f"via {token}")
                position += 1
        if not points:
            fail("wire segment")
        if len(items) == len(points) and items[::-1] < items:
            items.reverse()
        first = next(item for item in items if isinstance(item, tuple))
        text = " ".join(",".join(map(str, item)) if isinstance(item, tuple) else item for item in items)
        wires.append((first[1], f"{name} {' '.join(words)} {text}"))

    while position < end:
        if tokens[position] != "+" or position + 1 >= end:
            fail("attribute")
        keyword = tokens[position + 1]
        if keyword in WIRING or keyword == "SHIELD":
            if keyword == "SHIELD":
                attributes.append(" ".join(tokens[position + 1:position + 3]))
                position += 1
            position += 2
            if position >= end:
                fail("wiring")
            segment()
            while position < end and tokens[position] == "NEW":
                position += 1
                segment()
        else:
            start = position + 1
            position += 2
            while position < end and tokens[position] != "+":
                position += 1
            attributes.append(" ".join(tokens[start:position]))
    line = " ".join(sorted(connections)) + "".join(f" + {attribute}" for attribute in attributes)
    return name, line, wires


def read_def(path):
    try:
        source = open(path, errors="strict")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    layout = Layout()
    declared = {}
    section = None
    ended = False
    try:
        with source:
            for statement in statements(source):
                if section is not None:
                    if statement.startswith("END "):
                        if statement.split()[1] != section:
                            raise Unreadable(f"{path}: {statement} inside {section}")
                        section = None
                    elif section == "COMPONENTS":
                        read_component(layout, statement, path)
                    elif section == "VIAS":
                        match = re.match(r"-\s+(\S+)\s+(.*);$", statement)
                        if not match or match.group(1) in layout.vias:
                            raise Unreadable(f"{path}: unparsed via: {statement[:80]}")
                        layout.vias[match.group(1)] = " ".join(match.group(2).split())
                    else:
                        special = section == "SPECIALNETS"
                        name, line, wires = read_net(statement, path, special)
                        nets = layout.specials if special else layout.nets
                        if name in nets:
                            raise Unreadable(f"{path}: net {name} listed twice in {section}")
                        nets[name] = line
                        (layout.special_wires if special else layout.wires).extend(wires)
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
                elif statement.split()[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                    match = re.match(r"(\w+)\s+(\d+)\s*;$", statement)
                    if not match or match.group(1) in declared:
                        raise Unreadable(f"{path}: unparsed {statement[:80]}")
                    section = match.group(1)
                    declared[section] = int(match.group(2))
    except UnicodeDecodeError:
        raise Unreadable(f"{path}: not a text file")
    if layout.die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not layout.rows:
        raise Unreadable(f"{path}: no ROW")
    if section is not None:
        raise Unreadable(f"{path}: {section} section not closed")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    listed = {"COMPONENTS": layout.cells, "VIAS": layout.vias, "NETS": layout.nets, "SPECIALNETS": layout.specials}
    for name, items in listed.items():
        if name == "VIAS" and name not in declared:
            continue
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if declared[name] != len(items):
            raise Unreadable(f"{path}: {name} declares {declared[name]} and lists {len(items)}")
    return layout


class Frozen:
    def __init__(self, digest, count):
        self.digest = digest
        self.count = count
        self.records = []
        self.die = None
        self.rows = None
        self.vias = None
        self.nets = None
        self.bands = {}
        self.wires = {}
        self.special = {}


def read_digest(path):
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    levels = {}
    header = {}
    level = None
    try:
        with source:
            for line_number, line in enumerate(source, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                kind = words[0]
                if kind in ("release", "commit") and len(words) == 2 and level is None:
                    header[kind] = words[1]
                    continue
                if kind == "level" and len(words) == 4 and words[3].isdigit() and words[1] not in levels:
                    level = Frozen(words[2], int(words[3]))
                    levels[words[1]] = level
                    continue
                if level is None:
                    raise Unreadable(f"{path}:{line_number}: unparsed line before the first level")
                if kind == "die" and len(words) >= 5 and level.die is None:
                    level.die = " ".join(words[1:])
                elif kind == "rows" and len(words) == 3 and words[1].isdigit() and level.rows is None:
                    level.rows = (int(words[1]), words[2])
                elif kind == "vias" and len(words) == 3 and words[1].isdigit() and level.vias is None:
                    level.vias = (int(words[1]), words[2])
                elif kind == "nets" and len(words) == 4 and words[1].isdigit() and words[2].isdigit() and level.nets is None:
                    level.nets = (int(words[1]), int(words[2]), words[3])
                elif kind in ("band", "wires", "special") and len(words) >= 5 and words[2].isdigit():
                    table = {"band": level.bands, "wires": level.wires, "special": level.special}[kind]
                    if words[1] in table:
                        raise Unreadable(f"{path}:{line_number}: {kind} {words[1]} given twice")
                    table[words[1]] = (int(words[2]), words[3], " ".join(words[4:]))
                else:
                    raise Unreadable(f"{path}:{line_number}: unparsed line")
                level.records.append(" ".join(words))
    except UnicodeDecodeError:
        raise Unreadable(f"{path}: not a text file")
    if "release" not in header or "commit" not in header:
        raise Unreadable(f"{path}: no release or commit line")
    for name, frozen in levels.items():
        if (frozen.die is None or frozen.rows is None or frozen.vias is None or frozen.nets is None
                or sum(band[0] for band in frozen.bands.values()) != frozen.count):
            raise Unreadable(f"{path}: the records of {name} are incomplete")
        if sha(frozen.records) != frozen.digest:
            raise Unreadable(f"{path}: the records of {name} do not give its digest")
    return header, levels


def band_differences(kind, frozen, current, unit, detail):
    found = []
    for key in sorted(set(frozen) | set(current), key=band_order):
        was, now = frozen.get(key), current.get(key)
        if was is not None and now is not None and was[:2] == now[:2]:
            continue
        span = (now or was)[2]
        line = f"{kind} in the {span}: {now[0] if now else 0} {unit}, {was[0] if was else 0} in the release"
        if was and now and was[0] == now[0]:
            line += f", and some differ in {detail}"
        found.append(line)
    return found


def differences(frozen, layout):
    found = []
    if frozen.die != layout.die:
        found.append(f"die area: was {frozen.die}, is {layout.die}")
    if frozen.rows != (len(layout.rows), layout.rows_digest()):
        found.append(f"rows: {len(layout.rows)} rows that differ from the release's {frozen.rows[0]}")
    found += band_differences("cells", frozen.bands, layout.bands(), "cells", "master, place or orientation")
    if frozen.vias != (len(layout.vias), layout.vias_digest()):
        found.append(f"via definitions: {len(layout.vias)}, {frozen.vias[0]} in the release, and they differ")
    if frozen.nets != (len(layout.nets), len(layout.specials), layout.nets_digest()):
        found.append(f"nets: {len(layout.nets)} nets and {len(layout.specials)} special nets, "
                     f"{frozen.nets[0]} and {frozen.nets[1]} in the release, and their connections or attributes differ")
    found += band_differences("signal wiring", frozen.wires, layout.wire_bands(layout.wires),
                              "segments", "net, layer, points or vias")
    found += band_differences("special wiring", frozen.special, layout.wire_bands(layout.special_wires),
                              "segments", "net, layer, width, shape, points or vias")
    return found


def pairs(items):
    levels = []
    for item in items:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            raise Unreadable(f"give each layout as LEVEL=DEF, not {item}")
        levels.append((level, path))
    return levels


def write(arguments):
    layouts = {}
    for level, path in pairs(arguments.levels):
        layout = read_def(path)
        records = layout.records()
        layouts[level] = (layout, records)
        print(f"digest: {level} {sha(records)} ({len(layout.cells)} cells, {len(layout.nets)} nets, "
              f"{len(records) + 1} lines)")

    with open(arguments.out, "w") as out:
        out.write(f"# generated by scripts/layout_digest.py from the routed layouts of release {arguments.release} "
                  f"(commit {arguments.commit}); do not edit\n")
        out.write(f"release {arguments.release}\n")
        out.write(f"commit {arguments.commit}\n")
        for level, (layout, records) in layouts.items():
            out.write(f"level {level} {sha(records)} {len(layout.cells)}\n")
            for record in records:
                out.write(record + "\n")
    return 0


def check_level(level, path, header, frozen, digest_path):
    if level not in frozen:
        raise Unreadable(f"{digest_path} holds no level {level} (only {', '.join(frozen) or 'none'})")
    layout = read_def(path)
    expected = frozen[level]
    release = f"release {header['release']} (commit {header['commit']})"
    digest = sha(layout.records())
    print(f"digest: {level} {digest} ({len(layout.cells)} cells, {len(layout.nets)} nets)")
    found = differences(expected, layout)
    if not found and digest != expected.digest:
        found.append("the layout's digest differs, though no record does")
    if not found:
        print(f"pass: {path} has the cells and wiring of {level} in {release}")
        return 0
    print(f"FAIL: {path} differs from {level} in {release} "
          f"({expected.digest}, {expected.count} cells), {len(found)} difference{'s' if len(found) > 1 else ''}:")
    for line in found[:SHOWN]:
        print(f"  {line}")
    if len(found) > SHOWN:
        print(f"  and {len(found) - SHOWN} more")
    return 1


def check(arguments):
    header, frozen = read_digest(arguments.digest)
    levels = pairs(arguments.levels)
    worst = 0
    passed = 0
    for level, path in levels:
        try:
            status = check_level(level, path, header, frozen, arguments.digest)
        except Unreadable as error:
            print(f"FAIL: {level}: {error}")
            status = 2
        passed += status == 0
        worst = max(worst, status)
        sys.stdout.flush()
    verdict = "pass" if worst == 0 else "FAIL"
    print(f"{verdict}: {passed} of {len(levels)} levels match release {header['release']} (commit {header['commit']})")
    return worst


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    checker = modes.add_parser("check")
    checker.add_argument("--digest", default=DEFAULT_DIGEST)
    checker.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    arguments = parser.parse_args()

    try:
        return write(arguments) if arguments.mode == "write" else check(arguments)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
