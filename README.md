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

## Release 1.0

Release 1.0 is commit e79ebf1. Both levels are signed off.

From a fresh clone of that commit with an empty build folder, one command built both
levels to GDS, wrote and read back the hand-off views, judged both levels with the
release bars and ran the project's own checks (run R12, `runs/r12_second_run.rst`,
64 minutes on 4 threads, exit status 0):

```
make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release
```

Sign-off gave SIGNOFF PASS for `digest_lane` (29 checks passed) and for `digest_cluster`
(30 passed), each with the release bars, the recorded figures of `runs/signoff.csv`
compared and the outline goals met. All eleven project checks passed. `signoff/pending`
is empty. The lane's layout of that run was byte-identical to that of the run before it,
and the top's to a build made at another path.

The run before it, R11 on commit 31bc55a (`runs/r11_release.rst`), passed sign-off at both
levels but missed flat setup at the ingress by 1.7 ps. R12 differs from it only in the
top's setup margin for hold repair.

The RTL is frozen at commit e0d1de3, and no RTL changed after it. CI (`.ci/run`) passed in
fresh clones of commits 5478be5, ca9c012 and f3f549a (18 to 21 minutes each).

The table below gives each target of the specification against what was measured in run
R12 (commit e79ebf1). Sign-off figures come from its full runs, whose excerpts are in
`runs/signoff/`, and the project's checks from `runs/checks.txt`.

| Target | Limit | Measured in R12 | Check |
|---|---|---|---|
| Setup at SS with OCV and uncertainty, `func` | slack >= 0 | lane +41.9 ps, cluster +25.0 ps | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | lane +17.9 ps (FF), cluster +8.7 ps (FF) | sign-off slack |
| Flat timing, cluster and eight lanes, extracted by sign-off | slack >= 0 | setup +12.6 ps (SS), hold +3.1 ps (FF) | check-flat-timing |
| Insertion delay, cluster `clk` pin to any flop or SRAM clock pin | <= 595 ps | 520.5 ps (SS), 327.5 ps (FF) | check-clock-tree |
| Skew across both levels | <= 100 ps | 78.0 ps (SS), 63.4 ps (FF) | check-clock-tree |
| Lane port budgets in all eight contexts, both modes | margin >= 0 | worst `func` input hold +14.2 ps, `shift` input hold +0.8 ps | check-port-budgets |
| Static IR drop at SS | lane 1%, top 2% | lane 0.52% (VDD), 0.56% (VSS); cluster 0.95%, 0.82% | sign-off ir |
| Die area (outline at RTL freeze) | lane 24,650 um2, cluster 244,200 um2 | 24,641 um2, 244,182 um2 | sign-off goals |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | cluster bench, sign-off goals |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | check-latency |
| Buffer release to `in_credit` | <= 6 cycles | 4 | check-latency |
| Lane utilization at the floorplan | 52% | 51.9% (53.9% routed) | check-utilization |
| SLVT share of cells | <= 25% | lane 6.0%, cluster 0% | check-slvt-share |
| Hold buffers | < 10% of cell area per level | lane 3.7%, cluster 4.9% | check-hold-buffers |
| DRC, LVS, equivalence with the RTL | clean | clean at both levels | sign-off drc, lvs, equiv, rtl |
| Lane cells (estimate 25,000) | ceiling 75,000 | 30,667 synthesized, 36,254 placed | sign-off size |
| Top cells of its own (estimate 16,000) | ceiling 48,000 | 8,683 synthesized, 13,024 placed | sign-off size |
| Coverage, lines and branches | >= 90% | lane 100 / 99.2, cluster 100 / 99.4 | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 control | lane 93.3 / 95, cluster 90 / 100 | sign-off mutants |
| Scan shift through every chain, routed netlists | every chain | lane 4 chains, cluster 36, ring chains on `ring_clk` alone | check-scan |
| Four-state reset, no control output unknown | RTL and routed netlists | passed | check-xprop, check-xprop-netlist |

Power at SS on the workload run is 507.6 mW for the whole cluster, of which each lane
takes 62.9 mW. It is an estimate, since the SRAM models give no power of their own.

## What was run and what was not

- Run R12 ran every sign-off check of both levels, every project check and `make views`,
  from one command in a fresh clone. The check self-test (`make check-selftest`) ran on
  commit 31bc55a, whose check scripts are those of e79ebf1, and every check failed on its
  corrupted input.
- The timing ECO stages (`make lane-eco`, `make cluster-eco`) are not in the chain. Each
  was run once on a routed database (R5, R8) and left out, as nothing was under its
  margins.
- The functional-ECO path (`eco/`, `signoff/digest_lane_eco.toml`) was exercised once on a
  trivial patch, since removed, and once on a one-bit change kept outside the project
  (R10). No ECO is in the release.
- The views step reads back the LEF, Liberty, SPEF, SDC and GDS of each level, not its
  database and DEF.

## Known weaknesses and open items

- Thin margins: the lanes' ring-clock scan input `scan_in[3]` has +0.8 ps of hold in
  `shift` mode at `u_lane_1`, flat hold at FF is +3.1 ps at `out_data[12]`, and the top's
  sign-off hold at FF is +8.7 ps at `ring_in_data[23]`. The lane's ring-clock inputs keep a
  minimum delay of 0; giving them the -10 ps of its core inputs was not tried.
- The flow and the top's own sign-off count the top's port delays from a register of the
  top, and flat timing from a register of a lane. The lanes' tree, built of low-threshold
  buffers, does not scale like the top's from SS to FF. The flow absorbs the difference
  with margins (a -25 ps hold requirement on the credit outputs, kept in the flow's own
  constraints, and a 30 ps setup margin for hold repair, R11 and R12) rather than removing
  it.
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
- The merged cluster GDS reads 578.988 x 422.124 um in KLayout against the 421.74 um
  outline, for a cause not found; DRC and LVS passed on it.
- The functional-ECO path finds changed cones by random simulation, so a change that
  random values never reach is missed (sign-off's `equiv` then fails), and it stops on a
  change of registers, clock gates, macros or ports. New cells get no timing repair.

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
latency and four-state reset checks. CI runs it through `.ci/run` in about 18 minutes.

`make signoff` builds both levels from the committed files to GDS, writes the hand-off
views, runs the full sign-off of the lane and then of the cluster, and the project's own
checks. It took 64 minutes on 4 threads in R12, most of it in the cluster's sign-off.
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
| `make cluster-eco` | timing ECO on the routed cluster, then a new final stage |
| `make cluster-final` | cluster GDS merged with the lanes, in `build/digest_cluster/final/` |
| `make cluster-bumps` | the bump list of the cluster's sign-off configuration |
| `make views` | hand-off views of both levels in `build/<level>/views/`, each read back |
| `make eco`, `make eco-signoff` | functional ECO of the lane from the patches in `eco/` (see `eco/README.rst`) |
| `make checks` | the project's own checks, reports in `build/checks/` |
| `make check-selftest` | each own check fed a corrupted input, each expected to fail |
| `make insertion-table` | `doc/insertion_delay.rst` from the clock-tree check |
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
