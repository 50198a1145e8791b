# Forsterite-CRE

Forsterite-CRE is the congestion reaction engine of an 800G AI Ethernet NIC.
It takes the receiver's trimmed-packet notifications, marks each lost
sequence in its flow's 512-bit retransmit bitmap, sends selective retransmit
requests, and cuts the flow's window at most once per round trip. It tracks
1,024 flows in four hardened slices (`cre_slice`, 256 flows each) under a top
level (`cre_top`) that classifies, dispatches, merges and spills. It is built
on ASAP7 for 1.05 GHz at SS (0.63 V, 100 C) with a 7% late aging derate.

![Routed top level of release 1.4: four slices along the north, top logic and spill queues in the south strip](runs/cre_top_final.png)

**Release 1.4 is commit 040ab92.** Every pin of every clock net, in
both levels, keeps the 45 ps clock transition at SS, TT and FF, which our
clock transition check (`make check-clock-slew`) reads: at worst 41.0 ps in
the slice and 41.5 ps at the top, at SS (runs/clock_slew.rst). The RTL is
release 1.3's. The tree step sizes and splits clock nets for the limit, the
step after global routing puts repeaters at loads that a route's detour
leaves late, and the trunk ECO blocks the layer under a jog while its net
is routed again. `make -j4 signoff SIGNOFF_ARGS="-j 10
--release"` from a clean checkout of that commit, with an empty build
folder and nothing in signoff/pending, gave SIGNOFF PASS at `cre_slice`
(29 checks passed) and at `cre_top` (30 passed) with the
sign-off command's release bars, and every own script passed, the clock
transition check and the trunk layer report at both levels among them, in
40 minutes (runs/signoff_one_commit.rst, twelfth run).
The chip team's entry point is doc/integration.rst.

Release 1.3 (commit 586bd51) mended two faults of release 1.2's RTL: an
all-zero word on the credit ports after a one-edge core reset, and ageing
that time-base resets stopped (doc/interface.rst, Anchoring and ageing;
runs/reset_and_ageing.rst). Release 1.2 (commit 8a41e92) put the whole
clock trunk on the trunk layers,
M5 and M6 in each slice and M6 and M7 at the top, from the clock pin to the
input of the last buffer or gate above the registers and memories
(doc/plan.rst, Clock trunk layers; runs/clock_trunk_layers.rst). Releases
1.0 and 1.1 routed the trunk only from the clock pin to the tap buffers.
Releases 1.3, 1.2, 1.1 (commit ce6eca9) and 1.0 (commit 0120f7c) stay
rebuildable: the same command from a clean checkout of any of them,
with an empty build folder, rebuilds and signs it off as before.

## Targets and results

Figures come from the release run on 040ab92 (runs/signoff_one_commit.rst,
excerpts in runs/signoff_excerpts.txt), from our own scripts in that run,
and from the testbench. Where a figure moved from release 1.3, the 1.3
figure stands beside it in brackets. Memory timing, power and the IR drop
at the memories rest on the kit's abstract and typical-only memory views,
so they are estimates.

