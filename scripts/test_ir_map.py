#!/usr/bin/env python3
# =============================================================================
# test_ir_map.py : the IR-drop map on a small layout and bad inputs
# =============================================================================
"""The IR-drop map must draw a small made-up layout and refuse bad inputs."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

DIE = (40.0, 30.0)
MACRO = ("u_bank", "small_macro", 4.0, 18.0, 8.0, 10.0)
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def voltage_rows():
    """A drop that grows towards a hot spot at (30, 8), on every row boundary."""
    rows = []
    for row in range(0, 111):
        y = 0.27 * row
        for column in range(0, 80):
            x = 0.5 * column
            drop = 0.0025 * max(0.0, 1.0 - ((x - 30.0) ** 2 + (y - 8.0) ** 2) / 200.0)
            rows.append("cell_%d_%d,VDD,M1,%.4f,%.4f,%.6f" % (row, column, x, y, 0.70 - drop))
    name, _, x, y, width, height = MACRO
    rows.append("%s,VDD,M1,%.4f,%.4f,%.6f" % (name, x + width / 2, y + height / 2, 0.6995))
    return rows


def write_inputs(folder):
    folder.mkdir(parents=True, exist_ok=True)
    rows = voltage_rows()
    (folder / "VDD.voltage.csv").write_text("\n".join([HEADER] + rows) + "\n")
    (folder / "no_voltage.csv").write_text("\n".join([HEADER.rsplit(",", 1)[0]]
                                                     + [row.rsplit(",", 1)[0] for row in rows]) + "\n")
    (folder / "other_layer.csv").write_text("\n".join([HEADER] + [row.replace(",M1,", ",M2,") for row in rows]) + "\n")
    (folder / "text_volts.csv").write_text("\n".join([HEADER] + rows[:5] + ["cell_x,VDD,M1,1.0,1.0,high"]) + "\n")
    name, master, x, y, width, height = MACRO
    (folder / "macro.lef").write_text("MACRO %s\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND %s\n"
                                      % (master, width, height, master))
    layout = ("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( %d %d ) ;\n"
              "COMPONENTS 1 ;\n    - %s %s + FIXED ( %d %d ) N ;\nEND COMPONENTS\nEND DESIGN\n"
              % (DIE[0] * 1000, DIE[1] * 1000, name, master, x * 1000, y * 1000))
    (folder / "small.def").write_text(layout)
    (folder / "other.def").write_text(layout.replace("DESIGN small", "DESIGN other"))
    digest = hashlib.sha256(layout.encode()).hexdigest()
    (folder / "report.json").write_text(json.dumps({"inputs": {"build/small/11_final.def": digest}}))
    (folder / "limits.toml").write_text("[limits]\nir_drop_pct = 0.4\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    work = arguments.work
    write_inputs(work)
    common = ["--net", "VDD", "--level", "small", "--run", "test", "--lef", str(work / "macro.lef")]
    good = ["--voltage", str(work / "VDD.voltage.csv"), "--limits", str(work / "limits.toml"),
            "--def", str(work / "small.def"), "--report", str(work / "report.json")]

    def changed(option, value):
        arguments = list(good)
        arguments[arguments.index(option) + 1] = value
        return arguments

    cases = [
        ("small layout", good, 0),
        ("no file", changed("--voltage", str(work / "missing.csv")), 1),
        ("no voltage column", changed("--voltage", str(work / "no_voltage.csv")), 1),
        ("no row on M1", changed("--voltage", str(work / "other_layer.csv")), 1),
        ("a voltage that is not a number", changed("--voltage", str(work / "text_volts.csv")), 1),
        ("DEF of another run", changed("--def", str(work / "other.def")), 1),
        ("no limits file", changed("--limits", str(work / "missing.toml")), 1),
        ("ground read as supply", good + ["--ground"], 1),
    ]
    passed = failed = 0
    for name, options, expected in cases:
        picture = work / ("%s.png" % name.replace(" ", "_"))
        picture.unlink(missing_ok=True)
        result = subprocess.run([sys.executable, "scripts/ir_map.py"] + common + options + ["--out", str(picture)],
                                capture_output=True, text=True)
        good_case = result.returncode == expected and picture.exists() == (expected == 0)
        passed += good_case
        failed += not good_case
        print("%s %s: exit %d, expected %d" % ("ok  " if good_case else "BAD ", name, result.returncode, expected))
        for line in (result.stdout + result.stderr).strip().splitlines()[-3:]:
            print("       %s" % line)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
