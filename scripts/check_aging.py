#!/usr/bin/env python3
"""Check that sign-off timed setup at the slow corner with the aging derate.

Reads the constraints that sign-off read back in each mode at the slow corner
(build/signoff/NAME*/timing/MODE/SS/effective.sdc) and fails unless the whole
design carries a late cell derate of at least 1.05 x 1.07 on data and clock
paths, both edges. A run folder with no readback fails too.
"""

import argparse
import itertools
import pathlib
import sys

AGED = 1.05 * 1.07
SLOW_CORNER = "SS"


def late_cell_derates(path):
    """{(path, edge): factor} of the design-wide late cell derates, the last command winning."""
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "-late" not in words:
            continue
        try:
            factor = float(words[-1])
        except ValueError:
            continue  # on instances or library cells
        if "-net_delay" in words or "-cell_check" in words:
            continue
        paths = [kind for kind in ("data", "clock") if f"-{kind}" in words] or ["data", "clock"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
        for case in itertools.product(paths, edges):
            found[case] = factor
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="sign-off run folders (default: those under build/signoff that timed)")
    runs = [pathlib.Path(run) for run in parser.parse_args().runs]
    runs = runs or sorted(folder.parent for folder in pathlib.Path("build/signoff").glob("cre_*/timing"))
    if not runs:
        sys.exit("check_aging: FAIL no sign-off run with timing found")

    failed = False
    for run in runs:
        readbacks = sorted(run.glob(f"timing/*/{SLOW_CORNER}/effective.sdc"))
        if not readbacks:
            print(f"check_aging: FAIL {run}: no constraint readback at {SLOW_CORNER}")
            failed = True
        for readback in readbacks:
            mode = readback.parent.parent.name
            found = late_cell_derates(readback)
            short = [f"-{kind} -{edge} {found.get((kind, edge), 1.0):g}" for kind, edge in itertools.product(("data", "clock"), ("rise", "fall"))
                     if found.get((kind, edge), 1.0) < round(AGED, 6) - 1e-9]
            if short:
                print(f"check_aging: FAIL {run.name} {mode}: late cell derate below {AGED:.4f}: {', '.join(short)}")
                failed = True
            else:
                print(f"check_aging: pass {run.name} {mode}: late cell derate {min(found.values()):.4f} on data and clock")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
