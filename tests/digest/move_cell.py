import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True)
parser.add_argument("--dx", type=int, default=0)
parser.add_argument("--dy", type=int, default=0)
parser.add_argument("source")
parser.add_argument("out")
arguments = parser.parse_args()

# the one COMPONENTS line of the cell, with its place
pattern = re.compile(r"^(\s*-\s+" + re.escape(arguments.cell) + r"\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
moved = []
inside = False
with open(arguments.source) as source, open(arguments.out, "w") as out:
    for line in source:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = pattern.match(line)
            if match:
                head, master, x, y, tail = match.groups()
                moved.append((master, int(x), int(y)))
                line = f"{head}{int(x) + arguments.dx} {int(y) + arguments.dy}{tail}\n"
        out.write(line)

if len(moved) != 1:
    sys.exit(f"move: {len(moved)} placed components named {arguments.cell} in {arguments.source}, not one")
master, x, y = moved[0]
print(f"moved: {arguments.cell} ({master}) from ({x} {y}) to ({x + arguments.dx} {y + arguments.dy}) in {arguments.out}")
