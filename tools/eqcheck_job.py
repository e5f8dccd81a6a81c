import pathlib
import sys

folder, top, clocks, constants, wall, threads = sys.argv[1:7]
libraries = sys.argv[7:]
findings = (pathlib.Path(folder) / "in" / "findings.txt").read_text().split()

# an x of the reference may take any value only where the reference itself leaves it open
open_values = {"x", "undriven", "full_case", "parallel_case"} & set(findings)

print("input_paths:")
print("  - ['in/reference.v', 'in/reference.v.boxes']")
print("  - ['in/netlist.v', 'in/reference.v.boxes']")
print(f"verilog_design1_top: '{top}'")
print(f"verilog_design2_top: '{top}'")
print("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]")
print("mode: replace")
print(f"golden_x: {'dont_care' if open_values else 'free'}")
print("coarse_cells: true")
print("clock: [" + ", ".join(clocks.split()) + "]")
if len(clocks.split()) > 1:
    print("control_rule: off")
if constants.strip():
    pairs = [item.split("=") for item in constants.split()]
    print("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
print("hints: ['in/stages']")
print(f"budget_wall_s: {wall}")
print(f"threads: {threads}")
print("report_json: report.json")
