#!/usr/bin/env python3
"""Reference model of the Forsterite-CRE engine at its ports.

The model follows the interface specification for traffic without
back-pressure: every operation extracts what it marks, so each flow's
retransmit requests and window updates come out in a fixed order. Times are
counted in clk_core edges from the release of the last core reset, as the
sweeps are, but they are only estimated, so cut times and time_now are masked
in the expected words, and an ageing decision that the timing cannot settle
raises CaseError.

Case files hold one directive a line (numbers in hex unless noted):

    trim FLOW SEQ
    fwrite FLOW SEQ WINDOW
    fread TAG FLOW SELECT
    cread TAG SLICE
    gwrite ADDR VALUE
    gread TAG ADDR
    word HEX              any 128-bit word, sent as it is
    wait N                decimal; idle cycles after every earlier word is taken
    reset                 wait until the engine is idle, then a core reset
    hold rtx|wnd          the receiver keeps its credits
    release rtx|wnd       the receiver returns them again

Holding credits moves words in time only. A case that holds them must not
depend on the timing: one owed sequence a flow at most while credits are held.

A '#' starts a comment line.
"""

import sys

TRACK_WINDOW = 512
SEQ_MOD = 1 << 24
HALF = 1 << 23

KIND_TRIM = 1
KIND_GLOBAL_WRITE = 2
KIND_GLOBAL_READ = 3
KIND_FLOW_WRITE = 4
KIND_FLOW_READ = 5
KIND_COUNTER_READ = 6

REG_INIT_WINDOW = 0x00
REG_MIN_WINDOW = 0x01
REG_MD_SHIFT = 0x02
REG_SWEEP_BIT = 0x03
REG_UNKNOWN_COUNT = 0x04
REG_TIME_NOW = 0x05

FULL_MASK = (1 << 64) - 1
CUT_TIME_MASK = FULL_MASK & ~(((1 << 20) - 1) << 8)
TIME_NOW_MASK = FULL_MASK & ~((1 << 32) - 1)

# Edges after a core reset
OPEN_EDGE = 9
SWEEP_EDGE = 6

# Slack in cycles between two operations of one flow in the slice pipeline
AGEING_MARGIN = 12
# A word reaches its flow's flags within the 16 cycles of the request latency
FLAG_DELAY = 16
# Worst extra cycles per word: a single flow runs one word in three
WORD_MAX_CYCLES = 3
GLOBAL_WRITE_MAX_CYCLES = 60


class CaseError(Exception):
    pass


def precedes(a, b):
    return 1 <= (b - a) % SEQ_MOD <= HALF - 1


def fields(word):
    return {
        "kind": (word >> 124) & 0xF,
        "tag": (word >> 112) & 0xFF,
        "flow": (word >> 96) & 0x3FF,
        "seq": (word >> 64) & 0xFFFFFF,
        "window": (word >> 48) & 0xFFFF,
        "select": (word >> 40) & 1,
        "addr": (word >> 32) & 0xFF,
        "value": word & 0xFFFFFFFF,
    }


def make_word(kind, tag=0, flow=0, seq=0, window=0, select=0, addr=0, value=0):
    return ((kind & 0xF) << 124 | (tag & 0xFF) << 112 | (flow & 0x3FF) << 96
            | (seq & 0xFFFFFF) << 64 | (window & 0xFFFF) << 48
            | (select & 1) << 40 | (addr & 0xFF) << 32 | (value & 0xFFFFFFFF))


class Flow:
    def __init__(self):
        self.anchored = False
        self.window_set = False
        self.window = 0
        self.base = 0
        self.last_cut = 0
        self.owed = set()
        # earliest and latest estimate of the last activity, in cycles
        self.active_early = 0
        self.active_late = 0