| Target (hand-off sheet or locked goal) | Limit | Slice | Top |
|---|---|---|---|
| Power in the bench's workload (estimate) | 57.5 mW slice, 266.0 mW top | 53.4 mW (53.5) | 246.4 mW, slices included (246.6) |
| Setup at 0.952 ns, SS, aged 1.05 x 1.07 | 0 ps or more | +19.3 ps (+24.4) | +36.0 ps (+97.3); flat +7.1 ps (+11.5) |
| Hold at FF, unaged | 0 ps or more | +10.0 ps (+10.5) | +5.5 ps (+11.5); flat +6.9 ps (+10.2) |
| Transition, data (sign-off, worst corner) | 75 ps | 72.1 ps at SS | 54.9 ps at SS |
| Transition, clock nets, every pin, SS / TT / FF (our clock transition check) | 45 ps | 41.0 / 34.8 / 33.4 ps | 41.5 / 37.6 / 37.3 ps |
| Fanout | 24 | 24 | 24 |
| Spread throughput (bench) | 1000 per 1000 cycles | 1000 | |
| Single-flow throughput (bench) | 333 per 1000 cycles | 333 | |
| Idle latency, trim to request (bench) | 18 cycles at most | 16 | |
| Instances as placed | about 62,000 / 26,000 | 64,235 (64,704) | 27,667 (27,317) |
| SRAMs | 31 | 7 a slice | 3 (31 in all) |
| Slice utilization (cells and taps over the core less the macros) | 62% | 62.3% (62.2%) | |
| Channels between slices | 10 um at most | | 8.0 um |
| Outline | about 3:1 | 139.59 x 146.61 um | 596.5 x 193.9 um (3.1:1) |
| SLVT share | 28% at most | 15.3% (23.1%) | 8.0% (7.5%) |
| Clock trunk layers, root to the last buffer or gate above the leaves | M5-M6 slice, M6-M7 top, only via stacks and pin stubs below | pass: 387 trunk nets, 189 um of stubs, none longer than 0.41 um (1.3: 377 nets, 188 um, 0.38 um) | pass: 394 trunk nets, 364 um of stubs, none longer than 0.57 um (1.3: 371 nets, 357 um, 0.68 um) |
| Slice clock insertion (published, SS / FF) | | 249.2 / 163.0 (245.6 / 160.3) ps | flat 251.5 / 164.0 (247.9 / 161.3) ps |
| Clock balance, slice registers against their top neighbours (our limit) | 15 ps | | -6.5 to -3.6 ps SS, +2.9 to +5.8 ps FF (-3.0 to +1.6, +5.3 to +9.4) |
| Top's views against flat timing (our limit) | 5 ps | | slow +1.02, aged slow +1.78, fast +0.57 ps (+1.06, +1.97, +0.65) |
| Static IR drop | 0.6% slice, 2.4% top | 0.378% | 1.16% |
| Router DRC, opens, shorts, antennas | none | none | none |
| DRC deck, LVS | no error beyond a stock block's | pass (42 of 210 windows), LVS pass | pass (240 of 1200 windows), LVS pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants caught, design's own bench | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Gate-level runs | all pass | pass | pass |
| Equivalence, routed netlist to RTL, scan_en at 0 | proved | proved | proved |
| CI, fresh clone | 30 minutes | 10 min 13 s (6 min 37 s) | |

## RTL freeze

The RTL was frozen at commit fc9392e for release 1.0. After the freeze an
RTL change needs a reason from a report, a review or a failing test. Release
1.1 changed it once for that reason: commit 0831e1e adds the clock gates,
with release 1.0's power table and the plan's clock gating section as its
reason, and 06b0cf4 writes the gated arrays entry by entry so that the
sign-off command's RTL read maps them. Release 1.3 changes it for two
failing tests and one review finding: 8655b0c takes the datapath reset
into the credit ports' valid flop and counts the age sweep in core cycles,
with S0 idle in the cycle before a sweep (review A1), and 3a91309 forwards
from S4 only for an anchored flow, which the bench's case for A1 showed to
be needed. The slice outline, unchanged since 1.1:

| Figure | Value |
|---|---|
| Width x height | 139.59 x 146.61 um |
| Die area | 20,465 um2 |
| Core | 137.43 x 144.45 um, 1.08 um inside the die |

The outline was frozen with the RTL at 139.59 x 150.66 um. It lost 15 rows
once the derived hold margins had taken 3,450 buffers out of a core sized
with them in, to keep the 62% utilization (runs/signoff_one_commit.rst).
Both outlines stay inside the locked die-area goals.

## What is closed and what stays open

Closed at release 1.4: the 45 ps clock transition on every pin of every
clock net at SS, TT and FF, drivers and memory clock buffers' inputs among
them (review R13, doc/design_review.rst). Our clock transition check reads
every clock pin of each level in both modes at each corner, in CI and in
`make signoff` (runs/clock_slew.rst).

Closed at release 1.3 and kept: the all-zero word after a one-edge core reset and the
ageing that time-base resets stopped, each with a bench case that fails on
release 1.2's RTL (runs/reset_and_ageing.rst). The review of the new ageing
(A1 to A6 in doc/design_review.rst) found that stale trims could hold a
quiet flow anchored, which the plan and the RTL now exclude, and the
pipeline model checks it. The two faults' bench cases, the review's
stale-trim case and `sweep_bit` writes at three phases of the count are in
the ageing, core_reset and ts_reset runs.

