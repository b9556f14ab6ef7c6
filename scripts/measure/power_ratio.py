#!/usr/bin/env python3
# =============================================================================
# power_ratio.py : standard-cell power of idle and one-partition runs
# =============================================================================

import argparse
import csv
import os
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor

import saif
import simulate

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse_power(text):
    """Total power of each group of a report_power table, in watts."""
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                pass
    return groups


def parse_groups(text):
    """Internal, switching, leakage and total power of each group, in watts."""
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = tuple(float(value) for value in fields[1:5])
            except ValueError:
                pass
    return groups


def write_table(path, windows):
    """One row a window and group, in mW, for power_table.py."""
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["window", "start_ns", "end_ns", "group", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        for name, start, end, groups in windows:
            for group in GROUPS:
                if group in groups:
                    writer.writerow([name, start, end, group] + ["%.6f" % (1e3 * value) for value in groups[group]])


def parse_annotation(text):
    """Annotated and total pins of report_activity_annotation, by source."""
    annotated = total = 0
    inside = False
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["ACTIVITY"]:
            inside = True
        elif fields[:1] == ["POWER"]:
            inside = False
        elif inside and len(fields) == 2 and fields[1].isdigit():
            total += int(fields[1])
            annotated += int(fields[1]) if fields[0] != "unannotated" else 0
    return annotated, total


def plain_run(binary, name, plusargs, window, work):
    """(start ns, end ns, seconds) of a run that passed, or a fault text."""
    code, output, seconds = simulate.execute([binary] + plusargs, os.path.join(work, "%s.run.log" % name))
    figures = simulate.figures(output)
    if code != 0 or "BENCH PASS" not in output or not all(item in figures for item in window):
        return "run %s did not pass or gave no window (%s.run.log)" % (name, name)
    return int(figures[window[0]]), int(figures[window[1]]), seconds


def traced_run(binary, name, plusargs, end_ps, work):
    """Activity from time zero to end_ps; the file, or None."""
    activity = os.path.join(work, "%s.%d.saif" % (name, end_ps))
    if os.path.exists(activity):
        os.remove(activity)
    traced = plusargs + ["+measure_trace=%s" % activity, "+measure_from_ps=0", "+measure_to_ps=%d" % end_ps]
    code, _, seconds = simulate.execute([binary] + traced, os.path.join(work, "%s.%d.log" % (name, end_ps)))
    return (activity if code == 0 and os.path.exists(activity) else None), seconds


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of three windows from gate-level activity.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulation")
    parser.add_argument("--bench-files", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", nargs="+", required=True,
                        help="NAME:PLUSARGS:START:END, the full-load run named full")
    parser.add_argument("--bar", nargs="+", default=["idle=15", "one=40"], help="NAME=PERCENT of the full run, at most")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="INSTANCE=FILE, the top's as =FILE")
    parser.add_argument("--build", required=True, help="simulator build command with {top}, {folder} and {files}")
    parser.add_argument("--layout", required=True, help="layout tool command with {script}")
    parser.add_argument("--full-load-max", type=float, metavar="MW",
                        help="largest standard-cell power of the full run, mW")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with read activity, percent")
    parser.add_argument("--table", help="CSV file for each window's report_power groups")
    arguments = parser.parse_args()

    label = "standard-cell power %s" % arguments.top
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Gate-level activity
    runs = []
    for entry in arguments.run:
        name, plusargs, start, end = entry.split(":") if entry.count(":") == 3 else (None,) * 4
        if name is None:
            print("FAIL %s: cannot read run %r" % (label, entry))
            return 1
        runs.append((name, shlex.split(plusargs), (start, end)))
    sources = arguments.models + arguments.netlist + arguments.bench_files
    binary, build_seconds = simulate.build_bench(arguments.build, {"bench": arguments.bench, "sources": sources},
                                                 work, "scripts/measure/power_ratio.py")
    if binary is None:
        print("FAIL %s: the gate-level build failed (see %s/build.log)" % (label, arguments.work))
        return 1
    # A dump covers the time from zero to its end, so each window's activity
    # is the difference of a dump to its end and one to its start.
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        windows = list(pool.map(lambda run: plain_run(binary, run[0], run[1], run[2], work), runs))
        faults = [window for window in windows if isinstance(window, str)]
        if faults:
            print("FAIL %s: %s" % (label, "; ".join(faults)))
            return 1
        jobs = [(name, plusargs, moment * 1000) for (name, plusargs, _), window in zip(runs, windows)
                for moment in window[:2]]
        traces = list(pool.map(lambda job: traced_run(binary, *job, work), jobs))
    if not all(trace for trace, _ in traces):
        print("FAIL %s: a traced run failed (see the logs in %s)" % (label, arguments.work))
        return 1
    results = []
    for index, (name, _, _) in enumerate(runs):
        start, end, _ = windows[index]
        activity = os.path.join(work, "%s.saif" % name)
        saif.window(traces[2 * index + 1][0], traces[2 * index][0], start * 1000, end * 1000, activity)
        results.append((activity, start, end))
    simulation_seconds = sum(window[2] for window in windows) + sum(seconds for _, seconds in traces)

    # Power, one layout tool session a window
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    environment = dict(MEASURE_LIBS=" ".join(arguments.liberty), MEASURE_TOP=arguments.top,
                       MEASURE_NETLISTS=" ".join(os.path.abspath(path) for path in arguments.netlist),
                       MEASURE_SDC=os.path.abspath(arguments.sdc), MEASURE_SPEF=" ".join(arguments.spef),
                       MEASURE_SCOPE="measure_trace/bench/dut")

    def power(run, result):
        activity, start, end = result
        log = os.path.join(work, "%s.power.log" % run[0])
        code, output, _ = simulate.execute(shlex.split(arguments.layout.format(script=script)), log,
                                           environment=dict(environment, MEASURE_ACTIVITY=activity))
        return run[0], code, output, log, start, end

    reports = {}
    tables = []
    with ThreadPoolExecutor(max_workers=min(arguments.jobs, len(runs))) as pool:
        sessions = list(pool.map(power, runs, results))
    for name, code, output, log, start, end in sessions:
        groups = parse_power(output)
        annotated, total = parse_annotation(output)
        if code != 0 or "Total" not in groups:
            print("FAIL %s: no power report for %s (see %s)" % (label, name, log))
            return 1
        if total == 0 or annotated < arguments.annotated / 100.0 * total:
            print("FAIL %s: activity of only %d of %d pins of %s was read (see %s)" % (label, annotated, total, name, log))
            return 1
        cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        reports[name] = (cells, groups, start, end, annotated, total)
        tables.append((name, start, end, parse_groups(output)))
    if arguments.table:
        write_table(arguments.table, tables)

    if "full" not in reports:
        print("FAIL %s: no run named full" % label)
        return 1
    print("Activity from gate-level simulation of the netlist over each run's window; corner TT.")
    print("%-6s %11s %9s %9s %9s %9s %9s %10s" % ("run", "window ns", "seq mW", "comb mW", "clock mW",
                                                 "macro mW", "cells mW", "annotated"))
    for name, (cells, groups, start, end, annotated, total) in reports.items():
        print("%-6s %5d..%-5d %9.3f %9.3f %9.3f %9.3f %9.3f %9.1f%%" % (
            name, start, end, 1e3 * groups.get("Sequential", 0), 1e3 * groups.get("Combinational", 0),
            1e3 * groups.get("Clock", 0), 1e3 * groups.get("Macro", 0), 1e3 * cells,
            100.0 * annotated / total if total else 0.0))
    full = reports["full"][0]
    verdict = "PASS"
    figures = []
    if arguments.full_load_max is not None:
        if 1e3 * full > arguments.full_load_max:
            figures.append("full load %.3f mW, above its bound of %.3f mW" % (1e3 * full, arguments.full_load_max))
            verdict = "FAIL"
        else:
            figures.append("full load %.3f mW (bound %.3f mW)" % (1e3 * full, arguments.full_load_max))
    for entry in arguments.bar:
        name, limit = entry.split("=")
        if name not in reports or full <= 0:
            print("FAIL %s: no %s run to compare" % (label, name))
            return 1
        ratio = 100.0 * reports[name][0] / full
        figures.append("%s/full %.1f%% (bar %s%%)" % (name, ratio, limit))
        if ratio > float(limit):
            verdict = "FAIL"
    print("%s %s: %s, build %.0f s, simulation %.0f s of CPU" % (verdict, label, ", ".join(figures),
                                                          build_seconds, simulation_seconds))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
