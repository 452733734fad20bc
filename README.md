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

Release 1.1 is commit 1ff0038. Both levels are signed off. From a fresh clone with an
empty build folder, one command built both levels to GDS, wrote and read back the
hand-off views, judged both levels with the release bars and ran the project's own
checks (run R16, `runs/r16_release_1_1.rst`, 78 minutes on 4 threads, exit status
0):

```
make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release
```

Sign-off gave SIGNOFF PASS for `digest_lane` (29 checks passed) and for
`digest_cluster` (30 passed), each with the release bars, the recorded figures of
`runs/signoff.csv` compared and the outline goals met. All eleven project checks passed.
`signoff/pending` is empty. Both layouts of R16 equal those of a build of the same
commit in the main build folder.

The RTL is frozen at commit e0d1de3, and no RTL changed after it. CI (`.ci/run`) passed
in fresh clones of commits 4b054fe, 1ff0038 and 01bc22d (23, 24 and 17 minutes). The
commits after 1ff0038 change documents, run records, pictures, generated tables and
`runs/signoff.csv`, which sign-off's record was written to again from R16's build after
R16 had compared against the record of e26c613 and passed. One later commit moves the
cluster's delay-cell settings into one place and shares two measurement helpers; the
cluster rebuilt with it gave final and ECO DEFs byte-identical to R16's.

The table below gives each target of the specification against what was measured in run
R16 (commit 1ff0038), with release 1.0 (R12) beside it. Flat figures come from the
project's flat-timing check with sign-off's extraction. Sign-off figures come from its
full runs, whose excerpts are in `runs/signoff/`, and the project's checks from
`runs/checks.txt`.

| Target | Limit | Release 1.1 (R16) | Release 1.0 (R12) | Check |
|---|---|---|---|---|
| Setup at SS with OCV and uncertainty, `func` | slack >= 0 | lane +43.2 ps, cluster +7.0 ps | lane +41.9 ps, cluster +25.0 ps | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | lane +16.1 ps (FF), cluster +14.5 ps (FF) | lane +17.9 ps, cluster +8.7 ps | sign-off slack |
| Flat timing, cluster and eight lanes, extracted by sign-off | slack >= 0 | setup +8.5 ps (SS), hold +14.5 ps (FF) | +12.6 ps, +3.1 ps | check-flat-timing |
| Top's own timing against flat timing, every port class (R14) | agree within 5 ps | within 4.8 ps | 12.4 to 23.6 ps apart | `make port-classes` |
| Insertion delay, cluster `clk` pin to any flop or SRAM clock pin | <= 595 ps | 460.5 ps (SS), 307.9 ps (FF) | 520.5 ps, 327.5 ps | check-clock-tree |
| Skew across both levels | <= 100 ps | 61.5 ps (SS), 49.0 ps (FF) | 78.0 ps, 63.4 ps | check-clock-tree |
| Lane port budgets in all eight contexts, both modes | margin >= 0 | worst `func` input hold +31.4 ps, `shift` input hold +15.1 ps | +14.2 ps, +0.8 ps | check-port-budgets |
| Static IR drop at SS | lane 1%, top 2% | lane 0.52% (VDD), 0.49% (VSS); cluster 0.89%, 0.79% | lane 0.52%, 0.56%; cluster 0.95%, 0.82% | sign-off ir |
| Die area (outline at RTL freeze) | lane 24,650 um2, cluster 244,200 um2 | 24,641 um2, 244,182 um2 | same | sign-off goals |
| GDS outline | equal to LEF and DEF | equal at both levels | cluster 0.384 um too tall | views step |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | 15.85 B/cycle | cluster bench, sign-off goals |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | 5 | check-latency |
| Buffer release to `in_credit` | <= 6 cycles | 4 | 4 | check-latency |
| Lane utilization at the floorplan | 52% | 51.9% (54.3% routed) | 51.9% (53.9% routed) | check-utilization |
| SLVT share of cells | <= 25% | lane 9.1%, cluster 0% | lane 6.0%, cluster 0% | check-slvt-share |
| Hold buffers | < 10% of cell area per level | lane 4.3%, cluster 5.4% | lane 3.7%, cluster 4.9% | check-hold-buffers |
| Spare cells | a few percent of cell area | lane 360 cells (0.96%), cluster 240 (1.55%) | none | plan 5.5, `make spare-table` |
| DRC, LVS, equivalence with the RTL | clean | clean at both levels | clean | sign-off drc, lvs, equiv, rtl |
| Lane cells (estimate 25,000) | ceiling 75,000 | 30,667 synthesized, 37,124 placed | 30,667, 36,254 | sign-off size |
| Top cells of its own (estimate 16,000) | ceiling 48,000 | 8,683 synthesized, 13,556 placed | 8,683, 13,024 | sign-off size |
| Coverage, lines and branches | >= 90% | lane 100 / 99.2, cluster 100 / 99.4 | same | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 control | lane 93.3 / 95, cluster 90 / 100 | same | sign-off mutants |
| Scan shift through every chain, routed netlists | every chain | lane 4 chains, cluster 36, ring chains on `ring_clk` alone, no spare on a chain | same, without spares | check-scan |
| Four-state reset, no control output unknown | RTL and routed netlists | passed | passed | check-xprop, check-xprop-netlist |

