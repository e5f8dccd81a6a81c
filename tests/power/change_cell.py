import re
import sys

# The first two-input XOR of the netlist becomes an XNOR, which every adder bit of a slice exercises.
SWAPS = (("XOR2x2_ASAP7_75t_R", "XNOR2x2_ASAP7_75t_R"), ("XOR2xp5_ASAP7_75t_R", "XNOR2xp5_ASAP7_75t_R"))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: change_cell.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    for old, new in SWAPS:
        match = re.search(rf"^(\s*){old}(\s+)(\S+)", text, re.M)
        if match:
            text = text[:match.start()] + f"{match.group(1)}{new}{match.group(2)}{match.group(3)}" + text[match.end():]
            open(sys.argv[2], "w").write(text)
            print(f"change_cell: {match.group(3)} from {old} to {new}")
            return
    sys.exit("change_cell: no XOR cell to change")


if __name__ == "__main__":
    main()
