#!/usr/bin/env python3
# =============================================================================
# keep_if_same.py : move a new file over an old one if it differs
# =============================================================================
"""Replace TARGET by SOURCE only when the content differs, so later stages
that depend on TARGET rerun only when it really changed."""

import filecmp
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: keep_if_same.py SOURCE TARGET")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if target.exists() and filecmp.cmp(source, target, shallow=False):
        print(f"{target}: unchanged")
        return
    shutil.copyfile(source, target)
    print(f"{target}: updated")


if __name__ == "__main__":
    main()
