#!/usr/bin/env python3
"""Repair buffers of a routed level, by the step that added them and the nets they serve.

Reads the cell dumps that repair_buffers.tcl wrote of each stage database and
the routed one, and the stage logs. Fails when an input is missing, when a
log does not belong to its database, when the counts disagree with the logs'
repair summaries, or when the classes do not add up to the totals.
"""

import argparse
import collections
import hashlib
import pathlib
import re
import sys

# Cells that are buffers or inverters but not added by repair: the clock tree,
# our own clock buffers, the port buffers and the setup repair's rebuilt logic.
NOT_REPAIR = re.compile(r"^(clkbuf|clkload|clock_|input\d+$|output\d+$|remap\d+$)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB\d|DLY)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
ANONYMOUS = re.compile(r"^(_\d+_|[a-z_]+\d+)$")
MEMORY_MASTER = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Net classes, first match wins. Each rule reads the kind of the tree's
# source or leaves and its label (see label_of).
CLASSES = [
    ("memory inputs", lambda kind, label: kind == "memory" or re.match(r"logic to (fakeram|fakeregfile)", label)),
    ("slice inputs", lambda kind, label: kind == "block" or label.startswith("logic to cre_slice/")),
    ("scan enable", lambda kind, label: label == "port scan_en"),
    ("reset", lambda kind, label: re.search(r"(^|[._ ])(rst|\w*reset)", label) is not None),
    ("forwarding selects", lambda kind, label: re.search(r"\.select_(memory|forward)$", label) is not None),
    ("rotate amounts", lambda kind, label: re.search(r"\.(rotate_copy|s\d_rotate)$", label) is not None),
    ("512-bit row", lambda kind, label: re.search(r"u_bitmap\.(s2_row|s3_ordered|s3_marked|s4_marked)$", label)
     is not None or label.startswith("from fakeram_256x128/")),
    ("slice outputs", lambda kind, label: kind == "block output"),
    ("memory outputs", lambda kind, label: kind == "memory output"),
    ("ports", lambda kind, label: kind == "port" or label.startswith("logic to port ")),
]

FIXES = ["fanout", "transition", "setup", "hold", "routed ECO"]


def fail(message):
    print(f"FAIL repair buffers: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def index_of(name):
    found = re.search(r"(\d+)$", name)
    return int(found.group(1)) if found else -1


def prefix_of(name):
    return re.sub(r"\d+$", "", name)


def ranked(counter):
    """Items by falling count, ties in sorted order, so that runs repeat."""
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))


def most_common(counter):
    return ranked(counter)[0][0]


def group_name(name):
    name = re.sub(r"(\\?\[\d+\\?\])+", "", name)
    return re.sub(r"\$.*$", "", name)


class Cells:
    """One stage database's cells: name -> (master, area, input, output, block)."""

    def __init__(self, path):
        self.cells = {}
        for line in read_text(path).splitlines():
            words = line.split()
            if words[0] == "I":
                self.cells[words[1]] = (words[2], float(words[3]), words[4], words[5], False)
            else:
                self.cells[words[1]] = (words[2], float(words[3]), None, None, words[4] == "1")
        if not self.cells:
            fail(f"{path} holds no cells")

    def buffers(self):
        return {name for name, (master, _, source, _, _) in self.cells.items()
                if source is not None and BUFFER_MASTER.match(master) and not NOT_REPAIR.match(name)}

    def area(self, names):
        return sum(self.cells[name][1] for name in names)


class Step:
    def __init__(self, fix, what, logged=None, exact=False):
        self.fix = fix
        self.what = what
        self.logged = logged
        self.exact = exact
        self.removed = 0
        self.found = []
        self.area_logged = 0.0
        self.made = []


