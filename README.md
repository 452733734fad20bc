# Hoarfrost-SDA: Streaming File-Digest Cluster

Hoarfrost-SDA computes a locality-sensitive digest of every file carried on one link
direction of an inline reassembly inspection chip. In-order payload for up to 2,048 open
files arrives on a 128-bit credit-based ingress. A central spine steers each beat by its
file context to one of eight hardened lanes (`digest_lane`, seven SRAM macros each), which
hash 3 bytes a cycle into 64 bucket counts and emit a 192-bit record at file close on a
64-bit valid/ready egress. A register ring on its own 100 MHz clock reads the status of
the top and of every lane. The design is implemented in ASAP7 at 1.125 GHz as two levels:
the lane, laid out once and placed eight times, and the cluster top `digest_cluster`.

![Routed cluster: eight lanes in mirrored pairs around the spine](runs/pictures/digest_cluster_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review record and integration notes.

## Status

Both levels are routed to GDS and have had a full sign-off run. The lane is signed off:
`signoff run signoff/digest_lane.toml` gave SIGNOFF PASS (27 checks passed) on the routed
lane of commit 02622b8 (run R5). The cluster is signed off too:
`signoff run signoff/digest_cluster.toml` gave SIGNOFF PASS (29 checks passed) on the
routed top of commit 3b02472, which merges the eight routed lanes and takes the lane's
views, GDS and sign-off report as its hardened block (run R6). Nothing is pending in
`signoff/pending`. A rebuild of both levels in a fresh clone of commit f0b8b7f gave the
same DEF, netlists and views byte for byte, and GDS files that differ only in their date
records. `make signoff` as one command has not been run end to end. Its build part ran in
that clone, and its sign-off runs were made one by one on the same layouts.

The RTL is frozen at commit e0d1de3, the last commit that changed `rtl/`, `design.json`
or `designs/`. The routed runs of both levels called for no RTL change. From here on, an
RTL change needs a reason from a report, a review or a failing test, named in its commit
message.

The table below gives each target of the specification against what has been measured,
with the run (see `runs/README.rst`) and commit that each figure comes from. Sign-off
figures are from the full runs, whose excerpts are in `runs/signoff/`. The project's own
checks (`make checks`) ran on the routed layouts of commit 3b02472, with the lane's
parasitics extracted by sign-off and the top's extracted at its final stage.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS with OCV and uncertainty, `func` | 888.8 ps, slack >= 0 | lane +46.0 ps, cluster +13.5 ps | sign-off; lane R5, 02622b8; cluster R6, 3b02472 |
| Hold at SS and FF, both modes | slack >= 0 | lane +9.9 ps (FF), cluster +11.2 ps (FF) | as above |
| Flat timing, cluster and eight lanes, extracted | slack >= 0 | setup +5.0 ps (SS), hold +1.2 ps (FF) | check-flat-timing, 3b02472 |
| Insertion delay, cluster `clk` pin to any flop or SRAM clock pin | <= 595 ps | 491.9 ps (SS), 300.9 ps (FF) | check-clock-tree, 3b02472 |
| Skew across both levels | <= 100 ps | 79.0 ps (SS), 67.9 ps (FF) | check-clock-tree, 3b02472 |
| Lane port budgets in all eight contexts, both modes | margin >= 0 | worst input hold +4.4 ps, input setup +56.4 ps | check-port-budgets, 3b02472 |
| Static IR drop at SS | lane 1%, top 2% | lane 0.99%, cluster 0.83% (VDD), 0.75% (VSS) | sign-off; lane R5, 02622b8; cluster R6, 3b02472 |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | cluster bench, CI run of eea11dc |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | check-latency, 3b02472 |
| Buffer release to `in_credit` | <= 6 cycles | 4 | check-latency, 3b02472 |
| Lane utilization at the floorplan | 52% | 51.9% (53.9% routed) | check-utilization, 3b02472 |
| SLVT share of cells | <= 25% | lane 7.7%, cluster 0% | check-slvt-share, 3b02472 |
| Hold buffers | < 10% of cell area per level | lane 3.5%, cluster 5.3% | check-hold-buffers, 3b02472 |
| Router DRC | 0 | lane 0, cluster 0; sign-off drc passed at both levels | R5, R6 |
| Lane cells (estimate 25,000) | ceiling 50,000 | 30,667 synthesized, 36,219 routed | R5, 02622b8 |
| Top cells of its own (estimate 16,000) | ceiling 32,000 | 8,683 synthesized, 13,234 routed | R6, 56d849b |
| Die area | | lane 272.4 x 90.5 um, cluster 579.0 x 421.7 um | R5, R6 |
| Coverage, lines and branches | >= 90% | lane 100 / 99.2, cluster 100 / 99.4 | sign-off coverage, CI run of eea11dc |
| Mutants caught | 85% of 30, 70% of 20 control | lane 93.3 / 90, cluster 90 / 100 | sign-off mutants, CI run of eea11dc |
| Scan shift through every chain, routed netlists | every chain | lane 4 chains, cluster 36 | check-scan, 3b02472 |
| Four-state reset, no control output unknown | RTL and routed netlists | passed | check-xprop, check-xprop-netlist, 3b02472 |

Known weaknesses:

- Seven of the drawn mutants survive the benches. The reasons below come from reading
  the mutated logic, not from a proof: lane 10 (`header_error` inverted, not observable at the ports), 16 (the
  close flag in the look-ahead, not observable at 3 bytes a cycle), 91 (the ring fetch
  flag, whose sample time the specification leaves open within the fetch window) and 94
  (a record count bit that needs 2^17 records); cluster 0 (a halving count bit that
  needs 2^20 halvings), 15 (an SRAM write clock inverted, which the model cannot show)
  and 19 (a reset value of `level_seen` that the cluster bench cannot reach).
- The equivalence proof of the lane treats an X in the reference as any value, which
  covers the out-of-range array reads in `lane_state.sv` and `lane_record.sv`.
- The margins are small: flat hold at FF +1.2 ps at `in_credit`, the top's setup at its
  ingress inputs and the lane's input hold at `in_slot`.
- Global routing of the lane leaves 13 tracks over the adjusted capacity, one track on
  each of 12 to 13 edges near B1 and B2; no edge lacks tracks and detailed routing is
  clean.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level (`signoff help`);
- the team's synthesis, place-and-route, simulation and equivalence tools, whose command
  lines, versions and steps are in [`tools/README.rst`](tools/README.rst);
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD (pictures),
  Verilator 5, KLayout;
- Python 3.11 with pytest (the reference model's tests).

## Test command

```
make ci
```

It runs the reference model's tests, the sign-off checks of the testbenches (lock, design,
bench, coverage, mutants) at both levels, the lane through placement with its floorplan and
scan check and its equivalence proof, the early sign-off of both levels, and the macro,
latency and four-state reset checks. CI runs it through `.ci/run` in about 22 minutes.

`make signoff` builds both levels from the committed files to GDS, runs the full sign-off
of the lane and then of the cluster, and the project's own checks. It takes about an hour
and a half on 4 threads, most of it in the cluster's sign-off.

## Build

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-cluster` | netlists in `build/<level>/synth/` |
| `make lane-floorplan`, `make lane-place` | lane databases in `build/digest_lane/<stage>/` |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final` | routed lane, GDS and picture in `build/digest_lane/final/` |
| `make lane-eco` | timing ECO on the routed lane, then a new final stage |
| `make lane-views` | lane LEF and one Liberty view per corner for the top |
| `make lane-equiv` | equivalence of the placed lane with its RTL |
| `make cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-route` | cluster databases in `build/digest_cluster/<stage>/` |
| `make cluster-final` | cluster GDS merged with the lanes, in `build/digest_cluster/final/` |
| `make cluster-bumps` | the bump list of the cluster's sign-off configuration |
| `make checks` | the project's own checks, reports in `build/checks/` |
| `make check-selftest` | each own check fed a corrupted input, each expected to fail |
| `make signoff` | every level to GDS, full sign-off of both, own checks |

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
| `tools/` | the team tools' make include, synthesis script and notes |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, design review record, integration notes |
