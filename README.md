# Forsterite-CRE

Forsterite-CRE is the congestion reaction engine of an 800G AI Ethernet NIC.
It takes the receiver's trimmed-packet notifications, marks each lost
sequence in its flow's 512-bit retransmit bitmap, sends selective retransmit
requests, and cuts the flow's window at most once per round trip. It tracks
1,024 flows in four hardened slices (`cre_slice`, 256 flows each) under a top
level (`cre_top`) that classifies, dispatches, merges and spills. It is built
on ASAP7 for 1.05 GHz at SS (0.63 V, 100 C) with a 7% late aging derate.

![Routed top level of commit 0acecb7: four slices along the north, top logic and spill queues in the south strip](runs/cre_top_final.png)

**Status: signed off at both levels.** The RTL is frozen at commit
fc9392e. Both levels route to GDS with no router violation. The whole
sign-off runs give SIGNOFF PASS for `cre_slice` on commit 17d6b57 and for
`cre_top` on commit 5e09f56, which differs from the first only in the
testbench and a run record, so both runs judge the same RTL and GDS. Later
commits change only the testbench and documents. The slice also passes a
whole run on 2d75b42, which has the final testbench. Our own scripts for what
the command does not measure (flat timing, clock balance across the
hierarchy, the aged derate, the floorplan and scan check, the trunk layers,
the scan flush and the four-state reset check) pass on the same layouts.
The record is runs/signoff_whole.rst.

## Targets and results

Figures come from the whole sign-off runs named above (runs/signoff.csv,
excerpts in runs/signoff_excerpts.txt), from our own checks on the same
build (`make flat-timing check-floorplan check-trunk`), and from the
testbench. Memory timing and the IR drop at the memories rest on the kit's
abstract and typical-only memory views, so they are estimates.

| Target (hand-off sheet) | Limit | Slice | Top |
|---|---|---|---|
| Setup at 0.952 ns, SS, aged 1.05 x 1.07 | 0 ps or more | +21.5 ps | +2.7 ps (flat: +9.5 ps) |
| Hold at FF, unaged | 0 ps or more | +19.0 ps | +17.9 ps (flat: +11.0 ps) |
| Transition, data / clock; fanout | 75 / 45 ps; 24 | pass (63.5 ps, 25.4 ps, 24) | pass |
| Spread throughput (bench) | 1000 per 1000 cycles | 1000 | |
| Single-flow throughput (bench) | 333 per 1000 cycles | 333 | |
| Idle latency, trim to request (bench) | 18 cycles at most | 16 | |
| Instances as placed | about 62,000 / 26,000 | 68,620 | 43,070 (engine 317,550) |
| SRAMs | 31 | 7 a slice | 3 (31 in all) |
| Slice utilization (cells and taps over the core less the macros) | 62% | 61.4% | |
| Channels between slices | 10 um at most | | 8.0 um |
| Outline | about 3:1 | 139.59 x 150.66 um | 596.5 x 197.9 um (3.0:1) |
| SLVT share | 28% at most | 9.6% | 7.8% |
| Clock trunk layers | M5-M6 slice, M6-M7 top | pass (5 nets) | pass (27 nets) |
| Slice clock insertion (published, SS / FF) | | 223.2 / 133.8 ps | flat 225.5 / 134.7 ps |
| Clock balance, slice registers against their top neighbours (our limit) | 15 ps | | +2.9 to +5.4 ps SS, +7.4 to +8.7 ps FF |
| Static IR drop | 0.6% slice, 2.4% top | 0.378% VDD, 0.370% VSS | 1.19% VDD, 0.84% VSS |
| Router DRC, opens, shorts, antennas | none | none | none |
| DRC deck, LVS | no error beyond a stock block's | pass (45 of 224 windows), LVS pass | pass (240 of 1200 windows), LVS pass |
| Coverage, lines and branches | 90% | 98.7%, 97.7% | 99.2%, 98.5% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 (20 of 20 on 5a23f06) |
| Gate-level runs | all pass | pass | pass |
| Equivalence of the routed netlist to the RTL | proved | proved | proved |

## RTL freeze

The RTL is frozen at commit fc9392e, the last commit that changed `rtl/`.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The frozen slice outline, for the limits:

| Figure | Value |
|---|---|
| Width x height | 139.59 x 150.66 um |
| Die area | 21,031 um2 |
| Core | 137.43 x 148.50 um, 1.08 um inside the die |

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
- The DRC deck runs on sampled windows (45 of 224 in the slice, 240 of 1200 at
  the top). An earlier top run found M4.W.3 markers that the slice's own
  windows had missed. Further draws of the same layouts pass too (two more in
  the slice, one more at the top, runs/drc_review.rst), but at most 135 of the
  slice's windows and 480 of the top's have been checked.
- The layout times both corners in one session, where vclk_core takes the
  fast corner's mean arrival as early latency. Hold repair then pads static
  inputs for the slow corner, which cost the top its setup margin on the
  strap paths (+2.7 ps after the routed repair). Output hold is left to
  sign-off for the same reason (see the top's flow constraints).
- The top's tree is balanced on placement estimates that read the slices'
  clock pins 8 to 13 ps early. The flat check shows the result (run record
  runs/top_clock_balance.rst), and a layout where the estimate moves can
  fail it.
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
| `make scan-flush`, `make xcheck` | the scan flush through every chain, and the four-state reset check on the routed netlists |
| `make check-memory-enables` | the flow memories' enables against issue and write-back cycles, in the simulator |

A check of CI (`.ci/run` in a fresh clone, empty HOME) passed on commit
1cc06a1 in about 33 minutes from an empty build, layout included. The top's
mutants are the longest step. The whole sign-off at each level, flat timing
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
