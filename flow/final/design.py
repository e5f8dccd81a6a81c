import json
import sys

MOVED = ("rtl/", "model/", "tb/")


def main():
    source, copy, output = sys.argv[1:4]

    def moved(path):
        return f"{copy}/{path}" if path.startswith(MOVED) else path

    with open(source) as text:
        design = json.load(text)
    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key) or []]
    if design.get("model"):
        design["model"] = moved(design["model"])
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key] or []]
    with open(output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")


if __name__ == "__main__":
    main()
