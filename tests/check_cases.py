#!/usr/bin/env python3
"""Compare the testbench's output for the directed cases with the reference model.

Usage: check_cases.py [--cases DIR] BENCH_LOG

BENCH_LOG is what the testbench printed for +test=cases. For every case it
holds a line 'CASE name', one line 'OUT rtx HEX' or 'OUT wnd HEX' for each
word that left the engine, and 'END name'.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cre_model  # noqa: E402


def read_list(cases_dir):
    with open(os.path.join(cases_dir, "cases.lst")) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    files = sorted(name[:-4] for name in os.listdir(cases_dir) if name.endswith(".txt"))
    problems = []
    for name in sorted(set(files) - set(names)):
        problems.append("case %s is not in cases.lst" % name)
    for name in sorted(set(names) - set(files)):
        problems.append("cases.lst names %s, which has no file" % name)
    return names, problems


def read_log(path):
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if len(tokens) == 2 and tokens[0] == "CASE":
                current = sections.setdefault(tokens[1], {"rtx": [], "wnd": [], "ended": False})
            elif len(tokens) == 2 and tokens[0] == "END" and current is not None:
                current["ended"] = True
                current = None
            elif len(tokens) == 3 and tokens[0] == "OUT" and current is not None:
                current[tokens[1]].append(int(tokens[2], 16))
    return sections


def compare_case(name, engine, seen):
    problems = []

    rtx = {}
    for word in seen["rtx"]:
        flow = (word >> 32) & 0x3FF
        rtx.setdefault(flow, []).append(word)
    for flow in sorted(set(rtx) | set(engine.rtx)):
        want = [2 << 60 | flow << 32 | seq for seq in engine.rtx.get(flow, [])]
        got = rtx.get(flow, [])
        if got != want:
            problems.append("%s: requests of flow %03x\n  model %s\n  bench %s" % (
                name, flow, " ".join("%06x" % (w & 0xFFFFFF) for w in want),
                " ".join("%016x" % w for w in got)))

    slices = {}
    glob = {}
    for word in seen["wnd"]:
        kind = word >> 60
        tag = (word >> 52) & 0xFF
        if kind == 1:
            slices.setdefault((word >> 48) & 3, []).append(word)
        elif kind == 3:
            glob.setdefault(tag, []).append(word)
        elif kind in (4, 5) and tag in engine.read_slice:
            slices.setdefault(engine.read_slice[tag], []).append(word)
        else:
            problems.append("%s: unexpected window port word %016x" % (name, word))
    for index in sorted(set(slices) | set(engine.wnd)):
        want = engine.wnd.get(index, [])
        got = slices.get(index, [])
        same = len(want) == len(got) and all(
            (w ^ g) & mask == 0 for (w, mask), g in zip(want, got))
        if not same:
            problems.append("%s: window port words of slice %d\n  model %s\n  bench %s" % (
                name, index, " ".join("%016x" % w for w, _ in want),
                " ".join("%016x" % g for g in got)))
    for tag in sorted(set(glob) | set(engine.glob)):
        got = glob.get(tag, [])
        if tag not in engine.glob:
            problems.append("%s: global response with unknown tag %02x" % (name, tag))
            continue
        want, mask = engine.glob[tag]
        if len(got) != 1 or (got[0] ^ want) & mask:
            problems.append("%s: global read %02x: model %016x, bench %s" % (
                name, tag, want, " ".join("%016x" % g for g in got) or "nothing"))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    names, problems = read_list(args.cases)
    sections = read_log(args.log)
    for name in names:
        if name not in sections or not sections[name]["ended"]:
            problems.append("%s: no complete output in %s" % (name, args.log))
            continue
        try:
            engine = cre_model.run_case(os.path.join(args.cases, name + ".txt"))
        except cre_model.CaseError as error:
            problems.append("%s: %s" % (name, error))
            continue
        problems += compare_case(name, engine, sections[name])

    for problem in problems:
        print("MISMATCH " + problem)
    failed = {name for name in names if any(p.startswith(name + ":") for p in problems)}
    others = [p for p in problems if not any(p.startswith(name + ":") for name in names)]
    print("%d passed, %d failed" % (len(names) - len(failed), len(failed) + len(others)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
