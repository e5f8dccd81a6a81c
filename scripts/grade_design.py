import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--clock", required=True, metavar="PORT=NS", help="the clock whose period the grade sets")
    parser.add_argument("--sdc", action="append", required=True, help="the grade's constraints")
    arguments = parser.parse_args()
    port, _, period = arguments.clock.partition("=")
    period = float(period)

    with open(arguments.source) as text:
        design = json.load(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"{arguments.source}: {len(clocks)} clocks on port {port}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # every bench run drives the clock at the grade's period
    bench = design["bench"]
    for index, plusargs in enumerate(bench["plusargs"]):
        if "+period_ns=" in plusargs:
            raise SystemExit(f"{arguments.source}: run '{plusargs}' already sets a period")
        bench["plusargs"][index] = f"{plusargs} +period_ns={period}"
    design["flow"]["sdc"] = arguments.sdc

    with open(arguments.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")


if __name__ == "__main__":
    main()