Power at SS on the workload run is 508.7 mW for the whole cluster, of which each lane
takes 63.0 mW. It is an estimate, since the SRAM models give no power of their own.
It includes the spare cells' leakage and the spare flops' clock power.

## What was run and what was not

- Run R16 ran every sign-off check of both levels, every project check and `make views`,
  from one command in a fresh clone. The check self-test (`make check-selftest`) ran on
  commit a4954d0, whose check scripts are those of 1ff0038, and every check failed on its
  corrupted input. `make views-selftest` showed each spoiled view failing (R13, on a copy
  of the release 1.0 build with the same views scripts); it was not run on R16.
- The routed ECO of the top (`make cluster-eco`) is in the chain since release 1.1: it
  trims the clock branches and repairs hold on the extracted wires. The lane's timing ECO
  (`make lane-eco`) is not in the chain; it was run once (R5) and left out, as nothing
  was under its margins.
- The functional-ECO path (`eco/`, `signoff/digest_lane_eco.toml`) was exercised once on a
  trivial patch, since removed, and once on a one-bit change kept outside the project
  (R10). No ECO is in the release. The spare cells are placed for it but no change has
  used them yet.
- The views step reads back the LEF, Liberty, SPEF, SDC, DEF, database and GDS of each
  level, and holds each GDS to its LEF and DEF outline.
- `make port-classes` (R14) compared the top's own timing and the cluster's Liberty view
  with flat timing at every class of port, on release 1.0 and on a build equal to release
  1.1 (build E in the main build folder, whose layouts equal R16's). It was not run on
  R16's own folder.

## Known weaknesses and open items

- The top's own sign-off and flat timing now agree within 4.8 ps at every class of
  port (R14), but the ingress keeps little setup in both: +7.0 ps at the top and +6.9 ps
  flat at SS. The ingress budget (578 ps of the 888.8 ps period) leaves a window of about
  22 ps for setup and hold together at the foot's capture flops, and the routed trim put
  the top's reference later by about 11 ps, which moved that share from setup to hold.
- The cluster's Liberty view does not agree with flat timing: it reads the ingress setup
  20.6 ps worse at SS, the inputs' hold up to 28.4 ps better and the outputs' hold up to
  48.8 ps worse (R14). Part of it is the views' reference register, picked in one session
  with both corners loaded, 12.1 ps after the top's mean at SS. The rest was not traced.
  An integrator should time the cluster flat, or add that margin, until the view is
  rewritten.
- The project's flat timing check runs in the layout tool's timer, which takes a
  reference register's early arrival for an output's setup and the late one for its
  hold. It reads output slacks more pessimistically than OpenROAD's timer, which
  sign-off uses (R12's `out_data[12]` hold: +3.1 ps against +32.3 ps, R14). Flat timing also moves by about
  4 ps at the lanes' clock arrivals with the order in which the SPEFs are read.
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
- The views' SDC keeps a reference register (`-reference_pin`) for the port budgets.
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

`make signoff` builds both levels from the committed files to GDS, writes the hand-off
views, runs the full sign-off of the lane and then of the cluster, and the project's own
checks. It took 78 minutes on 4 threads in R16, most of it in the cluster's sign-off.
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
| `make views` | hand-off views of both levels in `build/<level>/views/`, each read back |
| `make eco`, `make eco-signoff` | functional ECO of the lane from the patches in `eco/` (see `eco/README.rst`) |
| `make checks` | the project's own checks, reports in `build/checks/` |
| `make check-selftest` | each own check fed a corrupted input, each expected to fail |
| `make insertion-table` | `doc/insertion_delay.rst` from the clock-tree check |
| `make spare-table` | `doc/spare_cells.rst` from the final DEFs |
| `make port-classes` | worst slack of each class of cluster port, top with lane views, flat, and the cluster view |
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
