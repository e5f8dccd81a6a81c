import argparse
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "sim"))
sys.path.insert(0, os.path.join(here, "..", "scan"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDFH|DFF|ICG)")
MEMORY = re.compile(r"^fake")


def fail(text):
    sys.exit(f"FAIL break_scan_mux: {text}")


def module_text(text, name):
    match = re.search(rf"^module {re.escape(name)} \(.*?^endmodule\n?", text, re.M | re.S)
    if not match:
        fail(f"no module {name}")
    return match


# Register stages from a flop's output to a port bit of the level, following data pins only: D of a
# flop, every input of a gate, nothing through clock pins, scan pins or the memories.
def stages_to_port(level, instances, start, port):
    frontier = [start]
    seen = {start}
    for stage in range(64):
        following = []
        for bit in frontier:
            for cell, instance, pin in level.loads.get(bit, []):
                if cell in level.modules or MEMORY.match(cell):
                    continue
                if SEQUENTIAL.match(cell) and pin != "D":
                    continue
                outputs = [bits[0] for name, bits in instances[instance].items()
                           if name in netlist.OUTPUT_PINS and len(bits) == 1]
                for output in outputs:
                    output = level.resolve(output)
                    if output.split("[")[0] == port:
                        return stage + (0 if SEQUENTIAL.match(cell) is None else 1), output
                    if output in seen:
                        continue
                    seen.add(output)
                    if SEQUENTIAL.match(cell):
                        following.append(output)
                    else:
                        frontier.append(output)
        frontier = following
        if not frontier:
            break
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's stitched netlist")
    parser.add_argument("--top", required=True, help="the top's stitched netlist")
    parser.add_argument("--instance", required=True, help="the lane instance of the top that gets the fault")
    parser.add_argument("--chain", type=int, required=True, help="the lane chain whose first flop is broken")
    parser.add_argument("--module", default="txffe_lane_fault", help="name of the lane copy that holds the fault")
    parser.add_argument("--out-lane", required=True)
    parser.add_argument("--out-top", required=True)
    args = parser.parse_args()

    modules = netlist.parse([args.lane, args.top])
    for name in ("txffe_lane", "txffe"):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    if args.module in modules:
        fail(f"the netlists already hold a module {args.module}")
    lane = scan_chains.Level.of(modules, "txffe_lane")
    top = scan_chains.Level.of(modules, "txffe")

    # the flop nearest the chain's scan input
    scan_out = f"scan_out[{args.chain}]"
    if scan_out not in lane.module.bits("scan_out"):
        fail(f"the lane has no {scan_out}")
    try:
        chain = lane.trace(scan_out)
    except scan_chains.Broken as error:
        fail(f"lane chain {args.chain} is broken: {error}")
    flop = chain["flops"][-1]
    instances = {name: pins for _, name, pins in lane.module.instances}
    cells = {name: cell for cell, name, _ in lane.module.instances}
    pins = instances[flop]
    if not scan_chains.SCAN_FLOP.match(cells[flop]):
        fail(f"{flop} is a {cells[flop]}, not a scan flop with an SE pin")
    source, driver, inversions = lane.through_buffers(pins["SI"][0], None)
    if driver is not None or source != f"scan_in[{args.chain}]":
        fail(f"SI of {flop} does not come from scan_in[{args.chain}] through buffers")
    enable, _, enable_inversions = lane.through_buffers(pins["SE"][0], None)
    if enable != "scan_en" or enable_inversions:
        fail(f"SE of {flop} follows {enable}, not scan_en")

    stages, code = stages_to_port(lane, instances, lane.resolve(pins["QN"][0]), "dac_code")
    if stages is None:
        fail(f"the output of {flop} reaches no DAC code through data pins")

    # the top's scan input that feeds the instance's chain
    lane_cells = {name: (cell, pins) for cell, name, pins in top.module.instances}
    if lane_cells.get(args.instance, ("",))[0] != "txffe_lane":
        fail(f"the top has no lane instance {args.instance}")
    inner = lane_cells[args.instance][1]["scan_in"][scan_chains.cell_port_index(lane.module, f"scan_in[{args.chain}]")]
    port, driver, _ = top.through_buffers(inner, None)
    if driver is not None or not top.is_input(port) or not port.startswith("scan_in["):
        fail(f"scan_in[{args.chain}] of {args.instance} is not fed by a scan input of the top")

    # a second copy of the lane module, with the flop's SE tied high, for one instance alone
    text = open(args.lane).read()
    original = module_text(text, "txffe_lane").group(0)
    copy = re.sub(r"^module txffe_lane \(", f"module {args.module} (", original, count=1, flags=re.M)
    statement = re.compile(rf"(\s{re.escape(flop)}\s+\([^;]*?\.SE\()([^()]+)(\))")
    found = statement.findall(copy)
    if len(found) != 1:
        fail(f"{len(found)} statements of {flop} with an SE pin in the lane module")
    copy = statement.sub(lambda match: match.group(1) + "1'b1" + match.group(3), copy, count=1)
    with open(args.out_lane, "w") as out:
        out.write(text.rstrip("\n") + "\n\n" + copy)

    top_text = open(args.top).read()
    header = re.compile(rf"^(\s*)txffe_lane(\s+{re.escape(args.instance)}\s+\()", re.M)
    if len(header.findall(top_text)) != 1:
        fail(f"the top names {args.instance} {len(header.findall(top_text))} times")
    with open(args.out_top, "w") as out:
        out.write(header.sub(rf"\1{args.module}\2", top_text, count=1))

    # the copies differ from the netlists in that pin and that instance alone
    broken = netlist.parse([args.out_lane, args.out_top])
    before = modules["txffe_lane"].instances
    after = broken[args.module].instances
    changed = [(old[1], pin) for old, new in zip(before, after) for pin in old[2] if old[2][pin] != new[2].get(pin)]
    if len(before) != len(after) or changed != [(flop, "SE")] or broken[args.module].ports != modules["txffe_lane"].ports:
        fail(f"the lane copy differs in {changed or 'its instances or ports'}, not in SE of {flop} alone")
    users = [name for cell, name, _ in broken["txffe"].instances if cell == args.module]
    lanes = [name for cell, name, _ in broken["txffe"].instances if cell == "txffe_lane"]
    if users != [args.instance] or len(lanes) != 7:
        fail(f"the top copy uses {args.module} in {users} and txffe_lane in {len(lanes)} instances")

    lane_index = re.sub(r"\D", "", args.instance)
    print(f"fault: lane {lane_index} ({args.instance}) flop {flop} ({cells[flop]}), first of lane chain {args.chain}, "
          f"SI from the top's {port}")
    print(f"fault: SE tied to 1'b1 in module {args.module}, was {pins['SE'][0]}; "
          f"the flop's output reaches {code} through {stages} more register stages")


if __name__ == "__main__":
    main()
