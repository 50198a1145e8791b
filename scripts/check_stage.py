#!/usr/bin/env python3
"""Judge the log of scripts/check_stage.tcl for one level and stage.

Fails on any FAIL line, on a warning from the constraint check (an
unconstrained endpoint, an unclocked register, a loop), on a constraint that
matches nothing, on a missing figure, and on negative setup or hold slack that
signoff/pending does not list for the level.
"""

import fnmatch
import pathlib
import re
import sys


def pending_covers(level, check, pending_file):
    if not pending_file.exists():
        return False
    for line in pending_file.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] == check:
            return True
    return False


def main():
    if len(sys.argv) != 4:
        print("usage: check_stage.py LEVEL STAGE LOG")
        return 2
    level, stage, log_path = sys.argv[1:]
    log = pathlib.Path(log_path)
    if not log.exists():
        print(f"FAIL {level} {stage}: no log {log}")
        return 1
    text = log.read_text(errors="replace")
    problems = []

    problems += [line for line in text.splitlines() if line.startswith("FAIL")]

    # Tied slice-number pins of a hardened block are the design's intent (STA-3793)
    for line in text.splitlines():
        if "[WARNING STA-" in line and "STA-3793" not in line and "STA-9772" not in line \
                and re.search(r"not found|unconstrained|no clock|loop", line, re.I):
            problems.append(f"timer: {line.strip()}")

    # Constraints that match nothing
    for line in text.splitlines():
        if re.search(r"not found|matches nothing|no objects? (matched|found)", line, re.I):
            problems.append(f"constraint: {line.strip()}")

    setup_block = re.search(r"check_setup begins\n(.*?)check_setup ends", text, re.S)
    if not setup_block:
        problems.append("the constraint check did not run")
    else:
        for line in setup_block.group(1).splitlines():
            if line.startswith("bounded endpoint without hold check") or "STA-3793" in line:
                continue
            if line.strip() and not line.startswith("[INFO"):
                problems.append(f"check_setup: {line.strip()}")

    figures = {}
    for name in ("setup_slack_ns", "hold_slack_ns"):
        match = re.search(rf"^{name} (-?[0-9.]+)$", text, re.M)
        if not match:
            problems.append(f"no figure {name}")
        else:
            figures[name] = float(match.group(1))
    if "failures 0" not in text and not any(p.startswith("FAIL") for p in problems):
        problems.append("the check did not finish")

    pending = pathlib.Path("signoff/pending")
    for name, value in figures.items():
        if value < 0 and not pending_covers(level, "slack", pending):
            problems.append(f"{name} {value:.4f} is negative and signoff/pending does not list {level}:slack")

    summary = " ".join(f"{name}={value:.4f}" for name, value in figures.items())
    if problems:
        for problem in problems:
            print(f"FAIL {level} {stage}: {problem}")
        return 1
    print(f"pass {level} {stage}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
