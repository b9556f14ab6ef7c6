#!/usr/bin/env python3
# =============================================================================
# mbist_final.py : MBIST over APB on the final netlists
# =============================================================================

import argparse
import os
import re
import sys

import reset_x
import simulate

REPORT = re.compile(r"^(APB (read|write) .*|MBIST .*)$")


def run(arguments, name, plusargs):
    """One bench run; (passed, report lines, outcome)."""
    folder = os.path.join(arguments.work, name)
    os.makedirs(folder, exist_ok=True)
    command = " ".join([arguments.simulator] + plusargs)
    files = arguments.models + arguments.netlist + [arguments.bench]
    code, output, seconds = simulate.run(command, files, arguments.bench_top, folder, "simulation.log", arguments.timeout)
    lines = [line for line in output.splitlines() if REPORT.match(line)]
    passed = code == 0 and any(line.startswith("MBIST PASS") for line in lines)
    outcome = "exit %d in %.0f s, log %s/simulation.log" % (code, seconds, folder)
    return passed, lines, outcome


def main():
    parser = argparse.ArgumentParser(description="MBIST over APB on the cluster's final netlists, clean and with a fault.")
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist and the partition netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models and the macro model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--macros", type=int, required=True, help="macro copies expected")
    parser.add_argument("--fault-macro", required=True, help="substring of one macro's hierarchical name")
    parser.add_argument("--fault-index", type=int, required=True, help="that macro's MBIST number")
    parser.add_argument("--fault-word", type=int, default=90)
    parser.add_argument("--fault-bit", type=int, default=17)
    parser.add_argument("--fault-value", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    label = "MBIST final %s" % arguments.top
    os.makedirs(arguments.work, exist_ok=True)

    # Every macro must sit in the netlists read, so the partitions are theirs,
    # and the fault must name exactly one of them.
    try:
        modules, _ = simulate.load(arguments.netlist, arguments.models)
        macros = reset_x.macro_enables(modules, arguments.top, arguments.macro, "ce_in")
    except (KeyError, ValueError, OSError) as error:
        print("FAIL %s: cannot read the netlists (%s)" % (label, error))
        return 1
    paths = [reference.replace("\\", "").replace(" ", "").rsplit(".", 1)[0] for reference in macros]
    named = [path for path in paths if arguments.fault_macro in path]
    if len(paths) != arguments.macros or len(named) != 1:
        print("FAIL %s: %d of %d macros in the netlists, %d named by '%s'"
              % (label, len(paths), arguments.macros, len(named), arguments.fault_macro))
        return 1

    fault = ["+fault_macro=%s" % arguments.fault_macro, "+fault_word=%d" % arguments.fault_word,
             "+fault_bit=%d" % arguments.fault_bit, "+fault_value=%d" % arguments.fault_value,
             "+expect_fail=%d" % arguments.fault_index]
    runs = [("clean", "all %d fail flags 0" % arguments.macros, arguments.plusargs),
            ("fault", "fail flag %d only, bit %d of word %d stuck at %d in %s" % (
                arguments.fault_index, arguments.fault_bit, arguments.fault_word, arguments.fault_value, named[0]),
             arguments.plusargs + fault)]
    failed = []
    for name, expected, plusargs in runs:
        passed, lines, outcome = run(arguments, name, plusargs)
        print("%s run, expecting %s (%s):" % (name, expected, outcome))
        for line in lines:
            print("  " + line)
        if not passed:
            failed.append(name)

    if failed:
        print("FAIL %s: the %s run did not report as expected" % (label, " and ".join(failed)))
        return 1
    print("PASS %s: %d macros clean, and the fault in macro %d reported over APB"
          % (label, arguments.macros, arguments.fault_index))
    return 0


if __name__ == "__main__":
    sys.exit(main())
