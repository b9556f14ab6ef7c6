#!/usr/bin/env python3
# =============================================================================
# cell_growth.py : cells added by the flow, by class
# =============================================================================
"""Count a level's standard cells at synthesis and in its final DEF, and sort
the cells that the flow added by the step that added them, from the names
that each step gives its cells. Exit 1 when a cell fits no class, 2 when an
input can't be read."""

import argparse
import re
import sys
from pathlib import Path

# Instance name prefixes of the steps that add cells, in the order the flow runs them.
CLASSES = [
    ("port buffers", r"(input|output)\d+$"),
    ("design repair (slew, capacitance, length)", r"(load_slew|max_cap|max_length|wire|split|fanout)\d+$"),
    ("clock tree", r"(clkbuf|clkload|delaybuf|cts)_?\S*$"),
    ("timing repair", r"(rebuffer|remap|clone|gate_clone|sizeup|split_\S*)\d*$"),
    ("hold buffers", r"hold\d+$"),
    ("tie cells", None),
    ("spare cells", r"spare_\S+$"),
]
SPARE = re.compile(CLASSES[-1][1])
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")


def synthesized(netlist):
    """Instance names and masters of the synthesized netlist's standard cells."""
    cells = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", Path(netlist).read_text(), re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def placed(def_file):
    text = Path(def_file).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "SYNTH_NETLIST", "FINAL_DEF"),
                        required=True)
    parser.add_argument("--copies", action="append", nargs=2, metavar=("NAME", "COUNT"), default=[])
    parser.add_argument("--rst", type=Path, help="write the table as reStructuredText")
    parser.add_argument("--max", action="append", nargs=2, metavar=("CLASS[@LEVEL]", "COUNT"), default=[],
                        help="bound on a class over all levels, or at one level; 'added' is placed less "
                             "synthesized with spare cells apart")
    parser.add_argument("--max-spare-pct", type=float, help="bound on each level's spare cells, in percent of placed")
    arguments = parser.parse_args()
    copies = {name: int(count) for name, count in arguments.copies}

    rows, unknown = {}, []
    try:
        for name, netlist, def_file in arguments.level:
            start = synthesized(netlist)
            final = placed(def_file)
            counts = {"synthesized": sum(1 for master in start.values() if not TIE.match(master)),
                      "removed or merged": 0, "taps and end caps": 0, "fill": 0}
            counts["removed or merged"] = -sum(1 for cell, master in start.items()
                                               if cell not in final and not TIE.match(master))
            for label, _ in CLASSES:
                counts[label] = 0
            for cell, master in final.items():
                if master.startswith("fakeram") or master.startswith("attn_"):
                    continue
                if master.startswith("FILLER") or master.startswith("DECAP"):
                    counts["fill"] += 1
                    continue
                if master.startswith("TAPCELL"):
                    counts["taps and end caps"] += 1
                    continue
                if SPARE.match(cell):
                    counts["spare cells"] += 1
                    continue
                if TIE.match(master):
                    counts["tie cells"] += 1
                    continue
                if cell in start:
                    continue
                for label, pattern in CLASSES:
                    if pattern and re.match(pattern, cell):
                        counts[label] += 1
                        break
                else:
                    unknown.append(f"{name}: {cell} ({master})")
            counts["placed"] = sum(1 for cell, master in final.items()
                                   if not re.match(r"^(fakeram|attn_|FILLER|DECAP|TAPCELL)", master))
            rows[name] = counts
    except (OSError, ValueError) as error:
        print(f"cell_growth: cannot run: {error!r}")
        sys.exit(2)

    labels = ["synthesized", "removed or merged"] + [label for label, _ in CLASSES] + ["placed"]
    names = list(rows)
    total = {label: sum(rows[n][label] * copies.get(n, 1) for n in names) for label in labels}
    width = max(len(label) for label in labels)
    header = f"{'Class':<{width}}" + "".join(f"{n:>14}" for n in names) + f"{'all levels':>14}"
    print(header)
    for label in labels:
        print(f"{label:<{width}}" + "".join(f"{rows[n][label]:>14,}" for n in names) + f"{total[label]:>14,}")
    for label in ("taps and end caps", "fill"):
        print(f"{label + ' (apart)':<{width}}" + "".join(f"{rows[n][label]:>14,}" for n in names))
    if arguments.rst:
        columns = [width + 2] + [14] * (len(names) + 1)
        rule = " ".join("=" * c for c in columns)
        lines = [rule, " ".join(f"{t:<{c}}" for t, c in zip(["Class"] + names + ["All levels"], columns)), rule]
        for label in labels:
            values = [f"{rows[n][label]:,}" for n in names] + [f"{total[label]:,}"]
            lines.append(" ".join(f"{t:<{c}}" for t, c in zip([label[0].upper() + label[1:]] + values, columns)))
        lines.append(rule)
        arguments.rst.write_text("\n".join(lines) + "\n")
    for line in unknown[:20]:
        print(f"MISS: no class for {line}")

    # Goals
    for counts in list(rows.values()) + [total]:
        counts["added"] = counts["placed"] - counts["synthesized"] - counts["spare cells"]
    missed = []
    for key, bound in arguments.max:
        label, _, level = key.partition("@")
        counts = rows.get(level) if level else total
        if counts is None or label not in counts:
            print(f"cell_growth: cannot run: no class or level {key!r}")
            sys.exit(2)
        verdict = "pass" if counts[label] <= int(bound) else "FAIL"
        print(f"goal {key}: {counts[label]:,} against at most {int(bound):,}: {verdict}")
        if verdict == "FAIL":
            missed.append(key)
    if arguments.max_spare_pct is not None:
        for name in names:
            share = 100.0 * rows[name]["spare cells"] / rows[name]["placed"]
            verdict = "pass" if share <= arguments.max_spare_pct else "FAIL"
            print(f"goal spare cells@{name}: {share:.2f}% of placed against at most "
                  f"{arguments.max_spare_pct}%: {verdict}")
            if verdict == "FAIL":
                missed.append(f"spare cells@{name}")
    if unknown:
        print(f"cell_growth: FAIL ({len(unknown)} cells fit no class)")
        sys.exit(1)
    if missed:
        print(f"cell_growth: FAIL (goals missed: {', '.join(missed)})")
        sys.exit(1)


if __name__ == "__main__":
    main()
