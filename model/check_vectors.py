#!/usr/bin/env python3
# ============================================================================
# check_vectors.py : compares committed case files with a fresh generation
# ============================================================================

import argparse
import pathlib
import sys
import tempfile

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import cluster, gen_cases


def differences(committed, fresh, runs=gen_cases.RUNS):
    problems = []
    for run in runs:
        for name, _ in cluster.CASE_FILES:
            kept = pathlib.Path(committed) / run / name
            made = pathlib.Path(fresh) / run / name
            if not kept.is_file():
                problems.append(f"{run}/{name} is missing")
            elif kept.read_bytes() != made.read_bytes():
                problems.append(f"{run}/{name} differs from a fresh generation")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check tests/cases against the model.")
    parser.add_argument("--lanes", type=int, default=gen_cases.LANES, choices=(2, 3, 4))
    parser.add_argument("--cases", default=str(gen_cases.CASES))
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as fresh:
        gen_cases.generate(fresh, arguments.lanes)
        problems = differences(arguments.cases, fresh)
    for problem in problems:
        print(problem)
    if problems:
        print("case files are stale: run python3 -m model.gen_cases")
        return 1
    print(f"case files match the model ({len(gen_cases.RUNS)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
