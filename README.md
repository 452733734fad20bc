# Hoarfrost-SDA: Streaming File-Digest Cluster

Hoarfrost-SDA computes a locality-sensitive digest of every file carried on one link
direction of an inline reassembly inspection chip. In-order payload for up to 2,048 open
files arrives on a 128-bit credit-based ingress. A central spine steers each beat by its
file context to one of eight hardened lanes (`digest_lane`, seven SRAM macros each), which
hash 3 bytes a cycle into 64 bucket counts and emit a 192-bit record at file close on a
64-bit valid/ready egress. A register ring on its own 100 MHz clock reads the status of
the top and of every lane. The design is implemented in ASAP7 at 1.125 GHz as two levels:
the lane, laid out once and placed eight times, and the cluster top `digest_cluster`.

![Placed cluster: eight lanes in mirrored pairs around the spine](runs/pictures/digest_cluster_place.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review record and integration notes.

## Status

Not signed off. Both levels are synthesized at full size and placed on the designed
floorplan. The clock trees, routing, GDS and the whole sign-off run are open. The table
below gives each target of the specification against what has been measured, with the run
(see `runs/README.rst`) and commit that each figure comes from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and uncertainty | 888.8 ps, WNS >= 0 | lane +12.5 ps, cluster +53.8 ps, placed, ideal clocks | R4, 800147d |
| Placed timing at SS (trial netlist bound) | WNS >= -44 ps | lane +12.5 ps, cluster +53.8 ps | R4, 800147d |
| Hold at SS and FF | >= 0 | not measured with a clock tree | open |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | cluster bench, e0d1de3 |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | check-latency, 800147d |
| Buffer release to `in_credit` | <= 6 cycles | 4 | check-latency, 800147d |
| Lane utilization at the floorplan | 52% | 51.9% | R4, 800147d |
| SLVT share of cells | <= 25% | lane 10.7%, cluster 0% (placed) | R4, 800147d |
| Insertion delay, cluster `clk` pin to any sink | <= 595 ps | no tree yet | open |
| Skew across both levels | <= 100 ps | no tree yet | open |
| Hold buffers | < 10% of cell area per level | no hold repair yet | open |
| Static IR drop | 1% lane + 2% top | not measured | open |
| Lane port budgets in all eight contexts | met | func met at placement | check-port-budgets, 800147d |
| Flat timing with extracted parasitics | met | not run on routed data | open |
| Lane cells (estimate 25,000) | ceiling 50,000 | 31,239 synthesized | R4, 800147d |
| Top cells of its own (estimate 16,000) | ceiling 32,000 | 8,683 synthesized | R4, 800147d |
| Coverage, lines and branches | >= 90% | lane 100 / 99.2, cluster 100 / 99.4 | sign-off coverage, ccbe0f4 |
| Mutants caught | 85% of 30, 70% of 20 control | lane 86.7 / 80, cluster 86.7 / 90 (survivors open) | sign-off mutants, ccbe0f4 |

Open items with their figures are listed in `signoff/pending`.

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
latency and four-state reset checks. CI runs it through `.ci/run`.

## Build

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-cluster` | netlists in `build/<level>/synth/` |
| `make lane-floorplan`, `make lane-place` | lane databases in `build/digest_lane/<stage>/` |
| `make lane-abstract` | lane LEF and Liberty views for the top |
| `make lane-equiv` | equivalence of the placed lane with its RTL |
| `make cluster-floorplan`, `make cluster-place` | cluster databases in `build/digest_cluster/<stage>/` |
| `make checks` | the project's own checks, reports in `build/checks/` |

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
