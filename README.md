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

Each release is listed in the following table with the run that signed it off.

| Release | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | e79ebf1 | R12: `make signoff` with the release bars in a fresh clone, 64 minutes | first release |
| 1.1 | 1ff0038 | R16: the same command in a fresh clone, 78 minutes | cluster pins inside the die, views read back their DEF and database, LVT clock cells and a slew-aware balance at the top, ring inputs with a -10 ps hold bound, hold repaired on the extracted top, spare cells in both levels |
| 1.2 | cc4c226 | R18: the same command in a fresh clone, 109 minutes | cluster timing views that agree with flat timing (per-corner and per-mode views from sign-off's extraction, stated mean clock arrival), a buffer at the `ring_clk` pin, ring and core branch roots sized on the extracted top, the port-class comparison as a project check |

Release 1.2 is commit cc4c226. Both levels are signed off. From a fresh clone with an
empty build folder, one command built both levels to GDS, ran the full sign-off of the
lane and then of the cluster with the release bars, wrote and read back the hand-off
views (the cluster's from its sign-off extraction) and ran the project's own checks (run
R18, `runs/r18_release_1_2.rst`, 109 minutes on 4 threads, exit status 0):

```
make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release
```

Sign-off gave SIGNOFF PASS for `digest_lane` (28 checks passed) and for
`digest_cluster` (29 passed), each with the release bars, the recorded figures of
`runs/signoff.csv` compared and the outline goals met. The clone had no copy of the
locked limits beside it, so its `lock` check was not applicable. It passed for both
levels in the same clone once the limits were beside it (`signoff run --only lock`). All
twelve project checks passed, the new port-class check included. `signoff/pending` is
empty. The lane's layout is byte-identical to R16's, and the cluster's to that of a build
in the main build folder on which run R17 and the check self-test ran.

The RTL is frozen at commit e0d1de3, and no RTL changed after it. CI (`.ci/run`) passed
from an empty environment in a fresh clone of commit addda11 (20 minutes). The later
commits add revision 2's bench patch, reword the sign-off excerpts, and share two
root-sizing helpers of the routed ECO (ECO and final DEFs byte-identical to R18's); none
is used by `make ci`. The commits after cc4c226 change the port-class self-test's bad input, documents, run
records, pictures, generated tables and `runs/signoff.csv`, which was written again from
R18's build, and add the revision 2 specification and patches (`eco/revision2/`), which
no release target builds, and give `.ci/run` defaults for `FLOW_HOME` and `PDK_ROOT`.

The table below gives each target of the specification against what was measured in run
R18 (commit cc4c226), with release 1.1 (R16) beside it. Flat figures come from the
project's flat-timing check with sign-off's extraction. Sign-off figures come from its
full runs, whose excerpts are in `runs/signoff/`, and the project's checks from
`runs/checks.txt`.

| Target | Limit | Release 1.2 (R18) | Release 1.1 (R16) | Check |
|---|---|---|---|---|
| Setup at SS with OCV and uncertainty, `func` | slack >= 0 | lane +43.2 ps, cluster +15.2 ps | lane +43.2 ps, cluster +7.0 ps | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | lane +16.1 ps (FF), cluster +15.0 ps (FF) | lane +16.1 ps, cluster +14.5 ps | sign-off slack |
| Flat timing, cluster and eight lanes, extracted by sign-off | slack >= 0 | setup +16.3 ps (SS), hold +15.0 ps (FF) | +8.5 ps, +14.5 ps | check-flat-timing |
| Top's own timing against flat timing, every port class, SS, TT and FF, both modes | agree within 5 ps | within 4.7 ps | within 4.8 ps (SS and FF, R14 on build E) | check-port-classes |
| Cluster timing view against flat timing, every port class, SS, TT and FF, both modes | agree within 5 ps | within 4.5 ps | up to 14.2 ps (`func`), 119.7 ps (`shift`) on R16's folder; 48.8 ps on build E | check-port-classes |
| Insertion delay, cluster `clk` pin to any flop or SRAM clock pin | <= 595 ps | 468.4 ps (SS), 315.2 ps (FF) | 460.5 ps, 307.9 ps | check-clock-tree |
| Skew across both levels | <= 100 ps | 60.5 ps (SS), 48.5 ps (FF) | 61.5 ps, 49.0 ps | check-clock-tree |
| Lane port budgets in all eight contexts, both modes | margin >= 0 | worst `func` input hold +31.4 ps, `shift` input hold +14.8 ps | +31.4 ps, +15.1 ps | check-port-budgets |
| Static IR drop at SS | lane 1%, top 2% | lane 0.52% (VDD), 0.49% (VSS); cluster 0.88%, 0.77% | lane 0.52%, 0.49%; cluster 0.89%, 0.79% | sign-off ir |
| Die area (outline at RTL freeze) | lane 24,650 um2, cluster 244,200 um2 | 24,641 um2, 244,182 um2 | same | sign-off goals |
| GDS outline | equal to LEF and DEF | equal at both levels | equal | views step |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | 15.85 B/cycle | cluster bench, sign-off goals |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | 5 | check-latency |
| Buffer release to `in_credit` | <= 6 cycles | 4 | 4 | check-latency |
| Lane utilization at the floorplan | 52% | 51.9% (54.3% routed) | same | check-utilization |
| SLVT share of cells | <= 25% | lane 9.1%, cluster 0% | same | check-slvt-share |
| Hold buffers | < 10% of cell area per level | lane 4.3%, cluster 5.5% | lane 4.3%, cluster 5.4% | check-hold-buffers |
| Spare cells | a few percent of cell area | lane 360 cells (0.96%), cluster 240 (1.55%) | same | plan 5.5, `make spare-table` |
| DRC, LVS, equivalence with the RTL | clean | clean at both levels | clean | sign-off drc, lvs, equiv, rtl |
| Lane cells (estimate 25,000) | ceiling 75,000 | 30,667 synthesized, 37,124 placed | same | sign-off size |
| Top cells of its own (estimate 16,000) | ceiling 48,000 | 8,683 synthesized, 13,586 placed | 8,683, 13,556 | sign-off size |
| Coverage, lines and branches | >= 90% | lane 100 / 99.2, cluster 100 / 99.4 | same | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 control | lane 93.3 / 95, cluster 90 / 100 | same | sign-off mutants |
| Scan shift through every chain, routed netlists | every chain | lane 4 chains, cluster 36, ring chains on `ring_clk` alone, no spare on a chain | same | check-scan |
| Four-state reset, no control output unknown | RTL and routed netlists | passed | passed | check-xprop, check-xprop-netlist |

Power at SS on the workload run is 508.6 mW for the whole cluster, of which each lane
takes 63.0 mW. It is an estimate, since the SRAM models give no power of their own.
It includes the spare cells' leakage and the spare flops' clock power.

## What was run and what was not

- Run R18 ran every sign-off check of both levels but `lock` (run apart in the same
  clone, passed), every project check and both hand-off targets, from one command in a
  fresh clone. The check self-test (`make check-selftest`) ran on the main build folder
  at commit 94d1c55, whose cluster layout equals R18's, and every check failed on its
  corrupted input, the port-class check on a fast view written from the slow corner
  (9 rows over 5 ps). `make views-selftest` ran on the same folder with the per-corner
  constraints, and each spoiled view failed.
- The causes of the view's errors were traced on R16's own build by one-off sessions
  that time variants of the view (R17). Those sessions are not part of the project.
- The routed ECO of the top (`make cluster-eco`) trims the clock branches, sizes the
  ring and core branch roots and repairs hold on the extracted wires. The lane's timing
  ECO (`make lane-eco`) is not in the chain; it was run once (R5) and left out.
- Revision 2 (release 1.3) has its specification (Interface Specification, section 5.5;
  plan, section 12; design review, section 5) and its RTL and model patches in
  `eco/revision2/`, with `make rev2-tree rev2-model rev2-synth rev2-bench`. Its bench cases
  (`eco/revision2/04_bench.patch`) pass on the patched RTL (58 runs, both simulators).
  Its metal-only step and its sign-off do not exist yet, and CI does not run its bench.
- The views step reads back the LEF, Liberty (the `func` views), SPEF, SDC (SS), DEF,
  database and GDS of each level, and holds each GDS to its LEF and DEF outline. The
  cluster's `shift` views are read by the port-class check only.

## Known weaknesses and open items

- The port-class check passes with little to spare: its largest rows are 4.7 ps (the
  top's own timing at FF) and 4.5 ps (the view), against 5 ps. The top's registers are
  set about 2 ps after the lanes' at SS so that they lie 3.6 ps before them at FF, since
  the two kinds of tree scale differently from SS to FF (plan, section 6). That offset is
  a constant derived from two builds (R14, R17), and a layout that moves the balance by a
  picosecond can fail the check.
- The view's stated mean clock arrival takes the lanes' registers from the lane's own
  extraction, which places them about 2.7 ps early against flat timing (R17).
- The project's flat timing check runs in the layout tool's timer, which takes a
  reference register's early arrival for an output's setup and the late one for its
  hold. It reads output slacks more pessimistically than OpenROAD's timer, which
  sign-off uses (R14). Flat timing also moves by about 4 ps at the lanes' clock arrivals
  with the order in which the SPEFs are read.
- The flow's own stage reports pick the reference register again in each session and
  read the ring inputs' hold 5 to 14 ps below sign-off (R15).
- Mutants that survive the benches: lane 10 (`header_error` inverted; the inverted
  register toggles and reads right at every use, so it is an equivalent mutant by
  argument and simulation, not by a finished proof), lane 16 and cluster 19 (logic that no
  run can observe, kept on design grounds, DR-23 and DR-24), lane 94 and cluster 0 (a
  record count bit and a halving count bit that need 2^17 records and 2^20 halvings, which
  no bench run reaches, and the bench may not reach into the design), and cluster 15 (an
  inverted regfile write clock, which the buffer never reads in the same cycle; the macro
  test `make check-macros` catches it).
- The equivalence proof of the lane treats an X in the reference as any value, which
  covers the out-of-range array reads in `lane_state.sv` and `lane_record.sv`.
- The functional-ECO path finds changed cones by random simulation, so a change that
  random values never reach is missed (sign-off's `equiv` then fails), and it stops on a
  change of registers, clock gates, macros or ports. New cells get no timing repair. No
  change has yet been mapped onto the spare cells.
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
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD (pictures),
  Verilator 5, KLayout and its Python module;
- Python 3.11 with pytest (the reference model's tests).

## Test command

```
make ci
```

It runs the reference model's tests, the sign-off checks of the testbenches (lock, design,
bench, coverage, mutants) at both levels, the lane through placement with its floorplan and
scan check and its equivalence proof, the early sign-off of both levels, and the macro,
latency and four-state reset checks. CI runs it through `.ci/run` in about 24 minutes.

`make signoff` builds both levels from the committed files to GDS, writes the lane's
hand-off views, runs the full sign-off of the lane and then of the cluster, writes the
cluster's hand-off views from its sign-off extraction, and runs the project's own checks. It took 109 minutes on 4 threads in R18, most of it in the cluster's sign-off and the
port-class check's flat sessions.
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
| `make cluster-eco` | routed ECO of the cluster (branch trim and hold repair on the extracted wires); the final stage takes it |
| `make cluster-final` | cluster GDS merged with the lanes, in `build/digest_cluster/final/` |
| `make cluster-bumps` | the bump list of the cluster's sign-off configuration |
| `make handoff-lane`, `make handoff-cluster` (`make views` for both) | hand-off views in `build/<level>/views/`, each read back; the cluster's need its sign-off extraction |
| `make eco`, `make eco-signoff` | functional ECO of the lane from the patches in `eco/` (see `eco/README.rst`) |
| `make checks` | the project's own checks, reports in `build/checks/` |
| `make check-selftest` | each own check fed a corrupted input, each expected to fail |
| `make insertion-table` | `doc/insertion_delay.rst` from the clock-tree check |
| `make spare-table` | `doc/spare_cells.rst` from the final DEFs |
| `make check-port-classes` | worst slack of each class of cluster port at SS, TT and FF, top with lane views, flat, and the cluster view; fails over 5 ps |
| `make rev2-tree`, `rev2-model`, `rev2-synth`, `rev2-bench` | revision 2's patched copy, model tests, synthesis and bench (no release target builds them) |
| `make views-selftest` | the lane's views read back with one file spoiled at a time, each expected to fail |
| `make signoff` | every level to GDS, views, full sign-off of both, own checks |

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | functional-ECO method and its scripts, patches when an ECO is taken |
| `tools/` | the team tools' make include, synthesis script and notes |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, design review record, integration notes |