def read_steps(session, log_path, results, eco):
    """Repair steps of a stage in the order they ran, from its log."""
    text = read_text(log_path)
    steps = []
    found = []
    removed = 0
    for line in text.splitlines():
        match = re.search(r"Found (\d+) (slew|fanout|capacitance) violations", line)
        if match:
            found.append(f"{int(match.group(1)):,} {match.group(2)}")
            continue
        match = re.search(r"Found (\d+) long wires", line)
        if match:
            found.append(f"{int(match.group(1)):,} long wires")
            continue
        match = re.search(r"Timing-driven: repair_design delta area: ([\d.]+) um", line)
        if match:
            if not steps or steps[-1].what != "electrical, global placement":
                steps.append(Step("electrical", "electrical, global placement"))
            steps[-1].area_logged += float(match.group(1))
            continue
        match = re.search(r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", line)
        if match:
            step = Step("electrical", "electrical", int(match.group(1)), exact=True)
            step.found = found
            steps.append(step)
            found = []
            continue
        match = re.search(r"RSZ-0059\] Removed (\d+) buffers", line)
        if match:
            removed = int(match.group(1))
            continue
        match = re.search(r"RSZ-0040\] Inserted (\d+) buffers", line)
        if match:
            step = Step("setup", "setup", int(match.group(1)))
            step.removed = removed
            steps.append(step)
            removed = 0
            continue
        match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
        if match:
            steps.append(Step("hold", "hold", int(match.group(1)), exact=True))
    if session in eco:
        steps.append(Step("routed ECO", "routed ECO"))

    # The flow closes each log with the first 20 digits of its database's
    # SHA-1, which ties the summaries above to the database read here.
    match = re.search(rf"^{re.escape(session)}\s+\d+\s+\d+\s+([0-9a-f]{{20}})\s*$", text, re.M)
    if not match:
        fail(f"{log_path} ends without its database checksum")
    database = results / f"{session}.odb"
    digest = hashlib.sha1()
    try:
        with open(database, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 22), b""):
                digest.update(chunk)
    except OSError as error:
        fail(f"cannot read {database}: {error.strerror}")
    if not digest.hexdigest().startswith(match.group(1)):
        fail(f"{database} is not the database that {log_path} wrote")
    return steps


def assign(session, steps, made):
    """Split a stage's new buffers among its steps by creation order."""
    remaining = sorted(made, key=lambda name: (index_of(name), name))
    open_steps = [step for step in steps if not step.exact]
    if len(open_steps) > 1 and remaining:
        fail(f"{session}: {len(open_steps)} steps without an exact count, so its buffers can't be split")
    for position, step in enumerate(steps):
        later = sum(other.logged for other in steps[position + 1:] if other.exact)
        take = step.logged if step.exact else len(remaining) - later
        if take < 0 or take > len(remaining):
            fail(f"{session}: the log's {step.what} inserted {step.logged}, "
                 f"but the database holds {len(remaining)} new buffers for it")
        if step.logged is not None and take > step.logged:
            fail(f"{session}: {take} new buffers from {step.what}, which logged {step.logged}")
        step.made = remaining[:take]
        remaining = remaining[take:]
    if remaining:
        fail(f"{session}: {len(remaining)} new buffers (first {remaining[0]}) that no repair summary accounts for")


class Nets:
    def __init__(self, path, cells):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.outputs = collections.defaultdict(list)
        for line in read_text(path).splitlines():
            words = line.split()
            self.driver[words[0]] = words[1]
            self.loads[words[0]] = words[2:]
            if words[1] != "-":
                self.outputs[words[1].rsplit("/", 1)[0]].append(words[0])

    def instance(self, pin):
        return None if pin == "-" or pin.startswith("PORT/") else pin.rsplit("/", 1)[0]

    def root(self, name, passing):
        """The net at the head of the buffer tree that holds name."""
        seen = set()
        while name not in seen:
            seen.add(name)
            net = self.cells[name][2]
            driver = self.instance(self.driver[net])
            if driver in passing:
                name = driver
                continue
            return net
        fail(f"buffer loop through {name}")

    def leaves(self, net, passing):
        """Pins that net reaches through repair and port buffers."""
        found = []
        pending = [net]
        while pending:
            for load in self.loads[pending.pop()]:
                inst = self.instance(load)
                if inst in passing:
                    pending.append(self.cells[inst][3])
                else:
                    found.append(load)
        return found

    def describe(self, pin):
        """Kind and name of the register group, port or block pin at pin."""
        if pin.startswith("PORT/"):
            return "port", "port " + group_name(pin[5:])
        inst, term = pin.rsplit("/", 1)
        master, _, _, _, block = self.cells[inst]
        term = re.sub(r"(_?\d+)?$", "", group_name(term))
        if block:
            return ("memory" if MEMORY_MASTER.match(master) else "block"), f"{master}/{term}"
        if ANONYMOUS.match(inst):
            return "logic", None
        return "register", group_name(inst)

    def sink(self, net, depth_limit=100):
        """The register group that most of the nearest named loads of net belong to."""
        frontier = [net]
        seen = {net}
        for _ in range(depth_limit):
            named = collections.Counter()
            following = []
            for current in frontier:
                for load in self.loads[current]:
                    kind, label = self.describe(load)
                    if label:
                        named[label] += 1
                        continue
                    for output in self.outputs[self.instance(load)]:
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
            if named:
                return most_common(named)
            frontier = following
        return "unknown"


