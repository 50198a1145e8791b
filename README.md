# Forsterite-CRE

Forsterite-CRE is the congestion reaction engine of an 800G AI Ethernet NIC.
It takes the receiver's trimmed-packet notifications, marks each lost
sequence in its flow's 512-bit retransmit bitmap, sends selective retransmit
requests, and cuts the flow's window at most once per round trip. It tracks
1,024 flows in four hardened slices (`cre_slice`, 256 flows each) under a top
level (`cre_top`) that classifies, dispatches, merges and spills. It is built
on ASAP7 for 1.05 GHz at SS (0.63 V, 100 C) with a 7% late aging derate.

![Routed top level of commit 07c7d4f: four slices along the north, top logic and spill queues in the south strip](runs/cre_top_final.png)

**Status: signed off on commit 86d9979, not yet released.** The RTL is
frozen at commit fc9392e. The whole sign-off is one `make signoff` from a
clean checkout of one commit (runs/signoff_one_commit.rst). Its run on
86d9979, with the sign-off command's release bars and nothing in
signoff/pending, gave SIGNOFF PASS at both levels, and every own script
passed. No layout input changed from 07c7d4f to 86d9979, and every figure of
that run equals the 07c7d4f run's, so the figures below that name 07c7d4f
are 86d9979's as well. The aged slow hand-off views and the faster build of
the directed cases came after 86d9979; no whole run has them yet, so there
is no release 1.0 yet.

## Targets and results

Figures come from the whole run on commit 07c7d4f (runs/signoff.csv,
runs/signoff_one_commit.rst, excerpts in runs/signoff_excerpts.txt), from
our own scripts in that run, and from the testbench. Memory timing, power
and the IR drop at the memories rest on the kit's abstract and typical-only
memory views, so they are estimates.

| Target (hand-off sheet) | Limit | Slice | Top |
|---|---|---|---|
| Setup at 0.952 ns, SS, aged 1.05 x 1.07 | 0 ps or more | +18.8 ps | +58.6 ps (flat: +5.7 ps) |
| Hold at FF, unaged | 0 ps or more | +11.0 ps | +10.5 ps (flat: +11.3 ps) |
| Transition, data / clock; fanout | 75 / 45 ps; 24 | pass (72.4 ps, 24.6 ps) | pass (clock 22.9 ps) |
| Spread throughput (bench) | 1000 per 1000 cycles | 1000 | |
| Single-flow throughput (bench) | 333 per 1000 cycles | 333 | |
| Idle latency, trim to request (bench) | 18 cycles at most | 16 | |
| Instances as placed | about 62,000 / 26,000 | 67,267 | 37,914 |
| SRAMs | 31 | 7 a slice | 3 (31 in all) |
| Slice utilization (cells and taps over the core less the macros) | 62% | 62.3% | |
| Channels between slices | 10 um at most | | 8.0 um |
| Outline | about 3:1 | 139.59 x 146.61 um | 596.5 x 193.9 um (3.1:1) |
| SLVT share | 28% at most | 14.5% | 3.5% |
| Clock trunk layers | M5-M6 slice, M6-M7 top | pass (5 nets) | pass (26 nets) |
| Slice clock insertion (published, SS / FF) | | 210.7 / 124.7 ps | flat 213.0 / 125.6 ps |
| Clock balance, slice registers against their top neighbours (our limit) | 15 ps | | +7.9 to +10.3 ps SS, +8.1 to +9.5 ps FF |
| Static IR drop | 0.6% slice, 2.4% top | 0.378% | 1.19% |
| Router DRC, opens, shorts, antennas | none | none | none |
| DRC deck, LVS | no error beyond a stock block's | pass (42 of 210 windows), LVS pass | pass (240 of 1200 windows), LVS pass |
| Coverage, lines and branches | 90% | 98.7%, 97.7% | 99.2%, 98.5% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 29 of 30, 20 of 20 |
| Gate-level runs | all pass | pass | pass |
| Equivalence of the routed netlist to the RTL | proved | proved (rtl check alone) | proved |

