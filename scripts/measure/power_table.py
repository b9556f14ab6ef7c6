#!/usr/bin/env python3
# =============================================================================
# power_table.py : power results by group as document tables
# =============================================================================
"""Turn the power measurement's groups into the documents' power table."""

import argparse
import csv
import sys
import textwrap
from pathlib import Path

WINDOWS = (("full", "Full load"), ("idle", "Idle"), ("one", "One partition"))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
RST_MARKERS = (".. power-table begin: make power-table rewrites this table", ".. power-table end")
MARKDOWN_MARKERS = ("<!-- power-table begin: make power-table rewrites this table -->", "<!-- power-table end -->")


class TableError(Exception):
    pass


def read_groups(path):
    """Window -> (start ns, end ns, {group: total mW})."""
    if not path.is_file():
        raise TableError("%s does not exist" % path)
    windows = {}
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"window", "start_ns", "end_ns", "group", "total_mw"} - set(reader.fieldnames or [])
        if missing:
            raise TableError("%s has no column %s" % (path, ", ".join(sorted(missing))))
        for number, row in enumerate(reader, start=2):
            try:
                start, end, total = int(row["start_ns"]), int(row["end_ns"]), float(row["total_mw"])
            except (TypeError, ValueError):
                raise TableError("%s line %d cannot be read" % (path, number))
            window = windows.setdefault(row["window"], (start, end, {}))
            window[2][row["group"]] = total
    for name, _ in WINDOWS:
        if name not in windows:
            raise TableError("%s has no window %s" % (path, name))
        absent = [group for group in GROUPS if group not in windows[name][2]]
        if absent:
            raise TableError("%s has no %s group for window %s" % (path, ", ".join(absent), name))
    return windows


def results(windows, bars):
    """Rows of the table: label, window, groups, cells, macros and ratio, as text."""
    cells = {name: groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
             for name, (_, _, groups) in windows.items()}
    if cells["full"] <= 0:
        raise TableError("the full-load window has no standard-cell power")
    rows = []
    for name, label in WINDOWS:
        start, end, groups = windows[name]
        if name in bars:
            ratio = "%.1f%% (at most %s%%)" % (100.0 * cells[name] / cells["full"], bars[name])
        else:
            ratio = ""
        rows.append([label, "%s to %s" % (format(start, ","), format(end, ",")),
                     "%.3f" % groups["Sequential"], "%.3f" % groups["Combinational"], "%.3f" % groups["Clock"],
                     "%.3f" % cells[name], "%.3f" % groups["Macro"], ratio])
    return rows


HEADER = ["Load", "Window (ns)", "Sequential", "Combinational", "Clock", "Standard cells", "Macros",
          "Of full load"]


def beside_columns(rows, header, windows, label):
    """The standard cells and ratio of an earlier measurement, as two more columns."""
    cells = {name: groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
             for name, (_, _, groups) in windows.items()}
    for row, (name, _) in zip(rows, WINDOWS):
        row += ["%.3f" % cells[name], "%.1f%%" % (100.0 * cells[name] / cells["full"]) if name != "full" else ""]
    header += ["Standard cells %s" % label, "Of full load %s" % label]


def sentence(run, beside=None):
    text = ("The power of the three windows of the sign-off bench (runs test=sustained, test=idle and "
            "test=one_partition) is listed below in mW, at TT with extracted parasitics and activity "
            "from gate-level simulation of the final netlists (%s). The macro column is what the "
            "macros' view charges, their leakage and the switching of their read data, and the ratio is that of the "
            "standard cells." % run)
    if beside:
        text += " The last two columns are %s, measured the same way." % beside
    return textwrap.wrap(text, 76)


def rst_lines(rows, run, header=HEADER, beside=None):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return (sentence(run, beside) + ["", ".. table:: Power by window (mW)", "", rule, line(header), rule]
            + [line(row) for row in rows] + [rule])


def markdown_lines(rows, run, header=HEADER, beside=None):
    return (sentence(run, beside) + ["", "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
            + ["| " + " | ".join(row) + " |" for row in rows])


def replaced(path, markers, lines):
    """The document's text with the lines between its markers replaced."""
    if not path.is_file():
        raise TableError("%s does not exist" % path)
    text = path.read_text().splitlines()
    begin, end = markers
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise TableError("%s needs the lines '%s' and '%s' once each, in that order" % (path, begin, end))
    first, last = text.index(begin), text.index(end)
    return "\n".join(text[:first + 1] + [""] + lines + [""] + text[last:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True, type=Path, help="power_groups.csv of the measurement")
    parser.add_argument("--run", required=True, help="the layouts measured, named in the table's sentence")
    parser.add_argument("--bar", nargs="+", default=["idle=15", "one=40"], help="NAME=PERCENT of the full window")
    parser.add_argument("--rst", type=Path, help="reStructuredText document whose marked table is rewritten")
    parser.add_argument("--markdown", type=Path, help="Markdown document whose marked table is rewritten")
    parser.add_argument("--beside", nargs=3, metavar=("LABEL", "GROUPS", "TEXT"),
                        help="an earlier measurement's power_groups.csv, its column label and its name in the text")
    arguments = parser.parse_args()

    try:
        bars = dict(entry.split("=", 1) for entry in arguments.bar)
        rows = results(read_groups(arguments.groups), bars)
        header, beside = list(HEADER), None
        if arguments.beside:
            label, path, beside = arguments.beside
            beside_columns(rows, header, read_groups(Path(path)), label)
        rst = rst_lines(rows, arguments.run, header, beside)
        markdown = markdown_lines(rows, arguments.run, header, beside)
        documents = {}
        if arguments.rst:
            documents[arguments.rst] = replaced(arguments.rst, RST_MARKERS, rst)
        if arguments.markdown:
            documents[arguments.markdown] = replaced(arguments.markdown, MARKDOWN_MARKERS, markdown)
    except (TableError, ValueError) as error:
        print("FAIL power table: %s" % error)
        return 1
    if not documents:
        print("\n".join(rst + [""] + markdown))
    for path, text in documents.items():
        path.write_text(text)
        print("power table written into %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
