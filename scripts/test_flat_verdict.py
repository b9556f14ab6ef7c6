#!/usr/bin/env python3
# =============================================================================
# test_flat_verdict.py : the flat timing verdict on good and bad summaries
# =============================================================================
# The good pair must pass; each bad copy must fail with the expected exit
# code (1 for a negative slack, 2 for a summary that can't be read in full).
#
#   test_flat_verdict.py --work DIR

import argparse
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_verdict.py"

GOOD = {
    "func": """flat func: 4 partitions from their routed netlist and parasitics
ss   setup WNS     29.6 ps  TNS        0.0 ps   hold WNS     52.3 ps  TNS        0.0 ps
ff   setup WNS    201.4 ps  TNS        0.0 ps   hold WNS      6.0 ps  TNS        0.0 ps
ss   hold WNS inside partitions     52.3 ps  at the top     60.1 ps
ff   hold WNS inside partitions      6.0 ps  at the top     10.3 ps
""",
    "shift": """flat shift: 4 partitions from their routed netlist and parasitics
ss   setup WNS   1580.0 ps  TNS        0.0 ps   hold WNS     40.2 ps  TNS        0.0 ps
ff   setup WNS   5200.7 ps  TNS        0.0 ps   hold WNS      7.9 ps  TNS        0.0 ps
ss   hold WNS inside partitions     40.2 ps  at the top     45.0 ps
ff   hold WNS inside partitions      7.9 ps  at the top     12.4 ps
""",
}


def replaced(mode, old, new):
    text = GOOD[mode]
    assert old in text, old
    return {**GOOD, mode: text.replace(old, new, 1)}


# name, summaries (None for a missing file), expected exit code
CASES = [
    ("good", GOOD, 0),
    ("setup missed at SS", replaced("func", "setup WNS     29.6", "setup WNS     -0.4"), 1),
    ("hold missed at FF in shift", replaced("shift", "hold WNS      7.9 ps  TNS", "hold WNS     -1.2 ps  TNS"), 1),
    ("setup missed at FF", replaced("func", "setup WNS    201.4", "setup WNS    -12.0"), 1),
    ("hold missed inside partitions", replaced("func", "inside partitions      6.0", "inside partitions     -0.1"), 1),
    ("hold missed at the top", replaced("shift", "at the top     12.4", "at the top     -3.0"), 1),
    ("corner line missing", replaced("func", "ff   setup WNS    201.4 ps  TNS        0.0 ps   hold WNS      6.0 ps  TNS        0.0 ps\n", ""), 2),
    ("level line missing", replaced("shift", "ss   hold WNS inside partitions     40.2 ps  at the top     45.0 ps\n", ""), 2),
    ("slack not a number", replaced("func", "setup WNS     29.6", "setup WNS      INF"), 2),
    ("line not understood", replaced("shift", "flat shift", "Error: flat shift"), 2),
    ("three partitions read", replaced("func", "flat func: 4 partitions", "flat func: 3 partitions"), 2),
    ("summary missing", {**GOOD, "shift": None}, 2),
    ("empty summary", {**GOOD, "func": ""}, 2),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    for index, (name, summaries, expected) in enumerate(CASES):
        paths = []
        for mode, text in summaries.items():
            path = work / f"case{index}_summary_{mode}.rpt"
            path.unlink(missing_ok=True)
            if text is not None:
                path.write_text(text)
            paths.append(str(path))
        result = subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        state = "ok" if result.returncode == expected else "WRONG"
        print(f"{state:5s} {name:32s} exit {result.returncode} (expected {expected}): {last}")
        failures += result.returncode != expected
    if failures:
        print(f"FAIL test_flat_verdict: {failures} of {len(CASES)} cases wrong")
        return 1
    print(f"PASS test_flat_verdict: {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
