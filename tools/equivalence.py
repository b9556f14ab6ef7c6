#!/usr/bin/env python3
# =============================================================================
# equivalence.py : eqcheck of a placed netlist against the RTL
# =============================================================================
"""Write the reference and the job file and run eqcheck; exit 0 only on a pass."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path


def run(command, log):
    with open(log, "w") as channel:
        return subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--libs", required=True, help="cell libraries, separated by blanks")
    parser.add_argument("--clocks", required=True, help="clock inputs, separated by blanks")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in the check")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", default=os.environ.get("FLOW_THREADS", "8"))
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through a link and inputs in its own folder
    folder = arguments.folder.resolve()
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = [str(Path(lib).resolve()) for lib in arguments.libs.split()]

    reference = [
        "gatesyn", "ref", "--top", arguments.top, "-o", str(inputs / "ref.v"),
        "--findings", str(inputs / "ref.findings"), "--threads", arguments.threads,
    ]
    for lib in libs:
        reference += ["--lib", lib]
    for port in arguments.remove_port:
        reference += ["--remove-port", port]
    for box in arguments.blackbox:
        reference += ["--blackbox", box]
    reference += [str(Path(source).resolve()) for source in arguments.sources]
    if run(reference, folder / "ref.log") != 0:
        sys.exit(f"reference failed: {folder / 'ref.log'}")

    candidate = inputs / "net.v"
    if arguments.remove_port:
        command = [sys.executable, "scripts/remove_outputs.py", str(arguments.netlist), str(candidate),
                   "--top", arguments.top]
        for port in arguments.remove_port:
            command += ["--port", port]
        subprocess.run(command, check=True)
    else:
        shutil.copyfile(arguments.netlist, candidate)
    shutil.copytree(arguments.stages.resolve(), inputs / "stages")

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in arguments.constant))
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clocks.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(arguments.clocks.split()) > 1:
        # Several clocks: glitches and crossings are left to other checks.
        lines.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")

    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder).returncode
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "eqcheck could not run"}.get(code, f"exit {code}")
    print(f"eqcheck {arguments.top}: {verdict} ({folder / 'eqcheck.log'})")
    sys.exit(0 if code == 0 else 1)


if __name__ == "__main__":
    main()