Closed at release 1.2 and kept: the whole clock trunk on the trunk layers,
read by the trunk layer report at both levels (runs/clock_trunk_layers.rst,
and the review's G1 and T1 to T4), and the balance of the slices against
their top neighbours judged at both corners.

Closed at release 1.1 and kept: sign-off at both levels with the release
bars and both power goals, our own scripts (aging derate, four-state reset
check, scan flush through all 20 chains, floorplan and scan, trunk layers,
clock transition since release 1.4, flat timing with the clock balance, the views of the top against flat
timing, and the hand-off SDC of every level, mode and corner read in a
session of the hand-off views alone), and the hand-off views (`make
handoff`, listed in doc/integration.rst). The shift constraints leave
`scan_en` free, since held at 1 it would leave every path behind a clock
gate untimed (runs/clock_gating.rst, Shift mode). The clock gating is
recorded in runs/clock_gating.rst, the hand-off SDC in runs/handoff_sdc.rst
and the repair buffers by cause in runs/repair_buffers.rst.

These stay open, and each is written down where it is measured:

- Release 1.3 changes the function of both levels (the ports after a
  one-edge reset, the ageing, forwarding to an unanchored flow), so it is
  no longer compared with release 1.0 by equivalence. `make
  equivalence-release` and `make equivalence-release-hints` stay in the
  tree, outside CI and `make signoff`, and run on commit c76fe7b, the
  release 1.2 RTL's. There the top's proof took 21 s once and gave no
  answer in two later runs of 17 minutes, and the slice's gave no answer
  in three runs, the last with an invariant for each gated stage register
  (10,308 of 40,006 induction goals undecided after 61 minutes;
  runs/clock_gating.rst). The proof of each routed netlist against this RTL
  (`make equivalence-final`, in CI), the testbench and the mutant bars
  cover the design.
- The interface's four-cycle minimum between sweeps, also across a write of
  `sweep_bit`, and the exact edge of a sweep have no test at the ports. The
  bench fixes a sweep's effect only to within the pipeline's depth, and a
  white-box check is not allowed in the bench. The plan derives the spacing
  from the count (every sweep on a count of 3 modulo 4), and the pipeline
  model holds for sweeps three or more cycles apart.
- The top's balance adds an offset of the placement estimate against
  extraction (5.9 ps at SS, 2.3 ps at FF) that was measured on this clock
  flow's layouts. A change of the clock flow needs it measured again, which
  the flat balance check shows. The spread of the top's
  taps, up to 13 ps between the slices' neighbours at SS, now limits the
  balance (runs/clock_trunk_layers.rst).
- DRC runs on sampled windows, 42 of 210 in the slice and 240 of 1200 at
  the top. An earlier top run found M4.W.3 markers that the slice's own
  windows had missed. On release 1.1's layouts, eight further draws of the
  slice and four of the top passed besides the release run's own
  (runs/drc_review.rst). The draws may overlap; drawn at random they would
  reach about 87% of the slice's windows and 67% of the top's, and the rest
  is unchecked. On the layouts of releases 1.2 to 1.4 only the sign-off
  runs' own draw ran.
- Sign-off's rtl check rests 155 of the slice's compare points (the
  drop-count logic) on 20,000 random cycles rather than a full proof. Our
  own equivalence run (`make equivalence-final`, in CI) proves the routed
  netlist of each level equal to the RTL with `scan_en` held at 0.
- Slice mutant 25 of the whole draw survives within the bars: a bit of the
  fresh base in S1 stuck at 0 takes the base-advance path, which writes the
  same entry (release 1.0's 25; runs/bench_survivors.rst). Release 1.2's
  survivor 19, on the S1 write term of the sweep guard, went with that
  term.
- The trunk ECO mirrors or moves clock cells on the routed level when
  routing a net alone again leaves it off its layers, and blocks the layer
  under a jog far from every pin while the net is routed again; on release
  1.4's layouts it moved one buffer in the slice and blocked one 0.17 um
  M5 jog at the top. A net whose cells find no free sites and no mirror
  would stay off its layers, and the trunk report would fail.
- The 45 ps clock transition at SS and FF rests on our own check. Sign-off's
  clock check reads only the registers' clock pins, only at TT, and its
  electrical check holds every pin at SS and FF to the 75 ps data limit,
  though the constraints set 45 ps on the clock path. Our check reads the
  flow's extraction, which gave 37.6 ps at the top's worst clock pin at TT
  where sign-off's own extraction gave 38.1 ps; the worst pins at SS, 41.0
  and 41.5 ps, keep about 3.5 ps against the limit. The tree step's 35 ps
  and the route step's 43 ps thresholds come from these layouts' gaps
  between estimate and routed wire (up to 7 ps after placement), and a
  change of netlist or floorplan may need them read again, which the check
  shows.
- The clock nets' new repeaters, sizes and split buffers come after the
  tree builder's balancing. The slices' registers sit 6.5 to 3.6 ps before
  their top neighbours at SS, within the 15 ps limit. The top's worst hold
  at FF, from one entry of a strip's request FIFO to the next, is +5.5 ps;
  the repair after routing aims at 2 ps.
- The memories have typical-only views. Paths that end on a memory, the
  power figures and the drop at the memories are estimates.
- ASAP7 has no LVS deck, so sign-off's LVS traces the GDS's metal and vias
  to the cells' pins and extracts no device, and the memories are black
  boxes taken as their LEF pins.
- The top's aged slow view agrees with flat aged timing within 1.92 ps,
  against 1.19 ps for the unaged slow view. On release 1.0, where it read
  2.03 and 0.72 ps, flat timing read from the same scaled libraries agreed
  with the aged view within 0.78 ps, so the extra lies between scaled
  tables and a derate, and the view is the later of the two
  (runs/top_view_check.rst). The delay calculator's driver model is the
  likely cause, but the two were not separated further.
- The IR drop is read at bumps 50 um apart on each rail. A sparser bump
  pattern, or drop in the package, is not covered.
- The protocol model's limit M1 (credits must come back within 3 ms) is an
  integration rule. The bench shows the behaviour at the limit, not the
  integration.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs on every landing (`bash .ci/run` calls `make -j4 ci`) |
| `make bench` | the twelve testbench runs on the RTL, with their figures |
| `make cases` | the directed cases against the Python reference model |
| `make model` | the protocol and pipeline models (outside CI; needs the Debian package rumur) |
| `make synth`, `make place`, `make layout` | both levels through synthesis, placement, or to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode and corner of both levels under `build/handoff` |
| `make signoff` | every level from a clean checkout, then the sign-off command at each and our own checks |
| `make flat-timing` | both levels' final netlists and parasitics timed flat, with the clock balance across the hierarchy |
| `make check-views` | the top's slow, aged slow and fast Liberty views against flat timing of its functional ports |
| `make equivalence-release` | the RTL against release 1.0's, with each clock gate read as the enable of its flops (outside CI and `make signoff`) |
| `make equivalence-release-hints` | the slice again, with an invariant for each stage register, which the checker has to prove along with the rest (outside CI and `make signoff`) |
| `make check-handoff-sdc` | each hand-off SDC read once in a timing session that holds only the hand-off views and the kit's libraries |
| `make check-clock-slew` | every pin of every clock net of each routed level, in both modes at SS, TT and FF, against the 45 ps clock limit |
| `make check-floorplan`, `make check-trunk` | floorplan, scan, utilization, SLVT and channel checks; the trunk layer report, which classes every clock net of each routed level as trunk or leaf and fails on trunk wire below the trunk layers beyond the pin stubs |
| `make pictures` | the routed pictures of both levels and each level's trunk and leaf clock nets apart, into runs/ |
| `make report-repair-buffers` | the buffers that repair added to each routed level, by repair step and by net group, from the stage databases as they stand |
| `make scan-flush`, `make xcheck` | the scan flush through every chain of the routed netlists, and the four-state reset check on the synthesized netlists |
| `make check-memory-enables` | the flow memories' enables against issue and write-back cycles, in the simulator |

CI (`.ci/run` in a fresh clone, empty HOME, empty build folder) passed on
040ab92, release 1.4, in 10 minutes 13 seconds (runs/ci_time.rst); it runs
the clock transition check after the layout. The whole sign-off at each
level, flat timing, the clock balance, the view check and the hand-off SDC
check do not fit there and run in `make signoff`, which took 40 minutes for
the release run. In that run's sign-off builds the twelve bench runs took
5.1 s in all at each level, the limits run 1.3 s of it at the slice and
1.4 s at the top (`make bench` prints each run's time).

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage runs again only when the content of its inputs
changes.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS at every level signs the design off), and the
synthesis, layout, simulation and equivalence tools named with their
versions in `tools/README.rst`. Verilator, Python 3, KLayout and OpenROAD
(for pictures) come from the machine image.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` our own models of the memories |
| `tb/`, `tests/`, `model/` | testbench, directed cases, scan and reset checks, Python reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, routing and ECO scripts, by level |
| `scripts/` | our own checks (floorplan and scan, trunk layers, clock transition, aging derate, flat timing and clock balance, views, hand-off SDC, scan flush, flow stage gate), the pin table, the library aging for the aged views and the writer of the hand-off SDC |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | the plan, the interface, the design review, the models, integration notes |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