def label_of(nets, name, passing, cache):
    """Kind and label of the net group that a repair buffer serves.

    Buffers whose leaves are mostly memory or block pins go by those pins.
    Otherwise a tree goes by what drives its head: a register group, a port or
    a block pin, or, for a head driven by unnamed logic, the register group
    that the logic feeds.
    """
    leaves = nets.leaves(nets.cells[name][3], passing)
    pins = collections.Counter()
    for leaf in leaves:
        kind, label = nets.describe(leaf)
        if kind in ("memory", "block"):
            pins[(kind, "to " + label)] += 1
    if pins and 2 * sum(pins.values()) >= len(leaves):
        return most_common(pins)
    head = nets.root(name, passing)
    if head not in cache:
        driver = nets.driver[head]
        if driver == "-":
            cache[head] = ("logic", "undriven")
        else:
            kind, label = nets.describe(driver)
            if kind == "memory":
                cache[head] = ("memory output", "from " + label)
            elif kind == "block":
                cache[head] = ("block output", "from " + label)
            elif label:
                cache[head] = (kind, label)
            else:
                cache[head] = ("logic", "logic to " + nets.sink(head))
    return cache[head]


def class_of(kind, label):
    for name, rule in CLASSES:
        if rule(kind, label):
            return name
    name = re.sub(r"^logic to ", "", label)
    if "." not in name:
        return "rest of the level's own registers"
    return f"rest of {name.split('.')[0]}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--dumps", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", required=True, help="stage databases in flow order, the first as the base")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--eco", default="", help="stages whose repair runs from a script of ours")
    parser.add_argument("--max-fanout", required=True, type=int)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    options = parser.parse_args()
    sessions = options.sessions.split()
    eco = options.eco.split()

    # Buffers by the stage that first holds them
    previous = Cells(options.dumps / f"{sessions[0]}.txt")
    synthesized = previous.buffers()
    stages = []
    for session in sessions[1:]:
        cells = Cells(options.dumps / f"{session}.txt")
        steps = read_steps(session, options.logs / f"{session}.log", options.results, eco)
        made = cells.buffers() - previous.buffers()
        assign(session, steps, made)
        stages.append((session, cells, steps))
        previous = cells
    routed = Cells(options.dumps / f"{options.routed}.txt")
    if routed.buffers() != previous.buffers():
        fail(f"{options.routed} and {sessions[-1]} hold different buffers")

    # A name that a later repair took out and another made again goes by the
    # stage that made the one in the routed level.
    fix_of = {}
    step_of = {}
    for session, cells, steps in stages:
        for step in steps:
            for name in step.made:
                fix_of[name] = step.fix
                step_of[name] = (session, step)
    present = routed.buffers() - synthesized
    missing = present - set(fix_of)
    if missing:
        fail(f"{len(missing)} buffers of the routed level that no stage made (first {sorted(missing)[0]})")

    output = [options.level, "-" * len(options.level), ""]

    # Steps
    rows = []
    for session, cells, steps in stages:
        for step in steps:
            left = [name for name in step.made if name in present and step_of[name][1] is step]
            if step.logged is None:
                logged = f"{step.area_logged:,.1f} um2 of buffers and sizes" if step.area_logged else "-"
            else:
                logged = f"{step.logged:,} inserted"
                if step.removed:
                    logged += f", {step.removed:,} removed"
            if step.found:
                logged += " (" + ", ".join(step.found) + ")"
            names = collections.Counter(prefix_of(name) for name in left)
            rows.append([session, step.what, logged, f"{len(step.made):,}", f"{len(left):,}",
                         f"{routed.area(left):,.1f}", ", ".join(f"{k} {v:,}" for k, v in ranked(names))])
    output += table(["Stage", "Step", "Log", "New in stage", "Routed", "Area um2", "Names"], rows)
    output.append("")

    # Net classes
    nets = Nets(options.dumps / f"{options.routed}.nets.txt", routed.cells)
    passing = present | {name for name in routed.cells if PORT_BUFFER.match(name)}

    # An electrical buffer counts under fanout when its tree drives more loads
    # than the fanout limit allows one net, since that alone forces buffering.
    # The others fixed a transition, a load or a long wire.
    tree_loads = {}
    for name in sorted(present):
        if fix_of[name] == "electrical":
            head = nets.root(name, passing)
            if head not in tree_loads:
                tree_loads[head] = len(nets.leaves(head, passing))
            fix_of[name] = "fanout" if tree_loads[head] > options.max_fanout else "transition"

    cache = {}
    classes = collections.defaultdict(lambda: {"fix": collections.Counter(), "area": 0.0,
                                               "groups": collections.Counter(), "names": collections.Counter()})
    for name in sorted(present):
        kind, label = label_of(nets, name, passing, cache)
        entry = classes[class_of(kind, label)]
        entry["fix"][fix_of[name]] += 1
        entry["area"] += routed.cells[name][1]
        entry["groups"][label] += 1
        entry["names"][prefix_of(name)] += 1
    fixes = [fix for fix in FIXES if any(entry["fix"][fix] for entry in classes.values())]
    rows = []
    for name, entry in sorted(classes.items(), key=lambda item: (-sum(item[1]["fix"].values()), item[0])):
        groups = ", ".join(f"{label} {count:,}" for label, count in ranked(entry["groups"])[:3])
        rows.append([name] + [f"{entry['fix'][fix]:,}" for fix in fixes]
                    + [f"{sum(entry['fix'].values()):,}", f"{entry['names']['rebuffer']:,}",
                       f"{entry['area']:,.1f}", groups])
    totals = collections.Counter()
    names = collections.Counter()
    for entry in classes.values():
        totals.update(entry["fix"])
        names.update(entry["names"])
    area = sum(entry["area"] for entry in classes.values())
    rows.append(["all"] + [f"{totals[fix]:,}" for fix in fixes]
                + [f"{sum(totals.values()):,}", f"{names['rebuffer']:,}", f"{area:,.1f}", ""])
    output += table(["Class"] + fixes + ["All", "rebuffer", "Area um2", "Largest net groups"], rows)
    output.append("")

    # Totals against the routed level
    if sum(totals.values()) != len(present):
        fail(f"the classes hold {sum(totals.values())} buffers, the routed level {len(present)}")
    placed = [name for name, cell in routed.cells.items() if not cell[4] and not PHYSICAL_ONLY.match(cell[0])]
    cell_area = routed.area(placed) + routed.area(
        name for name, cell in routed.cells.items() if cell[0].startswith("TAPCELL"))

    def share(names):
        return (f"{len(names):,} instances ({100.0 * len(names) / len(placed):.1f}% of {len(placed):,} placed), "
                f"{routed.area(names):,.1f} um2 ({100.0 * routed.area(names) / cell_area:.1f}% of "
                f"{cell_area:,.1f} um2 of cells and taps)")

    for prefix in sorted({prefix_of(name) for name in present}):
        named = [name for name in routed.cells if prefix_of(name) == prefix and re.match(r"^[a-z_]+\d+$", name)]
        counted = sum(entry["names"][prefix] for entry in classes.values())
        if counted != len(named):
            fail(f"the classes hold {counted} {prefix} instances, the routed level {len(named)}")
        by_fix = collections.Counter(fix_of[name] for name in named)
        output.append(f"- {prefix}: {share(named)}; "
                      + ", ".join(f"{fix} {by_fix[fix]:,}" for fix in FIXES if by_fix[fix]))
    output.append(f"- all repair buffers: {share(list(present))}")
    output.append("")

    options.output.write_text("\n".join(output))
    print("\n".join(output))


if __name__ == "__main__":
    main()
