#!/usr/bin/env python3
# =============================================================================
# prove.py : property proof of an RTL module with SymbiYosys
# =============================================================================
# Exits 0 only when the engine proves every assertion. With --edit the RTL
# is copied with one change (a mutant), and with --expect-fail the run
# passes only when the engine finds a counterexample.
#
#   prove.py --rtl rtl/segment_result.sv --proof scripts/formal/result_read_proof.sv
#       --top result_read_proof --work build/formal/result_read [--edit OLD NEW --expect-fail]

import argparse
import os
import shutil
import subprocess
import sys

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang -D SYNTHESIS {sources} --top {top}
prep -top {top}

[files]
{files}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--proof", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edit", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    label = "proof %s%s" % (arguments.top, " (mutant)" if arguments.edit else "")

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    sources = []
    for path in arguments.rtl + [arguments.proof]:
        text = open(path).read()
        if arguments.edit and path in arguments.rtl and arguments.edit[0] in text:
            if text.count(arguments.edit[0]) != 1:
                print("FAIL %s: the edit matches %d times in %s" % (label, text.count(arguments.edit[0]), path))
                return 1
            text = text.replace(arguments.edit[0], arguments.edit[1])
            arguments.edit.append("done")
        copy = os.path.join(arguments.work, os.path.basename(path))
        open(copy, "w").write(text)
        sources.append(os.path.abspath(copy))
    if arguments.edit and "done" not in arguments.edit:
        print("FAIL %s: the edit matches nothing" % label)
        return 1

    script = os.path.join(arguments.work, "proof.sby")
    open(script, "w").write(SBY.format(sources=" ".join(os.path.basename(s) for s in sources), top=arguments.top,
                                       files="\n".join(sources)))
    try:
        result = subprocess.run(["sby", "-f", "-d", os.path.join(arguments.work, "run"), script],
                                capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        print("FAIL %s: sby is not installed" % label)
        return 1
    except subprocess.TimeoutExpired:
        print("FAIL %s: no answer in %d s" % (label, arguments.timeout))
        return 1
    open(os.path.join(arguments.work, "sby.log"), "w").write(result.stdout + result.stderr)
    done = [line for line in result.stdout.splitlines() if "DONE (" in line]
    status = done[-1].split("DONE (")[1].split(",")[0] if done else "no verdict"
    wanted = "FAIL" if arguments.expect_fail else "PASS"
    if status != wanted:
        print("FAIL %s: the engine answered %s, expected %s (see %s/sby.log)" % (label, status, wanted,
                                                                                 arguments.work))
        return 1
    print("PASS %s: the engine answered %s" % (label, status))
    return 0


if __name__ == "__main__":
    sys.exit(main())
