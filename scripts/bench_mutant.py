#!/usr/bin/env python3
# =============================================================================
# bench_mutant.py : one bench run on the RTL and on a mutated copy
# =============================================================================

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time


def mutate(sources, folder, name, original, replacement):
    """Copy the RTL into folder with one edit; the copied paths, or an error."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    edited = 0
    for source in sources:
        target = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, target)
        copies.append(target)
        if os.path.basename(source) != name:
            continue
        with open(target) as handle:
            text = handle.read()
        found = text.count(original)
        if found != 1:
            return None, "%s holds '%s' %d times, not once" % (source, original, found)
        with open(target, "w") as handle:
            handle.write(text.replace(original, replacement))
        edited += 1
    if edited != 1:
        return None, "no RTL file named %s" % name
    return copies, None


def run(simulator, files, top, plusargs, folder, timeout):
    """One bench run; (last BENCH line or None, exit code, seconds)."""
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.abspath(os.path.join(folder, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(simulator.format(files=file_list, top=top)) + plusargs
    start = time.time()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        code, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code, output = -1, "time-out after %d s\n" % timeout
    except OSError as error:
        code, output = -1, "cannot start the simulator: %s\n" % error
    seconds = time.time() - start
    with open(os.path.join(folder, "simulation.log"), "w") as handle:
        handle.write("$ " + " ".join(command) + "\n" + output)
    verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    return (verdicts[-1] if verdicts else None), code, seconds


def main():
    parser = argparse.ArgumentParser(description="The bench must pass on the RTL and fail on a mutated copy.")
    parser.add_argument("--label", required=True, help="name of the mutant in the result line")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="models and bench files, after the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--edit", nargs=3, required=True, metavar=("FILE", "ORIGINAL", "MUTANT"),
                        help="RTL file by name, text found in it once, and the text put in its place")
    parser.add_argument("--plusargs", nargs="+", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    label = "mutant %s" % arguments.label
    plusargs = arguments.plusargs + ["+cases=%s" % os.path.abspath(arguments.cases)]
    shutil.rmtree(arguments.work, ignore_errors=True)

    # The copy is made before any run, so a stale edit fails here.
    copies, error = mutate(arguments.rtl, os.path.join(arguments.work, "rtl"), *arguments.edit)
    if error:
        print("FAIL %s: cannot apply the edit, %s" % (label, error))
        return 1

    clean, clean_code, clean_seconds = run(arguments.simulator, arguments.rtl + arguments.bench, arguments.top,
                                           plusargs, os.path.join(arguments.work, "clean"), arguments.timeout)
    mutant, _, mutant_seconds = run(arguments.simulator, copies + arguments.bench, arguments.top, plusargs,
                                    os.path.join(arguments.work, "mutant"), arguments.timeout)
    print("RTL run: %s (exit %d, %.0f s)" % (clean or "no BENCH line", clean_code, clean_seconds))
    print("mutant run: %s (%.0f s)" % (mutant or "no BENCH line", mutant_seconds))

    # A run that ends without the bench's own verdict proves nothing.
    if clean != "BENCH PASS" or clean_code != 0:
        print("FAIL %s: the RTL run must end with BENCH PASS (log %s/clean/simulation.log)" % (label, arguments.work))
        return 1
    if mutant is None or not mutant.startswith("BENCH FAIL"):
        print("FAIL %s: the mutant run must end with BENCH FAIL (log %s/mutant/simulation.log)"
              % (label, arguments.work))
        return 1
    print("PASS %s: %s %s" % (label, " ".join(arguments.plusargs), "passes on the RTL and fails on the mutant"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
