# Hoarfrost-SDA: Streaming File-Digest Cluster

Hoarfrost-SDA computes a locality-sensitive digest of every file carried on one link
direction of an inline reassembly inspection chip. In-order payload for up to 2,048 open
files arrives on a 128-bit credit-based ingress. A central spine steers each beat by its
file context to one of eight hardened lanes (`digest_lane`, seven SRAM macros each), which
hash 3 bytes a cycle into 64 bucket counts and emit a 192-bit record at file close on a
64-bit valid/ready egress. A register ring on its own 100 MHz clock reads the status of
the top and of every lane. The design is implemented in ASAP7 at 1.125 GHz as two levels:
the lane, laid out once and placed eight times, and the cluster top `digest_cluster`.

<img src="runs/pictures/digest_cluster_final.png" alt="Routed cluster: eight lanes in mirrored pairs around the spine" width="480">

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review record and the integration notes with their
insertion-delay table.

## Releases

Each release is listed in the following table with its revision and the run that signed
it off. Revision 1 is the RTL of releases 1.0 to 1.2. Revision 2 (Interface
Specification, section 5.5) adds the buffer-full flag to `LEVEL` and new `IDENT`
values. Release 1.3 made it as a metal-only change of revision 1's layouts. Release 1.4
lays out both levels anew from revision 2's RTL, with the repairs of the Design Review
Record, section 6. Release 1.5 keeps release 1.4's RTL and lane, and rebalances the top's
clock in its routed ECO stage on sign-off's extraction. Release 1.6 has release 1.5's
layouts and benches that catch the ring station's surviving mutants. The metal-only
steps of release 1.3 stay in `eco/` outside make and CI, and run at commit bead299
(Design Plan, section 12). `make` builds release 1.6.

