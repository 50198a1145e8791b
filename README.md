# Forsterite-CRE

Forsterite-CRE is the congestion reaction engine of an 800G AI Ethernet NIC.
It takes the receiver's trimmed-packet notifications, marks each lost
sequence in its flow's 512-bit retransmit bitmap, sends selective retransmit
requests, and cuts the flow's window at most once per round trip. It tracks
1,024 flows in four hardened slices (`cre_slice`, 256 flows each) under a top
level (`cre_top`) that classifies, dispatches, merges and spills. It is built
on ASAP7 for 1.05 GHz at SS (0.63 V, 100 C) with a 7% late aging derate.

![Routed top level of commit f68dcbf: four slices along the north, top logic and spill queues in the south strip](runs/cre_top_final.png)

**Status: not signed off.** Both levels route to GDS with no router
violation and pass sign-off's timing, electrical, clock, power-grid, IR,
LVS, equivalence and coverage checks. The items still open are listed below
and in `signoff/pending`. The RTL is not frozen yet.

## Targets and results

Figures come from the whole sign-off runs of commit f68dcbf (runs/signoff.csv,
excerpts in runs/signoff_excerpts.txt), the flow's checks and the testbench.

| Target (hand-off sheet) | Limit | Slice | Top |
|---|---|---|---|
| Setup at 0.952 ns, SS, aged 1.05 x 1.07 | 0 ps or more | +17.5 ps | +68.9 ps (flat: -2.85 ps) |
| Hold at FF, unaged | 0 ps or more | +18.5 ps | +19.1 ps (flat: +6.7 ps) |
| Transition, data / clock; fanout | 75 / 45 ps; 24 | pass | pass |
| Spread throughput (bench) | 1000 per 1000 cycles | 1000 | |
| Single-flow throughput (bench) | 333 per 1000 cycles | 333 | |
| Idle latency, trim to request (bench) | 18 cycles at most | 16 | |
| Instances as placed | about 62,000 / 26,000 | 70,719 | 42,030 (engine 324,906) |
| SRAMs | 31 | 7 a slice | 3 (31 in all) |
| Slice utilization (cells and taps over the core less the macros) | 62% | 62.3% | |
| Channels between slices | 10 um at most | | 8.0 um |
| Outline | about 3:1 | 139.59 x 150.66 um | 596.5 x 197.9 um (3.0:1) |
| SLVT share | 28% at most | 11.6% | 6.9% |
| Clock trunk layers | M5-M6 slice, M6-M7 top | pass (5 nets) | pass (23 nets) |
| Static IR drop | 0.6% slice, 2.4% top | 0.33% VDD, 0.37% VSS | 1.18% VDD, 0.84% VSS |
| Router DRC, opens, shorts, antennas | none | none | none |
| DRC deck, LVS | no error beyond a stock block's | pass on the sampled windows (the top's run finds M4.W.3 inside the slices); LVS pass | **fails**: 5,829 M4.W.3 markers; LVS pass |
| Coverage, lines and branches | 90% | pass | pass |
| Mutants caught | 26 of 30, 14 of 20 | 24 of 30, control 17 of 20 | 27 of 30, control 18 of 20 |
| Gate-level runs | all pass | open (see below) | pass |
| Equivalence of the routed netlist to the RTL | proved | proved | proved |


## Open items

- **Top DRC, rule M4.W.3.** 5,829 markers over the slices' memories. They
  come from the memory grid's 0.216 um M5 straps, which were widened to cut
  the slice's IR drop from 0.71% to 0.33%. The slice's own run checks
  sampled windows and passed. The next layout goes back to 0.12 um straps,
  at 1.08 um, and must show the drop under 0.6% again.
- **Slice gate-level runs.** From an all-ones start every run failed at
  cycle 1, because the testbench judged the ports before the power-up reset
  had acted. The testbench is fixed and the top's gate-level runs pass with
  it; the slice's have not been run again.
- **Slice mutants.** The slice's own draw catches 24 of 30 (bar 26) and 17
  of 20 in control logic. The survivors sit in the find-four prefix logic,
  the in-flight S1 term and the long stale counter.
- **Drain bound.** The pipeline model found that an operation issued with no
  free request slot restarts the bounded-wait count, so an owed flow's wait
  has no fixed bound while slots come free one at a time. The specification
  states the present rule. The RTL change is named on the models page and
  is not made yet.
- **Flat timing.** Timing the top with the slices' netlists and parasitics
  misses by 2.85 ps at SS, from slice 0's `upd_valid` flop into the strip's
  update FIFO. Sign-off times the top through the slice's views, where the
  path meets.
- **Global-route overflow.** The slice's last global route ended 13 tracks
  over on edges with free tracks, and detailed routing cleared them.
- Not done yet: a script of our own for clock skew and insertion across
  the hierarchy, and an ECO stage on the routed databases (no violation has
  needed one so far).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs on every landing (`bash .ci/run` calls `make -j4 ci`) |
| `make bench` | the twelve testbench runs on the RTL, with their figures |
| `make cases` | the directed cases against the Python reference model |
| `make model` | the protocol and pipeline models (outside CI; needs the Debian package rumur) |
| `make synth`, `make place`, `make layout` | both levels through synthesis, placement, or to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff` |
| `make signoff` | every level from a clean checkout, then the sign-off command at each |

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
