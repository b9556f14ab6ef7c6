#!/usr/bin/env python3
# =============================================================================
# test_power_table.py : power groups to document tables, made-up reports
# =============================================================================
"""The power table from made-up power reports, and its failures on bad inputs."""

import argparse
import subprocess
import sys
from pathlib import Path

MEASURE = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MEASURE))

import power_ratio  # noqa: E402

# Window, start and end ns, and mW of each group: internal, switching, leakage
WINDOWS = (
    ("full", 4000, 14000, {"Sequential": (20.0, 2.0, 0.5), "Combinational": (9.0, 9.5, 0.5),
                           "Clock": (4.0, 15.5, 0.5), "Macro": (0.0, 0.0, 4.5)}),
    ("idle", 15000, 17000, {"Sequential": (1.0, 0.1, 0.4), "Combinational": (0.1, 0.1, 0.3),
                            "Clock": (0.5, 1.0, 0.5), "Macro": (0.0, 0.0, 4.5)}),
    ("one", 2000, 12000, {"Sequential": (6.0, 0.5, 0.5), "Combinational": (2.5, 2.5, 0.5),
                          "Clock": (1.5, 4.5, 0.5), "Macro": (0.0, 0.0, 4.5)}),
)
EXPECTED = ["| Full load | 4,000 to 14,000 | 22.500 | 19.000 | 20.000 | 61.500 | 4.500 |  |",
            "| Idle | 15,000 to 17,000 | 1.500 | 0.500 | 2.000 | 4.000 | 4.500 | 6.5% (at most 15%) |",
            "| One partition | 2,000 to 12,000 | 7.000 | 5.500 | 6.500 | 19.000 | 4.500 | 30.9% (at most 40%) |"]


def report(groups):
    """The group table of a power report, laid out as the timer prints it."""
    lines = ["POWER",
             "Group                    Internal    Switching      Leakage        Total",
             "                            Power        Power        Power        Power (Watts)",
             "-" * 72]
    totals = [0.0, 0.0, 0.0]
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        values = [value / 1e3 for value in groups.get(group, (0.0, 0.0, 0.0))]
        totals = [total + value for total, value in zip(totals, values)]
        lines.append("%-20s %s %s" % (group, " ".join("%.6e" % value for value in values), "%.6e" % sum(values)))
    lines += ["-" * 72, "%-20s %s %s" % ("Total", " ".join("%.6e" % value for value in totals), "%.6e" % sum(totals))]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Groups file as the measurement writes it
    windows = [(name, start, end, power_ratio.parse_groups(report(groups))) for name, start, end, groups in WINDOWS]
    good = work / "power_groups.csv"
    power_ratio.write_table(good, windows)
    no_idle = work / "no_idle.csv"
    power_ratio.write_table(no_idle, [window for window in windows if window[0] != "idle"])
    no_clock = work / "no_clock.csv"
    no_clock.write_text("".join(line for line in good.read_text().splitlines(True) if ",Clock," not in line))

    # Documents with and without their markers
    document = work / "document.md"
    document.write_text("# Results\n\n<!-- power-table begin: make power-table rewrites this table -->\n"
                        "old table\n<!-- power-table end -->\n\nAfter the table.\n")
    unmarked = work / "unmarked.md"
    unmarked.write_text("# Results\n\nold table\n")

    script = [sys.executable, str(MEASURE / "power_table.py"), "--run", "made-up reports", "--bar", "idle=15", "one=40"]
    cases = [
        ("made-up reports", ["--groups", str(good), "--markdown", str(document)], 0),
        ("no idle window", ["--groups", str(no_idle)], 1),
        ("no clock group", ["--groups", str(no_clock)], 1),
        ("no groups file", ["--groups", str(work / "missing.csv")], 1),
        ("document without markers", ["--groups", str(good), "--markdown", str(unmarked)], 1),
    ]
    passed = failed = 0
    for name, options, expected in cases:
        result = subprocess.run(script + options, capture_output=True, text=True)
        right = result.returncode == expected
        if name == "made-up reports":
            text = document.read_text()
            right = right and all(line in text.splitlines() for line in EXPECTED) and "old table" not in text \
                and text.rstrip().endswith("After the table.")
        passed += right
        failed += not right
        print("%s %s: exit %d, expected %d" % ("ok  " if right else "BAD ", name, result.returncode, expected))
        for line in (result.stdout + result.stderr).strip().splitlines()[-2:]:
            print("       %s" % line)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