| Release | Revision | Commit | Signed off by | What changed |
|---|---|---|---|---|
| 1.0 | 1 | e79ebf1 | R12: `make signoff` with the release bars in a fresh clone, 64 minutes | first release |
| 1.1 | 1 | 1ff0038 | R16: the same command in a fresh clone, 78 minutes | cluster pins inside the die, views read back their DEF and database, LVT clock cells and a slew-aware balance at the top, ring inputs with a -10 ps hold bound, hold repaired on the extracted top, spare cells in both levels |
| 1.2 | 1 | cc4c226 | R18: the same command in a fresh clone, 109 minutes | cluster timing views that agree with flat timing (per-corner and per-mode views from sign-off's extraction, stated mean clock arrival), a buffer at the `ring_clk` pin, ring and core branch roots sized on the extracted top, the port-class comparison as a project check |
| 1.3 | 1 and 2 | bead299 | R21: the same command in a fresh clone, with the locked limits beside it, 216 minutes | revision 2 as a metal-only change of both levels on their spare cells, its two sign-off configurations, benches and checks; the scan check judges only scan paths and accounts for every unscanned flop |
| 1.4 | 2 | 03cebfe | R25: `make signoff NUM_CORES=8` with the release bars in a fresh clone, 64 minutes; not signed off, the port-class check missed | revision 2 laid out anew from its RTL; status reads answered within a stated bound, a beat sampled with its lane's credit pulse dropped, short segments hashed at the stated cost (Design Review Record, section 6); `scan_en` timed in `shift` mode at both levels; the top's IR drop judged on the plan's bump map |
| 1.5 | 2 | 11b4a58 | R27: the same command in a fresh clone, 62 minutes | the top's routed ECO times and balances on sign-off's extraction; the top's ring registers balanced at SS and FF with buffers in front of their roots; core branch trim and centre in finer steps |
| 1.6 | 2 | c5b73ef | R28: the same command in a fresh clone, 56 minutes | release 1.5's layouts; bench cases at the ports that catch the ring station's surviving mutants (`ring_held`, `ring_full`, `ring_forget`, `fetch_pass`, `fetch_lanes`) and stricter ring-order checks |

Release 1.6 (commit c5b73ef) is the latest release, and it is signed off. Its release
run R28 (`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone of c5b73ef
with an empty build folder and the locked limits beside it, `runs/r28_release_1_6.rst`)
gave SIGNOFF PASS, with `lock`, the release bars and the record compared, for
`digest_lane` (29 checks) and `digest_cluster` (30, `levels` on the lane's report). Both
levels' hand-off views were written and read back, and all twelve project checks passed.
The run ended with exit status 0 after 56 minutes. `signoff/pending` is empty. Its DEFs
are byte-identical to those of release 1.5 (commit 11b4a58, R27), which was signed off in
the same way. Release 1.4 (commit 03cebfe, R25) missed the port-class comparison, which
release 1.5 repairs (`runs/r27_release_1_5.rst`).

The table below gives each target of the specification against what was measured in
the release run R28 (commit c5b73ef), beside release 1.4 (R25). Flat
figures come from the project's flat-timing check with sign-off's extraction. Sign-off
figures come from its full runs, whose excerpts are in `runs/signoff/`, and the
project's checks from `runs/checks.txt`.

| Target | Limit | Release 1.6 (R28) | Release 1.4 (R25) | Check |
|---|---|---|---|---|
| Setup at SS with OCV and uncertainty, `func` | slack >= 0 | lane +34.1 ps, cluster +16.2 ps | lane +34.1 ps, cluster +1.1 ps | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | lane +14.9 ps (FF), cluster +14.7 ps (FF) | lane +14.9 ps, cluster +13.9 ps | sign-off slack |
| Flat timing, cluster and eight lanes, extracted by sign-off | slack >= 0 | setup +14.0 ps (SS), hold +14.9 ps (FF) | +3.4 ps, +13.9 ps | check-flat-timing |
| Top's own timing and cluster view against flat timing, every port class, SS, TT and FF, both modes | agree within 5 ps | within 3.7 ps (top), 3.6 ps (view); 0 of 33 rows over | **missed**: 6.1 ps, 7.0 ps, 11 rows over | check-port-classes |
| Insertion delay, cluster `clk` pin to any flop or SRAM clock pin | <= 595 ps | 461.7 ps (SS), 311.5 ps (FF) | 461.7 ps, 311.5 ps | check-clock-tree |
| Skew across both levels | <= 100 ps | 58.8 ps (SS), 48.9 ps (FF) | 58.8 ps, 49.1 ps | check-clock-tree |
| Lane port budgets in all eight contexts, both modes, `scan_en` in `shift` | margin >= 0 | worst `func` output hold +17.4 ps, `shift` output hold +7.7 ps | +19.1 ps, +14.4 ps | check-port-budgets |
| Static IR drop at SS | lane 1%, top 2% | lane 0.68% (VDD), 0.75% (VSS); top 1.45%, 1.41% on the plan's 44 bumps a rail | lane 0.68%, 0.75%; top 1.45%, 1.40% | sign-off ir |
| Die area (outline at RTL freeze) | lane 24,650 um2, cluster 244,200 um2 | 24,641 um2, 244,182 um2 | the same | sign-off goals |
| GDS outline; lane LEF | equal to LEF and DEF | equal at both levels | equal | views step |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | 15.85 B/cycle | cluster bench, sign-off goals |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | 5 | check-latency |
| Buffer release to `in_credit` | <= 6 cycles | 4 | 4 | check-latency |
| Lane utilization at the floorplan | 52% | 53.8% (56.4% routed) | 53.8% | check-utilization |
| SLVT share of cells | <= 25% | lane 7.5%, cluster 0% | lane 7.5%, cluster 0% | check-slvt-share |
| Hold buffers | < 10% of cell area per level | lane 4.8%, cluster 5.2% | lane 4.8%, cluster 5.0% | check-hold-buffers |
| Spare cells | a few percent of cell area | lane 384 cells, cluster 240, none used | the same | plan 5.5, `make spare-table` |
| DRC, LVS, equivalence with the RTL | clean | clean at both levels | clean | sign-off drc, lvs, equiv, rtl |
| Lane cells (estimate 25,000) | ceiling 75,000 | 33,750 synthesized, 40,787 placed | the same | sign-off size |
| Top cells of its own (estimate 16,000) | ceiling 48,000 | 10,053 synthesized, 15,118 placed | the same | sign-off size |
| Coverage, lines and branches | >= 90% | lane 99.7 / 98.5, cluster 100 / 99.5 | the same | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 control | lane 93.3 / 95, cluster 90 / 100 | lane 86.7 / 90, cluster 86.7 / 80 | sign-off mutants |
| Scan shift through every chain, routed netlists | every chain | lane 4 chains, cluster 36; no unscanned functional flop | the same | check-scan |
| Four-state reset, no control output unknown | RTL and routed netlists | passed | passed | check-xprop, check-xprop-netlist |

Power at SS on the workload run is 513.7 mW for the whole cluster (R28), of which each
lane takes 63.6 mW. It is an estimate, since the SRAM models give no power of their own.
It includes the spare cells' leakage and the spare flops' clock power.

## What was run and what was not

- The release run R28 in a fresh clone of c5b73ef built both levels to GDS, judged both
  in full with the release bars, wrote and read back both levels' hand-off views, and ran
  every project check. Its DEFs are byte-identical to those of R27 and of the main build
  folder (8 threads), from which `runs/signoff.csv` was recorded with the record's checks
  before R27. The lane's DEF also equals release 1.4's.
- The check self-test (`make check-selftest`) ran on the build folders of R27 and R28
  after each run and passed: every check failed on its corrupted input for the reason that the
  corruption causes, the port-budget check also on a `scan_en` delay made too large, and
  the scan check on four bad inputs.
- The new cases of the Design Review Record, section 6, failed on the sources of release
  1.3 (`ring_deep` was not run there) and pass on release 1.4's in sign-off's bench and
  in the four-state simulator. Releases 1.5 and 1.6 have the same RTL. The ring cases
  run in both testbenches, the rate cases in the lane's.
- Each case that release 1.6 adds was run on a copy of the RTL with its mutant applied by
  hand and failed there, the lane's in Verilator and the four-state simulator, the
  cluster's in the four-state simulator; sign-off's mutants check of R28 catches all
  eight in Verilator. Those copies are not kept.
- The views step reads back the LEF, Liberty (the `func` views), SPEF, SDC (SS), DEF,
  database and GDS of each level, and holds each GDS to its LEF and DEF outline. The
  cluster's `shift` views are read by the port-class check only.
- Release 1.3's metal-only steps (`eco/revision2*`) and its two configurations
  (`signoff/digest_lane_eco.toml`, `digest_cluster_eco.toml`) were not run on releases
  1.4 to 1.6. They run at bead299.

## Known weaknesses and open items

- Sign-off's extractor and the layout tool's disagree on the top's clock trunk, whose
  nets are drawn 0.16 um wide on M6 and M7 by their rule: on `clock_root_out` they give
  2,455 and 832 ohm (R27). The layout tool's extraction also leaves out the via
  resistances. The routed ECO stage times and balances on sign-off's extraction, so the
  layout tool's own report of the same layout puts the lanes' clock pins 6 to 14 ps
  earlier at SS against the top's registers. Which extraction is nearer the drawn wire
  was not settled.
- The top's ring registers are balanced against the lanes' with buffers, whose delay
  shrinks from SS to FF less than a weaker root's but more than the lanes' tree. They
  stand 2.3 ps after the lanes' registers at SS and 4.3 ps before them at FF in flat
  timing (R27). The lane's `shift` output hold on the ring chain's `scan_out[3]` at FF
  fell to +7.7 ps with that balance (R25: +14.4 ps).
- Cluster mutant 20 (a reset value of `level_seen` in lane 0) survives. A lane's core
  reset lasts at least 66 core cycles, so its ring half always sees it and drops the
  fetch, and `level_seen` never feeds a fetch in the one cycle that holds the reset value
  (DR-24). A throw-away probe bench outside the repository, which looks inside the
  design, saw 48 fetches over 24 resets of 2 to 25 cycles and none in that cycle; this
  is an argument and a simulation, not a proof. Lane 24 is caught in Verilator only: the
  four-state simulator gives the mutant's out-of-range read X, and the station then does
  nothing that differs at the ports.
- Mutants that survive the benches, as in earlier releases: lane 10 (`header_error`
  inverted; the inverted register toggles and reads right at every use, so it is an
  equivalent mutant by argument and simulation, not by a finished proof), lane 16 (logic
  that no run can observe, kept on design grounds, DR-23 and DR-24), lane 94 and cluster
  0 (a record count bit and a halving count bit that need 2^17 records and 2^20
  halvings, which no bench run reaches, and the bench may not reach into the design),
  and cluster 15 (an inverted regfile write clock, which the buffer never reads in the
  same cycle; the macro test `make check-macros` catches it).
- The equivalence proof of the lane treats an X in the reference as any value, which
  covers the out-of-range array reads in `lane_state.sv` and `lane_record.sv`.
- The functional-ECO path finds changed cones by random simulation, so a change that
  random values never reach is missed (sign-off's `equiv` then fails), and it stops on a
  change of registers, clock gates, macros or ports. New cells get no timing repair.
- The lane's outline is frozen by the die-area goal, so the repairs of release 1.4
  (about 2,800 more synthesized cells) raised its utilization at the floorplan from 52.0%
  to 54.0% in the outline step, at the edge of the plan's 52 +/- 2%. Another such
  change needs a new outline.
- A status read's bound (Interface Specification, section 5.2) holds only for a master
  that keeps the rules of section 5.1. The station tells a frame sent again from a new
  one by the ring's fixed latency of 19 ring cycles, and clears its record of refused
  frames when the order is broken, after which reads are still answered but the bound
  no longer applies.
- The ring-domain scan flops of both levels take `scan_en` with only
  the one-period bound of an asynchronous input, so the test program changes `scan_en`
  only while `ring_clk` is stopped (integration notes, section 3.1).
- Each layout stage's content stamp includes `NUM_CORES`, so a make call with another
  thread count than the build's rebuilds every stage. The results were the same with 4,
  6 and 8 threads, but the rebuild rewrites files that a running sign-off may read.
- The benches leave two points of the Interface Specification open that their author
  found ambiguous: the first cycle after a reset (5.5), and when a lane takes a frame
  after a ring reset. The cases accept either reading there.
- The views' SDC keeps a reference register (`-reference_pin`) for the port budgets; an
  integrator who times the Liberty view adds the stated mean arrival in its place
  (integration notes, section 9).
- A sign-off record run of the top ignores a lane report older than the lane's layout and
  then leaves the lanes out of the power (4.9 mW instead of about 509 mW). Runs that
  build the lane first, as `make signoff` does, are not affected.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level (`signoff help`);
- the team's synthesis, place-and-route, simulation and equivalence tools, whose command
  lines, versions and steps are in [`tools/README.rst`](tools/README.rst);
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD (pictures, and the
  extraction that the cluster's routed ECO reads),
  Verilator 5, KLayout and its Python module;
- Python 3.11 with pytest (the reference model's tests).

## Test command

```
make ci
```

It runs the reference model's tests, the sign-off checks of the testbenches (lock, design,
bench, coverage, mutants) at both levels, the lane through placement with its floorplan and
scan check and its equivalence proof, the early sign-off of both levels, and the macro,
latency and four-state reset checks. CI (`.ci/run`) passed from an empty environment in
a fresh clone of commit 11b4a58 in 19 minutes, after the release run R27 on the machine,
and of c5b73ef in 15 minutes, after the release run R28. Commit 9f669d2, after R28,
gives both benches one copy of the one-frame ring task and corrects a comment of the
ECO script. The touched bench runs passed in both simulators, the lane's function checks
of sign-off gave R28's mutant figures again, and the rebuilt ECO's DEF equals R28's.
CI passed on 9f669d2 in 14 minutes. Later commits change only run records and documents,
none of which `make ci` uses; CI passed on edaad04, which changes two sentences of the
Interface Specification (section 4.4) and the integration notes (section 4), in 15 minutes.

`make signoff` builds both levels from the committed files to GDS, writes the lane's
hand-off views, runs the full sign-off of the lane and then of the cluster, writes the
cluster's hand-off views from its sign-off extraction, and runs the project's own checks.
It took 56 minutes on 8 threads in R28.
`SIGNOFF_FLAGS=--release` adds the release bars.

## Build

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-cluster` | netlists in `build/<level>/synth/` |
| `make lane-floorplan`, `make lane-place` | lane databases in `build/digest_lane/<stage>/` |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final` | routed lane, GDS and picture in `build/digest_lane/final/` |
| `make lane-eco` | timing ECO on the routed lane, then a new final stage |
| `make lane-views` | lane LEF, one Liberty view per corner and the mean register arrival, for the top |
| `make lane-equiv` | equivalence of the placed lane with its RTL |
| `make cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-route` | cluster databases in `build/digest_cluster/<stage>/` |
| `make cluster-eco` | routed ECO of the cluster (extraction as sign-off's, branch trim, ring and core balance, hold repair); the final stage takes it |
| `make cluster-final` | cluster GDS merged with the lanes, in `build/digest_cluster/final/` |
| `make cluster-bumps` | the bump list of the cluster's sign-off configuration |
| `make handoff-lane`, `make handoff-cluster` (`make views` for both) | hand-off views in `build/<level>/views/`, each read back; the cluster's need its sign-off extraction |
| `make eco`, `make eco-signoff` | functional ECO of the lane from the patches in `eco/` (see `eco/README.rst`), judged by `signoff/digest_lane_functional.toml` |
| `make checks` | the project's own checks, reports in `build/checks/` |
| `make check-selftest` | each own check fed a corrupted input, each expected to fail |
| `make insertion-table` | `doc/insertion_delay.rst` from the clock-tree check |
| `make spare-table` | `doc/spare_cells.rst` from the final DEFs |
| `make check-port-classes` | worst slack of each class of cluster port at SS, TT and FF, top with lane views, flat, and the cluster view; fails over 5 ps |
| `make views-selftest` | the lane's views read back with one file spoiled at a time, each expected to fail |
| `make signoff` | both levels to GDS, views, full sign-off of both levels, the project's own checks |

`build/` may be a link to a cache folder. Each stage reruns when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, macro wrappers; `rtl/sim/` the macros' simulation models |
| `tb/` | cluster and lane testbenches |
| `model/` | Python reference model and its tests |
| `tests/cases/` | vectors written by `tests/cases/gen_vectors.py` |
| `tests/` | harnesses of the project's own checks (latency, four-state, scan, macros) |
| `sdc/` | constraints of each level, both modes |
| `flow/` | flow settings, floorplan, grid and hook scripts by level |
| `scripts/` | testbench runner, floorplan check, the project's own checks |
| `signoff/` | sign-off configurations of both levels, locked limits, pending items; the configurations of release 1.3's metal-only change, run at bead299 |
| `eco/` | functional-ECO method and its scripts; release 1.3's revision 2 patches, spare-cell recipes, mapping and routing scripts (`eco/revision2/` and the `revision2*.mk` targets), run at bead299 |
| `tools/` | the team tools' make include, synthesis script and notes |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, design review record, integration notes |