class Engine:
    def __init__(self):
        self.tags = set()
        self.reset()

    def reset(self):
        # The first word after a core reset is taken at edge OPEN_EDGE or later
        self.time_early = OPEN_EDGE
        self.time_late = OPEN_EDGE
        self.init_window = 256
        self.min_window = 8
        self.md_shift = 1
        self.sweep_stored = 19
        self.sweep_changed = None
        self.unknown_count = 0
        self.flows = [Flow() for _ in range(1024)]
        self.stale = [0] * 4
        self.dropped = [0] * 4
        self.rtx = {}
        self.wnd = {}
        self.glob = {}
        self.read_slice = {}

    # time estimates

    def advance(self, early, late):
        self.time_early += early
        self.time_late += late

    def sweep_bit(self):
        return min(self.sweep_stored, 19)

    def sweep_interval(self):
        return 1 << (self.sweep_bit() + 2)

    def sweeps_by(self, edge):
        """Sweeps from the core reset up to and including this edge."""
        return max(0, (edge - SWEEP_EDGE) // self.sweep_interval())

    def age(self, index):
        """Unanchor a quiet flow when the time estimate settles it.

        The sweeps fall at known edges, so each edge at which the flow may
        last have been active is tried against the edges at which it may be
        checked now.
        """
        flow = self.flows[index]
        if not flow.anchored or flow.owed:
            return
        if self.sweep_changed is not None and flow.active_early <= self.sweep_changed:
            raise CaseError("flow %d: sweep_bit changed while it was anchored" % index)
        quiet_min = self.time_early - flow.active_early - AGEING_MARGIN
        quiet_max = self.time_late - flow.active_late + AGEING_MARGIN

        fewest = most = None
        for active in range(flow.active_early, flow.active_late + FLAG_DELAY + 1):
            first = max(self.time_early, active + quiet_min)
            last = min(self.time_late + FLAG_DELAY, active + quiet_max)
            if first > last:
                continue
            low = self.sweeps_by(first - 1) - self.sweeps_by(active)
            high = self.sweeps_by(last) - self.sweeps_by(active - 1)
            fewest = low if fewest is None else min(fewest, low)
            most = high if most is None else max(most, high)

        if fewest >= 2:
            flow.anchored = False
        elif most >= 2:
            raise CaseError("flow %d: quiet for %d to %d cycles, across %d to %d sweeps "
                            "of %d cycles" % (index, quiet_min, quiet_max, fewest, most,
                                              self.sweep_interval()))

    def touch(self, flow):
        flow.active_early = self.time_early
        flow.active_late = self.time_late

    def claim_tag(self, tag):
        if tag in self.tags:
            raise CaseError("read tag %02x used twice" % tag)
        self.tags.add(tag)

    # outputs

    def send_rtx(self, index, seq):
        self.rtx.setdefault(index, []).append(seq)

    def send_wnd(self, slice_index, word, mask=FULL_MASK):
        self.wnd.setdefault(slice_index, []).append((word, mask))

    # operations

    def fresh(self, flow, seq, window):
        flow.anchored = True
        flow.window_set = True
        flow.window = window
        flow.base = (seq - TRACK_WINDOW + 1) % SEQ_MOD
        flow.last_cut = seq
        flow.owed = set()

    def trim(self, index, seq):
        flow = self.flows[index]
        slice_index = index & 3
        self.age(index)
        if not flow.anchored:
            self.fresh(flow, seq, flow.window if flow.window_set else self.init_window)

        offset = (seq - flow.base) % SEQ_MOD
        if offset > HALF:
            self.stale[slice_index] = (self.stale[slice_index] + 1) % SEQ_MOD
        else:
            self.touch(flow)
            if offset >= TRACK_WINDOW:
                new_base = (seq - TRACK_WINDOW + 1) % SEQ_MOD
                leaving = [s for s in flow.owed if (s - new_base) % SEQ_MOD >= TRACK_WINDOW]
                for s in leaving:
                    flow.owed.discard(s)
                self.dropped[slice_index] = (self.dropped[slice_index] + len(leaving)) % SEQ_MOD
                flow.base = new_base
            flow.owed.add(seq)
            if not precedes(seq, flow.last_cut):
                before = flow.window
                cut = before - (before >> self.md_shift)
                flow.window = max(self.min_window, cut)
                flow.last_cut = (seq + before) % SEQ_MOD
                self.send_wnd(slice_index, 1 << 60 | index << 48 | flow.window << 32 | seq)

        # extraction: no back-pressure, so every slot is free
        taken = sorted(flow.owed, key=lambda s: (s - flow.base) % SEQ_MOD)[:4]
        for s in taken:
            flow.owed.discard(s)
            self.send_rtx(index, s)

    def flow_write(self, index, seq, window):
        flow = self.flows[index]
        slice_index = index & 3
        self.age(index)
        if flow.anchored:
            self.dropped[slice_index] = (self.dropped[slice_index] + len(flow.owed)) % SEQ_MOD
        self.fresh(flow, seq, window)
        self.touch(flow)

    def flow_read(self, tag, index, select):
        flow = self.flows[index]
        slice_index = index & 3
        self.age(index)
        self.claim_tag(tag)
        word = 4 << 60 | tag << 52
        mask = FULL_MASK
        if select == 0:
            if flow.anchored:
                word |= (flow.window << 36 | flow.last_cut << 12 | len(flow.owed) << 2
                         | 1 << 1 | int(bool(flow.owed)))
            else:
                word |= (flow.window if flow.window_set else self.init_window) << 36
        else:
            if flow.anchored:
                word |= flow.base << 28
                mask = CUT_TIME_MASK
            word |= int(flow.window_set)
        self.read_slice[tag] = slice_index
        self.send_wnd(slice_index, word, mask)

    def counter_read(self, tag, slice_index):
        self.claim_tag(tag)
        word = 5 << 60 | tag << 52 | self.stale[slice_index] << 24 | self.dropped[slice_index]
        self.read_slice[tag] = slice_index
        self.send_wnd(slice_index, word)

    def global_write(self, addr, value):
        if addr == REG_INIT_WINDOW:
            self.init_window = value & 0xFFFF
        elif addr == REG_MIN_WINDOW:
            self.min_window = value & 0xFFFF
        elif addr == REG_MD_SHIFT:
            self.md_shift = value & 0x7
        elif addr == REG_SWEEP_BIT:
            old = self.sweep_bit()
            self.sweep_stored = value & 0x1F
            if self.sweep_bit() != old:
                self.sweep_changed = self.time_late

    def global_read(self, tag, addr):
        mask = FULL_MASK
        value = {
            REG_INIT_WINDOW: self.init_window,
            REG_MIN_WINDOW: self.min_window,
            REG_MD_SHIFT: self.md_shift,
            REG_SWEEP_BIT: self.sweep_bit(),
            REG_UNKNOWN_COUNT: self.unknown_count,
        }.get(addr, 0)
        if addr == REG_TIME_NOW:
            mask = TIME_NOW_MASK
        self.claim_tag(tag)
        self.glob[tag] = (3 << 60 | tag << 52 | value, mask)

    def word(self, word):
        f = fields(word)
        kind = f["kind"]
        if kind == KIND_TRIM:
            self.trim(f["flow"], f["seq"])
        elif kind == KIND_GLOBAL_WRITE:
            self.global_write(f["addr"], f["value"])
        elif kind == KIND_GLOBAL_READ:
            self.global_read(f["tag"], f["addr"])
        elif kind == KIND_FLOW_WRITE:
            self.flow_write(f["flow"], f["seq"], f["window"])
        elif kind == KIND_FLOW_READ:
            self.flow_read(f["tag"], f["flow"], f["select"])
        elif kind == KIND_COUNTER_READ:
            self.counter_read(f["tag"], f["flow"] & 3)
        else:
            self.unknown_count = (self.unknown_count + 1) & 0xFFFF
        late = GLOBAL_WRITE_MAX_CYCLES if kind == KIND_GLOBAL_WRITE else WORD_MAX_CYCLES
        self.advance(1, late)


def parse_case(path):
    """Yield ('word', int), ('wait', n) or ('reset', None) for each line."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            name, args = tokens[0], tokens[1:]
            try:
                if name == "wait":
                    yield "wait", int(args[0], 10)
                    continue
                if name == "reset":
                    yield "reset", None
                    continue
                if name in ("hold", "release"):
                    if args[0] not in ("rtx", "wnd"):
                        raise ValueError("port %r" % args[0])
                    yield name, args[0]
                    continue
                values = [int(a, 16) for a in args]
                if name == "trim":
                    word = make_word(KIND_TRIM, flow=values[0], seq=values[1])
                elif name == "fwrite":
                    word = make_word(KIND_FLOW_WRITE, flow=values[0], seq=values[1],
                                     window=values[2])
                elif name == "fread":
                    word = make_word(KIND_FLOW_READ, tag=values[0], flow=values[1],
                                     select=values[2])
                elif name == "cread":
                    word = make_word(KIND_COUNTER_READ, tag=values[0], flow=values[1])
                elif name == "gwrite":
                    word = make_word(KIND_GLOBAL_WRITE, addr=values[0], value=values[1])
                elif name == "gread":
                    word = make_word(KIND_GLOBAL_READ, tag=values[0], addr=values[1])
                elif name == "word":
                    word = values[0]
                else:
                    raise CaseError("unknown directive %r" % name)
            except (IndexError, ValueError) as error:
                raise CaseError("%s:%d: %s" % (path, number, error))
            yield "word", word


def run_case(path):
    """Run one case file; return the engine holding its expected outputs.

    Outputs of the whole case are kept together, across resets, because the
    engine is idle before each reset and so loses nothing.
    """
    engine = Engine()
    rtx, wnd, glob, read_slice = {}, {}, {}, {}

    def collect():
        for key, items in engine.rtx.items():
            rtx.setdefault(key, []).extend(items)
        for key, items in engine.wnd.items():
            wnd.setdefault(key, []).extend(items)
        glob.update(engine.glob)
        read_slice.update(engine.read_slice)

    for action, value in parse_case(path):
        if action == "word":
            engine.word(value)
        elif action == "wait":
            engine.advance(value, value)
        elif action in ("hold", "release"):
            pass
        else:
            collect()
            engine.reset()
    collect()
    engine.rtx, engine.wnd, engine.glob, engine.read_slice = rtx, wnd, glob, read_slice
    return engine


def main(argv):
    for path in argv[1:]:
        engine = run_case(path)
        print("CASE %s" % path)
        for flow in sorted(engine.rtx):
            for seq in engine.rtx[flow]:
                print("rtx flow %03x seq %06x" % (flow, seq))
        for slice_index in sorted(engine.wnd):
            for word, mask in engine.wnd[slice_index]:
                print("wnd slice %d %016x mask %016x" % (slice_index, word, mask))
        for tag in sorted(engine.glob):
            word, mask = engine.glob[tag]
            print("global %016x mask %016x" % (word, mask))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
