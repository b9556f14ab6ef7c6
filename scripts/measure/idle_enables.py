#!/usr/bin/env python3
# =============================================================================
# idle_enables.py : macro chip enables through the traced idle window
# =============================================================================

import argparse
import os
import sys

import simulate
import vcd

# The trace starts and stops this far outside the window.
MARGIN_PS = 10_000


def main():
    parser = argparse.ArgumentParser(description="Trace the idle run and check that every macro chip enable stays low.")
    parser.add_argument("--files", nargs="+", required=True, help="design, models and bench sources")
    parser.add_argument("--bench", required=True, help="bench top module")
    parser.add_argument("--plusargs", nargs="+", required=True)
    parser.add_argument("--window", nargs=2, required=True, metavar=("START", "END"), help="FIGURE names in ns")
    parser.add_argument("--enable-pin", default="ce_in")
    parser.add_argument("--macros", type=int, required=True, help="macro copies expected")
    parser.add_argument("--build", required=True, help="simulator build command with {top}, {folder} and {files}")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    label = "idle chip enables"
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    binary, build_seconds = simulate.build_bench(arguments.build, {"bench": arguments.bench, "sources": arguments.files},
                                                 work, "scripts/measure/idle_enables.py")
    if binary is None:
        print("FAIL %s: the build failed (see %s/build.log)" % (label, arguments.work))
        return 1

    # The first run finds the window and must pass. The second traces it.
    code, output, first_seconds = simulate.execute([binary] + arguments.plusargs, os.path.join(work, "run.log"))
    window = simulate.figures(output)
    if code != 0 or "BENCH PASS" not in output or not all(name in window for name in arguments.window):
        print("FAIL %s: the run did not pass or gave no window (see %s/run.log)" % (label, arguments.work))
        return 1
    start_ps, end_ps = (int(window[name]) * 1000 for name in arguments.window)
    trace = os.path.join(work, "idle_window.vcd")
    if os.path.exists(trace):
        os.remove(trace)
    traced = arguments.plusargs + ["+measure_trace=%s" % trace,
                                   "+measure_from_ps=%d" % max(start_ps - MARGIN_PS, 0),
                                   "+measure_to_ps=%d" % (end_ps + MARGIN_PS)]
    code, output, trace_seconds = simulate.execute([binary] + traced, os.path.join(work, "trace.log"))
    again = simulate.figures(output)
    if code != 0 or any(again.get(name) != window[name] for name in arguments.window) or not os.path.exists(trace):
        print("FAIL %s: the traced run gave another window or no trace (see %s/trace.log)" % (label, arguments.work))
        return 1

    # Check
    unit, histories = vcd.changes(trace, lambda scope, name: name == arguments.enable_pin)
    start, end = (int(moment * 1000 / unit) for moment in (start_ps, end_ps))
    faults = []
    for path, history in sorted(histories.items()):
        values = [vcd.value_at(history, start)] + [value for moment, value in history if start < moment <= end]
        if values[0] != "0":
            faults.append("%s is %s at the window start" % (path, values[0]))
        elif any(value != "0" for value in values):
            rise = next(moment for moment, value in history if start < moment <= end and value != "0")
            faults.append("%s rises in the window, first at %.1f ns" % (path, rise * unit / 1e6))
    summary = "%d of %d macros, window %d..%d ns, build %.0f s, runs %.1f s" % (
        len(histories), arguments.macros, start_ps // 1000, end_ps // 1000, build_seconds, first_seconds + trace_seconds)
    if len(histories) != arguments.macros:
        faults.append("%d enables traced, %d expected" % (len(histories), arguments.macros))
    if faults:
        for fault in faults[:40]:
            print("  " + fault)
        print("FAIL %s: %d faults (%s)" % (label, len(faults), summary))
        return 1
    print("PASS %s: every enable low through the idle window (%s)" % (label, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
