#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--window", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--rtl", required=True, help="file list of the RTL")
parser.add_argument("--folder", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--threads", default="8")
parser.add_argument("--wall", default="3600")
parser.add_argument("--scan-outputs", default="scan_out")
args = parser.parse_args()

folder = pathlib.Path(args.folder).resolve()
inputs = folder / "in"
inputs.mkdir(parents=True, exist_ok=True)

# reference without the scan outputs
libraries = [word for path in args.liberty for word in ("--lib", str(pathlib.Path(path).resolve()))]
reference = inputs / "reference.v"
subprocess.run(
    ["gatesyn", "ref", "--top", args.top, "-G", f"W={args.window}", "--remove-port", args.scan_outputs,
     "--threads", args.threads, "--findings", str(inputs / "reference.found"), "-o", str(reference),
     "-f", str(pathlib.Path(args.rtl).resolve()), *libraries],
    check=True)

# The scan outputs leave the port list of the copy and stay as wires, so the chains keep their loads.
text = pathlib.Path(args.netlist).read_text()
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != args.scan_outputs]
if len(kept) == len(ports):
    sys.exit(f"{args.top} has no port {args.scan_outputs}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(args.scan_outputs) + r"\s*;",
                      lambda match: f"wire{match.group(1) or ''} {args.scan_outputs};", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {args.scan_outputs}")
(inputs / "netlist.v").write_text(text)

shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)

# job
liberty = ", ".join(f"'{pathlib.Path(path).resolve()}'" for path in args.liberty)
job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{liberty}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
constants: {{scan_en: 0}}
control_rule: off
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
(folder / "job.yaml").write_text(job)