Against the earlier whole runs (slice 17d6b57, top 5e09f56) the top's setup
rose from +2.7 to +58.6 ps, because the layout now times each corner in a
mode of its own and no longer pads the static inputs for a launch that
sign-off never sees. Hold fell from +19.0 / +17.9 ps to +11.0 / +10.5 ps, and
the hold buffers from 5,289 / 7,836 to about 1,800 / 3,000, because the
margins are now derived from measured figures (doc/plan.rst, Hold margin;
runs/closure_by_corner.rst). The slice lost 4.05 um of height to keep 62%
with fewer buffers. The mutant figures are those of the whole run; the
testbench after it catches the top's last survivor and the slice's stale
counter bit (28 of 30, 19 of 20 and 30 of 30, 20 of 20 in the mutation check
alone, runs/bench_survivors.rst), which no whole run has seen yet.

## RTL freeze

The RTL is frozen at commit fc9392e, the last commit that changed `rtl/`.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The frozen slice outline, for the limits:

| Figure | Value |
|---|---|
| Width x height | 139.59 x 146.61 um |
| Die area | 20,465 um2 |
| Core | 137.43 x 144.45 um, 1.08 um inside the die |

The outline was frozen with the RTL at 139.59 x 150.66 um. It lost 15 rows
once the derived hold margins had taken 3,450 buffers out of a core sized
with them in, to keep the 62% utilization (runs/signoff_one_commit.rst).
Both outlines stay inside the locked die-area goals.

## Known weaknesses

- Mutants survive within the bars. The mutation check alone on the final
  testbench leaves three in the slice's draw (28 of 30, 19 of 20) and
  none at the top (30 of 30, 20 of 20). None of the three can be seen at
  the ports: the fresh base's bit 0 in S1 (the base-advance path writes the same
  entry), the S1 write term of the sweep guard (the specification leaves the
  order of a toggle and an operation in flight free) and an idle-cycle
  memory enable (power only). `make check-memory-enables` catches the last
  outside the bench, which may not look inside the design. The stale
  counter's bit 13 and the core reset's stretch are now caught, by a long
  stale phase in the limits run and by the edges after a core reset, which
  the specification now gives. The record is runs/bench_survivors.rst.
  These testbench changes have had no whole sign-off run.
- Sign-off's rtl check rests 161 of 20,143 compare points of the slice (the
  drop-count parts) on 20,000 random cycles rather than a full proof.
- The DRC deck runs on sampled windows (42 of 210 in the slice, 240 of 1200 at
  the top in the last run). An earlier top run found M4.W.3 markers that the
  slice's own windows had missed. Further draws passed on the layouts before
  the corrections of this round (runs/drc_review.rst), but the current
  layouts have been checked only on the run's own draw.
- The balance of the slices against their top neighbours moves in steps of
  one head buffer, about 18 ps, so it can only land within half a step of
  the centre. The last run reads +8 to +10 ps against the 15 ps limit.
- The slice's rtl check crashed once inside the command (a tool fault,
  listed in signoff/pending); a whole run has to pass it again.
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff` |
| `make signoff` | every level from a clean checkout, then the sign-off command at each and our own checks |
| `make flat-timing` | both levels' final netlists and parasitics timed flat, with the clock balance across the hierarchy |
| `make check-views` | the top's slow and fast Liberty views against flat timing of its functional ports |
| `make check-floorplan`, `make check-trunk` | floorplan, scan, utilization, SLVT and channel checks; the trunk layer report |
| `make scan-flush`, `make xcheck` | the scan flush through every chain of the routed netlists, and the four-state reset check on the synthesized netlists |
| `make check-memory-enables` | the flow memories' enables against issue and write-back cycles, in the simulator |

A check of CI (`.ci/run` in a fresh clone, empty HOME) passed on commit
1ce71cf in 32 minutes 17 seconds from an empty build, layout included, with
five jobs for the top's mutants (their longest step fell from 1,712 to
1,226 s). On adf6511, which moves the reset check and the scan flush off the
tail, CI passed in 33 minutes 8 seconds, with the directed cases' bench
build as the new tail (runs/ci_time.rst). The whole sign-off at each level, flat timing
and the clock balance do not fit there and run in `make signoff`. In sign-off's
own build the twelve bench runs take 28.6 s in all, the limits run 9.6 s of
it, and 36.7 s on a machine fully loaded by another sign-off
(runs/bench_survivors.rst; `make bench` prints each run's time).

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
| `scripts/` | our own checks: floorplan and scan, trunk layers, aging derate, flow stage gate |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | the plan, the interface, the design review, the models, integration notes |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
